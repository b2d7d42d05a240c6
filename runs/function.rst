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

All twelve runs pass on the RTL at both levels. The workload run prints
``FIGURE page_cycles 32.00`` at REQ_QUEUE_DEPTH 8, which the sign-off
records as ``bench_page_cycles=32`` against the limit of 32. The runs
apply every clock at its period (core_clk 0.941 ns, every phy_clk and
rd_clk 1.25 ns). They take about 13 s of simulation together, against the
40 s that the sign-off allows.

=============================  ======  ===================================
Run                            Result  Covers
=============================  ======  ===================================
test=workload                  pass    Sustained rate, refresh on every PC
test=random, seeds 1 and 2     pass    Credit, refresh and egress stalls
test=burst                     pass    32 pages after idle (DR-1)
test=egress_ready              pass    egr_ready toggling mid-page (DR-2)
test=core_reset, seeds 1, 2    pass    DR-5, DR-8, DR-15, DR-16, drain
test=channel_reset, seeds 1,2  pass    DR-5, DR-6, DR-7, DR-14, DR-19
test=ecc                       pass    Single and double-bit words (DR-7)
test=registers                 pass    Register port and map
test=refresh                   pass    Refresh reaction (DR-9)
=============================  ======  ===================================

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

At the top the survivors are the four below. None of them shows at the
top's ports under inputs that the interface allows, so they are left to
the sign-off's proof, which did not settle them within its time.

- 15, ``far_ahead`` stuck at 1 in the STOP arm of a request queue's phy
  end. That end then enters ZERO without waiting for the core end, but it
  still leaves ZERO only when it sees the core end there, so only the
  restart after a short channel reset moves, by a few cycles.
- 27, ``granted_drop`` stuck at 0 for lane-buffer entries 0 to 3. Only
  made-up words carry the drop flag, and they always end a fragment, so
  the last one sits at entry 7, 15, 23, 31 or 39 (16n + 15 modulo 40).
  A fragment whose made-up words all fall in entries 0 to 3 cannot occur.
- 30, the drop term of slot 26, fragment 7, bank 4 stuck at 0. Bank 4
  holds words 3 and 11 of that fragment, and any drop that includes them
  also includes word 15, in bank 0, which marks the fragment.
- 98, ``running`` ignoring a kept reset in one return FIFO's rd end, which
  bypasses the DR-19 rule for lane 1 of channel 2 alone. A pulse of
  ``stat_ready`` then needs lane 0 to end its drain normally in the same
  cycle, so a channel reset must find lane 1's rd end in READY and lane
  0's still in ZERO. The bench's rd clocks of one channel are too close in
  phase for that.

In the partition the survivors are the four below.

- 6, the returned count stepping at word 7 of a fragment instead of word
  15. The count is compared only when no fragment is partly captured, and
  a fragment always has 16 words, so the comparison never differs.
- 9, the second stage of the hold's reset synchronizer at the core end of
  lane 1's return FIFO without its reset. The hold then starts one
  core_clk cycle later at that end, which the hold's margins absorb.
- 20, the load of lane-buffer entry 36 also decoded at tail 32. It
  overwrites a waiting word only with more than 36 words in the lane
  buffer, while the reference model's worst burst holds 31.
- 24, window offset 5 counted as a candidate in the ranking of the
  lane's requests. Fewer requests leave on ``retM_req_*``, which the top's
  bench cannot see, and at the top only the order and timing of bank
  writes change, which the interface leaves free.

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
of it without the rule.

8. Request window after a channel reset
=======================================

``tests/unit/run_reset_window.sh`` holds ``req_valid`` of a lone
``dqe_channel`` high from one cycle before ``phy_rst_n`` falls, at a drawn
point of a core_clk cycle, and counts the rising edges of core_clk up to
the last request taken. Every request taken is completed as dropped on
both lanes. On the RTL of commit 0e913c9 the last request was taken at the
3rd or 4th rising edge of core_clk after the fall, in 400 trials of seed 1
and 1,800 more of seeds 2 to 4. A request may therefore still be taken,
and then dropped, up to 4 core_clk cycles after ``chN_phy_rst_n`` falls::

    last request taken at core_clk edge 3 after the fall: 247 trials
    last request taken at core_clk edge 4 after the fall: 153 trials
    FIGURE reset_window_cycles 4

The script fails when the window passes its limit (``+window_cycles``, 4
by default), and it does fail with ``+window_cycles=3``. The bench's window
of 6 ns at the credit port stays on the safe side, because a credit
reaches the partition at least four cycles after it is taken.

9. Not checked
==============

The gate-level simulation has not run.
