============================
Yarrow-DQE Integration Notes
============================

1. Outline and placement
========================

Yarrow-DQE is placed as one hard block, yarrow_dqe, shaped as an L. The queue
manager fills the notch at its upper right, the four controller slices face
its bottom edge and the egress block lies beyond its left edge. The channel
partition, dqe_channel, is placed inside it four times (u_channel0 to
u_channel3, left to right) from one abstract, in one orientation and with no
parameter override, so a change to the partition is a change to all four
channels. The partition is a rectangle of 116.424 x 83.16 um in layout
channel-route-7.

.. include:: pins_yarrow_dqe.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The neighbours of the block and the signals that they share are listed
below.

=============================  ==============================  =========================
Neighbour                      Edge                            Signals
=============================  ==============================  =========================
Queue manager                  Notch bottom and notch side     ``crd_`` on the notch
                                                               bottom, ``reg_`` on the
                                                               notch side
Controller slice of channel N  Bottom, under partition N       ``chN_`` links and
                                                               clocks, chN_phy_rst_n
Chip clock spine               Notch side, next to the bend    core_clk
Chip reset and test control    Notch side, next to the bend,   core_rst_n, scan_en,
                               and notch bottom                scan chains
Egress block                   Left, far away                  ``egr_``
=============================  ==============================  =========================

2. Pins
=======

2.1 Pins by edge
----------------

Every signal pin is a single rectangle on M4 or M5, the layer that runs
across its edge, so that a wire can leave it straight. Supply pins are
described in Section 8.

.. include:: pins_yarrow_dqe.rst
   :start-after: .. begin edges
   :end-before: .. end edges

The pins are grouped along the edges as listed below.

================  ===============================================================
Edge              Pins
================  ===============================================================
Bottom            The links of each channel, under the partition's pins.
                  The return lanes stand in two groups of 76 pins with their
                  rd_clk in the middle, and phy_clk, phy_rst_n, cmd_link and
                  cmd_clk stand between them.
Notch bottom      The credit port, above the scheduler over ch2 and ch3, and
                  the ends of the partitions' scan chains (chains 4 to 23).
                  Each partition's chain ends stand above its scan pins,
                  except those of ch0, which stand at the inner corner.
Notch side        core_clk nearest the bend, then core_rst_n, scan_en and scan
                  chains 0 to 3, then the register port up to the top edge
Left              The egress port, from the height of the bend to the top
                  edge
================  ===============================================================

Every pin of the block, with its direction, edge, layer and position, is
listed in Yarrow-DQE Pin Tables, yarrow_dqe, Section 4, which is generated
from the DEF of layout top-route-13. The partition's own pins are listed in
Yarrow-DQE Pin Tables, dqe_channel, generated from layout channel-route-7,
for the views that are built from it.

2.2 Pins on the notch's edges
-----------------------------

The pins on the notch's bottom and side edges stand 96 nm inside the die
outline in layout top-route-13, so the queue manager's wires must reach that
far into the block to land on them. On the bottom and left edges the pins
touch the outline.

The router treats the notch, which lies inside the bounding box but outside
the die, as one wide obstruction. M4 and M5 ask
72 nm between such wide metal and any other shape, so a pin that touches
the notch's edge was reported by the router as a short and an end-of-line
fault (344 markers on 172 pins in layout top-route-1). The pins were
therefore set two track pitches (2 x 48 nm) inside the edge from layout
top-route-2 on. The sign-off's routing check did not report these
markers in top-route-1, so the inset is kept for the layout tool's router
alone.

2.3 Changes of release 1.3
--------------------------

Release 1.3 adds the egress error flag and mends the reset and request logic
of release 1.2. Both levels were laid out afresh from its RTL. The changes
are listed below.

=========================  =========================  ==============================================
Item                       Release 1.2                Release 1.3
=========================  =========================  ==============================================
``egr_error``              None                       Output, left edge, M4, at y = 228.492 um,
                                                      placed by the layout's pin script with the
                                                      other egress pins, between ``egr_end``
                                                      (228.060 um) and ``egr_ready``
                                                      (228.972 um). Budget 470 ps, as the other
                                                      egress outputs
