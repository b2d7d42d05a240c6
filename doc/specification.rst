========================
Yarrow-DQE Specification
========================

1. Design
=========

Yarrow-DQE is the dequeue engine of one switch-chip slice. It turns each
credit from the queue manager into a 1 KB page read, reads the page as eight
128-byte fragments from the slice's eight HBM pseudo-channels (PC0 to PC7),
reassembles the fragments in on-chip banks and sends the page on the egress
port as 32 beats of 256 bits, in credit order. It is implemented in the ASAP7
PDK with core_clk at 1.0625 GHz, which every constraint states as 941 ps.

The design has the two levels listed below. Their names are kept in modules,
constraints and sign-off configurations.

==========  ===========  =======================  =============================
Level       Module       Instances                Size after synthesis
==========  ===========  =======================  =============================
Top         yarrow_dqe   1                        28,900 cells of its own, plus
                                                  16 SRAMs
Partition   dqe_channel  4 (u_channel0 to         23,200 cells each
                         u_channel3)
==========  ===========  =======================  =============================

The plan estimated 18,000 instances at the top and 23,000 in each partition
before the design review. Its findings added the logic below, and the sizes
above replace the estimates. The registers are counted in the synthesized
netlists, which keep their names.

=========  =========================================================  =========
Level      Cause                                                      Registers
=========  =========================================================  =========
Top        Output FIFO of eight 256-bit beats, so that egress never    2,300
           stalls while egr_ready toggles (DR-2)
Top        Per-slot word counts, dropped bits, queue and page          1,940
           pointer, for dropped fragments and the error capture
           (DR-7)
Top        Two-pass matching of the write arbiter, at most one grant   235
           per lane and bank (DR-17), about 4,500 cells of logic
Top        Request stage of the write arbiter, five held requests      496
           per lane and the grants of the cycle before (Section 3.2)
Partition  Lane buffer of 40 entries instead of 32, with the request   7,268
           window of five words (DR-1, DR-17)
Partition  Handshakes of every crossing with both resets and the      about 130
           hold on a late release (DR-14, DR-18, DR-19, DR-21)          cells
=========  =========================================================  =========

The layout adds the clock trees, hold buffers, repair buffers and the link
port buffers. The cells of both levels after synthesis and after layout
are listed below by class, as the project's cell-class script counts them
on layouts channel-route-7 and top-route-13 (run flat-10). Each cell is
counted in the class of the step that made it, which the stage databases
tell apart where the repair commands share their names. Tap cells, fill
and decaps are not counted.

==============================  =================  =================
Class                           Partition, each    Top's own
==============================  =================  =================
After synthesis                 23,226             28,853
Synthesis cells kept            22,686             27,172
Repeaters and slew repair       966                7,882
Timing repair                   1,616              7,909
Hold buffers                    171                1,596
Clock tree                      672                1,734
Trim pads of the ECO stage      0                  185
Port buffers                    561                1,132
Scan enable tree                489                725
Scan taps                       341                281
Tie cells                       20                 3
After layout                    27,522             48,619
==============================  =================  =================

The top's synthesized logic loses 1,681 cells to the layout's timing
repair, which rebuilds them, and gains 21,447. Repeaters and timing repair
take 15,791 of them, most on the wires that cross the top. The groups of
nets that take the most repeaters are listed below. Together they hold
11,930 of the top's 13,330 repeaters, and the write arbiter and the
partitions' write data lead.

===========================  =========  ===================  ===========
Driving unit                 Repeaters  Of them timing       Wire (um)
                                        repair
===========================  =========  ===================  ===========
u_write_xbar                 3,253      1,835                90,781
u_channel3 pins              1,564      928                  84,241
u_egress                     1,514      550                  43,370
u_regs                       1,040      418                  29,630
u_slot_table                 952        279                  21,516
u_channel2 pins              916        479                  52,023
u_channel0 pins              814        146                  40,492
u_stripe_sched               748        200                  33,227
u_channel1 pins              595        180                  29,030
u_credit_intake              534        177                  15,950
===========================  =========  ===================  ===========

By bus, the crossbar's bank_lane (646), the request stage's held_id and
held_bank (569 and 457), the crossbar's column_bank (533), the write data
of ch3 and ch2 (515, 456 and 408), the slot table's write_address (391)
and egr_data (387) take the most. The partition's grant ids
(ret0_grant_id and ret1_grant_id) take 411 and 397 of its 1,766 repeaters.
Area and power work on the layout would start there.

Partition n serves PC 2n on return lane 0 and PC 2n+1 on return lane 1. It is
hardened once and placed four times with no parameter override, so nothing in
it depends on its channel number. The ports, the command format, the bank
mapping, the reset rules and the registers are given in Yarrow-DQE Interface
and Register Map, and are not repeated here.

2. Data flow and units
======================

2.1 Data flow
-------------

An accepted credit (6-bit queue, 34-bit page pointer) waits in the credit
FIFO. The stripe scheduler takes the oldest credit, allocates one of
32 page slots, appends the slot to the order FIFO and sends one request to
every partition. Fragment k of a page of queue q is read from PC
(OFFSET[q] + k) mod 8, and the queue's offset then advances by one, so that
consecutive pages of a queue start on different PCs.

Each partition writes the requests of its two PCs into two request queues,
which cross from core_clk to phy_clk. Command issue sends the oldest request
of a PC when the PC holds a request credit and its refresh-busy flag is
clear, and the lane's tag FIFO records the slot and fragment of every command
in issue order. The controller returns each fragment as 16 words on the PC's
return lane. The words are captured at the pins on rd_clk, cross to core_clk
through the return FIFO, are corrected by the (72,64) SEC-DED code and
wait in the lane buffer.

Each lane offers its five oldest unwritten words to the write crossbar, which
grants at most one word per lane and per bank in each cycle and gives each
lane's oldest word the first chance at its bank. A granted word is written
into its bank two cycles after the grant. The slot table counts the words of
every slot, and egress streams the oldest slot once all 128 of its words are
counted, then frees the slot.

2.2 Units
---------

The units are listed below, the hardest first. This is also the order in
which they are designed.

======================  =========  ========  ====================================
Unit                    Level      Clock     Contents
======================  =========  ========  ====================================
dqe_write_xbar          top        core_clk  Request stage, two-pass wrapped
                                             wavefront arbiter over 8 lanes and
                                             8 banks, registered grants, read
                                             masks from egress, 8x8 crossbar of
                                             64-bit words
dqe_bank (x8)           top        core_clk  Two dqe_sram_256x64, one for each
                                             half
dqe_egress              top        core_clk  Head-slot tracking, bank reads
                                             decided three cycles ahead,
                                             bank-to-lane rotation, output FIFO,
                                             zeros for a dropped fragment
dqe_slot_table          top        core_clk  Free list, queue and word count of
                                             each slot, dropped bit per slot and
                                             fragment, damage mark per slot,
                                             completion flag
dqe_stripe_sched        top        core_clk  Offset table (64 x 3 bits), slot
                                             allocation, order FIFO, request
                                             fan-out
dqe_credit_intake       top        core_clk  Input register and 8-entry credit
                                             FIFO
