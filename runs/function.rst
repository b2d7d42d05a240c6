=========================================
Run function-1: bench and mutants
=========================================

1. Purpose
==========

The sign-off command ran the checks that need only the sources, on both
levels: lock, design and bench (``make bench``), then mutants
(``make mutants``). The partition is tested where it stands, through the
top's bench.

2. Bench
========

All twelve runs pass on the RTL at both levels. The workload run, with the
chained refresh-busy periods of Yarrow-DQE Specification, Section 12.1,
prints ``FIGURE page_cycles 32.00`` over pages 80 to 492 at
REQ_QUEUE_DEPTH 12, which the sign-off records as ``bench_page_cycles=32``
against the limit of 32. On a copy of the RTL with request queues of 8
entries it gives 35.66 and fails, as ``make unit`` requires. The runs
apply every clock at its period (core_clk 0.941 ns, every phy_clk and
rd_clk 1.25 ns). They take about 13 s of simulation together, against the
40 s that the sign-off allows.

=============================  ======  ========================================
Run                            Result  Covers
=============================  ======  ========================================
test=workload                  pass    Sustained rate, chained refresh (DR-41)
test=random, seeds 1 and 2     pass    Credit, refresh and egress stalls
test=burst                     pass    32 pages after idle (DR-1)
test=egress_ready              pass    egr_ready toggling mid-page (DR-2)
test=core_reset, seeds 1, 2    pass    DR-5, DR-8, DR-15, DR-16, DR-39, drain
test=channel_reset, seeds 1,2  pass    DR-5, DR-6, DR-7, DR-14, DR-19
test=ecc                       pass    Single and double-bit words (DR-7,
                                       DR-40)
test=registers                 pass    Register port and map
test=refresh                   pass    Refresh reaction (DR-9)
=============================  ======  ========================================

3. Mutants
==========

The first mutant run at the top caught 25 of 30 mutants over all modules,
one short of the bar of 26, and 19 of 20 in control logic. Two more seeds
of the reset runs were added as runs 11 and 12, and the next run caught 26
of 30 and 19 of 20, which passes::

    PASS  mutants      2 of 2 items passed, 612 s
    note: survivor 5 (all): rtl/channel/chan_handshake.sv:94 ... u_wr_handshake.clear
    note: survivor 23 (all): rtl/common/dqe_clock_forward.sv:15 ... u_forward_gate
    note: survivor 25 (all): rtl/top/dqe_slot_table.sv:177 ... u_slot_table.drop_hit
    note: survivor 26 (all): rtl/top/dqe_write_xbar.sv:144 ... u_write_xbar.first_request
    note: survivor 98 (control): rtl/channel/chan_handshake.sv:95 ... running

With the clock-gated partition (commit c6f0c28) the draw changed. Both
levels pass: the top catches 26 of 30 and 19 of 20, the partition at
least 26 of 30 and 19 of 20. The survivors still need better tests. At the
top they are the handshake's far_ahead term, the enable of the cmd_clk
gate, the select of a granted word's drop flag, the slot table's drop_hit
compare and the handshake's running term. In the partition they are the
returned-fragment count, an rd reset synchronizer stage, a clock gate's test
enable, the request window and stat_ready. Several change the design only
when a word or a command comes within the controller's quiet window after a
reset, or only while scan_en is high.

4. Cases from the message model
===============================

The Murphi message model's counterexamples were then folded into the reset
runs. The core_reset runs add core resets whose words return with no read
latency, so that they reach the return FIFOs a few cycles after the drain
ends (M-1). The channel_reset runs add a core reset followed within a few
core cycles by a reset of one channel whose rd clocks lead its phy_clk, so
that its rd domains leave reset a cycle after its phy domain, with the
credit held across both resets taken as crd_ready rises (M-2, M-3). This
case reaches the state of M-3, but it also passes on a copy of the RTL
without the DR-19 fix, so it does not show that fix at the ports; it adds
coverage only. All twelve runs pass
at both levels on the RTL with the fixes of DR-19 and DR-20. The mutant
runs with this bench pass at both levels: the top catches 26 of 30 and 19
of 20, the partition at least 26 of 30 and 19 of 20, and the survivors are
those listed in ``signoff/pending``.

