=======================================================================
Runs channel-route-5 to top-route-12: the write arbiter's request stage
=======================================================================

1. Cause
========

core_clk skew across the hierarchy stayed at 162.4 ps at SS against 100 ps
after three attempts in the floorplan and the tree (``runs/top-floorplan.rst``).
The request paths ran from each partition's registers over up to 300 um of
wire into the two-pass arbiter and ended at its grant registers, about
1,070 ps of wire, logic, setup and derate in a 941 ps cycle. They met setup
only with the partitions' registers 65 ps ahead of the top's and the grant
registers 30 ps behind, and those 95 ps of useful skew, with the late
routing of the grant leaf, set both the skew and the insertion (629.1 ps).

2. Change
=========

The top now holds each lane's requests for a cycle in a request stage beside
the arbiter (Yarrow-DQE Specification, Section 3.2, commit ``a831c8e``). The
arbiter masks the grants of the two cycles before, and each lane offers five
requests instead of four, so that a streaming lane keeps three open. The
reference model's worst burst falls from 31 to 28 words, and the Murphi
pipeline model was extended and cut to run within its limit. The change was
reviewed as DR-27 to DR-30.

With the stage the partitions get no lead and the grant registers no delay,
and every group of the tree is balanced to one aim. The ECO stage trims the
groups on the routed wires (``runs/eco.rst``, Section 5).

3. Runs
=======

The layouts that led to the final one are listed below. Times are in ps at
SS from the flow's own extraction unless marked. Insertion is the latest
sink, with each partition counted by its timing view.

===============  ==================================  ===========================================
Run              Change                              Result
===============  ==================================  ===========================================
channel-route-5  Partition with the request stage,   Outline 83.70 um tall (302 rows), 10,043 um²
                 outline from its area               against the frozen 9,980 um²; rejected
top-route-9      Top on channel-route-5, no lead or  Tree aim 522.4; routed group spread 110.4,
                 grant delay, trim in the ECO        32.4 after the trim (eco-5)
channel-route-6  Outline held at 300 rows            Starting utilization 58.3%; SIGNOFF PASS
                                                     (signoff-channel-4)
top-route-10     Top on channel-route-6              Aim 534.3; insertion 569.7; credit port
                                                     registers up to +47.4 at FF against 47.05
top-route-11     Credit port registers in a region   Credit port registers within +1.6 (SS) and
                 under their pins                    +17.5 (FF); aim 559.2; insertion 597.1;
                                                     read mask path -26.5 after the ECO
top-place-3      Read mask registers in the          Crossbar paths of ch2 and ch3 -200 at
                 arbiter's region                    placement; stopped
top-route-12     top-route-11's placement, clock     Aim 504.4; insertion 535.4; read mask
                 gates copied to 24 registers        path +8.2 after the ECO (eco-6)
                 within 30 um
===============  ==================================  ===========================================

In top-route-10 six of the 42 ``crd_`` port registers were placed by the credit
FIFO, 160 um from their pins, and the leaf that the tree gave them came out
35 ps after the other ``crd_`` leaves at FF. The region of top-route-11 keeps
every register within one cell of a ``crd_`` pin under the pins.

The aim of the tree is the latest group before padding. In top-route-10 and
top-route-11 it was a clock gate of the register block's event counters,
whose registers were copied per gate up to 48 within 60 um and took up to
105 ps below the gate, 50 ps more than the latest group without a gate. Every
other group was padded up to it. With copies of at most 24 registers within
30 um (260 copies instead of 80) the aim fell by 55 ps.

The read mask path of DR-27 runs from egress's register through both passes
into the grant registers, about 840 ps of data at SS. It is the top's
tightest path. In top-route-11 the egress leaf of its register came out
about 37 ps after the grant leaf that captured it, and the path missed by
26.5 ps after the ECO. Moving the 16 mask registers into the arbiter's
region (top-place-3) pulled egress logic across the die and broke the
crossbar paths, so it was dropped.

4. Figures
==========

The figures of the final layouts are listed below against top-route-8 and
channel-route-4, the layouts of release 1.0 without the request stage.

======================================  ======================  ======================
Figure                                  Before (top-route-8)    After (top-route-12)
======================================  ======================  ======================
Partition request pins to the first     +7.2, into the grant    +131.5, into the
top register, setup at SS (ECO)         registers, with 95 of   request stage
                                        useful skew
Request stage to grant registers (ECO)  no stage                +61.0
Read mask to grant registers (ECO)      not reported            +8.2
Grants to the partitions (ECO)          not reported            +206.3
Setup at SS, top sign-off / flat        +17.4 / +11.4           +8.4 / +5.4
Hold at FF, top sign-off / flat         +7.2 / +7.2             +9.0 / +9.0
core_clk insertion, SS / FF             629.1 / 360.6           554.0 / 335.0
core_clk skew across the hierarchy,     162.4 / 84.0            53.3 / 50.8
SS / FF
core_clk port skew at the top, sign-    76.9 / 47.6             36.9 / 35.6
off, SS / FF (limit 47.05)
Tree's aim at SS                        545.2 (grant registers  504.4
                                        575)
Hold buffers at the top                 2,777                   2,047
Top's cells, synthesized / placed       26,527 / 47,587         28,179 / 48,410
======================================  ======================  ======================

The before column comes from flat-6 and signoff-top-9 of release 1.0. The
after column comes from the own clock report and flat timing on the
sign-off's extraction of top-route-12 (flat-7), the sign-off's slack and
clocks checks of trial runs on the same layouts (the port skew before the
last ECO run, eco-6), and the ECO stage's own extraction where marked.

5. Not checked
==============

Each layout was built once, so the spread of these figures between
placements is not known. In the runs above the tree's aim moved by 25 ps
between top-route-10 and top-route-11, with only the ``crd_`` region changed.