dqe_regs                top        core_clk  Register port, status, counters,
                                             double-bit error capture
chan_lane_capture (x2)  partition  rd_clk0,  75-bit capture register, write side
                                   rd_clk1   of the return FIFO, credit count,
                                             refresh-busy
chan_return_fifo (x2)   partition  rd_clk    Asynchronous FIFO of 8 x 72 bits
                                   to        with Gray pointers
                                   core_clk
chan_secded (x2)        partition  core_clk  Syndrome, single-bit correction,
                                             double-bit detection
chan_lane_buffer (x2)   partition  core_clk  40-entry lane buffer, 32-entry tag
                                             FIFO, five write requests, grant
                                             handling, ``retM_wr_`` register
chan_req_queue (x2)     partition  core_clk  Asynchronous request queue of
                                   to        REQ_QUEUE_DEPTH entries
                                   phy_clk
chan_cmd_issue          partition  phy_clk   Round robin of the two PCs, credit
                                             and refresh hold, 66-bit command
                                             register, cmd_clk forwarding
chan_reset_ctrl         partition  all       Reset synchronizers, stop
                                             handshakes, issued and returned
                                             counts, drain after reset
======================  =========  ========  ====================================

Every cell that synthesis does not infer stands behind a wrapper:
dqe_sram_256x64, dqe_clock_gate (ICG with its test enable on scan_en),
dqe_sync (two-flop synchronizer), dqe_reset_sync and dqe_clock_forward.

3. Memories and write path
==========================

3.1 Banks
---------

The eight banks hold 32 page slots of 128 words of 64 bits in sixteen
fakeram_256x64 macros (16.72 x 42 um), two in each bank. The mapping of a
word to its bank, half and address is given in Yarrow-DQE Interface and
Register Map, Section 4. The design relies on three of its properties:

- Any eight consecutive words of a fragment lie in eight different banks.
- Egress beat j reads four SRAMs of one half at one address.
- Each SRAM is written once and read once per fragment, so at full rate it
  takes 0.25 writes and 0.25 reads per cycle.

The SRAM model has a single timing view, so its 218 ps clock to output and
50 ps setup and hold carry the 10% derate of a typical-only view. Every
figure in this document that rests on them is an estimate.

3.2 Write arbitration
---------------------

Each bank has one write port and each lane one write path, so the crossbar
grants at most one word per lane and per bank in each cycle. A lane requests
with its five oldest unwritten words among the eight entries from its oldest
unwritten word, because a lane held to word order stalls behind one blocked
SRAM. The top registers the requests in a request stage beside the arbiter,
and the grants are registered. The lane learns of a grant one cycle late and
the arbiter sees the requests one cycle late, so the arbiter leaves out an
entry that it granted in either of the two cycles before.

Each lane keeps its six oldest unwritten entries in a registered list, in age
order, with the bank and half of each. A grant arrives late in the cycle, so
it only removes its entry from the list by a compare and a shift, and the
requests are the first five entries left, each within eight entries of the
oldest one left. The window therefore starts at the oldest unwritten word in
every cycle, however many younger words were written before it. A stored
word joins the list in the cycle after it is written, one entry per cycle.
Entries older than the list's first are all written, so they leave the
buffer at once.

The request stage keeps the partitions' wires out of the arbiter's cycle.
Without it, the request paths ran from each partition's top edge up to
300 um to the arbiter and then through its two passes, and met setup only
with about 95 ps of useful clock skew between the partitions and the grant
registers, which broke the core_clk skew target across the hierarchy
(Section 9). The stage costs the lanes lookahead: with four requests and
two masks, a streaming lane has only two open requests, and the worst burst
of reference model case 1 reached 52 words, more than the lane buffer
holds. A fifth request gives back the third open request, and the worst
burst then peaks below the four-request design without the stage.

The grants are a maximal matching found by two passes of a wrapped
wavefront arbiter within one cycle. The first pass offers only the oldest
request of each lane, and only when its SRAM is not read. The second pass
offers every remaining request to the lanes and banks that are still free.
With a single pass, the reference model showed a lane's oldest word losing
its bank for many cycles while the request window closed behind it, and its
worst burst needed 68 lane-buffer entries, more than 64. The first pass
prevents these long waits.

Egress decides each bank read three cycles ahead. When the arbiter computes
the grants of cycle t, it already knows the SRAMs that egress reads in cycle
t+2, when those grants are written, and it masks them. A granted write is
therefore never blocked, and reads never wait. The exact rules are in
Yarrow-DQE Interface and Register Map, Section 4.

Return lanes have no back-pressure, so the lane buffer must absorb the worst
case. Its depth is set from reference model case 1 (Section 12.2), whose
worst peak over 217 burst set-ups is 28 words with the request stage and
five requests. With 25% headroom this needs 35 entries. The lane buffer
holds 40, the depth that the design without the stage needed (31 words),
within the 64 entries that retM_grant_id can name. The set-ups are chosen
to align lanes badly but are not exhaustive, so 28 words is the worst peak
found and not a bound. The RTL asserts that the lane buffer never
overflows.

3.3 Egress
----------

Egress reads the head slot one beat per cycle once the slot table has
counted all its words. A read is decided only against a free entry of the
output FIFO, which holds eight beats counting the output register. The loop
from a read decision through the look-ahead and the SRAM read to the output
register and the pins, and back through the registered egr_ready, takes
about seven cycles. Eight entries keep one beat per cycle while egr_ready
toggles, and a beat is never lost. A fragment marked dropped is sent as
zeros.

From release 1.3, egress also sends ``egr_error`` with every beat of a
damaged page (Yarrow-DQE Interface and Register Map, Section 2.3). The slot
table holds one damage mark for each slot. It is set from the registered
copies of the partitions' ``stat_ded`` and ``stat_ded_slot`` that the
register block already keeps for the double-bit capture. Those registers
stand beside the partitions, up to 280 um from the slot table, so the slot
table registers the eight reports again before it matches them with the
slots, and the wire and the match each get a cycle. The head slot's mark,
ORed with its eight dropped bits, goes into the read pipeline with each
beat's read decision, beside the queue of the page, and through one more
bit of each output FIFO entry to the ``egr_error`` output register. The
mark is cleared when the slot is released, as the dropped bits are.

The table below gives the steps from a double-bit report to the release
decision of its page at the earliest, with the report in cycle t at the
partition's pins.

========  ==========================================================
Cycle     Step
========  ==========================================================
t         stat_ded is high, and the word is written into the lane
          buffer
t+1       The register block holds the report
t+2       The slot table holds the report, and the word joins the
          lane's request window
t+3       The slot's damage mark is set, and the word is among the
          lane's requests at its pins
t+4       The request stage holds it, and the arbiter grants it
t+5       The lane takes the grant into its write register
t+6       The word is written into its bank
t+8       The slot completes, and its first read is decided
========  ==========================================================

Every mark is therefore set at least five cycles before its page's release
decision. The RTL asserts that no report meets a free or complete slot. The
mark is a function of the slot alone between its allocation and
its release, so ``egr_error`` is steady for all 32 beats as ``egr_queue``
is.

4. Throughput and latency
=========================

