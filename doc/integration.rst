============================
Yarrow-DQE Integration Notes
============================

1. Placement
============

Yarrow-DQE is an L-shaped block with the queue manager in its upper-right
notch. Its neighbours are listed
below.

=============================  =========================  ====================
Neighbour                      Edge                       Signals
=============================  =========================  ====================
Queue manager                  Abuts the notch's bottom   ``crd_`` on the
                               and vertical edges         bottom edge,
                                                          ``reg_`` on the
                                                          vertical edge
Controller slice of channel N  Bottom edge, facing        Return lanes,
                               partition N                command link,
                                                          chN_phy_clk,
                                                          chN_phy_rst_n
Chip clock spine               Notch's vertical edge,     core_clk
                               below the register port,
                               near the bend
Egress block                   Left edge, far away        ``egr_``
=============================  =========================  ====================

The pins on the notch's edges stand 96 nm inside the die outline, so the
queue manager's wires reach that far into the block. The router takes the
notch for a wide obstruction, and a pin on the outline itself breaks the
end-of-line spacing to it.

The port budgets are given in Yarrow-DQE Specification, Section 7.1. The
supplies are taken from the block's M7 straps, and the static drop limit of
the block counts from them.

The channel partition, dqe_channel, is placed four times (u_channel0 to
u_channel3) unmodified, from one abstract and in one orientation, with no
parameter override. A change to the partition is a change to all four
channels.

2. Clocks and resets
====================

core_clk comes from the chip spine. Each controller slice drives its channel's
phy_clk and forwards one rd_clk with each return lane, and the block forwards
cmd_clk with the command link. All of them are asynchronous to one another
except phy_clk and its own cmd_clk (Yarrow-DQE Specification, Section 5.1).
core_rst_n and every chN_phy_rst_n are asserted asynchronously and can be
asserted alone, with the effects given in Yarrow-DQE Interface and Register
Map, Section 6.

3. Controller
=============

Each controller slice must keep to the rules around reset in Yarrow-DQE
Interface and Register Map, Section 6.4, and to the operating condition in
its Section 7. The full egress rate also assumes the spacing of refresh-busy
periods given in Yarrow-DQE Specification, Section 4.2.

4. Programming after a core reset
=================================

A core reset drops every page in flight and sets every start offset to zero,
while the HBM keeps its pages. The registers (Yarrow-DQE Interface and
Register Map, Section 8) are therefore programmed in this order:

1. Release core_rst_n. No register access is acknowledged while it is low.
2. Read STATUS until bit 0 is set, which shows every channel out of reset
   with its crossings running.
3. Write OFFSET[q] of every queue whose pages are held in the HBM, before the
   first credit of that queue.
4. Send credits. crd_ready stays low until every channel has drained.

5. Scan
=======

The block has 24 scan chains, 4 of the top's core_clk flip-flops and 5 in
each channel (two of core_clk, one each of phy_clk, rd_clk0 and
rd_clk1), numbered as in Yarrow-DQE Interface and Register Map, Section 2.1.
Each chain stays in one clock domain and has no lock-up latch. In the scan
mode every clock port runs at 10 ns and scan_en is held at 1.

6. Hand-off views
=================

The Makefile builds the views listed below from a clean checkout.

==================  ===========================================================
View                Contents
==================  ===========================================================
GDS                 The whole block, with the four partitions merged in
LEF                 Abstract of the block, with its pins and blockages
Liberty             Timing view of the block, one per sign-off corner
Netlist             Verilog of both levels
SPEF                Parasitics of both levels, one file per corner
SDC                 Constraints of the func and scan modes
==================  ===========================================================

The routed databases of both levels and the per-lane skew report are handed
over with the views.