ID register                0x59440001                 0x59440002
Partition outline          119.988 x 83.16 um         116.424 x 83.16 um
Top, bounding box          496.368 x 233.28 um        481.248 x 233.28 um
Notch                      279.504 x 125.28 um,       264.384 x 125.28 um, 29.5% of the box, with
                           30.2% of the box           the inner corner still at (216.864, 108.0)
Request queues             8 entries per PC           12 entries per PC
Request credits held out   At most 64                 At least 32 and at most 64
on one PC
chN_phy_rst_n low          No minimum                 At least one chN_phy_clk period (1.25 ns)
Commands after             None, and chN_cmd_clk      One last command and one last rise of
chN_phy_rst_n falls        does not toggle            chN_cmd_clk can leave at the chN_phy_clk
                                                      edge that the fall meets, and reach the
                                                      controller in its own reset
Commands after             Issue stops before the     Up to the third chN_phy_clk edge after the
core_rst_n falls           next command               fall, and up to the fifth after a pulse that
                                                      no core_clk edge sees (one more where a
                                                      synchronizer resolves late), and the drain
                                                      waits for their fragments
Requests taken after       Up to the fourth core_clk  Up to the sixth core_clk edge after the fall
chN_phy_rst_n falls        edge after the fall        (the seventh where the synchronizer resolves
                                                      late), each completed as dropped
Handshake hold after both  Released 8 cycles after    Released 9 cycles after the first release
resets                     the first release
crd_ready, reg_ack and     Low while core_rst_n is    Low at every core_clk edge of a core reset,
req_ready                  low                        including the edge after a core_rst_n pulse
                                                      that no edge sees
Scan chains                1638 to 4326 flip-flops    Every chain longer, and chains 0 to 3 and
                                                      each partition's chains 1 and 2 of the
                                                      other polarity (Section 7.1)
=========================  =========================  ==============================================

The request queues, the requests taken after a channel reset and the
handshake hold lie inside the block. The controller's rules are given again
in Section 5, and the whole reset behaviour in Yarrow-DQE Interface and
Register Map, Section 6.

The narrower outline moved most pins. Of the 1,322 pins of release 1.2, only
those of the notch side, the lane-0 group and scan chain ends of ch0, and 15
of the egress pins kept their places, so every position must be taken again
from the pin tables.

3. Clocks
=========

3.1 Clock pins
--------------

The clock pins are listed below. Their positions are given in the pin
tables (Section 2.1).

=============  ===  ===========  ===============  =================================
Pin            Dir  Edge         Period           Source
=============  ===  ===========  ===============  =================================
core_clk       in   Notch side   941 ps           Chip clock spine
chN_phy_clk    in   Bottom       1250 ps          Controller slice N
chN_rd_clkM    in   Bottom       1250 ps          Controller slice N, forwarded
                                                  with return lane M
chN_cmd_clk    out  Bottom       phy_clk          chN_phy_clk through partition
                                 divided by 1     N, forwarded with chN_cmd_link
=============  ===  ===========  ===============  =================================

Every pair of clocks is asynchronous except chN_phy_clk and its own
chN_cmd_clk. In the scan mode every clock pin runs at 10 ns.

3.2 Latencies in the partition's views
--------------------------------------

The partition's Liberty views carry the insertion of each of its clock pins
as minimum and maximum clock-tree paths. The values of the views of layout
channel-route-7 are listed below, for a rising edge at an input transition
of 40 ps. At 80 ps of input transition they are 1.9 to 5.5 ps higher.

===========  ================  ================  ================
Clock pin    SS, min / max     TT, min / max     FF, min / max
===========  ================  ================  ================
core_clk     163.04 / 212.69   125.05 / 161.69   103.44 / 133.20
phy_clk      55.65 / 62.44     43.25 / 48.99     36.28 / 41.73
rd_clk0      79.46 / 90.75     57.51 / 67.30     45.10 / 55.79
rd_clk1      77.47 / 87.28     56.27 / 66.31     44.41 / 55.75
===========  ================  ================  ================

