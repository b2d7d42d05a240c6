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
test=core_reset, seeds 1, 2    pass    DR-5, DR-8, DR-15, DR-16
test=channel_reset, seeds 1,2  pass    DR-5, DR-6, DR-7, DR-14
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

5. Not checked
==============

Coverage is not yet in CI, and the gate-level simulation has not run.
