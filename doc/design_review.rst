========================
Yarrow-DQE Design Review
========================

1. Review
=========

The plan of Yarrow-DQE was reviewed before design work, by reviewers who had
no part in it and were given only the requirements and the plan. Concrete
cases were worked through the plan step by step, covering area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans and the design's own hazards. Its budgets were
recomputed, and only faults that could be shown with a failing case were
reported. Every fault was then fixed in the plan, and the fixes are part of
Yarrow-DQE Specification.

DR-1 to DR-12 come from the first review. DR-13 to DR-17 come from a second
review of the plan with those fixes in place. DR-18 to DR-20 are faults that
the Murphi message model found in the reset rules, with its counterexamples.
DR-21 was found by the four-state reset simulation of the partition netlist.
DR-22 to DR-26 come from a review of the revised floorplan, in which the
queue manager's notch grew to 30.2% of the bounding box and the write
arbiter was held over the partition row, by one reviewer who had no part in
it and was given only the requirements and the plan. Area, pin and track
counts and the clock insertion were worked through and found sound. DR-27
to DR-30 come from a review of the request stage of the write arbiter
(Yarrow-DQE Specification, Section 3.2), by one reviewer who had no part in
it and was given only the requirements and the plan with the stage. DR-31
to DR-33 come from a review of the egress error flag of release 1.3
(Yarrow-DQE Interface and Register Map, Section 2.3), by one reviewer who
had no part in it and was given only the requirements and the changed
plan. The reviewer traced the cycles in the RTL and simulated the patched
design with a watcher of the reports, marks and release decisions. DR-34
was found by the layout's timing, and the register stage that mends it was
reviewed again in the same way, which gave DR-35 to DR-37. DR-38 to DR-42
were found by verification of the release 1.3 RTL. DR-43 to DR-45 come from
a review of those mends by one reviewer who had no part in them and was
given only the requirements and the changed plan, and who traced the RTL
and ran its unit tests.

2. Findings
===========

The findings are listed below, each with its fix and the test or run that
covers it. Bench runs are named as in Yarrow-DQE Specification, Section 12.1.