Times are in ps. cmd_clk has no clock-tree path of its own, and the views
carry it as a combinational arc from phy_clk. The views also leave out the
command link's multicycle pair. Their clock-to-output arcs match the layout,
but without the pair a tool checks setup against the next cmd_clk edge, a full
period looser than the constraints, so the command link must be timed from
the partition's own constraints and not from its view alone.

3.3 Latencies at the block's pins
---------------------------------

The latencies of the whole block, from each clock pin through the top's tree
and the partitions' trees, are listed below. They come from the clock and
lane reports of run flat-10 on layouts top-route-13 and channel-route-7, with
extracted parasitics and without derates. The link clocks are given for
channel 0.

========================================  ==============  ==============
Figure                                    SS              FF
========================================  ==============  ==============
core_clk insertion, latest flop or SRAM   536.8           337.9
core_clk arrivals, earliest to latest     458.8 to 524.9  262.4 to 331.1
core_clk skew across the hierarchy        66.1            68.7
ch0_phy_clk insertion, latest flop        90.8            54.5
ch0_cmd_clk at its pin, from ch0_phy_clk  185.4           99.5
ch0_rd_clk0 insertion                     112.3           66.8
ch0_rd_clk1 insertion                     110.4           67.0
========================================  ==============  ==============

Times are in ps. The core-side port budgets of Section 4 count from the
mean arrival of core_clk at the top's own registers, 486.8 ps at SS and
281.3 ps at FF on the routed tree of top-route-13. A chip register on a
core-side path must therefore see core_clk about as late as that, which the
chip's clock tree must allow for.

4. Port budgets
===============

The port budgets of the two modes are listed below. Delays are in ps, as
minimum and maximum outside the block. Core-side budgets count from the
mean arrival of core_clk at the top's registers (Section 3.3), and link
budgets from the clock at the block's pin.

===================  ===========  ======================  ======================
Ports                Clock        func                    scan
===================  ===========  ======================  ======================
``crd_*``            core_clk     0 / 330, in and out     0 / 330, in and out
``reg_*``            core_clk     0 / 375, in and out     0 / 375, in and out
``egr_*``            core_clk     0 / 470, in and out     0 / 470, in and out
``chN_rlM_*``        chN_rd_clkM  300 / 950, in           300 / 950, in
``chN_cmd_link``     chN_cmd_clk  100 / -100, out, with   100 / 2500, out
                                  multicycle 0 for setup
                                  and -1 for hold
``scan_in``,         chain's      0 / 250, in and out     0 / 2500, in and out
``scan_out``         clock
scan_en              core_clk     0 / 250, in             held at 1
core_rst_n           core_clk     941 from the pin,       10,000 from the pin,
                                  no hold check           no hold check
``chN_phy_rst_n``    chN_phy_clk  1250 from the pin,      10,000 from the pin,
                                  no hold check           no hold check
===================  ===========  ======================  ======================

A return lane bit must be valid from 300 ps before to 300 ps after each
rising edge of its rd_clk at the pins. A command link bit changes within
100 ps of the chN_cmd_clk edge at the pins, and the controller samples it on
the edge that launched it, with a delayed copy of the clock. The
resets are asserted asynchronously and bounded from the pin to their
synchronizers alone.

The budgets assume a BUFx8_ASAP7_75t_R driving each clock pin, a
BUFx4_ASAP7_75t_R driving each other input and 10 fF on each output. The
top's sign-off run signoff-top-13 of make signoff meets them in both modes
(setup +22.8 ps at SS, hold +7.6 ps at FF).

5. Resets and the controller
============================

5.1 Resets
----------

core_rst_n resets the core domain of both levels, and chN_phy_rst_n the
phy_clk and rd_clk domains of channel N. Each can be asserted alone and at
any time, and is released through a synchronizer in each domain that it
resets. crd_ready and reg_ack are gated by core_rst_n at the pin and by its
synchronized copy, so they are low at every core_clk edge of a core reset,
including the edge after a core_rst_n pulse that no edge sees, and no credit
and no register access is taken then. Fragments that a channel reset
leaves outstanding leave egress as zeros and are counted in DROPPED. The
effects of each reset are given in Yarrow-DQE Interface and Register Map,
Section 6.

5.2 Controller rules around reset
---------------------------------

