=====================================
Run model-arbiter: write arbiter size
=====================================

1. Purpose
==========

The reference model sized the lane buffer for the write arbiter that the
plan named, a wrapped wavefront with one pass per cycle. The run decided the
arbiter and the lane-buffer depth.

2. Result and diagnosis
=======================

The first run (``python3 model/dqe_model.py --all``, seed 1, single pass)
found a worst lane-buffer peak of 53 words over 217 burst set-ups, which
needs 67 entries with the 25% headroom. A grant id of 6 bits names at most
64. The wavefront visits a lane's cells in diagonal order, not by age, so a
lane's oldest word can lose its bank for many cycles in a row while egress
reads block its SRAM once in four cycles. The 8-entry request window then
stops the lane and the buffer fills.

3. Fix
======

A first pass offers only each lane's oldest request, and a second pass offers
every request left in the lanes and banks that are still free. Both passes
are one maximal matching with at most one grant per lane and per bank. The
interface document's Section 4 states it.

4. Figures before and after
===========================

The table below gives the figures of the two runs, seed 1.

==============================  ============  =============
Figure                          Single pass   Two passes
==============================  ============  =============
Worst peak, 217 set-ups         53 words      31 words
Plain burst peak                22 words      13 words
Depth with 25% headroom         67            39 (40 built)
Grant rate while streaming      5.90 of 6.00  5.93 of 6.00
page_cycles, queue depth 16     32.00         32.00
Release, last write to beat     W+7           W+7
==============================  ============  =============

5. Not checked
==============

The 217 set-ups are a search, not a bound. Whether both passes fit in one
941 ps cycle was left to synthesis and placement (the top met 941 ps by
12 ps in its first trial synthesis, with LVT cells allowed).
