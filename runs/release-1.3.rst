==================================================================
Release 1.3: five RTL defects mended, both levels laid out afresh
==================================================================

1. What changed
===============

Release 1.3 was first built as a functional ECO on release 1.2's routed
top (``runs/egress-eco.rst``). Verification of its RTL then found five
defects, listed in the review table as DR-38 to DR-42. Two of them change
the partition's size, and three its reset structure, so both levels were
laid out again from the mended RTL, which now holds the egress error change
directly. The ECO's scripts and patches stay in the tree (``eco/``,
``flow/egress_eco.mk``, ``flow/scripts/functional_eco.tcl``,
``flow/scripts/eco_patch.py``) and run at commit ``4872086``.

=====  ==========================================  ============================
DR     Defect                                      Mend
=====  ==========================================  ============================
DR-38  The lane's request window started at its    A registered list of the
       oldest live entry, written or not, so a     six oldest unwritten
       lane whose oldest word waited offered       entries, whose window flags
       fewer than five words, down to none         the late grant only selects
DR-39  A core_rst_n pulse that no edge sees lost   crd_ready, reg_ack and
       the credit, the register write or the       req_ready gated by the pin
       request taken at the next edge              and the synchronized reset
DR-40  DED_CAPTURE showed the previous capture's   The capture is shown only
       queue in the cycle after a capture          once all fields are filled
DR-41  35.66 core cycles per page under chained    REQ_QUEUE_DEPTH 12
       refresh-busy periods at depth 8
DR-42  The return FIFO's pointer and storage       Registered third reset
       could resolve apart at a channel reset      stage in every partition
                                                   domain
=====  ==========================================  ============================

2. Tests that failed before the mends
=====================================

Each defect has a test that failed on the RTL as it stood and passes now.

=====  ==================================  ====================================
DR     Test                                Failure on the RTL before
=====  ==================================  ====================================
DR-38  Request bench, streaming rounds     362 lane-cycles with other requests
                                           than the window's, for example
                                           ``ret0 requests entries [],
                                           expected [25 26 27]``
DR-39  Top bench, core_reset runs, pulse   ``the credit of page 0d29510ea
       phase; request bench, reset rounds  (queue 11), taken at the first
                                           core_clk edge after the core_rst_n
                                           pulse ..., never became a page``;
                                           ``req_ready high at the first
                                           core_clk edge after a core_rst_n
                                           pulse``
DR-40  Top bench, ecc run, capture phase   6 of 16 rounds, ``DED_CAPTURE reads
                                           812a0000 ..., expected 81360000``
DR-41  Top bench, workload run             ``35.66 core cycles per page over
                                           pages 80 to 492, more than 32`` on
                                           a copy with depth 8 (``make unit``)
DR-42  Partition crossing check            ``stage 2 of 3
                                           (u_reset_ctrl.u_core_reset.stage2)
                                           must feed one flip-flop of its own
                                           clock and nothing else, and feeds
                                           u_buffer0.count[0] ... and 465
                                           more``, and likewise 248 and 626
                                           registers of phy_clk and rd_clk0
=====  ==================================  ====================================

The crossing check's reset entries now require the registered third stage
(``stages = 3``). It ran on placed layouts of the partition: it failed as
quoted on the RTL before the mend and passed after it.

3. A hang found on the way
==========================

With every domain on the registered stage, command issue also stopped one
phy_clk edge later, so a command could leave at the first edge after
chN_phy_rst_n fell. The reset-edge unit test drew channel resets down to
0.2 ns, and 3 of 100 such resets hung the channel. A controller already out
of its own short reset answered the command, and the lane then counted a
returned fragment against an issued count that the reset had cleared, so the
drain never ended. Command issue now takes a two-stage synchronizer of its
own and stops at the first edge, and the test rejects a copy whose command
issue takes the registered stage.

4. Timing of the request list
=============================

The first version of the list worked out each request's window flag in the
cycle of the grant. Synthesis shared one distance adder between the two
candidate window starts and put it behind the grant, and the partition
missed setup by 36.8 ps at routing, on the path from ``ret0_grant_id`` to
``u_buffer0.ret_req_valid[3]``. The flags are now registered for the next
list, so the grant only compares and selects, and the partition met setup
with +12.1 ps in the flow's own extraction.