5. Coverage
===========

Line and branch coverage of all twelve runs is measured by the sign-off's
coverage check (``signoff run signoff/LEVEL.toml -j 3 --only coverage``),
which now runs in CI as part of ``make bench``. The figures are listed
below.

=========================  =======================  =======================
Bench and RTL              yarrow_dqe               dqe_channel
=========================  =======================  =======================
Before, commit 1be7e75     99.8% of lines           99.5% of lines
                           (893/895), 99.6% of      (385/387), 99.3% of
                           branches (275/276)       branches (143/144)
After, commit 0e913c9      100% (898/898),          100% (390/390),
                           100% (277/277)           100% (145/145)
=========================  =======================  =======================

Before, the only code not reached was the leader's step on phases two
apart in ``chan_handshake``, which a running handshake does not see.
Commit 0e913c9 rewrote that module, every line is now reached, and no
exclusion is needed. ``make bench THREADS=3`` took 11 min 39 s for both
levels on a machine at a load average of about 15. The runs of one level
took 56 s (partition) and 60 s (top) there, above the 40 s that the
sign-off advises, mostly from the load. The channel_reset runs grew from
11 to 14 us of simulated time.

6. Checks for the surviving mutants
===================================

Three checks were added to the bench, each aimed at a survivor:

- ``chN_cmd_clk`` must not rise while ``chN_phy_rst_n`` is low. This is
  what the forwarded clock's gate is for, but the interface does not state
  it yet.
- After a core reset, ``crd_ready`` must not rise while the controller
  model still owes a fragment for a command issued before the reset
  (Yarrow-DQE Interface and Register Map, Section 6.2).
- From its first rise after a core reset, ``crd_ready`` must stay high
  until seven credits have been taken, unless a channel reset falls after
  the rise or within 8 ns before it. The credit FIFO is empty at that rise,
  so only a partition that shows ready and then not ready can lower it.

The channel_reset runs also gained sixteen rounds of a short channel reset
inside a long core reset (Section 7). Each check was seen to fail on the
mutants below, repeated on the sign-off's mutated design of commit 1be7e75
with the new bench.

=========  =====================================  ========================
Mutant     Change                                 Caught by
=========  =====================================  ========================
top 23     cmd_clk gate enable stuck at 1         cmd_clk check, every run
part. 14   cmd_clk gate test enable inverted      cmd_clk check, every run
part. 110  stat_ready without its drained and     both crd_ready checks,
           channel_running terms                  core_reset and
                                                  channel_reset runs
=========  =====================================  ========================

The mutant runs with the new bench on commit 0e913c9 are listed below
(``signoff run signoff/LEVEL.toml -j 3 --only mutants``).

===========  ===================  ===================  ===================
Level        Bars                 Before               After
===========  ===================  ===================  ===================
yarrow_dqe   26 of 30, 14 of 20   26 of 30, 19 of 20   27 of 30, 19 of 20
dqe_channel  26 of 30, 14 of 20   26 of 30, 19 of 20   26 of 30, 20 of 20
===========  ===================  ===================  ===================

The four survivors at each level are answered in Section 9.

7. The DR-19 case
=================

The case of Section 4 resets the channel a few cycles after the core reset
is released. The return FIFO's rd end then restarts with the reset kept,
but discard falls in the same rd_clk cycle as that end stops only at some
phases. Even then the partition shows ready for one cycle only, and no
request can be waiting in it, since the scheduler needs ``crd_ready``
first and ``crd_ready`` follows every partition's ``stat_ready`` two
cycles late. At the top the race changes nothing but the timing of
``crd_ready``.

The new rounds reset the channel while a long core reset holds the rd
ends in READY, and release the core reset at phases that step across an
rd_clk cycle. On a copy of the RTL of commit 1be7e75 without the DR-19
rule (discard falling without ``fifo_running``), ``test=channel_reset,seed=2``
fails in 3 of its 16 rounds::

    BENCH FAIL at 10901.956 ns: crd_ready fell 0.9 ns after its first rise
    since the core reset, with 1 credits taken and no channel reset since
    10875.9 ns

