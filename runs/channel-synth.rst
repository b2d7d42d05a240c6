=====================================================
Run channel-synth: partition size and queue depth
=====================================================

1. Purpose
==========

The first syntheses of ``dqe_channel`` at the slow corner counted its cells
so that REQ_QUEUE_DEPTH could be set within 8 to 24, nearest the planned
23,000 instances.

2. Results
==========

The counts below are the synthesis report's, with registers kept under
their names and stored polarity, as the sign-off's RTL check needs.

===================================  ======  ======  ======  ======  ======
Build                                8       12      16      20      24
===================================  ======  ======  ======  ======  ======
Lane buffer 32, no clock gates       33,636  35,143  36,644  37,913  39,088
Lane buffer 40, per-entry gates      24,832  25,409  26,270
Lane buffer 40, no clock gates       38,782  40,170  41,723
Lane buffer 40, gates, full decode   25,360
===================================  ======  ======  ======  ======  ======

Every depth is above the plan. Most of the excess is per-bit enable logic:
ASAP7's scan flop has neither an enable pin nor a true output, so a register
that loads on an enable takes a multiplexer and an inverter for each bit
(about 10,000 AO32 and 10,000 INVx1 cells at depth 16).

3. Decision
===========

REQ_QUEUE_DEPTH is 8, the nearest depth in every build. The workload run
still gives page_cycles 32.00 at depth 8, and the reference model gives 32.00
there too, with the scheduler stalling during refresh but the 32 slots
absorbing it.

Per-entry clock gates on the lane buffer and the request queues remove the
load multiplexers and bring the partition to 25,360 cells, 10% over the
plan. They were first tried and taken out again, because the equivalence
check of that netlist did not finish in 25 minutes. The cause proved to be
the 40-entry lane buffer, whose index can hold values past the last entry
in states that no run reaches: the RTL left reads there undefined, so the
check had to prove those states unreachable. Once reads and writes decode
the whole index, the check passes in about a minute with or without the
gates, and the gates went back in.

4. Not checked
==============

The trial depths were synthesized only. The layout uses depth 8.
