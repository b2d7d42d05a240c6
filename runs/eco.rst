=========================================================
Runs eco-1 to eco-6: the ECO stage on the routed layouts
=========================================================

1. Stage
========

Each level has an ECO stage between detailed routing and the final stage
(``make channel-eco``, ``make top-eco``). It reads the routed and filled
database ``5_3_fillcell.odb`` and saves ``5_4_eco.odb``, which is then copied
to ``5_route.odb`` for the final stage. Both databases are kept.

The routed wires are extracted with the flow's rules for the kit, and the
parasitics are read at SS and FF. The level's constraints are read after the
extraction, with the clocks propagated, so that the port budgets count from
the clock arrivals of the routed tree. The stage repairs only if a check
fails at either corner, or at the top, whose tree it always trims. It then
repairs slew, capacitance and fanout first, then setup and then hold, each
where it falls under the level's margin. A repair aims at the level's ECO
margins where its flow configuration names them, else at its flow margins.
They are listed below as they stand now. Runs eco-1 and eco-2 used the flow
margins of the time (partition 10 and 15 ps, top 40 and 10 ps), and runs up
to eco-5 repaired setup and hold only where they failed.

===========  =============  ============  =============================
Level        Setup margin   Hold margin   Slew and capacitance in hand
===========  =============  ============  =============================
dqe_channel  10 ps          5 ps          none
yarrow_dqe   10 ps          5 ps          10% of each limit
===========  =============  ============  =============================

Before its repairs the stage drops the placement regions that the level
names (``ECO_DROP_REGIONS``), since the sign-off reads every region as a
fence and a fence keeps the repair's buffers off the wires that cross it.
The top drops the write arbiter's region. At the top the stage then trims
the core_clk tree on the extracted wires (Section 5) before any repair.

The fill is removed before the repairs and placed again after routing. New
and resized cells are legalized while every other cell is locked where it
stands. The wires of every net whose pins changed or moved are removed, and
those nets are routed again by incremental global routing and the detailed
router at the level's thread count. The layout is then extracted and timed
again. A layout that the router leaves with violations is saved as
``5_4_eco-failed.odb`` and the stage fails. If no check fails, the input
database is copied unchanged.

The stage writes ``reports/5_4_eco.rpt`` with the figures before and after at
each corner and the counts of changed cells and nets, and
``reports/5_4_eco_changes.txt`` with the name of every cell added, resized,
removed or moved and of every net whose wiring changed. ``make eco-selftest``
runs the stage on the routed partition with constraints that create no
clock, and passes only if the stage stops with FLW-0901.

2. Run eco-1: the routed layouts
================================

Both levels were taken from their routed layouts (``channel-route-3`` and
``top-route-5``) with their own constraints. Nothing fails at either corner,
so both databases were copied unchanged. The figures of the stage are listed
below. Slacks are in ps, from the stage's own extraction.

===========================  ===========  ==========
Figure                       dqe_channel  yarrow_dqe
===========================  ===========  ==========
Setup WNS at SS              +14.0        +6.7
Setup WNS at FF              +32.3        +32.6
Hold WNS at SS               +30.0        +30.8
Hold WNS at FF               +10.2        +10.5
TNS, setup and hold          0            0
Slew, capacitance, fanout    0, 0, 0      0, 0, 0
Run time of the stage        7 to 9 s     11 to 13 s
===========================  ===========  ==========

The sign-off read +15.4 and +10.5 ps on the partition and +5.7 and +10.1 ps
on the top, so the stage's reading is within 1.4 ps of it.

3. Run eco-2: repair on tighter constraints
===========================================

To make every repair run, each level was given scratch constraints that
source its own and then add the following:

- 20 ps more setup uncertainty on core_clk in the partition and 10 ps at the
  top;
- 15 ps more hold uncertainty at the clock pins of the 20 core_clk
  registers nearest a hold miss at FF;
- in the partition, a load limit of 34 fF on every net, which 27 signal
  drivers and one core_clk leaf buffer break at FF (seven drivers at SS).

The figures before and after are listed below, in ps, on these constraints.