4.1 Rates
---------

The rates below follow from the 941 ps period of core_clk and the 1250 ps
period of the 800 MHz clocks.

================================  ==========================  ================
Figure                            Derivation                  Value
================================  ==========================  ================
Egress page time                  32 beats x 941 ps           30.1 ns
Egress rate                       1024 B / 30.1 ns            34 GB/s
Return lane capacity              8 lanes x 8 B x 800 MHz     51.2 GB/s
Fragments needed per PC           one per page                33 M/s
Command link capacity             one command per phy_clk     800 M/s per
                                  cycle                       channel
Lane word rate in core cycles     800 MHz / 1062.5 MHz        0.753 words per
                                                              cycle
Lane load at full rate            0.5 / 0.753 words per       66%
                                  cycle
================================  ==========================  ================

Egress sends one beat per cycle, so a page every 32 cycles leaves no idle
cycle between pages. The workload run measures it (Section 12.1).

4.2 Slot life and operating condition
-------------------------------------

With 32 slots and a page every 30.1 ns, a slot can live at most
32 x 30.1 ns = 963 ns at full rate. A slot lives through the request path,
any refresh-busy hold, the controller's read latency, the return of its
words (about 30 ns with the crossing), the crossbar and the 32 egress
cycles. Pages leave in order, so a hold on one PC delays every later page as
well. The budget of one slot is shown below, with the plan's estimate for
the block's own part.

======================================================  ============
Part of the slot life                                   Time
======================================================  ============
Request path, return, crossbar and egress (estimate)    75 ns
Controller read latency                                 400 ns
Refresh-busy hold                                       350 ns
Total                                                   825 ns
Slot life at full rate                                  963 ns
Margin                                                  138 ns
======================================================  ============

The full rate is therefore specified for a controller read latency of up to
400 ns with refresh-busy periods of up to 350 ns. This is the operating
condition in Yarrow-DQE Interface and Register Map, Section 7, and the
workload runs inside it with refresh-busy periods on every PC.

After a hold, the PC owes the fragments that it could not return. A 350 ns
hold leaves 11.6 fragments (186 words) behind. The lane returns 0.8 words
per ns against the 0.53 words per ns that the full rate draws, so it works
the backlog off in about 690 ns. The derivation therefore also assumes that
the refresh-busy periods of one PC start at least 1.04 us apart.

4.3 Release
-----------

A page whose last word is written in cycle W, and which is then the oldest
page with egr_ready high and no earlier page leaving, must show its first
beat in cycle W+8 at the latest. The planned pipeline is listed below.

========  ======================================================
Cycle     Step
========  ======================================================
W         The last word is written into its bank
W+2       The slot's complete flag is seen and the first read is
          decided
W+5       The first four SRAMs are read
W+6       The read data enter the output register
W+7       egr_valid and egr_start are high at the pins
========  ======================================================

The first beat leaves one cycle inside the bound, and the RTL asserts the
bound.

4.4 Request-queue sizing
------------------------

While a PC is refresh-busy, its requests arrive at one fragment per 30.1 ns
and wait in its request queue. A 350 ns hold needs 350 / 30.1 = 11.6
entries, so 12 entries are the least that let the scheduler go on without a
stall. The planned 16 entries hold 16 x 30.1 ns = 482 ns.

REQ_QUEUE_DEPTH is allowed from 8 to 24. It is set after the first synthesis
to bring the partition nearest its planned 23,000 instances, and the workload
must still pass at the depth chosen. Below 12 entries the scheduler stalls
during a full refresh-busy period. The queue must work at every allowed
depth, including depths that are not a power of two.

REQ_QUEUE_DEPTH is 12. At depth 8 a PC's request queue is full 241 ns into
a refresh-busy period, and the partition's req_ready stall then stops the
scheduler for every channel. The 32 slots carry one isolated period, but
refresh-busy periods that follow one another on the PCs of one channel and
of other channels add their stalls beyond the slot budget of Section 4.2.
The workload run of Section 12.1 chains such periods, and gives 35.66 core
cycles per page at depth 8. Twelve entries, the least that hold one 350 ns
period, carry the rate.

With a clock gate on every lane-buffer and request-queue entry, synthesis
gives the partition the sizes below.

=====  ======  ==========
Depth  Cells   Area (um²)
=====  ======  ==========
8      22,633  4,443
12     23,226  4,584
16     24,037  4,750
=====  ======  ==========

Depth 12 is the smallest that keeps the rate, and at 226 cells above the
plan's 23,000 instances it is also the nearest to the plan of the depths
that do.

5. Clocks and modes
===================

5.1 Clocks
----------

Every clock enters at a port and keeps the port's name as its name in the
constraints. The clocks are listed below, N being the channel and M the
return lane.

=========  ===================  ==============  ================  ===========
Clock      Top port             Partition port  Period            Uncertainty
                                                                  (setup /
                                                                  hold)
=========  ===================  ==============  ================  ===========
core_clk   core_clk             core_clk        941 ps            30 / 10 ps
phy_clk    chN_phy_clk          phy_clk         1250 ps           40 / 10 ps
rd_clk     chN_rd_clkM          rd_clkM         1250 ps           40 / 10 ps
cmd_clk    chN_cmd_clk          cmd_clk         phy_clk divided   40 / 10 ps
           (output)             (output)        by 1
=========  ===================  ==============  ================  ===========

cmd_clk is a generated clock on the output port, with phy_clk as its master.
Every pair of clocks is asynchronous, except phy_clk and its own cmd_clk.
rd_clk is forwarded with the read data and its phase is unknown.

5.2 Modes
---------

The block has the two modes listed below.

======  ========================  =============  ============================
Mode    Clock periods             scan_en        Paths timed
======  ========================  =============  ============================
func    As in Section 5.1         0              All functional paths
scan    10 ns on every clock      1              Shift paths
        port
======  ========================  =============  ============================

scan_en is held by case analysis in both modes. Flip-flops are replaced by
scan flip-flops (SDFH) after the floorplan and stitched by location after
global placement. Once the clock tree stands, each domain's chains are
ordered again leaf by leaf, so that nearly every shift path runs between two
flip-flops of one leaf buffer and needs no hold buffer. Chains keep their
ports, clock domains and lengths. The functional ECO of release 1.3 puts
each new flip-flop into the chain ahead of its nearest flip-flop of the
same clock, so three of the top's chains grow, and two of them change
polarity (Yarrow-DQE Integration Notes, Section 7.1). ASAP7 scan flip-flops have no asynchronous
reset, so logic behind a reset synchronizer uses a synchronous reset.

Every chain stays in one clock domain, so no lock-up latches are needed. The
top has 4 chains of core_clk flip-flops and each partition 5 (two of
core_clk, one each of phy_clk, rd_clk0 and rd_clk1), 24 in all, numbered as
in Yarrow-DQE Interface and Register Map, Sections 2.1 and 3.1. No chain
starts or ends on the first stage of a synchronizer, to keep the shift path
away from a metastable flip-flop.

5.3 Crossings
-------------

Every crossing between clocks lies inside the partition. The crossings and
the reset inputs are listed below.