The rules that each controller slice must keep around a reset, and what it
sees of the block then, are listed below.

===========================  ================================================
Event                        Rule
===========================  ================================================
chN_phy_rst_n low            chN_phy_rst_n must stay low for at least one
                             chN_phy_clk period (1.25 ns). chN_rd_clk0 and
                             chN_rd_clk1 keep running, and chN_phy_clk may
                             stop. chN_cmd_clk stops and no command is sent,
                             except that one last command and one last rise
                             of chN_cmd_clk can leave at the chN_phy_clk edge
                             that the fall meets. The controller is then in
                             its own reset and must not answer it.
chN_phy_rst_n released       rd_clk runs at least 8 more cycles before the
                             controller sends a valid word or a credit.
                             Credits sent before the partition's read side
                             is ready are ignored, and every credit from the
                             ninth rd_clk edge after the release is counted.
                             chN_cmd_clk runs again from the third
                             chN_phy_clk edge after the release.
Channel reset of the         The controller's side of the channel is
controller                   reset with it, and returns nothing for commands
                             issued before it. It then returns its initial
                             credits as single credit cycles.
core_rst_n alone             Commands can still leave at the first three
                             chN_phy_clk edges after the fall, and up to the
                             fifth after a pulse that no core_clk edge sees
                             (one more where a synchronizer resolves late).
                             The controller keeps running and returns each
                             fragment of the commands issued, because the
                             block drains them before it takes credits again
                             (crd_ready stays low until then).
===========================  ================================================

5.3 Operating condition
-----------------------

The full egress rate of one page per 32 core cycles is met within the
operating condition listed below.

=========================================  ===========================
Condition                                  Limit
=========================================  ===========================
Read latency, command at the pins to the   At most 400 ns
first word of its fragment
Refresh-busy period of a PC                At most 350 ns
Start of two refresh-busy periods of one   At least 1.04 us apart
PC
Request credits held out on one PC         At least 32, and never more
                                           than 64
=========================================  ===========================

Up to four commands of a PC can still leave after its refresh-busy rises,
because the flag reaches command issue through its capture flip-flop and a
two-flop synchronizer.

6. Programming after a core reset
=================================

A core reset drops every page in flight and sets every start offset to zero,
while the HBM keeps its pages. The registers (Yarrow-DQE Interface and
Register Map, Section 8) are therefore programmed in the order listed below.

1. Release core_rst_n. No register access is acknowledged while it is low.
2. Read STATUS until bit 0 is set, which shows every channel out of reset
   with its crossings running.
3. Write OFFSET[q] of every queue whose pages are held in the HBM, before the
   first credit of that queue.
4. Send credits. crd_ready stays low until every channel has drained.

7. Scan
=======

7.1 Chains
----------

The block has 24 scan chains. Each chain holds the flip-flops of one clock,
so no chain needs a lock-up latch. The chains of layout top-route-13, with
the partitions of layout channel-route-7, are listed below as run netsim-10
traced them through the layout netlists. After the clock tree each chain is
ordered leaf by leaf, so the flip-flops of a chain follow its clock's leaf
buffers, while its ports, clock, length and polarity stay as listed. Every
flip-flop of a chain passes on its inverted output, so a chain with an even
number of flip-flops is true, and an inverting chain delivers at scan_out
the complement of the bits that entered at scan_in.

