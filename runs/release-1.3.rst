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

5. Layouts and sign-off
=======================

Both levels were laid out from the mended RTL, and the partition's outline
was fixed again from its synthesized area at 58% starting utilization with
the height of 300 rows held, so that the top keeps its height. The table
below gives the sizes against release 1.2.

==========================  ====================  ====================
Figure                      Release 1.2           Release 1.3
==========================  ====================  ====================
Partition after synthesis   25,719 cells          23,226 cells
Partition outline           119.988 x 83.16 um    116.424 x 83.16 um
Top after synthesis         28,115 cells          28,853 cells
Top's bounding box          496.368 x 233.28 um   481.248 x 233.28 um
Notch                       30.2% of the box      29.5% of the box
==========================  ====================  ====================

The first top layout of the mended RTL passed every sign-off check but
two. Its gate-level runs stopped at the lane buffer's packing assertion in
the first cycle, because the registered reset stage is unknown until its
first edge and the top's gate-level runs start the partition's RTL from
random values; the checks now wait for an edge that has seen the reset.
Its VSS drop was 1.27% against the top's 1.2%, at the tap and root buffer
of the sram0 clock group, which stood at the end of a row beside an SRAM,
where the grid's straps stop at the halo::

    fail drop/VSS: 1.27 % (at most 1.2), 8.89 mV at clk_sram0 (106.758, 173.88)

The clock trunk script now keeps a tap a strap pitch beyond a macro's
halo, and the top was laid out again from its clock tree stage, which gave
1.12% (7.83 mV). The crossing check of that run also reported core_rst_n
reaching the scheduler's request registers through each partition's gated
req_ready. It is listed in the top's configuration with its reason: the
top's synchronized reset clears those registers at the next edge, and
req_ready stays closed until the drain ends.

6. Clean make signoff
=====================

``make signoff`` ran in a fresh clone with an empty build folder at commit
af3a115. Before its top sign-off read the recorded figures, the clone was
brought to commit 9edd2ec, which adds only the top's recorded figures
(``runs/signoff.csv``) and changes no build input. Its steps are listed
below.

=================  ======  ========  ============================================
Step               Result  Time (s)  Verdict line
=================  ======  ========  ============================================
channel-final      passed  138       partition to GDS and its views
judge-dqe_channel  passed  1,340     SIGNOFF PASS dqe_channel: 28 passed
                                     (signoff-channel-7)
top-final          passed  1,406     top to GDS, beside the partition's
                                     sign-off
judge-yarrow_dqe   passed  2,047     SIGNOFF PASS yarrow_dqe: 30 passed
                                     (signoff-top-13)
measure            failed  120       req_ready had no register straight at
                                     it, and a hold buffer of the top's
                                     placement matched no cell class
netsim             failed  8         the req_ready gate's synchronizer was on
                                     no scan chain
handoff            passed  131       views of both levels and the Liberty
                                     read-back of each (handoff-7)
=================  ======  ========  ============================================

The two failures were the project's own scripts, which release 1.3 had
outdated. Commit b7711a5 leaves the register behind req_ready's gate to
the sign-off's port skew check, which passed, exempts the gate's
synchronizer from the chains as the other reset synchronizers are, and
counts a hold buffer made in the top's placement. ``make measure`` and
``make netsim`` then passed in the same clone on the same layouts (runs
flat-10 and netsim-10). The layouts of the clean build equal those of the
project's own build byte for byte (MD5 of ``6_final.def`` and
``6_final.v`` at both levels).

``make release`` then ran in the same clone at commit b7711a5, whose
changes since af3a115 touch no build input, on the layouts of the clean
make signoff. Both levels passed every release bar::

    SIGNOFF PASS dqe_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS yarrow_dqe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

7. Figures
==========

The main figures are listed below. Excerpts of the reports are in
``runs/reports/`` (``signoff-channel-7.txt``, ``signoff-top-13.txt``,
``measure-flat-10.txt``, ``netsim-10.txt``, ``handoff-7-readback.txt``).

===============================  ==========================  ==================
Figure                           Value                       Run
===============================  ==========================  ==================
Setup at SS                      partition +11.7 ps, top     signoff-channel-7,
                                 +22.8 ps, flat +21.6 ps     signoff-top-13,
                                                             flat-10
Hold                             partition +9.4 ps, top      signoff-channel-7,
                                 +7.6 ps, flat +7.1 ps (FF)  signoff-top-13,
                                                             flat-10
core_clk insertion               536.8 ps SS, 337.9 ps FF    flat-10
core_clk skew, hierarchy         66.1 ps SS, 68.7 ps FF      flat-10
core_clk skew, partition         38.5 ps SS, 24.4 ps FF      flat-10
Port skew at the top             37.9 ps                     signoff-top-13
Lane bit window                  +47.0 to +60.9 ps SS,       flat-10
                                 +30.1 to +35.5 ps FF
Static IR drop                   partition 0.22%, top 1.12%  signoff-channel-7,
                                                             signoff-top-13
Power, workload at TT            159.9 mW, 9.94 mW in each   signoff-top-13,
                                 partition                   signoff-channel-7
Mutants                          partition 27/30, 20/20;     signoff-channel-7,
                                 top 27/30, 19/20            signoff-top-13
Cells after layout               partition 27,522, top       flat-10
                                 48,619, in all 158,707
Liberty read-back                2,280 arcs within 1.04 ps,  handoff-7
                                 5,166 within 1.69 ps
===============================  ==========================  ==================

8. Not checked
==============

The rules that DR-44 and DR-45 add bind the controller: a channel reset
held low for at least one chN_phy_clk period, and at least 32 request
credits per PC. Zero-delay simulation cannot place a reset's fall inside a
setup time, so the first rule rests on the path argument of DR-44.