Seed 6 fails too, while seeds 1, 3, 4 and 5 pass, because the partition's
one-cycle ``stat_ready`` reaches ``crd_ready`` only when every other
channel is ready in the same cycle. Commit 0e913c9 (DR-21), which came in
meanwhile, holds both ends of a crossing in ZERO whenever both domains are
in reset, and so clears the kept reset. The new rounds therefore no longer
reach the state of M-3 on the present RTL, and were not repeated on a copy
of it without the rule. Section 9.4 drives the race into a lone partition
instead.

8. Request window after a channel reset
=======================================

``tests/unit/run_reset_window.sh`` holds ``req_valid`` of a lone
``dqe_channel`` high from one cycle before ``phy_rst_n`` falls, at a drawn
point of a core_clk cycle, and counts the rising edges of core_clk up to
the last request taken. Every request taken is completed as dropped on
both lanes. On the RTL of commit 0e913c9 the last request was taken at the
3rd or 4th rising edge of core_clk after the fall, in 400 trials of seed 1
and 1,800 more of seeds 2 to 4. On that RTL a request could therefore
still be taken, and then dropped, up to 4 core_clk cycles after
``chN_phy_rst_n`` fell::

    last request taken at core_clk edge 3 after the fall: 247 trials
    last request taken at core_clk edge 4 after the fall: 153 trials
    FIGURE reset_window_cycles 4

The script fails when the window passes its limit (``+window_cycles``).
The limit is now 6, the sixth core_clk edge of Yarrow-DQE Interface and
Register Map, Section 6.3, and every one of 1000 trials draws new phases
of phy_clk, rd_clk0 and rd_clk1. ``make unit`` requires a run with
``+window_cycles=5`` to fail. The bench's window of 6 ns at the credit
port stays on the safe side, because a credit reaches the partition at
least four cycles after it is taken.

9. Run function-3: answers to the survivors
===========================================

9.1 Survivors
-------------

The mutant check was run again at both levels on commit c60a3d4 with its
bench (``signoff run signoff/LEVEL.toml -j 2 --only mutants``). Both levels
passed with the survivors below, which are the ones of Section 6. A
partition mutant sits in every copy of ``dqe_channel``, a top mutant in
the one instance named.

=======  =============================================  ====================
Mutant   Change, from the check's note                  Answer
=======  =============================================  ====================
top 15   ``chan_handshake.sv:92``, STOP arm of          Reason A
         ``u_channel2.u_queue1.u_rd_handshake``,
         ``far_ahead`` stuck at 1
top 27   ``chan_lane_buffer.sv:408``,                   Reason B
         ``u_channel2.u_buffer1.granted_drop`` stuck
         at 0 for entries 0 to 3
top 30   ``dqe_slot_table.sv:177``, compare of slot     Reason C
         26, fragment 7, bank 4 in ``drop_hit``
         stuck at 0
top 98   ``chan_handshake.sv:123``,                     Reason D
         ``u_channel2.u_return1.u_wr_handshake``,
         ``running`` without ``~reset_pending``
part 6   ``chan_lane_capture.sv:99``, ``u_capture1``,   Reason E
         returned count steps at word 7, not 15
part 9   ``dqe_reset_sync.sv:14``,                      Reason F
         ``u_return1.u_rd_handshake.u_both_reset``,
         ``stage2`` without its reset
part 20  ``chan_lane_buffer.sv:162``, ``u_buffer1``,    Killed by the deep
         entry 36 also loaded at tail 32                backlog reset
part 24  ``chan_lane_buffer.sv:295``, ``u_buffer0``,    Killed by the request
         offset 5 ranked as a candidate in the first    bench of the lone
         rank                                           partition
=======  =============================================  ====================

**A.** The phy end of the queue moves from STOP to ZERO without waiting to
see the core end in STOP. It can be in STOP while the core end still runs
only for its own channel reset. The core end then moves from STOP to ZERO
one cycle after it enters STOP in both cases, and the phy end still leaves
ZERO only when it sees the core end there. The mutated queue therefore
restarts at the same edge or, when its view skips the core end's one-cycle
STOP, one cycle earlier. ``req_ready`` and ``stat_ready`` wait until every
crossing of the channel runs, and ``u_queue0`` makes the same handshake on
the same clocks and resets without the mutant, so the channel restarts at
the same edge. The mutated queue is stopped and empty until then.