============================================  ============  ==================
Crossing                                      From, to      Scheme
============================================  ============  ==================
Return FIFO write pointer                     rd_clkM,      Gray code,
                                              core_clk      two-flop
                                                            synchronizer
Return FIFO read pointer                      core_clk,     Gray code,
                                              rd_clkM       two-flop
                                                            synchronizer
Return FIFO words                             rd_clkM,      Held, read behind
                                              core_clk      the synchronized
                                                            pointer
Request queue write pointer                   core_clk,     Gray code,
                                              phy_clk       two-flop
                                                            synchronizer
Request queue read pointer                    phy_clk,      Gray code,
                                              core_clk      two-flop
                                                            synchronizer
Request queue entries                         core_clk,     Held, read behind
                                              phy_clk       the synchronized
                                                            pointer
Request credit count                          rd_clkM,      Gray code,
                                              phy_clk       two-flop
                                                            synchronizer
Refresh-busy                                  rd_clkM,      Two-flop
                                              phy_clk       synchronizer
Issued command count                          phy_clk,      Gray code,
                                              rd_clkM       two-flop
                                                            synchronizer
Reset handshake flags                         each end,     Two-flop
                                              the other     synchronizer
                                              end
Synchronized resets of a crossing's ends      each end's    Reset synchronizer
                                              domain, the   of their AND at
                                              other end     each end
core_rst_n, phy_rst_n                         pin, each     Reset synchronizer
                                              domain it
                                              resets
============================================  ============  ==================

Each crossing is bounded by set_max_delay -ignore_clock_latency at the
shorter of its two periods (941 ps where core_clk is at one end, 1250 ps
between two 800 MHz clocks), with set_false_path -hold. Clock groups and full
false paths are never used, because they remove the bound. The reset inputs
are bounded at 941 ps in the same way, which also covers the gating of
crd_ready, reg_ack and req_ready by core_rst_n.

In the partition, each domain's logic takes its reset from a third,
registered stage of its reset synchronizer, which changes only at a clock
edge. The second stage clears asynchronously and can fall inside an edge's
setup window, where a FIFO's pointer and the storage of its entry, both
enabled from the reset, could resolve apart and leave a stale word behind a
new pointer. The registered stage gives them one value. The handshake holds
take a registered stage as well. Two synchronizers of two stages act from
the fall itself. One stops command issue at the first chN_phy_clk edge after
chN_phy_rst_n falls, or at the second where the fall meets the first edge's
setup time, since a command sent later could meet a controller already out
of a short reset and would be answered. The other closes req_ready.

6. Resets
=========

core_rst_n resets the core domain at both levels, and chN_phy_rst_n resets
the phy_clk, rd_clk0 and rd_clk1 domains of channel N. Each is asserted
asynchronously and released through a synchronizer in every domain it
resets. The exact rules, which the testbench checks, are in Yarrow-DQE
Interface and Register Map, Section 6. Their effect is summarized below.

==========================  ===================================================
Event                       Effect
==========================  ===================================================
Either reset at a crossing  Both ends step through RUN, STOP, ZERO and READY
                            in a four-phase handshake. Pointers are zeroed
                            only after both ends have stopped, and work
                            restarts when both show READY.
Both resets at a crossing   Both ends are held in ZERO, with their pointers
                            zeroed, until 9 cycles of their own clock after
                            the first release. The handshake then restarts
                            from ZERO, also at power-up.
Core reset alone            Every page in flight is dropped and the offsets
                            return to zero. The partitions stop issuing, and
                            each rd side discards returned words until its
                            returned count equals the issued count, so no old
                            word enters the return FIFO. The drain is a
                            four-phase handshake of core_go and discard, and
                            discard falls only while the return FIFO runs.
                            The counts are cleared only by a channel reset.
                            crd_ready stays low until every partition has
                            drained.
Channel reset alone         The channel's request queues, credits and return
                            FIFOs are cleared. Outstanding fragments of its PCs
                            are completed with zero words and marked dropped,
                            and egress sends them as zeros. The scheduler
                            stalls until the channel is ready, and credits
                            restart from zero.
Core reset at a port        crd_ready, reg_ack and each partition's req_ready
                            are gated by core_rst_n and by the synchronized
                            core reset, so no credit, register access or
                            request is accepted at an edge at which the logic
                            behind the port is in reset.
==========================  ===================================================

After a core reset the HBM still holds the pages at their old start
offsets, so software must load OFFSET[q] before a queue's first credit.

The handshake phases have no reset of their own, because a phase forced at
one end while the far end runs or steps breaks the handshake. The hold is
asserted asynchronously at both ends at once, and it must last until each
end's view of the other shows ZERO. The hold reaches the phases through the
registered stage of its synchronizer, so the far end's phase is ZERO from its
third clock edge after the hold starts, and a two-flop synchronizer shows it
within three more edges of the near clock. This takes at most
3 x 1250 + 3 x 941 = 6573 ps at a core_clk end and 3 x 941 + 3 x 1250 =
6573 ps at an 800 MHz end. The hold is released through the three stages of
its synchronizer and 6 more flops, so an end takes its first step at least 9
of its own cycles after the hold starts, even when the two resets overlap
only briefly. That is 8469 ps at core_clk and 11,250 ps at 800 MHz, which
leaves margins of 1896 ps and 4677 ps.

7. Interfaces and budgets
=========================

7.1 Top-level ports
-------------------

The budgets of the top-level ports are listed below. Core-side budgets count
from the mean arrival of core_clk at the block's registers, as the sign-off
times them, and have minimum delays of 0.

===============  ===================  ===========  ============================
Interface        Ports                Clock        Budget
===============  ===================  ===========  ============================
Credits          ``crd_*``            core_clk     330 ps in and out, because
                                                   the queue manager abuts
Register port    ``reg_*``            core_clk     375 ps in and out
Egress           ``egr_*``            core_clk     470 ps in and out, because
                                                   the egress block is far away
Return lane      ``chN_rlM_*``        chN_rd_clkM  Input delay 0.30 to 0.95 ns
                                                   against the pin
Command link     chN_cmd_link         chN_cmd_clk  Output delay 0.10 to -0.10
                                                   ns against the pin,
                                                   multicycle 0 for setup and
                                                   -1 for hold
Scan             scan_in, scan_out    chain's      20% of the period in and out
                                      clock
Resets           core_rst_n,          none         Bounded as in Section 5.3
                 chN_phy_rst_n
===============  ===================  ===========  ============================

A return lane bit is valid from 300 ps before to 300 ps after each rising
edge of rd_clk, so it changes between 300 ps and 950 ps after the launching
edge. A command link bit changes within 100 ps of the cmd_clk edge at the
pins, and the multicycle pair compares it with the same edge of the
forwarded clock.

7.2 Partition core-side budgets
-------------------------------

The partition's budgets are derived from the top's paths, the crossbar path
first. A word leaves the ``retM_wr_`` register at the partition's top edge,
travels up to about 550 um to the farthest bank, passes the 8:1 multiplexer
selected by the registered grant and reaches the SRAM pins within one
941 ps cycle. The plan's estimates for this path at the slow corner are
listed below.

