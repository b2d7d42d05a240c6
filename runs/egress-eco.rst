==================================================
Egress error ECO: release 1.3 on release 1.2's top
==================================================

1. Cause and change
===================

Nothing at the egress port told a damaged page from a good one: a dropped
fragment leaves as zeros with its framing unchanged, and an uncorrectable
word is passed on as received. Release 1.3 adds the output ``egr_error``,
high on every beat of a page that holds a dropped fragment or an
uncorrectable word, and the ID register reads 0x59440002 (Yarrow-DQE
Interface and Register Map, Sections 2.3 and 8.1). The partitions are
unchanged. The top keeps a damage mark per slot, set from the register
block's copies of the partitions' double-bit reports, registered once more
in the slot table, and cleared at the slot's release (Yarrow-DQE
Specification, Section 3.3). The change was reviewed as DR-31 to DR-37.

The change was made as an ECO on release 1.2's routed top, layout
top-route-12. The RTL, constraint and bench changes are patches in
``eco/``, applied by make to a copy, and the released sources and scripts
are unchanged. The stage is ``flow/scripts/functional_eco.tcl`` with the
patch that ``flow/scripts/eco_patch.py`` writes.

2. The stage
============

The patched RTL is synthesized alone (30,098 cells, 6,649 registers). The
patch script simulates the layout's netlist and the new one on 65,536
random values of their registers, ports and macro outputs, which keep
their names, and compares the input of every register and output port.
Where they differ it copies the new netlist's logic back to the nearest
nets that the layout already holds with the same values. Run on
top-route-12, it found 92 new registers, two changed register inputs (bits
0 and 1 of the read data, for the ID) and the new port, and copied 684
cells of logic onto 392 of the layout's nets. The sign-off's equivalence and
RTL checks then prove the result.