**B.** Only made-up words carry the drop flag, and the made-up words of a
fragment always run to word 15. Every fragment puts exactly 16 words into
the lane buffer, whose tail starts at 0 after a core reset, so word 15
always sits at entry 16k + 15 modulo 40 (7, 15, 23, 31 or 39). The top
marks a fragment dropped when any of its words carries the flag, and a
made-up word is zero with or without it, so a flag lost in entries 0 to 3
is never the only one of its fragment.

**C.** Bank 4 holds words 3 and 11 of fragment 7 of slot 26. A dropped
word is made up together with every later word of its fragment, so a drop
that includes word 3 or 11 also includes word 15, which bank 0 writes. The
dropped bit is set with the last of the 128 writes at the latest, so it is
in place when the page becomes complete.

**D.** The mutant lets the rd end of lane 1 count as running in the one
cycle of RUN in which it still holds a kept channel reset, so that discard
could fall there when that end sees ``core_go`` high. A reset is kept only
in READY or RUN. Lane 0 must not keep it, or its own discard stays high
through a second round, so lane 0's end is in STOP or ZERO when the reset
falls and leaves ZERO only after its rd reset is released. Lane 1's end
already showed READY, so its core end runs first, and ``core_go``, which
waits for lane 0's core end, comes at least 1.56 ns plus the length of the
reset pulse later. Lane 1's end sees ``core_go`` in its RUN cycle only if
``core_go`` rises within 2.5 ns of that core end's step to RUN, which needs
a channel reset shorter than 0.94 ns and the latest phase of every
synchronizer at once. A core reset that still overlaps the channel reset
sets the hold, which clears the kept reset. No failure was seen with this
mutant in 4,000 trials of the drain-race test with pulses of 0.05 to 1 ns,
in which the RTL without the DR-19 rule failed 71 times, nor in the 400
trials of the test itself or 3,000 trials of other reset orders.

**E.** ``all_returned`` compares the returned count only while no
fragment is partly captured. At those moments both versions have counted
each completed group of 16 words once, so the comparison is the same under
any input.

**F.** Without its reset the second stage falls at the first core_clk edge
after both resets meet, so the hold at the core end of lane 1's return FIFO
starts up to one cycle late and ends at the same edge. The core domain is
in reset meanwhile, so that end neither reads nor runs, and the hold then
forces it to ZERO. The far end is held from the start. With the
registered third stage of release 1.3 the hold lasts at least 8 core_clk
cycles even so (7,528 ps), and still covers the 6,573 ps that the core end
needs to see the far end in ZERO (Yarrow-DQE Specification, Section 6),
with 955 ps to spare.

9.2 Deep backlog reset
----------------------

Both ``channel_reset`` runs now end with a reset of channels 0 and 3 behind
a full backlog. The read latency is 380 to 400 ns and credits come back to
back, so each PC of the channel holds more than a dozen fragments when the
reset falls. Its lanes then make up the missing words at one a cycle,
faster than the crossbar writes them, and the lane buffers stay full while
the tail passes every entry. A build with a monitor of the lane buffers,
which is not kept, counted the writes at tail 32 while entry 36 still held
an unwritten word. Lane 1 of channel 0 or 3 made 5 of them in seed 1 and 2
in seed 2.

The kill was shown on a copy of the RTL patched with
``tests/cases/lane_buffer_entry36.patch``. Both runs fail there and pass on
the RTL::

    test=channel_reset           Assertion failed in yarrow_dqe_tb.dut.u_slot_table:
                                 slot 23 written more than 128 times
    test=channel_reset,seed=2    Assertion failed in yarrow_dqe_tb.dut.u_slot_table:
                                 slot 24 written more than 128 times

Both runs also pass in the four-state simulator. The two resets add 4 us to
each run (14 to 18 us), and 8 us to the 117 us of all twelve runs. The
partition's bench check took 55 s for all runs at a load average of about
13, and notes that more than 40 s slows the mutant and netlist checks.