=====  ===========  =====  =========  ============================
Chain  Clock pin    Flops  Polarity   Flip-flops
=====  ===========  =====  =========  ============================
0      core_clk     1662   true       Top
1      core_clk     1662   true       Top
2      core_clk     1662   true       Top
3      core_clk     1661   inverting  Top
4      core_clk     4462   true       u_channel0, partition chain 0
5      core_clk     4462   true       u_channel0, partition chain 1
6      ch0_phy_clk  324    true       u_channel0, partition chain 2
7      ch0_rd_clk0  738    true       u_channel0, partition chain 3
8      ch0_rd_clk1  738    true       u_channel0, partition chain 4
9      core_clk     4462   true       u_channel1, partition chain 0
10     core_clk     4462   true       u_channel1, partition chain 1
11     ch1_phy_clk  324    true       u_channel1, partition chain 2
12     ch1_rd_clk0  738    true       u_channel1, partition chain 3
13     ch1_rd_clk1  738    true       u_channel1, partition chain 4
14     core_clk     4462   true       u_channel2, partition chain 0
15     core_clk     4462   true       u_channel2, partition chain 1
16     ch2_phy_clk  324    true       u_channel2, partition chain 2
17     ch2_rd_clk0  738    true       u_channel2, partition chain 3
18     ch2_rd_clk1  738    true       u_channel2, partition chain 4
19     core_clk     4462   true       u_channel3, partition chain 0
20     core_clk     4462   true       u_channel3, partition chain 1
21     ch3_phy_clk  324    true       u_channel3, partition chain 2
22     ch3_rd_clk0  738    true       u_channel3, partition chain 3
23     ch3_rd_clk1  738    true       u_channel3, partition chain 4
=====  ===========  =====  =========  ============================

The first two stages of every reset synchronizer keep their asynchronous
reset, which no ASAP7 scan flip-flop has, and are left off the chains. These
are 2 flip-flops at the top and 28 in each partition, 2 of them in the
synchronizer of req_ready's reset gate. The longest chain takes 4462 shift
cycles, 44.6 us at the 10 ns shift clock.

7.2 Shift protocol
------------------

A shift is applied as listed below.

1. Hold core_rst_n and all chN_phy_rst_n high. A shift with a reset
   asserted has not been simulated.
2. Hold scan_en high for the whole shift. The clock gates take scan_en as
   their test enable, so the gated flip-flops shift too.
3. Run each clock pin at a period of 10 ns or more. Each chain shifts on
   the rising edge of its own clock, so the clocks need not be related.
4. Drive scan_in and sample scan_out within the scan-mode budgets of
   Section 4, against the clock of the chain.

The scan mode times the shift paths alone. The scan shift simulation of
run netsim-10 shifts every chain of layouts channel-route-7 and
top-route-13 and passes at both levels. Capture was not analysed as a mode
of its own, and no test patterns were generated.

8. Power
========

8.1 Supply pins and grids
-------------------------

The block is supplied over its M7 straps, which are its supply pins.

.. include:: pins_yarrow_dqe.rst
   :start-after: .. begin supply
   :end-before: .. end supply

The straps over the right arm stop under the notch. The grids of the two
levels are listed below, with widths and pitches in um.

==========  ======  ===================  =====  =====  ============================
Level       Layer   Use                  Width  Pitch  Extent
==========  ======  ===================  =====  =====  ============================
Top         M1, M2  Rails                0.018  0.54   Along the rows
Top         M5      Straps               0.12   5.4    Away from the partitions
Top         M5      Straps of the SRAMs  0.12   2.16   Over each SRAM's M4 supply
                                                       bars
Top         M6      Straps               0.288  5.4    Whole outline
Top         M7      Straps, supply pins  0.544  10.8   Whole outline
Partition   M1, M2  Rails                0.018  0.54   Along the rows
Partition   M5      Straps, supply pins  0.12   5.4    Whole outline
==========  ======  ===================  =====  =====  ============================

The partition's M5 straps are reached from the top's M6 straps, and the
partitions route no signal above M5, so the top crosses them on M6 and M7.

8.2 IR drop and power
---------------------

The 2% of static drop allowed on each rail is shared between the two
levels, because their drops add up. Each level's drop counts from its own
supply pins, so the drop of the chip's grid down to the block's M7 straps
lies outside these shares. The shares and the drops measured are listed
below.

===================================  ==============  ===============================  =================
Level                                Share           Measured                         Run
===================================  ==============  ===============================  =================
Top, from its M7 straps              1.2% (8.4 mV)   1.12% (7.83 mV on VDD, VSS       signoff-top-13
                                                     1.02%)
Partition, from its M5 straps        0.8% (5.6 mV)   0.22% (1.52 mV on VSS, VDD       signoff-channel-7
                                                     0.20%)
===================================  ==============  ===============================  =================

The shares are taken of the 0.7 V typical supply. Power is that of the
workload run at TT. The whole block takes 159.9 mW in run signoff-top-13,
which counts each partition with the 9.94 mW of its own run
(signoff-channel-7). The SRAM's view is a stand-in whose power is not
characterized, so 3 mW is added for each of the 16 SRAMs, 48 mW in all.