+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| ID    | Failing case                         | Severity | Fix, or reason for none              | Covering test or   |
|       |                                      |          |                                      | run                |
+=======+======================================+==========+======================================+====================+
| DR-1  | Lanes held to word order with a      | serious  | Each lane requests with its four     | burst, reference   |
|       | one-word look-ahead. Read blocking   |          | oldest unwritten words, and the      | model case 1, RTL  |
|       | and head-of-line stalls let the      |          | crossbar offers each lane's oldest   | assertion          |
|       | crossbar move 4.93 of the 6.02 words |          | word first (DR-17). In the reference |                    |
|       | per cycle that eight lanes deliver   |          | model the worst of 217 burst set-ups |                    |
|       | at full rate. A 32-page burst after  |          | then peaks at 31 words, against 39   |                    |
|       | idle peaks at 67 to 118 words in a   |          | to 134 in word order. The lane       |                    |
|       | 32-word lane buffer, and words are   |          | buffer holds 40 entries, the model's |                    |
|       | lost.                                |          | peak with 25% headroom, and the RTL  |                    |
|       |                                      |          | asserts that it never overflows.     |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-2  | A two-entry egress skid buffer, with | serious  | An output FIFO at least as deep as   | egress_ready       |
|       | a loop of about five cycles from a   |          | the loop, with every read decided    |                    |
|       | read decision to the pins and back   |          | against a free entry. With the       |                    |
|       | through the registered egr_ready.    |          | look-ahead of DR-13 the loop is      |                    |
|       | Two low cycles of egr_ready in       |          | about seven cycles, and the FIFO     |                    |
|       | mid-page lose two beats, and reading |          | holds eight beats.                   |                    |
|       | only into free places gives about 53 |          |                                      |                    |
|       | cycles per page.                     |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-3  | With 700 ns of controller latency,   | serious  | The full rate is specified for a     | workload, refresh  |
|       | one 350 ns refresh-busy hold on the  |          | controller read latency of up to 400 |                    |
|       | head page's PC outlasts the 963 ns   |          | ns with refresh-busy periods of up   |                    |
|       | slot life at full rate. Egress falls |          | to 350 ns, and the workload runs     |                    |
|       | to about 36.8 cycles per page over   |          | inside this condition with refresh   |                    |
|       | 64 pages.                            |          | on every PC.                         |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-4  | The plan allowed a request-queue     | minor    | 12 entries are stated as the least   | workload,          |
|       | depth of 8, but eight entries hold   |          | that hold one refresh without a      | chan_req_queue     |
|       | 241 ns of a 350 ns refresh-busy      |          | stall. The depth is still set from 8 | unit test at depth |
|       | period, and the scheduler stalls.    |          | to 24 by size, and the workload must | 12                 |
|       |                                      |          | pass at the depth chosen.            |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-5  | The two ends of each asynchronous    | serious  | Every crossing is reset at both ends | core_reset,        |
|       | FIFO were in different reset         |          | on either reset, through a           | channel_reset,     |
|       | domains. A channel reset takes the   |          | handshake, and restarts only when    | dqe_messages       |
|       | return FIFO's write pointer from 13  |          | both pointers are zero.              |                    |
|       | to 0 while the read pointer stays at |          |                                      |                    |
|       | 11, so the core pops five stale      |          |                                      |                    |
|       | words and every later page of the    |          |                                      |                    |
|       | lane is shifted. A core reset does   |          |                                      |                    |
|       | the same to the request queue.       |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-6  | The rd domain resets only on rd_clk  | serious  | rd_clk must run in reset and for 8   | channel_reset with |
|       | edges. With rd_clk stopped in reset, |          | cycles after it before any valid     | the first credit   |
|       | its credit count keeps its value     |          | word or credit, a rule stated for    | in the first       |
|       | (37), the phy side counts 37 credits |          | the controller. The phy side ignores | allowed cycle,     |
|       | that it was never given, and the     |          | credits until the rd side reports    | assertion of no    |
|       | first credit pulses after release    |          | ready.                               | command without a  |
|       | fall in the synchronizer's reset     |          |                                      | credit             |
|       | window and are lost.                 |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-7  | A fragment completed without its     | serious  | A dropped bit per slot and fragment, | channel_reset, ecc |
|       | words after a channel reset, or a    |          | and egress sends a dropped fragment  |                    |
|       | double-bit word, leaves egress       |          | as zeros. A double-bit word is       |                    |
|       | unmarked. In a reused slot, eight    |          | counted, and its PC, queue and page  |                    |
|       | beats of an earlier page of queue 17 |          | pointer are captured.                |                    |
|       | leave under queue 5.                 |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-8  | crd_ready and reg_ack were           | minor    | Both are gated by the reset pin.     | core_reset,        |
|       | synchronously reset registers, so in |          |                                      | assertion          |
|       | the cycle in which reset is asserted |          |                                      |                    |
|       | they are still high, and a credit is |          |                                      |                    |
|       | taken while the FIFO clears.         |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-9  | refresh-busy passes the capture      | minor    | The reaction time is stated for the  | refresh, assertion |
|       | flip-flop and a two-flop             |          | controller.                          |                    |
|       | synchronizer, so about four commands |          |                                      |                    |
|       | leave after it rises, which the plan |          |                                      |                    |
|       | did not give the controller.         |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-10 | Taps at ±15 ps and leaves at ±40 ps  | serious  | The plan put about 200 ps in the     | own clock report   |
|       | give 110 ps between two sinks, over  |          | common path. The built trunk has     | at SS and FF       |
|       | the 100 ps limit. With the port at   |          | seven common stages (about 130 ps at | (flat-5)           |
|       | the bend, only about 160 of 280      |          | SS), since the port stands beside    |                    |
|       | trunk ps are shared, and derates on  |          | the split, then five-stage branches  |                    |
|       | the rest add about 34 ps.            |          | to nine taps matched within 5 ps,    |                    |
|       |                                      |          | and leaves within 40 ps. Skew is     |                    |
|       |                                      |          | judged without derates at each       |                    |
|       |                                      |          | corner, and timing carries the       |                    |
|       |                                      |          | derates.                             |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-11 | The sign-off holds port registers    | serious  | Port registers on dedicated leaves   | sign-off clocks    |
|       | within 5% of the period of their     |          | of matched taps, within 20 ps of     | check, flow checks |
|       | clock's mean arrival. With the       |          | their clock's mean at SS and FF at   | (clock report)     |
|       | ``crd_``, ``reg_`` and ``egr_``      |          | both levels, command and capture     |                    |
|       | registers on three taps, a credit    |          | flip-flops included.                 |                    |
|       | register can sit 110 ps from the     |          |                                      |                    |
|       | mean.                                |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-12 | 75 scan flip-flops of 1.35 um make a | serious  | Three rows of 25 flip-flops (about   | flow checks        |
|       | 101 um row against a lane pin group  |          | 34 um) centred under a pin group at  | (floorplan check,  |
|       | of about 41 um. Driven from its      |          | least 36 um wide, in a reserved      | lane skew report)  |
|       | centre, the row's ends lag about 30  |          | region, on a short M4 and M5 spine.  |                    |
|       | ps, over the 25 ps spread, and the   |          |                                      |                    |
|       | far bits gain 40 to 60 um of         |          |                                      |                    |
|       | pin-to-D wire.                       |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-13 | Write grants were fixed before the   | serious  | Egress decides each read three       | burst,             |
|       | egress read that blocks them was     |          | cycles ahead. The arbiter masks the  | egress_ready, RTL  |
|       | decided, and a granted word was      |          | SRAMs read in the cycle in which its | assertion,         |
|       | lost.                                |          | grants will be written, so a granted | dqe_pipeline       |
|       |                                      |          | write is never blocked.              |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-14 | A channel reset zeroed a return FIFO | serious  | A stop and acknowledge handshake at  | channel_reset,     |
|       | pointer while the other side was     |          | both ends. Pointers are zeroed only  | chan_req_queue     |
|       | still comparing, and a stale word    |          | after both sides have stopped        | unit test,         |
|       | was popped as good data.             |          | (Yarrow-DQE Interface and Register   | dqe_messages       |
|       |                                      |          | Map, Section 6.1).                   |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-15 | A core reset cleared the issued and  | serious  | The counts are cleared only by a     | core_reset,        |
|       | returned counts that its drain       |          | channel reset. The rd side discards  | dqe_messages       |
|       | depends on, and ten outstanding      |          | returned words until the returned    |                    |
|       | reads were stored under new tags.    |          | count equals the issued count, so no |                    |
|       |                                      |          | old word enters the return FIFO.     |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-16 | After a core reset, the start        | serious  | Offsets are zero after a core reset, | core_reset,        |
|       | offsets no longer match the pages    |          | and each can be loaded through       | registers          |
|       | stored in the HBM.                   |          | OFFSET[q]. Software loads it before  |                    |
|       |                                      |          | the queue's first credit.            |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-17 | Independent per-bank arbiters grant  | serious  | At most one grant per lane and per   | burst, reference   |
|       | one lane several words in a cycle,   |          | bank, as a maximal matching found by | model case 1,      |
|       | and the grant rate falls to 68%      |          | two passes of a wrapped wavefront    | dqe_pipeline       |
|       | against an arrival rate of 75.3%.    |          | arbiter, oldest request first. The   |                    |
|       |                                      |          | lane buffer holds 40 entries, sized  |                    |
|       |                                      |          | by the reference model.              |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-18 | The plan's handshake, a stop flag    | serious  | Four-phase handshake (RUN, STOP,     | dqe_messages,      |
|       | and a zero report, let an end take   |          | ZERO, READY) with Gray phases, each  | core_reset         |
|       | the far end's old stop flag for a    |          | step taken only while the far end is |                    |
|       | new one after a restart, clear its   |          | in the same phase or one ahead.      |                    |
|       | pointer and lose a word already      |          |                                      |                    |
|       | seen.                                |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-19 | A core reset followed within a few   | serious  | Discard falls only while the read    | dqe_messages,      |
|       | cycles by a channel reset: discard   |          | side's end of the return FIFO runs,  | channel_reset      |
|       | fell in the cycle in which the       |          | and the drain is a four-phase        |                    |
|       | return FIFO stopped, the core took a |          | core_go and discard handshake.       |                    |
|       | request and dropped its tag, and the |          |                                      |                    |
|       | word later found no tag.             |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-20 | A channel reset that reached a       | minor    | A reset is kept in RUN and READY     | dqe_messages       |
|       | crossing's end while it showed READY |          | until the end next enters STOP.      |                    |
|       | was lost there, so the two crossings |          |                                      |                    |
|       | of a channel ran different rounds.   |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-21 | A four-state simulation of the       | serious  | While both domains of a crossing are | four-state reset   |
|       | partition netlist from X, with both  |          | in reset, both ends are held in ZERO | simulation of both |
|       | resets held for 40 phy_clk cycles,   |          | until 8 cycles after the first       | levels,            |
|       | leaves req_ready, stat_ready,        |          | release, which is long enough for    | dqe_messages       |
|       | stat_sec, stat_ded, ret0_req_valid   |          | each end to see the other in ZERO    |                    |
|       | and ret1_req_valid unknown after     |          | (Yarrow-DQE Interface and Register   |                    |
|       | release, and crd_ready at the top.   |          | Map, Section 6.1). A phase forced at |                    |
|       | The handshake phases had no reset,   |          | one end alone breaks the handshake.  |                    |
|       | and synthesis drops the RTL's        |          |                                      |                    |
|       | default that took an unknown phase   |          |                                      |                    |
|       | as STOP.                             |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-22 | With the partitions' registers 65 ps | serious  | None in this floorplan and RTL. The  | own clock report   |
|       | ahead and the grant registers 30 ps  |          | offset is useful skew that the       | (flat-5, flat-8)   |
|       | behind the top's, taps within 10 ps  |          | request paths need (DR-23). Three    |                    |
|       | and leaves within 40 ps, the         |          | attempts are recorded, and the       |                    |
|       | partition leaves sit at about 450 ps |          | figure stood open with its cause.    |                    |
|       | and the grant registers at 545 ps:   |          | The request stage (DR-27 to DR-30)   |                    |
|       | 145 ps across the hierarchy against  |          | later removed the need for the       |                    |
|       | 100 ps. The lead alone gives 115 ps. |          | offset, and skew across the          |                    |
|       |                                      |          | hierarchy is 53.3 ps at SS (flat-8). |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-23 | The request paths by the plan's own  | serious  | The arbiter and its logic cone are   | sign-off slack     |
|       | figures: 600 ps of logic and 231 um  |          | held over the middle of the          | check              |
|       | from ch0's first request pin need    |          | partition row. The layout meets the  | (signoff-top-8,    |
|       | about 1,069 ps, against 941 + 95 ps  |          | paths with the 95 ps of skew (+7.2   | signoff-top-11),   |
|       | of skew = 1,036 ps.                  |          | ps of setup at SS in the ECO stage's | run top-floorplan  |
|       |                                      |          | extraction of top-route-8).          |                    |
|       |                                      |          | Registering a one-hot bank code in   |                    |
|       |                                      |          | the partition would shorten the      |                    |
|       |                                      |          | logic but changes the partition      |                    |
|       |                                      |          | interface, and was not done. The     |                    |
|       |                                      |          | request stage (DR-27 to DR-30) later |                    |
|       |                                      |          | gave these paths a cycle of their    |                    |
|       |                                      |          | own: +131.5 ps into the stage        |                    |
|       |                                      |          | (top-route-12).                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-24 | The scheduler's requests to ch0 and  | minor    | The scheduler is placed by the       | sign-off slack     |
|       | ch1 take the 540 ps input budget     |          | placer beside the bend, within about | check, flat timing |
|       | while the top's registers lag the    |          | 200 um of ch0 (layout picture). The  | (flat-5)           |
|       | partitions by 65 ps, so the request  |          | partition's input budgets are        |                    |
|       | register must sit within about 406   |          | checked at the top by the sign-off.  |                    |
|       | um of ch0's pins. The plan gives the |          |                                      |                    |
|       | scheduler no region.                 |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-25 | Between a partition leaf and a grant | minor    | Restated in the specification,       | none needed        |
|       | register the clock derate is 5% of   |          | Section 9.                           |                    |
|       | 320 ps and of 415 ps, 37 ps, not the |          |                                      |                    |
|       | 32 ps stated.                        |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-26 | Plan figures that do not match the   | minor    | Corrected in the specification,      | none needed        |
|       | outline: the partition row at y =    |          | Sections 7.2 and 8.1.                |                    |
|       | 6.48 um, the band 14.04 um of rows,  |          |                                      |                    |
|       | the rows free for the top's cells    |          |                                      |                    |
|       | about 20,200 um², and the farthest   |          |                                      |                    |
|       | bank 550 um from a partition, not    |          |                                      |                    |
|       | 490 um (94 ps spare, not 136 ps).    |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-27 | The read mask leaves egress's        | serious  | Measured in the layout. In           | sign-off slack     |
|       | register at the end of cycle t-1 and |          | top-route-11 the path missed by 26.5 | check              |
|       | runs through both passes into the    |          | ps at SS after the ECO, with the     | (signoff-top-10),  |
|       | grant registers, a path that no      |          | mask's egress leaf 37 ps after the   | run top-route-12   |
|       | budget names. With egress control    |          | grant leaf. With the tree's aim 55   |                    |
|       | 200 um from the arbiter, the plan's  |          | ps lower (top-route-12) it meets by  |                    |
|       | own figures give a miss of about 70  |          | 1.1 ps in the ECO's extraction and   |                    |
|       | ps at SS.                            |          | is the top's tightest path. The mask |                    |
|       |                                      |          | registers placed in the arbiter's    |                    |
|       |                                      |          | region broke the crossbar paths. A   |                    |
|       |                                      |          | copy of the mask registered beside   |                    |
|       |                                      |          | the arbiter would take the wire out  |                    |
|       |                                      |          | of the path, but changes the RTL,    |                    |
|       |                                      |          | and was not done.                    |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-28 | The sizing paragraph still gave the  | minor    | Corrected in the specification,      | reference model    |
|       | worst burst of the design without    |          | Section 3.2: 28 words, 35 entries    | case 1             |
|       | the stage, 31 words and 39 entries.  |          | with 25% headroom, 40 kept.          |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-29 | The grant budget counted 345 ps of   | minor    | Corrected in the specification,      | sign-off port      |
|       | wire for the 230 um from the grant   |          | Section 7.2: 161 ps of wire, about   | budgets            |
|       | registers to the farthest partition, |          | 346 ps in all. The 540 ps budget     |                    |
|       | about 161 ps at the plan's wire      |          | stays, with about 190 ps for the     |                    |
|       | delay.                               |          | placement of the grant registers.    |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-30 | The fifth request adds 11 pins per   | minor    | The pin tables are generated from    | pin tables, CI     |
|       | lane (valid, bank, half and a 6-bit  |          | the layout and give 355 pins on the  | floorplan check    |
|       | entry), 22 per partition, not 10:    |          | top edge. Their pitch fits the       |                    |
|       | the top edge grows from 333 to 355   |          | 120 um edge on M5.                   |                    |
|       | pins.                                |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-31 | The bench of release 1.2 reads ID    | serious  | The bench patch of the ECO expects   | ECO bench, ECO     |
|       | 0x59440001 at the end of every run,  |          | 0x59440002 and checks egr_error on   | mutants, netlist   |
|       | so every run fails on the changed    |          | every beat of every run against its  | simulations of the |
|       | top, and once the ID is mended no    |          | own record of dropped fragments and  | ECO layout         |
|       | run reads egr_error: a mutant that   |          | uncorrectable words, with directed   |                    |
|       | ties it low survives. The four-state |          | runs of damaged pages and resets.    |                    |
|       | reset and scan benches of the layout |          | The netlist benches list the new     |                    |
|       | netlists do not list egr_error       |          | port.                                |                    |
|       | either.                              |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-32 | The cycle table from a double-bit    | minor    | Corrected in the specification,      | ECO bench with a   |
|       | report to the release decision is    |          | Section 3.3, and the interface,      | double-bit error   |
|       | one cycle short: a word written into |          | Section 2.3. The margin was six      | on the last word   |
|       | the lane buffer joins the request    |          | cycles, five after DR-34.            | of a fragment;     |
|       | window a cycle later, so the         |          |                                      | reference model    |
|       | earliest bank write is t+6 and the   |          |                                      | case 6             |
|       | earliest release decision t+8, not   |          |                                      |                    |
|       | t+5 and t+7.                         |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-33 | The change had no layout step: no    | minor    | The functional ECO stage adds the    | ECO sign-off, scan |
|       | pin for egr_error among the 266      |          | pin on a free M4 track beside        | shift simulation   |
|       | egress pins of the left edge, no     |          | egr_end, places each new cell beside | of the ECO layout, |
|       | place for its output register, and   |          | the logic it joins, takes scan flops | CI floorplan check |
|       | 44 new registers (92 after DR-34)    |          | for the new registers and puts each  |                    |
|       | that are neither scan flops nor on a |          | into the chain ahead of its nearest  |                    |
|       | chain.                               |          | register of the same clock.          |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-34 | Found by the ECO stage's timing, not | serious  | The slot table registers the eight   | ECO stage timing,  |
|       | by the review: the register block    |          | reports again before it matches      | ECO sign-off slack |
|       | keeps its copies of the reports      |          | them, so the mark is set at t+3 and  | check, ECO bench   |
|       | beside the partitions, up to 280 um  |          | the margin to the release decision   |                    |
|       | from the slot table, and the direct  |          | is five cycles (Section 3.3).        |                    |
|       | path through the slot match into the |          |                                      |                    |
|       | marks missed setup by 77 ps before   |          |                                      |                    |
|       | routing and 175 ps after it at SS.   |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-35 | No bench run comes within 16 cycles  | serious  | The ecc run ends with lone damaged   | ECO bench, ecc run |
|       | of the five-cycle margin between a   |          | pages after idle, at equal lane      |                    |
|       | report and its page's release        |          | latency, whose only uncorrectable    |                    |
|       | decision, so a mark set six cycles   |          | word is the last word to return.     |                    |
|       | late passes all 12 runs.             |          | Their reports come 13 cycles before  |                    |
|       |                                      |          | egr_start, the earliest that Section |                    |
|       |                                      |          | 3.3 allows, and a copy with the      |                    |
|       |                                      |          | reports six cycles late fails there. |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-36 | The ECO's goals were set for the     | minor    | The goals stand as set. The layout   | ECO sign-off goals |
|       | patch of 44 registers and 500        |          | adds 967 cells, within the goal of   |                    |
|       | synthesized cells. The patch now     |          | 1,000, and reroutes 3,010 nets       |                    |
|       | adds 92 registers and 684 cells of   |          | against the goal of 1,500, which     |                    |
|       | logic, and the layout of the first   |          | stays open with its cause            |                    |
|       | patch added 1,158 cells and rerouted |          | (signoff/pending).                   |                    |
|       | about 4,900 nets.                    |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-37 | The integration notes still give the | minor    | The integration notes, Section 7.1,  | scan shift         |
|       | chains of release 1.2, and the       |          | give both releases' lengths and      | simulation of the  |
|       | specification said that chains keep  |          | polarities, and the specification,   | ECO layout         |
|       | their lengths, but the ECO adds its  |          | Section 5.2, the rule.               |                    |
|       | registers to chains 0 to 2.          |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-38 | A lane started its request window at | serious  | Each lane keeps its six oldest       | request bench,     |
|       | its oldest live entry, written or    |          | unwritten entries in a registered    | streaming rounds   |
|       | not, and retired written head        |          | list and requests with the first     |                    |
|       | entries at most two a cycle. While   |          | five (the specification, Section     |                    |
|       | its oldest word waited and younger   |          | 3.2), so the window starts at the    |                    |
|       | ones were written, the lane offered  |          | oldest unwritten word in every       |                    |
|       | fewer than five words, down to none, |          | cycle. The streaming rounds failed   |                    |
|       | for up to four cycles after that     |          | in 362 lane-cycles on the RTL        |                    |
|       | word was granted.                    |          | before.                              |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-39 | crd_ready and reg_ack were gated by  | serious  | crd_ready, reg_ack and req_ready are | core_reset_pulses  |
|       | the core_rst_n pin alone, and the    |          | gated by the pin and by the          | phase of           |
|       | partition's req_ready came straight  |          | synchronized core reset, req_ready   | core_reset,        |
|       | from its synchronously reset         |          | by a two-stage synchronizer of its   | request bench      |
|       | register. A core_rst_n pulse that no |          | own and by the registered reset      | reset rounds       |
|       | edge sees lost the credit taken at   |          | stage (the specification, Section    |                    |
|       | the next edge and acknowledged a     |          | 6). Both checks failed on the RTL    |                    |
|       | register write that was then lost,   |          | before.                              |                    |
|       | and each partition took and          |          |                                      |                    |
|       | discarded a request at the first     |          |                                      |                    |
|       | edge of every core reset.            |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-40 | A DED_CAPTURE read just after a      | minor    | The capture is shown valid only once | capture_rearm      |
|       | capture showed the previous          |          | all its fields are filled            | phase of ecc       |
|       | capture's queue, because the queue   |          | (Yarrow-DQE Interface and Register   |                    |
|       | and page were filled a cycle after   |          | Map, Section 8.2). The phase failed  |                    |
|       | the valid bit. The read gave         |          | in 6 of its 16 rounds on the RTL     |                    |
|       | 0x812a0000 for 0x81360000.           |          | before.                              |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-41 | At REQ_QUEUE_DEPTH 8 a PC's request  | serious  | REQ_QUEUE_DEPTH is 12, the least     | workload, depth-8  |
|       | queue fills 241 ns into a            |          | that holds one 350 ns period (the    | workload check     |
|       | refresh-busy period, and req_ready   |          | specification, Section 4.4). The     |                    |
|       | then stalls the scheduler for every  |          | workload run chains the refresh-busy |                    |
|       | channel. Refresh-busy periods that   |          | periods of several PCs and must fail |                    |
|       | follow one another on several PCs    |          | on a copy of the RTL with 8 entries. |                    |
|       | give 35.66 core cycles per page.     |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-42 | The return FIFO's write enable came  | serious  | In the partition, each domain's      | partition crossing |
|       | from a running flag built with the   |          | logic and each handshake hold take a | check, reset-edge  |
|       | asynchronously cleared second stage  |          | registered third stage of their      | unit test          |
|       | of the rd domain's reset             |          | reset synchronizer (the              |                    |
|       | synchronizer. When chN_phy_rst_n     |          | specification, Section 5.3). On the  |                    |
|       | fell inside an edge's setup window,  |          | RTL before, the crossing check       |                    |
|       | the write pointer and the storage    |          | reports the second stages feeding    |                    |
|       | could resolve apart, and the read    |          | 465, 248 and 626 registers. Command  |                    |
|       | side could pop a stale word within a |          | issue and req_ready's gate have      |                    |
|       | kept fragment. The request queue and |          | two-stage synchronizers of their     |                    |
|       | the FIFO read sides used the same    |          | own, because a command sent one      |                    |
|       | pattern.                             |          | phy_clk edge after the fall can meet |                    |
|       |                                      |          | a controller already out of a short  |                    |
|       |                                      |          | reset, which hung the channel in 3   |                    |
|       |                                      |          | of 100 short resets of the           |                    |
|       |                                      |          | reset-edge test.                     |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-43 | The hold of a crossing whose two     | minor    | Both now give 9 cycles, as the       | reset-edge unit    |
|       | ends are in reset together is        |          | specification's margin calculation   | test,              |
|       | released 9 cycles after the first    |          | in Section 6 does.                   | channel_reset      |
|       | release, through the three stages of |          |                                      |                    |
|       | its synchronizer and six settle      |          |                                      |                    |
|       | flops, but the interface and the     |          |                                      |                    |
|       | specification's reset table said 8.  |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-44 | chN_phy_rst_n falling about 40 ps    | minor    | The interface states the last        | none: zero-delay   |
|       | before a phy_clk edge misses that    |          | command at the edge that the fall    | simulation cannot  |
|       | edge's setup at the command          |          | meets, and a controller rule that    | place a fall       |
|       | registers and the cmd_clk gate, so   |          | chN_phy_rst_n stays low for at least | inside a setup     |
|       | one last command and cmd_clk rise    |          | one phy_clk period, so the           | time; the rule is  |
|       | leave. A reset pulse shorter than    |          | controller is then in its own reset. | the controller's   |
|       | that window lets a controller        |          |                                      |                    |
|       | already out of reset answer it, and  |          |                                      |                    |
|       | the channel hangs as in DR-42.       |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+
| DR-45 | The operating condition did not      | minor    | The interface's Section 7 requires   | workload (64       |
|       | bound the controller's request       |          | at least 32 request credits per PC   | credits per PC)    |
|       | credits. With 13 credits per PC and  |          | and derives the figure.              |                    |
|       | 400 ns of read latency a PC carries  |          |                                      |                    |
|       | 32.1 million commands per second,    |          |                                      |                    |
|       | under the 33.2 million of the full   |          |                                      |                    |
|       | rate, so the rate misses with every  |          |                                      |                    |
|       | stated condition met.                |          |                                      |                    |
+-------+--------------------------------------+----------+--------------------------------------+--------------------+