===========================  ==============  ==============
Figure                       dqe_channel     yarrow_dqe
===========================  ==============  ==============
Setup WNS at SS              -6.0 / -5.4     -3.3 / +0.7
Setup TNS at SS              -70.6 / -48.0   -18.1 / 0
Hold WNS at FF               -2.8 / +15.0    -4.5 / +13.6
Hold TNS at FF               -37.6 / 0       -46.5 / 0
Hold WNS at SS               +21.3 / +36.3   +15.8 / +35.7
Capacitance violations       28 / 1          0 / 0
Cells added                  601             1,686
Cells resized                422             488
Cells moved                  7               0
Nets ripped up               835             913
Nets rerouted                1,891           4,636
Clock nets among them        0               8
Router violations            0               0
Run time of the stage        28 to 29 s      39 to 40 s
===========================  ==============  ==============

Some lines of the partition's log are listed below::

    [INFO RSZ-0038] Inserted 27 buffers in 27 nets.
    [INFO RSZ-0051] Resized 271 instances: 136 up, 0 up match, 60 down, 75 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 574 hold buffers.
    [INFO DRT-0199]   Number of violations = 73.
    [INFO DRT-0199]   Number of violations = 0.

The router ended without violations at both levels. The rerouted nets
include neighbours that the router moved to make way, so they are two to five
times the nets whose wires were removed.

The partition's setup stays 5.4 ps short of the tighter clock, on input paths
from ``ret0_grant_id`` to ``u_buffer0.ret_wr_addr``. The setup repair stops
where further steps cost more area than they gain. A second setup repair,
tried on the repaired layout without routing, reached only -4.2 ps. The load
violation left is the core_clk leaf buffer at FF, since repair leaves clock
nets alone.

The final stage took both repaired databases unchanged (34 s for the
partition and 63 s for the top, GDS included). On both repaired layouts the
sign-off's slack and routing checks, run with the real constraints, pass,
and so do its electrical checks on the partition. The figures are listed
below, against the runs that the sign-off last judged.

=====================  ================  ============  ================  ============
Figure                 channel-route-3   eco-2         top-route-5       eco-2
                                         partition                       top
=====================  ================  ============  ================  ============
Setup WNS (ps)         +15.4             +15.4         +5.7              +8.5
Hold WNS (ps)          +10.5             +14.7         +10.1             +13.1
Router violations      0                 0             0                 0
Wire length (um)       189,827           190,580       623,036           624,051
=====================  ================  ============  ================  ============

4. Runs eco-3 and eco-4: the top's new layout
=============================================

On layout top-route-6 the stage found the request paths and a few others
short at SS after extraction: 414 endpoints under the flow's placement
margin of 40 ps, with a worst miss of 5.0 ps. In run eco-3 it rebuilt 481
paths to reach 40 ps, and the router then did not converge on them at the
bend (7 to 23 violations through 40 iterations, 25 minutes), so the run was
stopped. The stage times the extracted wires, within about 1.5 ps of the
sign-off (eco-1), so the top was given ECO margins of 10 ps for setup and
5 ps for hold. Run eco-4 then changed 358 cells and routed clean, as listed
below. Slacks are in ps.

===========================  ==========================  ===========
Figure                       Before                      After
===========================  ==========================  ===========
Setup WNS at SS              -5.0                        +6.4
Setup WNS at FF              +24.8                       +24.8
Hold WNS at SS               +27.0                       +26.9
Hold WNS at FF               +7.6                        +7.4
Slew violations              1                           1
Cells added, resized, moved  98, 260, 38
Nets ripped up, rerouted     593, 1,595 (8                clock nets)
Router violations            0
Run time                     276 to 338 s
===========================  ==========================  ===========

The partition's layout channel-route-4 met every check at both corners, so
the stage copied its database unchanged (6 s). The slew violation left at
the top lies on a net that repair does not change; the sign-off's electrical
check judges it (signoff-top-5).

5. Run eco-5: the clock trim on top-route-9
============================================

top-route-9 is the first top layout with the request stage. Its tree was
balanced to one aim of 522.4 ps at placement, with no lead for the
partitions and no delay for the grant registers. On the routed wires the
groups came out over 110.4 ps at SS: the grant registers' leaf at 580.9 ps,
ch2's partition pin at 552.0 ps and the scheduler's port leaf at 548.8 ps,
against SRAM leaves at 470 to 490 ps. Balancing on placement estimates
cannot see the detours of the crowded band over the partition row.