9. Estimates
============

The SRAM (fakeram_256x64) has a typical timing view only, and its power is
not characterized. Timing through it carries the 10% derate of a
typical-only view at all corners, and its power is the 3 mW added above.
The figures listed below rest on these, and are estimates.

=============================================  ==========================  ==================
Figure                                         Value                       Source
=============================================  ==========================  ==================
Setup and hold of paths into and out of the    Within the top's worst      signoff-top-13
16 SRAMs at SS, TT and FF                      slacks (setup +22.8 ps,
                                               hold +7.6 ps)
Spare of the write path from a partition to    115 ps of 941 ps, with      Yarrow-DQE
the farthest SRAM, as planned                  55 ps of SRAM setup         Specification,
                                                                           Section 7.2
Power of the whole block                       159.9 mW at TT              signoff-top-13
Static IR drop at the top                      1.12%                       signoff-top-13
=============================================  ==========================  ==================

10. Hand-off views
==================

10.1 Views of each level
------------------------

Both levels are handed off from the final stage of their own layout. The
partition's views serve a tool that places dqe_channel again. The top's
views describe the whole block, with its four partitions inside. Every view
is built by ``make handoff`` into one folder a level, and each folder holds a
manifest that names every file with its corner or mode, its checksum, and
the run and commit that made it. The views of one level are listed below,
with LEVEL standing for dqe_channel or yarrow_dqe.

=====================  ===============  ==============  ==========================================
File                   View             Corner or mode  Content
=====================  ===============  ==============  ==========================================
LEVEL.odb              Database         all             Routed database of the final stage
LEVEL.gds              Layout           all             GDS of the final stage. The top's holds
                                                        the partition's layout and an empty
                                                        cell for the SRAM.
LEVEL.lef              Abstract         all             Pins, and every routing layer in use
                                                        blocked over the outline
LEVEL.v                Netlist          all             Without supply pins, taps, fill or decaps
LEVEL.pg.v             Netlist          all             With supply pins and every cell
LEVEL_slow.lib         Timing model     SS              Functional mode
LEVEL_typical.lib      Timing model     TT              Functional mode
LEVEL_fast.lib         Timing model     FF              Functional mode
LEVEL_CORNER.spef      Parasitics       SS, TT, FF      One extraction, the same at every corner
                                                        (Section 10.2)
LEVEL.func.sdc         Constraints      func            The functional mode
LEVEL.scan.sdc         Constraints      scan            The scan shift mode
=====================  ===============  ==============  ==========================================

The top's netlists and parasitics hold the top's own cells and nets, with
the partitions as instances u_channel0 to u_channel3 of dqe_channel. The
partition's netlist and parasitics go under each of these instances.

The constraints are written from the routed layout of their level, with
every clock propagated. The port budgets then count from the register that
the built tree set as their reference (Section 4), and the files need none
of the project's own scripts to be read.

10.2 Corners and parasitics
---------------------------

The corners of the timing models are listed below, as the kit's libraries
give them.

=======  ========  ===========
Corner   Supply    Temperature
=======  ========  ===========
SS       0.63 V    100 C
TT       0.70 V    25 C
FF       0.77 V    0 C
=======  ========  ===========

The kit's extraction rules hold a single RC model, so the final stage
extracts each level once. The three SPEF files of a level are that one
extraction under the name of each corner, and any difference between the
corners lies in the cells alone. The SRAM has a typical timing view only,
which every corner uses.

10.3 Timing models
------------------

Each corner's model is written in a timer session of its own, because a
session with several corners gives the fast model the slow clock-to-output.
The models are written from constraints without set_driving_cell, because
the cells of the next level drive the pins and a driving cell would count
into every arc. The insertion of each clock pin stands in the model as
minimum and maximum clock-tree paths (Section 3.2 for the partition).

The top's model is written from the flat design, that is the top's netlist
with each partition's netlist and parasitics under its instance. Many of
the top's ports reach registers inside a partition (the return lanes, the
command links, the channel resets and the partitions' scan chains). Timed
flat, these arcs run through the partition's own cells and wires. A model
built on the partition's model would add that model's own error to each
such arc.