9.3 Request bench of the lone partition
---------------------------------------

Mutant 24 counts window offset 5 of lane 0 as a candidate in the first
rank only. When offsets 0 to 5 hold no unwritten word, for the two or three
cycles in which written words leave the head after an out-of-order grant,
offsets 6 and 7 are then requested as requests 1 and 2, and request 0 stays
invalid. The top's arbiter takes the oldest valid request of each lane, so
at the top's pins nothing changes. The rule of Yarrow-DQE Interface and
Register Map, Section 3.3, names request 0 the oldest, so the valid
requests must be the first ones.

``tb/dqe_channel_request_tb.sv`` holds a lone ``dqe_channel`` and is run by
the partition's mutant and coverage checks as an extra bench of its
configuration. A controller model returns two fragments on each lane, and
the bench grants the stored words in three orders, the newest request first,
the oldest and newest in turn, and drawn, over nine rounds that wrap the
lane buffer. In every cycle the valid requests must start at request 0 and
name different entries. After each grant, once the lane has settled, they
must be the lane's five oldest unwritten entries among the eight from its
oldest unwritten one, with the bank and half of each word, and every
granted word must leave on ``retM_wr_`` with its address and data. These
quiet rounds took 6 us of simulated time and passed in both simulators.

Streaming and reset rounds follow them (Yarrow-DQE Specification, Section
12.1). In eight streaming rounds both lanes return fragments back to back
while the bench grants the youngest requested entry in about 60% of
cycles, and every request window is checked in every cycle. In twelve
reset rounds core_rst_n falls between two core_clk edges with requests
offered in every cycle, and ``req_ready`` must be low at every edge that
sees the pin low and at the edge after a pulse. On the RTL of commit
a626321 the streaming rounds fail in 362 lane-cycles and the reset rounds
in all 12. On the RTL of commit 74550b2 the bench passes, and the
streaming rounds end with::

    [7175.685 ns] 1143 streaming cycles, 896 grants, 0 lane-cycles with requests other than the window's

The window logic that mutant 24 changed is gone, since each lane now
requests from a registered list of its six oldest unwritten entries
(Yarrow-DQE Specification, Section 3.2). ``make unit`` runs the bench on
the RTL and on a copy patched with ``tests/cases/lane_request_place1.patch``,
in which lane 0 never offers place 1 of its list while no grant takes a
place before it, and requires the second run to fail. On commit 74550b2
the copy fails in the first quiet round::

    BENCH FAIL at 99.381 ns: ret0_req_valid 00101 is not packed from request 0

The sign-off counts an extra bench at the mutant check but not at a
release, where the partition's mutant figure is that of the top's bench
alone.

9.4 The DR-19 race at the partition alone
-----------------------------------------

``tests/unit/run_drain_race.sh`` drives the order of the message model's
counterexample for M-3 into a lone ``dqe_channel``. Each of 400 trials draws
new phases of phy_clk and both rd clocks, applies a core reset of 6 to 24
cycles, and then a channel reset of 0.2 to 2 ns that falls 0 to 6 ns after
the core reset pin rises. A controller model answers every command, and a
stand-in for the crossbar grants the oldest request. The test fails when a
request taken after the sixth core_clk edge that follows the channel reset
is completed as dropped, when a word is written for a slot that no open
request holds, or when a word's data differ from the controller's. It also
fails unless some trial reaches the state of M-3, in which the rd end of a
return FIFO runs with the reset kept while it sees ``core_go``.

The results of four seeds are listed below. ``make unit`` runs seed 1 on
the RTL and on a copy patched with ``tests/cases/drain_race_unfixed.patch``,
which lets discard fall without ``fifo_running``, and requires the second
run to fail.

=====  ======================  ===========  ===============================
Seed   Trials in the state     Trials       Trials failed without the
       of M-3, RTL             failed, RTL  DR-19 rule
=====  ======================  ===========  ===============================
1      201                     0            7
2      184                     0            10
3      191                     0            10
4      195                     0            9
=====  ======================  ===========  ===============================