====================================================  ==========  ==========
Step                                                  Level       Time
====================================================  ==========  ==========
Port register offset from the mean clock arrival      partition   20 ps
Clock to output of the ``retM_wr_`` register          partition   90 ps
Buffer and wire to the pin                            partition   40 ps
Wire to the farthest bank, 550 um at 0.7 ps/um        top         385 ps
8:1 multiplexer                                       top         100 ps
SRAM setup, 50 ps with the 10% derate                 top         55 ps
Clock skew between the two ends, with derates         top         82 ps
Data derate, 5% of 485 ps                             top         24 ps
Setup uncertainty                                     both        30 ps
Total                                                             826 ps
Spare in 941 ps                                                   115 ps
====================================================  ==========  ==========

The partition's own part is 150 ps and the top's 646 ps. The output budget
of 740 ps leaves the top most of the cycle with 94 ps to spare, and gives
the partition 941 - 30 - 740 = 171 ps, 21 ps more than it needs.

The same output budget serves the write requests on the partition's side.
At the top they end in the request stage beside the arbiter (Section 3.2),
which stands over the middle of the partition row (Section 8.1), up to about
230 um from the farthest request pins of ch0 and ch3. The arbiter's two
passes, about 600 ps of logic at the slow corner, then run from the request
stage to the grant registers within the top, and no path needs useful skew.

The grant returns from the top's register to the farthest partition over the
same distance. With 82 ps of skew, 90 ps clock to output, 161 ps of wire
(230 um) and 13 ps of derate, it arrives about 346 ps after the partition's
mean clock arrival. The input budget is 540 ps, which leaves the top about
190 ps for the placement of the grant registers. The partition then has
941 - 30 - 540 = 371 ps, less the 20 ps offset of its own register, to decode
the grant, select the word and set up the ``retM_wr_`` register. The request
inputs from the scheduler cover at most the same distance and take the same
budget.

The resulting budgets of the partition's core-side ports are listed below.

====================================================  =========  =======  =========
Ports                                                 Direction  Budget   Partition
                                                                          keeps
====================================================  =========  =======  =========
``retM_wr_*``, ``retM_req_*``, req_ready, ``stat_*``  out        740 ps   171 ps
``req_*`` inputs, ``retM_grant_*``                    in         540 ps   371 ps
====================================================  =========  =======  =========

Every core-side output of the partition comes straight from a register, with
no logic between the register and the pin. The one exception is req_ready,
which is its register gated by core_rst_n at the pin and by the synchronized
core reset, so that no edge at which the core side resets accepts a request.
Minimum delays are 0, and hold across the boundary is checked at the top with
the partition's timing view and by flat timing.

8. Floorplan
============

8.1 Outline and regions
-----------------------

The outline is an L. The partition's size and the bounding box follow from
the synthesized partition at 58% starting utilization and are fixed at the
RTL freeze (Section 14). Within that box the notch is cut as large as the
top's own logic allows, as listed below.

=============================  ==================================
Outline                        Size
=============================  ==================================
Partition                      116.424 x 83.16 um (9,682 um²)
Top, bounding box              481.248 x 233.28 um (112,266 um²)
Queue manager's notch          264.384 x 125.28 um from the upper
                               right corner, inner corner at
                               (216.864, 108.0) um (29.5% of the
                               box)
Top, die area of the L         79,143 um²
Partition row                  At y = 6.48 um, 4.32 um above the
                               core's bottom edge, with rows for
                               the link port buffers
Band above the partitions      14.04 um of rows under the notch
Channels between partitions    4 um
=============================  ==================================

The left arm is as narrow as the two SRAM groups, the crossbar channel
between them, a 12.96 um strip for the egress output register on the left
and a 4.32 um strip on the right allow. The band under the notch is as tall
as the write arbiter, the credit intake and the scheduler need. The top's own
cells take about 7,100 um², which need 11,800 um² of rows at the placer's 60%,
of about 20,200 um² of rows in the L outside the partition row and the SRAMs.
The regions are placed as listed below.

========================  =====================================================
Region                    Placement
========================  =====================================================
Partitions                116.424 x 83.16 um each at 58% starting utilization,
                          in a row along the bottom edge from ch0 on the left
                          to ch3, channels of at most 10 um
SRAMs                     Two groups of eight in the bend, in the lower part of
                          the left arm above ch0 and ch1 (banks 0 to 3 and
                          banks 4 to 7). Pairs face each other across a logic
                          channel, with their pins (left edge, M4) toward the
                          crossbar
Write arbiter             In a placement region in the band over the middle
                          of the partition row, with its request stage and
                          grant registers (Section 9)
Crossbar, slot table      Between and beside the SRAM groups
Egress reader             Output register between the SRAMs and the left edge
                          by the ``egr_`` pins, FIFO and control above the
                          SRAMs
Credit intake, scheduler  Under the notch's bottom edge, which carries the
                          ``crd_`` pins, above ch2 and ch3
Register port             On the notch's vertical edge, with core_clk,
                          core_rst_n and the scan ports below it near the bend
========================  =====================================================

The channel link pins of the top stand on the bottom edge under their
partition's pins. Partitions route on M1 to M5 with their supply straps no
higher than M5. The top routes up to M7 and crosses the partitions on M6 and
M7.

8.2 Partition pins
------------------

The partition's pins are placed on two edges, as listed below.

========  =====================================================================
Edge      Pins, in order
========  =====================================================================
Bottom    Lane 0 group (75 pins with rd_clk0 at its centre), phy_clk,
          phy_rst_n, cmd_link and cmd_clk, lane 1 group (75 pins with rd_clk1
          at its centre)
Top       core_clk at the centre, ``req_``, ``ret0_``, ``ret1_``, ``stat_``,
          scan ports and core_rst_n
========  =====================================================================

8.3 Lane capture regions
------------------------

Each lane has 75 capture flip-flops (SDFHx1, 1.35 um wide). In one row they
would span 101 um, against a pin group of about 40 um, and the ends of a row
driven from its centre would lag by about 30 ps. The flip-flops of a lane
are therefore placed in three rows of 25 (about 34 um wide), centred under
the lane's pin group, which is at least 36 um wide. They stand in a placement
region reserved for them, so core logic cannot take their sites. A short
rd_clk spine on M4 and M5 drives them from the centre. The write side of the
return FIFO hangs on a second branch, balanced with the capture branch within
30 ps.

9. Clock distribution
=====================

core_clk is distributed by a multi-tap balanced trunk (Multi-Tap FlexHtree
Application in High Performance CPU Design, Sections 1.1 and 2.3). The trunk
starts at the port on the notch's vertical edge, turns the bend and ends in
taps placed by sink location and by the paths between units. There is one
tap per partition at its core_clk pin, one per SRAM group, which also feeds
the crossbar and slot table, and one each for the scheduler, egress and the
register port. ch3's pin lies about 270 um east of the port and the bank and
egress taps up to 245 um west, so the branches after the split need about
120 ps at the slow corner.

The port stands beside the split, so the common path is short: seven
stages, about 130 ps at the slow corner. Every branch has five stages, which
keeps the segments of the longest branch, to ch3, near 55 um. Below each tap,
the subtree is an ordinary balanced tree. The SRAM clock pins hang on leaf
buffers of their own below their group's root, and the top's tree allows for
each partition's own insertion delay as its timing view reports it.