The layout script places each new register at the mean of the released
registers that ``flow/yarrow_dqe_eco/anchors.tcl`` names (the mark beside
its slot's dropped bits, the flag's pipeline beside the queue of each
beat, each FIFO bit beside its entry, the output register beside
egr_end's) and each new gate at the mean of the pins it drives. Only new
cells are legalized. Each new register then takes the clock leaf and scan
enable of its nearest register on the same clock source, and stands in the
chain just ahead of it. The pin is put on the free M4 track between egr_end
and egr_ready. The changed nets are routed while every released net more
than 10 um from a changed cell is held. Repairs follow in rounds, each on
the changed nets and their cells alone, and a last round resizes released
cells on paths under the setup margin, with their nets held.

3. Attempts
===========

Each attempt below was judged at the stage's own extraction, and each
stopped for the cause given.

=====  =========================================  ==============================
Step   Change                                     Result and cause
=====  =========================================  ==============================
1      New cells at the mean of all their pins    The router stalled at 138 to
       (patch of 44 registers, 597 cells)         190 violations for 35
                                                  iterations at the notch's
                                                  inner corner, where the
                                                  report decode stood between
                                                  the register block's report
                                                  registers (x 171 to 400 um)
                                                  and the slot table (x 96 um)
2      Registers by anchors, logic beside what    Routed clean in 81 s. Setup
       it drives                                  -1,101.9 ps, then -175.1 ps
                                                  after the level's ECO repair,
                                                  on 280 um of wire from the
                                                  report registers through the
                                                  slot match (DR-34)
3      Slot table registers the reports again     Setup +3.0 ps, but the free
       (92 registers, 684 cells)                  repair added 381 cells (226
                                                  hold buffers on released
                                                  paths), 1,158 in all
4      Repairs on changed nets and cells alone    Hold -25.7 ps: the clock leaf
                                                  was chosen before
                                                  legalization, which moved new
                                                  registers up to 17 um, and a
                                                  leaf came out 60 ps late.
                                                  Joined after legalization:
                                                  hold +9.2 ps at FF
5      Same                                       The router moved released
                                                  trunk wires. The egress
                                                  branch came out 7 to 11 ps
                                                  later (its segments from 5.6
                                                  to 7.2 fF), and the read mask
                                                  path (DR-27) fell to +1.6 ps.
                                                  The top's clock trim run again
                                                  gave -0.0 ps with 110 pads
                                                  removed, and a keep-out along
                                                  the trunk moved new cells up
                                                  to 22 um for no gain
6      Released nets held while routing, except   Nets rerouted 3,565 to 2,377.
       within 10 um of a changed cell; repairs    Layout top-eco-1: setup
       until the limits are met                   +1.6 ps, signoff-eco-1 +1.05
                                                  ps, flat timing -0.3 ps on the
                                                  read mask path
7      Last round resizes released cells on       Layout top-eco-2: setup +6.6
       paths under the setup margin               ps at the stage, +8.1 ps at
                                                  sign-off, flat +2.6 ps
8      Every released net held, let go where      12,571 router violations left
       the router names it or finds no pin        after three passes that let
       access                                     1,411 nets go. Not kept
=====  =========================================  ==============================

4. What the stage changed
=========================

The stage's report on top-route-12 gives the figures listed below for
layout top-eco-2 (``runs/reports/eco-stage-top-eco-2.txt``).

==========================  ======  ==================================
Figure                      Count   Of them
==========================  ======  ==================================
Cells added                 967     684 copied logic, 92 registers,
                                    178 slew repair, 12 hold, 1 port
                                    buffer
Cells removed               21      the ID register's old read data
Cells resized               33      drivers of changed nets and the
                                    read mask path
Cells moved (sign-off)      7       five resized and two neighbours,
                                    by up to one row
Nets ripped up              621
Nets rerouted (sign-off)    3,010   goal 1,500, open
Wire length (um)            668,337 to 710,907 (+6.4%)
==========================  ======  ==================================

5. Figures before and after
===========================

The figures of release 1.2 (signoff-top-12, flat-9) and of the changed top
(signoff-eco-2 on top-eco-2, flat-eco-2, handoff-eco-2) are listed below.

==============================  ===================  ===================
Figure                          Release 1.2          Release 1.3
==============================  ===================  ===================
Sign-off verdict                PASS, 30 checks      OPEN, 29 passed,
                                                     goals open
Setup at SS (top)               +8.4 ps              +8.1 ps
Hold at SS and FF (top)         +9.0 ps              +9.0 ps
Flat setup, hold                +5.4, +9.0 ps        +2.6, +9.0 ps
core_clk insertion SS, FF       554.0, 335.0 ps      560.6, 338.6 ps
core_clk skew across hierarchy  53.3, 50.8 ps        56.5, 51.3 ps
Port skew at the top (SS)       35.4 ps              36.2 ps
Lane windows at SS              +52.1 to +68.6 ps    +52.1 to +69.2 ps
Top's cells placed              48,410               49,356
Cell area                       6,740.8 um2          6,854.3 um2
Power at TT (workload)          162.86 mW            163.16 mW
Static IR drop VDD (top)        1.12%                1.12%
Mutants caught                  27/30, 19/20         27/30, 19/20
Line and branch coverage        100%, 100%           100%, 100%
SLVT share (top)                29.8%                29.3%
Liberty read-back (top)         5,161 arcs, +1.44    5,165 arcs, +1.44
                                ps                   ps
==============================  ===================  ===================

The scan shift simulation passes through every chain of the changed top
(chains 0 to 3: 1,649, 1,682, 1,678 and 1,638 flip-flops), and the
four-state reset simulation leaves no control output unknown, egr_error
among them (``runs/reports/netsim-handoff-eco-2.txt``).

6. Not run or open
==================

- The goal on rerouted nets is missed, 3,010 against 1,500, and stands in
  ``signoff/pending`` with its cause. The router moves released wires near
  the changed nets. Holding every released net left pins of new cells
  without access (DRT-0073) and, with those let go, 12,571 violations
  (step 8). The technique of routing the changed nets in a scratch session
  from the DEF, with every other net as special wires, was not tried.
- ``make release`` of release 1.3 was not run. Its bars take nothing open,
  so the ECO's release would fail on the reroute goal.
- The bench's directed damage cases run as phases of three runs, since the
  sign-off takes at most 12 runs.
- The cell classes of the changed top are counted from the stage's own
  report, since the class script reads the release's stage databases.

7. Cell classes
===============

The cell classes of Yarrow-DQE Specification, Section 1, come from run
cells-1: ``make measure-cell-classes`` on layouts channel-route-6 and
top-route-12, with the script of commit 82928e4. The sum of the classes
equals each level's placed count (30,028 and 48,410). The top's
synthesized netlist holds 28,115 standard cells, 28,135 with its 16 SRAMs
and 4 partitions, so the figure of 28,179 that the README gave for release
1.2 was wrong, and the whole design after synthesis is 130,991 cells.

8. Clean make signoff
=====================

``make signoff`` ran at commit 818f6b8 in a fresh clone beside the lock
folder, with an empty build folder and an empty environment, from 02:35 to
04:14 UTC on 2026-12-22. Every step passed, and it wrote the same final DEF
and netlist as layouts channel-route-6, top-route-12 and top-eco-2, byte
for byte (MD5 compared), so the runs above keep those names. The steps are
listed below.

=====================  ======  ========  =======================================
Step                   Result  Time (s)  Verdict line
=====================  ======  ========  =======================================
channel-final          passed  180       partition to GDS and its views
judge-dqe_channel      passed  1,503     SIGNOFF PASS dqe_channel: 28 passed
top-final              passed  786       top to GDS
judge-yarrow_dqe       passed  1,664     SIGNOFF PASS yarrow_dqe: 30 passed
eco-final              passed  194       the ECO on the released top, to GDS
judge-yarrow_dqe_eco   passed  1,852     SIGNOFF OPEN yarrow_dqe_eco: 30
                                         passed, open: goals (reroutes)
measure                passed  138       own scripts of release 1.2 (flat +5.4
                                         ps)
netsim                 passed  14        scan shift and reset of both levels
handoff                passed  131       views and read-back of both levels
eco-measure            passed  129       own scripts of the changed top (flat
                                         +2.6 ps)
eco-netsim             passed  10        scan shift and reset of the changed top
eco-handoff            passed  103       views and read-back of the changed top
                                         (5165 arcs, +1.44 ps)
=====================  ======  ========  =======================================

The ECO's sign-off gives the figures of signoff-eco-2 (setup +8.1 ps, hold
+9.0 ps, 163.16 mW), and its record check now passes against
``runs/signoff.csv``. The step records its exit status, and SIGNOFF OPEN
exits 0, so the step table counts it as passed while the verdict line
gives the open goal.
