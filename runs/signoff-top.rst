=================================================================
Runs signoff-top-0 to signoff-top-4 and flat-1 to flat-3: top level
=================================================================

1. Purpose
==========

The routed top of run top-route-3, with the four partitions of
channel-route-3 and 16 SRAMs, was judged by the whole sign-off
(``signoff run signoff/yarrow_dqe.toml``) in both modes, and by the project's
own scripts on the extracted layout of both levels (``make measure netsim``):
flat timing with each partition's parasitics, core_clk insertion and skew
across the hierarchy, the lane windows at the top's pins, the link clocks,
the floorplan, the cell mix, the scan shift through all 24 chains and the
four-state reset simulation.

2. Sign-off result
==================

The whole run (signoff-top-0) read a copy of the top-route-3 files, named by
a copy of the configuration that differed only in ``[files]``, so that no
layout run could change them while it ran. It fails. Its check lines are
kept in ``runs/reports/signoff-top-0.txt``, and the failing items are listed
below.

===================  ===========================================================
Check                Failing item
===================  ===========================================================
equiv, power, ir,    The extracted netlist cannot be read: the core_clk trunk
rtl, structure,      script gives a buffer and its output net one name, which
crossings            Verilog does not allow (``Cannot add cell
                     `\clk_branch_ch0_0' because a signal with the same name
                     was already created``)
gatesim              The same for the routed netlist. The runs of the
                     synthesized netlist failed in the testbench's new
                     stopped-cmd_clk check at the first phy_clk edge after
                     power-up
parasitics           155 of 55,963 loaded nets without full parasitics at SS,
                     TT and FF; those named are trunk nets that share their
                     buffer's name
electrical           ``port_buffers``: 872 link ports meet the partition pins
                     with no buffer between
slack                setup/func/SS: -42.7 ps, 80 of 20,556 endpoints, TNS
                     -2.134 ns, all grant registers of the write arbiter fed
                     from ``u_channel3``'s request outputs
===================  ===========================================================

Hold is met in both modes at SS, TT and FF (+5.0 ps). DRC, LVS, routing,
grid, placement, macros, levels (the partition's passing run), clocks, sdc,
constrained, exceptions, bench, coverage and mutants (27 of 30, 19 of 20)
pass, 19 checks in all. The record check has no row of the top to compare,
since the run was not made with ``--record``.

3. Flat timing and the own checks
=================================

Flat timing reads the extracted netlists of both levels (the top's from
signoff-top-0, the partition's from signoff-channel-1), each partition's
parasitics with its instance path, the top's constraints of each mode and
the partition's crossing bounds and scan-enable case analysis restated with
the top's clock names. Its first run (flat-0) timed scan_en into the
partitions' rd and phy domains, which the partition's functional constraints
hold at 0, and gave -1,314.5 ps; the second (flat-1) holds the partitions'
scan_en pins at 0 in the functional mode::

    FAIL  flat setup func SS   WNS  -43.1 ps  TNS  -1939.6 ps  75 endpoints failing
    PASS  flat hold func SS    WNS    0.2 ps
    PASS  flat hold func FF    WNS    5.0 ps
    PASS  flat setup scan SS   WNS 6719.6 ps
    FAIL  core_clk insertion SS      626.4 ps, limit 595, 40617 flops and 16 macro pins
    FAIL  core_clk skew hierarchy SS 109.0 ps, limit 100, arrivals 502.7 to 611.7
    PASS  core_clk insertion FF      378.5 ps, limit 595
    PASS  core_clk skew hierarchy FF  68.1 ps, limit 100

The flat setup miss is the sign-off's arbiter path seen across the
hierarchy. The insertion miss is one SRAM leaf, which arrives 31 ps after its
group on routed wires. The skew across the hierarchy counts each partition's
own spread of about 21 ps on top of the 89.7 ps between the means of the
groups, which the top's tree balances. Every other line passes; they are
kept in ``runs/reports/measure-top-route-3.txt``. The lane windows at the
top's pins are +52.2 to +64.0 ps at SS and +31.5 to +37.4 ps at FF, the
capture spread at most 3.1 ps and rd_clk insertion 93.3 ps. The scan shift
simulation passes all 24 chains, and the four-state reset simulation leaves
no control output unknown.

4. Next fixes
=============

The trunk script must give nets names of their own, and every link port a
buffer that the clock trees and lane windows see. The arbiter path needs more
room: the partition taps lead the top's registers by 45 ps, and the paths
into the partitions kept 103 ps or more in top-route-2. None of these needs a
change of the frozen RTL.

5. After the fixes: signoff-top-1 and flat-2
============================================

The fixes went into the layout scripts (run top-route-4, recorded in
``runs/top-route.rst``): nets named apart from their buffers, a buffer at
each of the 884 link ports in rows under the raised partitions, a partition
lead of 60 ps and a later root for the arbiter's grant registers. The
sign-off's equiv, parasitics, slack, electrical, clocks and routing checks
were then run on it (signoff-top-1, ``runs/reports/signoff-top-1.txt``) and
all pass: setup +7.5 ps at SS, hold +10.0 ps at FF. The rest of the whole
run (DRC, LVS, power, IR, gate-level simulation, crossings, structure and
rtl) has not been repeated on top-route-4.

The own scripts on top-route-4 (flat-2, ``runs/reports/measure-top-route-4.txt``)
give the figures below against flat-1.

===================================  ===================  ===================
Figure                               flat-1 (route-3)     flat-2 (route-4)
===================================  ===================  ===================
Flat setup, func SS                  -43.1 ps             +3.9 ps
Flat hold, SS                        +0.2 ps              -7.9 ps, one path
Flat hold, FF                        +5.0 ps              met
core_clk insertion, SS               626.4 ps             614.8 ps
core_clk skew across the hierarchy   109.0 ps             120.9 ps
rd_clk insertion at the top's pins   93.3 ps              119.1 ps
Lane bit window, SS                  +52.2 to +64.0 ps    +51.6 to +67.3 ps
cmd_clk insertion, SS                131.3 ps             195.6 ps
Command pins against cmd_clk, SS     +21.4 to +33.7 ps    +3.8 to +19.8 ps
SLVT share of the top                27.1%                26.0%
===================================  ===================  ===================

The one flat hold miss is ``egr_ready`` to ``egr_data[179]``, a path of the
top alone that the top's own run passes. The input's budget counts from the
mean clock arrival of the registers, and the flat run takes that mean over
the partitions' registers too, which arrive about 50 ps earlier; this is the
likely cause, not yet shown. The scan shift of all 24 chains and the
four-state reset simulation pass on the top-route-4 netlist.

6. Whole runs on top-route-4 and top-route-5
============================================

6.1 signoff-top-2
-----------------

The whole run on top-route-4 (signoff-top-2, ``runs/reports/signoff-top-2.txt``)
was stopped by hand after 19 checks, once the clock changes of top-route-5
were ready. Of those, rtl, power, IR and gate-level simulation failed only
because their pending rows no longer had anything under them, which the
sign-off asks to remove. Every other check it reached passed, LVS among
them. DRC, crossings, structure, mutants and the timing-constraint checks had
not finished.

6.2 signoff-top-3
-----------------

The whole run on top-route-5 (signoff-top-3, ``runs/reports/signoff-top-3.txt``)
passed 27 checks in both modes and failed two::

    FAIL  structure    5 of 6 items passed
        fail unread_input: 29 unread inputs not listed under [[allow]] ...
    FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 10 crossings with no [[crossing]] entry ...

The unread inputs are ``reg_wdata[31:3]``. The register map writes no field
above bit 2 (only ``OFFSET[q]`` takes write data), and writes to unused bits
are ignored, so they are listed under ``[[allow]]``. The crossings are
``core_rst_n`` into the top's reset synchronizer and into each partition,
and each ``chN_phy_rst_n`` into its partition. The first is listed as a
reset, which the check verifies. The partition pins are listed as other,
which the check takes on its reason and prints as not verified, because the
synchronizers behind them are judged by the partition's own run. Both checks
then pass alone on the same layout.

Its main figures are below. ``runs/signoff.csv`` holds the row that the run
wrote with ``--record``.

================================  =======================================
Figure                            signoff-top-3
================================  =======================================
Setup, func SS                    +5.7 ps (TT +27.8, FF +32.7)
Hold, worst corner                +10.1 ps at FF (SS +29.9, TT +17.1)
Scan mode, setup and hold, SS     +6,684.6 ps and +29.9 ps
Static IR drop                    0.94% (6.59 mV on VSS; VDD 0.92%)
Power, workload at TT             159.0 mW, of which 137.9 mW in the
                                  partitions' and SRAMs' views
DRC                               0 violations
LVS                               clean
Mutants caught                    27 of 30, 19 of 20 in control
Line and branch coverage          100% and 100%
Top's own cells after synthesis   26,573
Placed cells, top                 53,554
Wire length                       623,036 um
================================  =======================================

6.3 signoff-top-4
-----------------

The whole run on the same layout with the two entries (signoff-top-4,
``runs/reports/signoff-top-4.txt``) gives SIGNOFF PASS: 29 checks passed in
both modes, and frozen, antenna, rebuilt, faults and record had nothing to
judge. Its figures equal those of signoff-top-3 in the table above, and
``runs/signoff.csv`` holds the row that it wrote with ``--record``::

    PASS  structure    7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  drc          3 of 3 items passed, 4756 s
    SIGNOFF PASS yarrow_dqe: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The crossings check prints the partition reset pins as listed with a reason
and not verified. They are judged inside the partition by its own run.

7. Own checks on top-route-5: flat-3
====================================

Flat timing now takes the top's core_clk port budgets from the reference
register that the top's own sign-off chose for each mode and corner, read
from its constraints. Before, it took the mean over every register of the
linked design, the partitions' included, which arrive 60 ps before the
top's by design, and ``egr_ready`` missed hold by 7.9 ps against that mean.
On top-route-4 the change alone took flat hold at SS from -7.9 to +29.8 ps.

===================================  ===================  ===================
Figure                               flat-2 (route-4)     flat-3 (route-5)
===================================  ===================  ===================
Flat setup, func SS                  +3.9 ps              +5.3 ps
Flat hold, SS                        -7.9 ps, one path    +29.9 ps
Flat hold, FF                        +2.8 ps              +10.1 ps
core_clk insertion, SS               614.8 ps             572.0 ps
core_clk insertion, FF               351.4 ps             323.2 ps
core_clk skew across the hierarchy   120.9 ps             120.9 ps
  at SS, and at FF                   54.7 ps              50.0 ps
core_clk skew within a partition     20.7 ps              20.7 ps
rd_clk insertion at the top's pins   119.1 ps             119.2 ps
Lane bit window, SS                  +51.6 to +67.3 ps    +51.5 to +67.4 ps
cmd_clk insertion, SS                195.6 ps             195.6 ps
Command pins against cmd_clk, SS     +3.8 to +19.8 ps     +3.8 to +19.8 ps
SLVT share, top and all              26.0%, 18.3%         26.3%, 18.4%
===================================  ===================  ===================

The only miss is the skew across the hierarchy at SS, between
``u_channel3``'s earliest registers (437.6 ps) and the arbiter's grant
registers (558.5 ps). Section 8 of ``runs/top-route.rst`` gives its cause.
The scan shift of all 24 chains and the four-state reset simulation pass on
the top-route-5 netlist. The lines are kept in
``runs/reports/measure-top-route-5.txt``.