Without the rule the core sees discard low while a return FIFO still shows
RUN, and the request it takes is dropped when that FIFO stops::

    FAIL request taken at core_clk edge 8 after the channel reset fell was dropped on lane 0 at 21914.217 ns

In the RTL the request queues keep the same channel reset and stop as well,
so the request is dropped on both sides and no word is written under a
wrong tag, as it is in the model. What fails at the pins is a request taken
before every crossing had restarted.

9.5 Mutant verdicts
-------------------

The mutant check was repeated with the new bench (``signoff run
signoff/LEVEL.toml -j 2 --only mutants``), at the top on commit 763f871 and
in the partition on commit d57b53d, each with the bench of this record.
Neither commit changes the RTL, the bench or the sign-off configuration
after c60a3d4. The verdicts are listed below.

===========  ===================  ===================  ====================
Level        Bars                 Before, c60a3d4      After
===========  ===================  ===================  ====================
yarrow_dqe   26 of 30, 14 of 20   27 of 30, 19 of 20   27 of 30, 19 of 20
dqe_channel  26 of 30, 14 of 20   26 of 30, 20 of 20   28 of 30, 20 of 20
                                                       (27 of 30 by the
                                                       top's bench alone)
===========  ===================  ===================  ====================

The check's lines of the run after are given below::

    yarrow_dqe   PASS  mutants      2 of 2 items passed, 1580 s
                 all     90 % (at least 85), 27 of 30 caught (1 set aside)
                 control 95 % (at least 70), 19 of 20 caught
                 survivors 15, 27, 30 and 98
    dqe_channel  PASS  mutants      2 of 2 items passed, 803 s
                 note: all: 90.0% by the design's own bench alone, which is
                 what binds at a release
                 all     93.333 % (at least 85), 28 of 30 caught
                 control 100 % (at least 70), 20 of 20 caught
                 survivors 6 and 9

The partition's mutant 20 was caught by ``test=channel_reset,seed=2`` and
mutant 24 by the request bench. The six survivors left are answered by
reasons A to F.

10. Release 1.3 mutants
=======================

The mutant check ran again in the whole sign-off runs of release 1.3,
signoff-channel-7 and signoff-top-13, on the mended RTL and the benches of
this record. Both levels pass their bars, with the survivors below.

===========  ===================  ==========  ==========  ======================
Level        Bars                 All         Control     Survivors
===========  ===================  ==========  ==========  ======================
yarrow_dqe   26 of 30, 14 of 20   27 of 30    19 of 20    15, 28, 30; 99
dqe_channel  26 of 30, 14 of 20   27 of 30    20 of 20    6, 11, 17
===========  ===================  ==========  ==========  ======================

Survivors 15 and 99 of the top and 6 and 11 of the partition are the ones
that reasons A to F answer. Survivor 28 of the top sticks granted_drop at 0
for one entry of one lane buffer, as the earlier granted_drop survivor did,
and reason B answers it. The two new survivors are answered below.

- Top survivor 30 inverts the window flag that a kept list place 1 takes
  (first_kept[1] in u_channel0.u_buffer0). The lane then offers its second
  oldest word one cycle late or too early, which changes no word, order or
  page that the top's bench sees, since every offered word is still one of
  the lane's own unwritten words. The partition's request bench checks
  every window in every cycle and kills the same change in the partition's
  run, where list place 1 left out is its fault case in ``make unit``.
- Partition survivor 17 sticks bit 5 of the wrapped sum {1'b0, to} + 40 at 1
  in the distance function of the lane buffer. The window flag asks only
  whether a distance is below 8. A wrapped distance below 8 comes from a sum
  between 40 and 47, whose bit 5 is set already, and a sum of 64 or more
  gives a distance of at least 25, which the stuck bit only raises. So no
  window decision changes, and the mutant is equivalent. The sign-off's
  proof did not settle it in its time.

11. Not checked
===============

The gate-level simulation has not run, and the deep backlog reset and the
request bench have not run on the netlists. Reasons A to F are arguments
from the RTL and the bench's timing, not proofs. Reason D rests on a bound
that a channel reset shorter than 0.94 ns does not meet, and only the
drain-race sweep covers such pulses.