3. Figures found sound
======================

The review also recomputed the following and found no fault:

- the bank mapping, which is one to one and makes each beat read four SRAMs
  of one half at one address, with 0.25 reads and 0.25 writes per SRAM per
  cycle
- the 32-entry tag FIFO
- the lane input window and the command output window
- the one-cycle crossbar path from ch3 to the farthest bank, about 490 um,
  with about 150 ps to spare at SS
- the SRAM clock to output of 240 ps with its derate, into the egress
  rotation
- the L outline (82,400 um², the notch 31% of the box) and the pin counts
  of each edge
- the split of the 2% static drop between the levels


The review of the request stage found the following sound:

- a held request that is granted is still unwritten in the lane buffer,
  since the masks of the two cycles before cover every grant that the lane
  has not yet seen
- no entry is granted twice
- no lane waits without end, since the first pass offers each lane's
  oldest word
- a read mask never blocks an older request that an earlier read had left
  waiting
- the stage's registers leave reset with no request held
- the clock plan of 450 ps insertion and 50 ps skew without useful skew,
  with the port budgets of Yarrow-DQE Specification, Section 7.2

The review of the egress error flag found the following sound:

- no double-bit report can reach its page at or after the release
  decision, since the mark was set at t+2 (t+3 after DR-34) and the
  earliest decision is at t+8 (at least 6, 8 and 8 cycles to the bank write, the completion and the
  decision over more than 150,000 reports)