Every register of both levels aims at one clock arrival. Until the request
stage of Section 3.2, the request paths from the partitions through the
two-pass arbiter needed the partitions' registers 65 ps ahead of the top's
and the grant registers 30 ps after it, and those 95 ps of useful skew broke
the skew target across the hierarchy. The arbiter, its request stage and its
grant registers stand in a placement region in the band over the middle of
the partition row, so that the request pins of ch0 and ch3 are equally far
from it and the grants return to every partition within their budget.

The top's groups are padded to the latest group before routing, so a group
whose gated subtree runs deep raises every other. Each clock gate of the top
is therefore copied until it drives at most 24 registers within 30 um. The
tree is balanced on placement estimates, and after routing the ECO stage
brings every group to the median of the group arrivals on the extracted
wires. The registers of the credit port stand in a placement region under
their pins, so that their leaf stays compact.

The budgets at the slow corner are listed below. Skew figures are judged on
propagated arrivals at each corner without derates, and timing carries the
derates. Between a partition's leaf and a leaf of the top, the derate of 5%
on the 320 ps and 320 ps of clock path that the two do not share adds up to
32 ps.

==============================================  ============  ================
Figure                                          Target        Plan (estimate)
==============================================  ============  ================
core_clk insertion, port to any flop or SRAM    at most 595   130 common, 120
                                                ps            branch, 200
                                                              partition tree =
                                                              450 ps
core_clk skew across the hierarchy              at most 100   taps within 10,
                                                ps            leaves within
                                                              40 = 50 ps
core_clk skew within a partition                at most 80    leaves within 40
                                                ps            ps, 60 ps with
                                                              derates
Tap arrivals                                                  within 10 ps
Port registers against their clock's mean       47 ps         within 20 ps at
                                                (core_clk),   SS and FF
                                                62 ps (800
                                                MHz)
rd_clk insertion                                at most 150   two buffer
                                                ps            levels, about 90
                                                              ps
Capture-flop arrival spread, one lane           at most 25    three rows on
                                                ps            one short spine
Lane bit, clock insertion minus pin-to-D delay  -100 to +150  about +40 ps
                                                ps
phy_clk and cmd_clk insertion                   at most 350   about 200 ps
                                                ps
==============================================  ============  ================

The port registers are the ``crd_``, ``reg_`` and ``egr_`` registers of the
top, the ``req_``, ``ret0_``, ``ret1_`` and ``stat_`` registers along the
partition's top edge, the 66 command flip-flops on phy_clk and the capture
flip-flops on rd_clk. Each sits on a dedicated leaf of a matched tap.

Hold is repaired with 5 ps of margin at both levels, at FF and SS, from the
clock tree on. The margin covers what the later steps were measured to take
away, as listed below.

=============================================  =====================  ========
Step                                           Measured on            Taken
=============================================  =====================  ========
Flat timing against each level alone, worst    flat-3 against         none
hold endpoint at FF (partition 11.6 ps flat    signoff-channel-1 and
against 10.5 ps alone, top 10.1 ps in both)    signoff-top-4
Routed and extracted wires against the         channel-route-3        4.5 ps
placed estimate that repair works on (15 ps
aimed, 10.5 ps signed off)
=============================================  =====================  ========

The ECO stage on the routed database repairs any hold miss that extraction
still shows.

10. Power and cell mix
======================

The supply grids of the two levels are listed below.

==========  ==================  ==================================  =========
Level       Rails               Straps                              Supply
                                                                    pins
==========  ==================  ==================================  =========
Partition   M1 and M2           M5                                  M5
Top         M1 and M2 in its    M6 and M7 over the whole outline,   M7
            own rows            and a macro grid over each SRAM's
                                M4 supply bars
==========  ==================  ==================================  =========

For IR analysis each SRAM is taken at 3 mW. The static drop of the two
levels adds up, so the 2% allowed per rail is shared out as 1.2% at the top
and 0.8% in the partition (8.4 mV and 5.6 mV of the 0.7 V typical supply).

SLVT cells are used only where timing needs them, and make up at most 35% of
the cells of each level.

11. Controller operating condition
==================================

The controller must keep to Yarrow-DQE Interface and Register Map, Sections
6.4 and 7. Section 4.2 derives the read latency and refresh-busy limits of
Section 7 and adds the spacing of refresh-busy periods that they assume.

The rd domain is reset on rd_clk edges. If rd_clk stopped during a channel
reset, the credit count would keep its old value and the first credit pulses
after the release would fall in the synchronizer's reset window. This is why
rd_clk must keep running through a channel reset and for a few cycles after
it. A rising refresh-busy reaches command issue through the capture
flip-flop and a two-flop synchronizer, which is why up to four more commands
of that PC can leave after it rises.

12. Verification
================

12.1 Testbench
--------------

The top-level testbench is self-checking and is written from this
specification and Yarrow-DQE Interface and Register Map, independently of
the RTL. It holds the design once as dut, and tests the partitions where
they stand. A controller model per channel returns every word as a function
of page pointer, fragment and word, with a chosen read latency and
refresh-busy pattern, so that every egress beat can be checked. Each run
ends with BENCH PASS, and the runs of one level take about a minute. A run
is chosen with the plusarg +test=NAME (random when none is given) and its
seed with +seed=N (1 by default). The runs are listed below.

=============  ================================================================
Run            Stimulus and checks
=============  ================================================================
workload       500 credits offered in every cycle, read latency 20 ns, 64
               request credits per PC and egr_ready high. Every PC is
               refresh-busy for 348 ns every 1.042 us, PC0 to PC7 at phases
               of 864, 12, 144, 694, 883, 376, 979 and 639 ns, so that the
               periods of several PCs follow one another, inside the
               operating condition of Section 4.2. Prints FIGURE page_cycles
               N, the core cycles per page over pages 80 to 492, which
               Section 13 limits. Gives the activity for power.
random         Two seeds. Random credits, queues, offsets, read latencies, gaps
               and egr_ready. Every beat is checked.
burst          32 credits after idle, lanes at full rate, egress streaming,
               alignment chosen to put the oldest words of several lanes on one
               bank. The lane-buffer, grant and release assertions hold.
egress_ready   egr_ready toggled at random during pages. No beat is lost,
               repeated or changed.
core_reset     core_rst_n alone in mid-traffic, with FIFOs not empty, pointers
               wrapped and reads outstanding. No transfer while it is low, no
               stale word afterwards, a credit and a register access in the
               first cycle after release. crd_ready rises only once every
               command issued before the reset has returned, and then stays
               high for seven credits.
channel_reset  chN_phy_rst_n of each channel alone, in mid-fragment. Dropped
               fragments leave as zeros and are counted. The controller model
               sends its first credit pulse and its first word in the first
               cycle that Yarrow-DQE Interface and Register Map, Section 6.4
               allows. chN_cmd_clk must not rise while chN_phy_rst_n is low.
               Also a channel reset a few core cycles after a core reset, with
               the channel's rd clocks leading its phy_clk so that its rd
               domains leave reset a cycle after its phy domain, and sixteen
               rounds of a short channel reset inside a long core reset whose
               release steps across one rd_clk cycle.
