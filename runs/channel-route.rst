===========================================================================
Runs channel-route-1, channel-route-2 and channel-route-3: partition layout
===========================================================================

1. Purpose
==========

The placed partition was taken through the clock trees, timing repair
against the built trees, global and detailed routing and the final stage with
its GDS, DEF and netlist, and its LEF and Liberty views were written for the
top. The targets are the clock figures of the specification (Section 9),
setup at SS and hold at SS and FF in both modes, no global-route overflow, no
router violation and at most 35% SLVT cells. The stages run as
``make channel-cts``, ``channel-grt``, ``channel-route``, ``channel-final``
and ``channel-views``. Each layout was judged by the sign-off's slack,
electrical, clocks and routing checks (``make channel-iter``).

2. Clock trees
==============

Each lane's 75 capture flops hang on a spine buffer (BUFx12f) in the first
free row over the centre of the capture fence, under the lane's pin group,
and on one BUFx6f for each of the three rows in the second. These cells are
kept as built, so the tree builder treats the spine as a sink with its own
delay and balances the rest of the lane clock, the return FIFO's write side,
against it. core_clk and phy_clk, with the branches behind the 96 entry clock
gates and the forwarding gate, are built from their ports, with clock wires
estimated on M5. The constraints are then read again, so that the port budgets
count from the mean arrival of the built tree, and setup and hold are repaired
at SS and FF with a hold margin of 15 ps.

3. What failed and the fix
==========================

The first routed layout passed the sign-off's four checks, but the floorplan
and scan check on it (``make channel-route-check``) failed::

    scan enable tree: 10469 loads, largest fanout 76
    FAULT scan: a net of the scan enable tree drives 76 pins, over 64

After placement the largest fanout was 46. Case analysis holds scan_en in both
modes, so the timing repairs after the tree and after global routing saw the
enable tree as untimed and removed some of its buffers. The tree that
placement builds is now kept through both repairs. The same check also named
every filler cell in the capture fences, because a routed layout is filled,
so fill and decap cells no longer count as foreign cells in a fence.

Global routing of the first layout ended with one gcell edge one track over
its adjusted capacity, where the entry clock gates' branches cross the lane
buffers on M4. With a routing reserve of 15% in place of the platform's 25%,
the route after the repairs, which the detailed router follows, is free of
overflow. The first pass of the third run, before the repairs, still shows
one M4 edge one track over. Detailed routing ends without violations after
its fifth pass.

The third run is the second flow on the RTL of the reset handshake change
(commit ``0e913c9``), which added registers in every clock domain (core_clk
from 8,607 to 8,639 clock pins). Its outline, sized from the synthesized
area, is 83.16 um tall in place of 82.62 um.

4. Figures before and after
===========================

The figures of the three runs are listed below. Slacks are the sign-off's,
on its own extraction, over both modes. Clock figures are taken midway between
early and late arrival, without derates, on the extracted layout, as
``make channel-final-report`` gives them. Figures that were not kept are
marked n.k.

==============================================  ============  ============  ============
Figure                                          route-1       route-2       route-3
==============================================  ============  ============  ============
Setup WNS at SS (ps)                            +17.2         +17.2         +15.4
Setup TNS (ps)                                  0             0             0
Hold WNS at FF (ps)                             +12.4         +12.1         +10.5
Hold WNS at SS (ps)                             +35.2         +31.5         +29.2
Global-route overflow after repair (edges)      1             0             0
Router violations                               0             0             0
Cell area (um2), utilization                    6,448, 68%    n.k.          6,460, 68%
Logic cells, SLVT share                         35,518,       35,422,       35,497,
                                                15.8%         15.6%         15.5%
Largest fanout of the scan enable tree          76            46            47
core_clk insertion at SS, latest (ps)           190.2         189.8         196.5
core_clk arrival spread at SS / FF (ps)         22.9 / 17.9   21.8 / n.k.   21.4 / 17.8
Port registers against the mean (ps)            -9.4 to -1.0  n.k.          -10.9 to +2.6
rd_clk insertion at SS, latest (ps)             96.4          n.k.          95.8
Capture-flop spread, worst lane (ps)            4.5           n.k.          4.9
Branch means apart, worst lane (ps)             5.0           n.k.          6.0
Lane bit window (ps)                            +33.9 to      n.k.          +34.4 to
                                                +68.6                       +68.0
phy_clk insertion, cmd_clk at its pin, SS (ps)  70.3, 122.8   n.k.          77.1, 129.0
Command pins against cmd_clk, late / early      +49.0 / +1.2  n.k.          +52.2 / +3.6
(ps)
==============================================  ============  ============  ============

The placed partition of the third run had a cell area of 5,839 um2 (61%).
The tree, the repairs and the hold buffers added about 7,500 cells. Of the
5,700 hold buffers, 5,683 stand between a scan flop's QN and the next flop's
SI, where the shift path has no logic and the 15 ps margin at FF needs a
BUFx2. A smaller margin would save most of them at the cost of the slack
that flat timing with the top takes away. The sign-off reads a core_clk skew
of 20.7 ps, the port registers at most 12.6 ps from the mean and a clock slew
of 34 ps. Setup and hold of the scan mode are those of the functional mode
or better.

Some lines of the third run's logs are listed below::

    repair_timing -setup_margin 10 -hold_margin 15 -repair_tns 100 -verbose
    worst slack max 9.16
    worst slack min 14.64
    M4              289457        113183           39.10%             1 /  0 /  1
    [WARNING GRT-1279] This global route stored no congestion markers.
    [INFO DRT-0199]   Number of violations = 0.
    PASS  slack        42 of 42 items passed
    figures: wire_length_um=1.8983e+05 period_ns=0.941 setup_slack_ns=0.015358 hold_slack_ns=0.010466

5. Not checked
==============

Only the sign-off's slack, electrical, clocks and routing checks were run on
these layouts. DRC, LVS, antennas, IR drop, power, the netlist checks and the
gate-level bench were not run. The final netlist of the third run is proved
equal to the RTL (``make channel-final-equivalence``). The project's flat timing
with the top and the scan shift simulation were not run, and the views were
not read back by the top. The timing views leave out the command link's
multicycle paths (write_timing_model drops exceptions with ``-to``), so the
top sees those arcs tighter than they are.