The models carry the 5% on-chip variation of the constraints in their setup
and hold arcs. Their clock-to-output arcs leave it out, so a tool that uses
them must apply the derates of the hand-off constraints, as
set_timing_derate -early 0.95 and -late 1.05 on cells and nets.

10.4 What the models leave out
------------------------------

The relations listed below cannot be expressed in a timing model. The
hand-off constraints keep them, and the next level must apply them again at
the block's pins.

=======================  =============================================  ======================================
Relation                 Constraints                                    In the models
=======================  =============================================  ======================================
Command link against     set_multicycle_path 0 for setup and -1 for     Clock-to-output from chN_phy_clk only,
chN_cmd_clk              hold, to the chN_cmd_link pins                 with no multicycle path
Reset bounds             set_max_delay -ignore_clock_latency from       A plain recovery check against each
                         core_rst_n and each chN_phy_rst_n              clock that the reset reaches
Reset hold               No hold check on the resets                    No hold arc
=======================  =============================================  ======================================

Without the multicycle pair, a tool checks setup of the command link one
chN_cmd_clk edge after the launching edge, which is a full period later
than the controller samples the link, so the link would look far better
than it is. Hold stays on the launching edge with or without the pair.

10.5 Read-back of the timing models
-----------------------------------

The SS model of each level is read back against its own layout. The
hand-off netlist and parasitics of the level are timed at SS, the top flat
with its partitions, and each port's arcs are measured: setup and hold of
every input against each clock that captures it, and the early and late
clock-to-output of every output from each clock that launches it. The model
is then placed alone in a wrapper and timed in exactly the same way, under
the same derates. Both sides are timed without clock uncertainty, with the
port's signal at time 0 and no driving cell, and with the load of 10 fF on
every output that the constraints set.

The tolerance follows from the margins of the layouts. Both layouts repair
setup to a margin of 10 ps or more and hold to 5 ps, and a model may take a
fifth of either. Setup arcs and late clock-to-output are therefore allowed
2 ps, and hold arcs and early clock-to-output 1 ps.

The layout side is timed with the library arcs that start at an output pin
cut. The kit's full adder (FAx1) has such arcs, from CON to SN. The tool
that writes the models does not follow them, and sign-off's timer drops
them when it reads the library, so both time the adder by its arcs from A,
B and CI alone. The layout's full timing is reported beside the comparison.

The results of run handoff-7 of make signoff, on layouts channel-route-7 and
top-route-13, are listed below.

============  =====  ===========  ===========  ===========  ===========
Level         Arcs   Setup        Hold         Late         Early
============  =====  ===========  ===========  ===========  ===========
dqe_channel   2280   +1.04 ps     -0.01 ps     +0.56 ps     -0.33 ps
yarrow_dqe    5166   +0.01 ps     -0.01 ps     +1.69 ps     -0.70 ps
============  =====  ===========  ===========  ===========  ===========

Both models pass. One port arc of the top passes through an adder's arc
from CON to SN, the setup of egr_ready (fall). A timer that follows such
arcs finds it 0.05 ps longer than the top's model gives it, and a chip that
times the top's model in such a timer must keep those 0.05 ps at egr_ready.
No other port arc of either level passes through such an arc.

Each figure is the largest difference of the model from the layout for
that kind of arc. The setup and hold arcs are read at the first point of
their tables, which is the condition they were written for. The
clock-to-output arcs are interpolated in load, and some of the top's
outputs have no load point between 5.76 and 46.08 fF (the falling arc of
scan_out[0] has points at 1.51, 5.76, 46.08 and 92.16 fF). At 10 fF the
model's late arcs lie up to 1.69 ps above the layout and its early arcs up to
0.70 ps below it, so the error is on the safe side in both checks.

The read-back compares the reset inputs without their set_max_delay bound,
as the models give them, and it leaves out the command link's relation to
chN_cmd_clk (Section 10.4). The command link's clock-to-output arcs are
compared, since a multicycle path moves no arrival, and lie within 0.23 ps
of the layout at both levels.