ecc            Single-bit errors in data and check bits, double-bit errors.
               Corrections, counters and the capture registers are read back.
registers      Every register read and written, unmapped indices, a counter
               clear meeting an event, an OFFSET write meeting an advance.
refresh        refresh-busy rising with commands pending on each PC, held for
               the longest allowed period. The refresh assertion holds and the
               page rate recovers.
=============  ================================================================

The RTL holds the assertions listed below, which every run checks.

====================  =========================================================
Unit                  Assertion
====================  =========================================================
chan_lane_buffer      The lane buffer never overflows
dqe_egress            The release bound of Section 4.3 holds
dqe_write_xbar        No granted write meets an egress read on its SRAM
dqe_write_xbar        At most one grant per lane and per bank in each cycle
chan_cmd_issue        No command leaves without a credit
chan_cmd_issue        At most four commands of a PC leave after its
                      refresh-busy rises, and none later while it stays high
dqe_credit_intake     No credit is accepted while core_rst_n is low
dqe_regs              No register access is acknowledged while core_rst_n is
                      low
dqe_slot_table        No double-bit report meets a free or complete slot
                      (release 1.3)
====================  =========================================================

The bench of release 1.3 also checks ``egr_error`` on every page of every
run. A page whose fragments were dropped or whose words were sent with a
double-bit error must show it high on all 32 beats, and every other page
low, steady while ``egr_ready`` holds a beat. The random and egress_ready
runs add double-bit words to about 15% of their pages. The sign-off takes
at most 12 runs, so the directed cases of the flag, of the ports at a short
core reset and of the error capture run as phases at the end of three runs,
in the order listed below.

================  ============================================================
Run               Phase and checks
================  ============================================================
ecc               error_pages. One damaged page for each PC, each followed by
                  a clean page, pages with two damaged words, a triple error
                  and single-bit errors alone, damaged pages through every
                  slot and then reused by clean ones, and lone damaged pages
                  after idle whose only uncorrectable word returns last, so
                  that its report comes 13 cycles before egr_start, the least
                  that Section 3.3 allows
ecc               capture_rearm. 16 rounds in which DED_CAPTURE is re-armed
                  and read back to back while a page of another queue than
                  the last capture's brings a double-bit word. Every read
                  that shows the capture valid must show the new PC, queue
                  and slot, and DED_PAGE then the new page
core_reset        error_core_reset. Damaged pages in all 32 slots, a core
                  reset in mid-page, and a clean and then a damaged first
                  page after it
core_reset        core_reset_pulses. 12 core_rst_n pulses of 100 to 800 ps
                  between two core_clk edges, with credits offered in every
                  cycle to an idle or a busy block and, in every third round,
                  an OFFSET write in progress. A credit taken at the edge
                  after a pulse must leave as a page, and the cut write must
                  get no reg_ack at that edge
channel_reset     error_channel_reset. Complete pages that keep their marks,
                  pages dropped in mid-fragment, and a clean and then a
                  damaged first page after the reset
================  ============================================================

The partition's sign-off configuration adds a bench of the lone partition,
the request bench, because the top's bench cannot see the partition's write
requests. A controller model returns the requested fragments, and the bench
plays the top's grants. The partition's mutant and coverage checks run it
beside the top's bench. In every cycle the valid requests of each lane must
start at request 0 and name different entries. The bench's rounds are
listed below, in the order in which they run.

==============  ==============================================================
Rounds          Stimulus and checks
==============  ==============================================================
quiet, 9        Two fragments on each lane in every round, so that the tail
                wraps the lane buffer. The stored words are granted newest
                request first, oldest and newest in turn, or in a drawn order.
                After each grant, once the lane has settled, the requests must
                be the five oldest unwritten words among the eight entries
                from the oldest unwritten one, with the bank and half of each,
                and every granted word must leave on ``retM_wr_`` with its
                address and data
streaming, 8    Both lanes return three or four fragments back to back while
                the bench grants the youngest requested entry in about 60% of
                cycles, so that the oldest word of a window waits longest.
                Every word is uncorrectable, so that stat_ded marks the cycle
                in which it is stored, and the requests of both lanes are
                checked in every cycle against the same rule
reset, 12       core_rst_n falls between two core_clk edges with a request
                offered in every cycle, as a pulse that no edge sees in even
                rounds and for one to four cycles in odd ones. req_ready must
                be low at every edge that sees core_rst_n low and at the edge
                after a pulse
==============  ==============================================================

12.2 Reference model
--------------------

The reference model is a cycle model of the lanes, the two-pass wavefront
arbiter, the slot table and egress, as Section 3 specifies them. It sizes the lane
buffer, the output FIFO and the request queue before the RTL is written. Its
cases are listed below.

====  =============  ==================================  ======================
Case  Name           Stimulus                            Result
====  =============  ==================================  ======================
1     burst          32 credits after idle, lanes at     Peak lane-buffer
                     full rate, egr_ready high, with     depth, grant rate
                     random alignments and alignments
                     that put the oldest words of all
                     lanes on one bank
2     egress_fifo    Output FIFO depths against          Length of the loop,
                     patterns of egr_ready               least depth for one
                                                         beat per cycle
3     sustained      Long page streams inside the        Cycles per page
                     operating condition, refresh-busy
                     periods on every PC
4     release        Single pages after idle             Release cycles
5     refresh_queue  One refresh-busy period at each     Least depth without a
                     request-queue depth                 stall
====  =============  ==================================  ======================

12.3 Protocol models
--------------------

The ordering and credit rules are model-checked in Murphi before their RTL
is written. Both models are run by make model, outside CI, at the smallest
size at which requests collide, and neither has data widths, SEC-DED or the
register port.

- dqe_messages holds the messages between the scheduler, the partitions and
  the controller. These are credits, slot allocation, fragment requests,
  request credits, refresh holds, in-order returns and both resets with
  their stop handshakes. A message that a state does not expect is an error.
- dqe_pipeline models the crossbar, the slot table and egress cycle by
  cycle, with the look-ahead of reads, the grant masks and only the stalls
  and bypasses that this specification states.

Both check ownership of slots and entries, data, order and deadlock. Each
counterexample becomes a bench case. A model that runs past five minutes is
cut down, and what it then leaves out is stated here. The message model
leaves out the partition's second PC. In the pipeline model the first
diagonal of the wavefront steps with each word written instead of each
cycle, and two pages in flight never share a bank alignment. The diagonal's
rotation with the cycle count is covered by reference model case 1.

12.4 Unit tests
---------------

make unit runs the tests below. Each passes on the RTL, except the depth-8
workload, which runs only on its copy, and each must fail in the cases of
the last column.

================  ========================================  ====================
Test              Stimulus and checks                       Must fail on
================  ========================================  ====================
Request queue     chan_req_queue at depths 12 and 16.       None
                  Writes and reads across the crossing,
                  and each reset alone with the queue not
                  empty and its pointers wrapped