- a reused slot never carries an old mark, since the mark is cleared in the
  edge that frees the slot and a new page's report needs a command round
  trip
- a channel reset in mid-page marks its dropped pages through their
  dropped bits, words already in SEC-DED are reported ahead of their writes,
  and a page that was already complete keeps its mark
- a core reset clears every mark and egr_error, and the first page after
  either reset is marked only by its own words
- the release bound and the page rate are unchanged, since the flag runs
  beside the queue of each beat (page_cycles 32.00)
- stat_ded_slot is loaded with stat_ded, so each report carries its own
  word's slot, also with reports in consecutive cycles and on all 8 PCs at
  once

The review of the register stage found the following sound:

- the cycle table of Yarrow-DQE Specification, Section 3.3, which matches
  the RTL: the mark is seen at t+3 and the earliest release decision is at
  t+8, and the five-cycle margin was reached in 13 runs of 84,550 reports
- the assertion that no report meets a free or complete slot, whose
  boundary is exact
- the clear of a mark in the cycle that frees its slot, which takes
  priority over a report, so no slot is allocated with its mark set
- a core reset with a report in the two registers, which clears
  report_valid, while the report's slot, which has no reset, is ignored
- the release bound and the page rate (page_cycles 32.00)

The review of the release 1.3 mends found the following sound:

- the request list never leaves out, repeats or offers a written word, for
  a grant at any place and any landing place of the joining word
- the lane buffer's 40 entries, since reference model case 1 peaks at 29
  words when a word may be requested a cycle earlier than the RTL allows
- the damage mark's five-cycle margin, since the RTL keeps the cycle table
  of Yarrow-DQE Specification, Section 3.3
- the reset windows of Yarrow-DQE Interface and Register Map, Sections 6.2
  to 6.4, the kept-fragment rule and the credits counted from rd_clk edge 4
- the handshake hold's margins of 1896 ps and 4677 ps
- crd_ready, reg_ack and req_ready closed at every edge at which the logic
  behind them is in reset
- REQ_QUEUE_DEPTH 12 against a 350 ns hold, with about 1.3 ns to spare