The stage now trims the top's groups before its repairs
(``flow/yarrow_dqe/clock_trim.tcl``). The groups are those of the tree's
balancing step: each partition pin with its view's insertion, each leaf and
each clock gate of a tap. The target is the median of the group arrivals at
SS on the extracted wires. A late group loses the pads in front of its pin
that drive that pin alone, and an early group gets pads, from the slowest of
BUFx2 in R, L and SL and BUFx4f in SL, while each brings it nearer. The
repairs then time against the trimmed tree, and the new clock wires are
routed with the other changed nets.

The first run stopped in the routing step with FLW-0907, a changed cell
named 1. The trim's steps run at the top level of the stage, where a name
not declared in its namespace resolves to the stage's global of that name,
so the trim's counters had replaced the stage's lists of added and removed
cells, and its group times the figures before the repairs. Every name of the
trim is now declared in its namespace. The second run routed clean but left
two slew misses of 39 and 90 ps over the 320 ps limit, on status nets from
ch1 to the register block above ch2: the arbiter's fence, still in place
during the repairs, kept the buffers to its two sides with 110 um of wire
between them. The regions are now dropped before the repairs. The figures of
the third run are listed below, in ps from the stage's own extraction.

===========================  ===========  ===========
Figure                       Before       After
===========================  ===========  ===========
Setup WNS at SS              -5.6         +9.8
Setup WNS at FF              +33.0        +33.0
Hold WNS at SS               +28.2        +28.2
Hold WNS at FF               +8.6         +9.0
Slew violations              7            0
core_clk group spread, SS    110.4        32.4
Grant registers' leaf, SS    580.9        524.4
ch2's partition pin, SS      552.0        519.8
Cells added, resized         296, 70
Cells removed                55
Nets ripped up, rerouted     117, 882
Clock nets rerouted          175
Router violations            0
Run time                     168 s
===========================  ===========  ===========

The cells added are 80 trim pads, 207 hold buffers and 9 slew buffers, and
the cells removed are 55 pads of the tree.

6. Run eco-6: the final top layout
==================================

On top-route-12 the stage of eco-5 left setup at +2.3 ps before the
incremental route and -1.7 ps after it, and the sign-off read two slew pins
at up to 324.8 ps against the 320 ps limit, on status nets from ch1 to the
register block that the stage read at 300.9 ps. The stage now repairs setup
and hold up to their margins once it repairs at all, and the top keeps 10%
of each slew and capacitance limit in hand. The figures are listed below, in
ps from the stage's own extraction. The sign-off's slack and electrical
checks on the result read setup +8.4 ps and hold +9.0 ps, with no slew,
capacitance or fanout miss.

===========================  ===========  ===========
Figure                       Before       After
===========================  ===========  ===========
Setup WNS at SS              +21.1        +8.2
Setup WNS at FF              +34.0        +34.0
Hold WNS at SS               +10.2        +27.0
Hold WNS at FF               -2.3         +9.2
Slew violations              4            0
core_clk group spread, SS    109.3        27.4
Cells added, resized         938, 111
Cells removed                134
Nets ripped up, rerouted     234, 2,037
Clock nets rerouted          348
Router violations            0
Run time                     167 s
===========================  ===========  ===========

The cells added are 773 hold buffers, 160 trim pads and 5 slew buffers. The
paths that the hold buffers answer were not sorted by cause.

7. Not checked
==============

The router also moves wires of nets that the ECO left alone. At the top it
moved eight core_clk nets (``clk_regs_out`` and seven leaf nets), and the
clock checks and the clock reports were not run on eco-2, so skew after an
ECO is unchecked. In the partition no clock net moved.

The stage times the functional mode only. The scan mode, equivalence of the
repaired netlist, DRC and LVS were not run on the repaired layouts. The
router never stopped on a pin without access, so the step that removes the
wires of the nets it names and routes again has not run. The stop on router
violations after the ECO has not been seen either.

Once any check fails, a repair takes every end under the level's margin, not
only the failing ones. At the top, 20 hold misses brought 1,686 hold buffers.
The hold repair had every end above the margin after 57 buffers and went on
padding ends that met it narrowly.

The scan mode is not timed by the stage. The router moves clock wires that
the stage did not touch (8 core_clk nets in eco-4), and the clock figures
after an ECO come from the sign-off and the own clock report, not from the
stage.