Request window    A lone partition with requests offered    A limit of edge 5
                  from one cycle before chN_phy_rst_n
                  falls, over 1000 trials with drawn
                  phases of phy_clk, rd_clk0 and rd_clk1.
                  A request may be taken up to core_clk
                  edge 6 after the fall (Yarrow-DQE
                  Interface and Register Map, Section
                  6.3), and every request taken is
                  completed as dropped
Reset edges       A lone partition through 300 core resets  Each limit an edge
                  of 12 to 24 cycles and 400 channel        tighter. A copy
                  resets at drawn phases, measuring the     whose rd resets skip
                  windows of Yarrow-DQE Interface and       the registered
                  Register Map, Sections 6.2 to 6.4.        stage. A copy whose
                  Commands leave up to phy_clk edge 3       command issue takes
                  after core_rst_n falls. Every fragment    the registered stage
                  whose last word was taken before
                  chN_phy_rst_n falls is kept.
                  cmd_clk does not toggle while
                  chN_phy_rst_n is low and runs again from
                  the third phy_clk edge after the
                  release. Credits are counted from rd_clk
                  edge 4 after the release
Drain race        A lone partition through 400 core         A copy without the
                  resets, each followed 0 to 6 ns after     DR-19 rule
                  its release by a channel reset of 0.2 to
                  2 ns, at drawn phases. No request taken
                  later than core_clk edge 6 after the
                  channel reset falls is dropped, and
                  every word is written for an open
                  request with its own data
Request bench     The request bench of Section 12.1         A copy whose lane 0
                                                            leaves place 1 of
                                                            its list out of its
                                                            requests
Depth-8 workload  The workload run of Section 12.1 on a     Its page rate
                  copy of the RTL with REQ_QUEUE_DEPTH 8    (Section 4.4)
================  ========================================  ====================

12.5 Sign-off
-------------

Each level is signed off by the sign-off command with its own configuration
and the locked limits. The command checks the testbench on the RTL and the
netlists, coverage and mutants, equivalence, clock-domain crossings, setup
and hold in both modes at the slow and fast corners with extracted
parasitics and 5% OCV, port budgets and the skew of port registers, slew,
capacitance and fanout, placement, routing, the power grid and static IR
drop, DRC and LVS. CI runs its lock, design and bench checks and its early
check on every landing.

The project's own scripts cover what the command does not measure. They are
listed below.

==================================  ===========================================
Script                              Checks
==================================  ===========================================
Lane skew report                    Per lane and per bit, the capture-flop
                                    spread and the window of clock insertion
                                    minus pin-to-D delay
Clock report                        Insertion and skew of every clock at each
                                    level and across the hierarchy at SS and
                                    FF, tap arrivals, port register offsets
Flat timing                         Setup and hold of both levels together,
                                    with each partition's parasitics, in both
                                    modes and at both corners
Scan shift simulation               A pattern shifted through each of the 24
                                    chains
Four-state simulation               No control output is unknown after reset
Floorplan check (CI)                Utilization, channel widths, keep-outs,
                                    lane regions, pin sides, macro orientation,
                                    scan chains, routing layers
Cell mix                            SLVT share of the cells of each level
==================================  ===========================================

13. Targets
===========

The targets of Yarrow-DQE are listed below. Measured values are not part of
this specification.

==============================  =============================  ===============
Target                          Limit                          Checked by
==============================  =============================  ===============
core_clk period                 941 ps (1.0625 GHz)            sign-off
Setup                           Met at SS, 0.63 V, 100 C with  sign-off, flat
                                5% OCV, both modes             timing
Hold                            Met at SS and FF, both modes   sign-off, flat
                                                               timing
Egress page rate                page_cycles at most 32         workload
Release after the last write    First beat by cycle W+8        assertion
core_clk insertion              At most 595 ps to any flop or  clock report
                                SRAM
core_clk skew                   At most 100 ps across the      clock report
                                hierarchy, 80 ps within a
                                partition
rd_clk insertion                At most 150 ps                 clock report
Capture-flop spread, one lane   At most 25 ps                  lane skew
                                                               report
Lane bit window                 Clock insertion minus          lane skew
                                pin-to-D delay from -100 to    report
                                +150 ps
phy_clk and cmd_clk insertion   At most 350 ps                 clock report
Command pin skew                Within 100 ps of the cmd_clk   sign-off
                                edge
Port budgets                    As in Section 7.1              sign-off
Partition starting utilization  58%                            floorplan check
Channels between partitions     At most 10 um                  floorplan check
SLVT share                      At most 35% of the cells of    cell mix
                                each level
Static IR drop                  2% per rail, 1.2% top and      sign-off
                                0.8% partition
Size                            23,200 cells per partition     sign-off
                                and 28,900 at the top after
                                synthesis (Section 1), 16
                                SRAMs
==============================  =============================  ===============

14. RTL freeze
==============

The RTL is frozen at commit ``0e913c9``, the last change to ``rtl/`` (the
handshake hold of DR-21), together with the outline of Section 8.1. Both
levels were taken from that RTL through routing, GDS and the whole sign-off.
A later change to the RTL needs a reason from a report, a review finding or a
failing test, which its commit message gives.

One change followed the freeze. The core_clk skew across the hierarchy
stayed above its target after three attempts in the floorplan and the clock
tree, because the request paths from the partitions through the two-pass
arbiter needed about 95 ps of useful skew (DR-22, DR-23). The request stage
of Section 3.2 (commit ``a831c8e``) gives those paths a cycle of their own.
It adds a fifth request to each lane at the partition's ports and was
reviewed as DR-27 to DR-30. The outline of Section 8.1 is kept at 300 rows,
so the partition's starting utilization rises from 58.0% to 58.3% instead of
the outline growing by two rows.


A second change followed release 1.2, the egress error flag of Section 3.3,
asked for as an ECO on the released top. The released RTL, constraints and
layout scripts stay as they are, so that make still rebuilds release 1.2.
Every change of the RTL, the constraints and the benches is a patch that
make applies to a copy, and the changed top is made by a functional ECO
stage on release 1.2's routed database. The stage copies into the layout
only the logic whose function changed, found by comparing the new
netlist with the layout's on random values, places each new register
beside the released registers that it joins and each new gate beside what
it drives, and routes the changed nets while the released wires around
them are held. The change was reviewed as DR-31 to DR-34, and it is
release 1.3.

Verification of the release 1.3 RTL then found five defects, which
Yarrow-DQE Design Review lists as DR-38 to DR-42. Their mends in the RTL are
listed below.

=====  ====================================================================
DR     Mend
=====  ====================================================================
DR-38  Each lane requests from a registered list of its six oldest
       unwritten entries (Section 3.2)
DR-39  crd_ready, reg_ack and req_ready are also closed by the synchronized
       core reset (Sections 6 and 7.2)
DR-40  DED_CAPTURE shows a capture valid only once it is filled (Yarrow-DQE
       Interface and Register Map, Section 8.2)
DR-41  REQ_QUEUE_DEPTH is 12 (Section 4.4)
DR-42  The partition's logic takes a registered third reset stage, and
       command issue and req_ready take two-stage synchronizers of their own
       (Section 5.3)
=====  ====================================================================
