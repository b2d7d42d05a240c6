==========================================
Release 1.0: make signoff and release bars
==========================================

1. Commands
===========

Release 1.0 was built in a fresh clone of the repository, with an empty
build folder, by the commands listed below. The times are UTC on
2026-12-21.

==========================  =======  ==============  ================================
Command                     Commit   Time            Result
==========================  =======  ==============  ================================
``make signoff``            cd2815e  04:58 to 06:56  5 steps passed, 2 failed
``git pull``                fa3ba58  07:00           record and pending rows only
``make release``            fa3ba58  07:00 to 08:28  partition PASS, top FAIL (clocks)
``make measure`` (again)    2978023  08:30 to 08:36  4 passed, 1 failed (clocks)
==========================  =======  ==============  ================================

The two commits between cd2815e and fa3ba58 change only
``runs/signoff.csv`` and the text of ``signoff/pending``, which no build
step reads, so the release bars judged the layouts that make signoff had
built. Commit 2978023 changes only a prerequisite of ``make
measure-floorplan`` (Section 3.2).

2. make signoff
===============

2.1 Layouts
-----------

The clean build ran every stage of both levels at 8 threads, from synthesis
to the final GDS, the ECO stage included. It wrote the same final DEF and
netlist as layouts channel-route-4 and top-route-8, byte for byte (MD5 of
``6_final.def`` and ``6_final.v`` compared with those builds), so the
release's layouts keep those names. The partition's scripts had changed
since channel-route-4 was built (the scan reorder's fix for buffers that
repair shares with functional loads, and the ECO stage's counts), and the
same layout shows that neither touches the partition. The ECO stage found
nothing to repair at either level, as in the earlier runs. The top's flow
reported setup +7.2 ps at SS and hold +7.5 ps at FF before the sign-off's
own extraction.

2.2 Steps
---------

The steps of make signoff, with their times and verdicts, are listed
below. The partition's sign-off ran beside the top's layout.

=================  ======  ========  ============================================
Step               Result  Time (s)  Verdict line or cause
=================  ======  ========  ============================================
channel-final      passed  279       partition to GDS and its views
judge-dqe_channel  passed  2,859     SIGNOFF PASS dqe_channel: 28 passed
                                     (signoff-channel-3)
top-final          passed  1,143     top to GDS
judge-yarrow_dqe   failed  3,316     SIGNOFF FAIL yarrow_dqe: 28 passed;
                                     failed: record; open: clocks
                                     (signoff-top-9)
measure            failed  279       core_clk insertion and skew across the
                                     hierarchy at SS (flat-6), and
                                     measure-floorplan had no input
netsim             passed  48        scan shift and reset of both levels
handoff            passed  288       views and Liberty read-back (handoff-3)
=================  ======  ========  ============================================

Every figure of signoff-channel-3 and of signoff-top-9 but the top's power
equals that of signoff-channel-2 and signoff-top-8: setup +13.0 ps and hold
+10.6 ps in the partition, setup +17.4 ps and hold +7.2 ps at the top, IR
drop 0.22% and 1.12%, DRC and LVS clean. The top's clocks check stays open
on core_clk port skew (76.9 ps at SS against 47.1 ps), and its levels check
passes now that the partition's run is in place. The own scripts of flat-6
give the figures of flat-5, and the per-lane report of all 8 lanes at SS
and FF is committed as ``runs/reports/lane-skew-release-1.0-SS.txt`` and
``-FF.txt``.

3. Faults found
===============

3.1 The top's recorded power
----------------------------

The record check of signoff-top-9 failed on one figure::

    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 159.34, recorded as 117.43 (within 2.35)

The recorded 117.43 mW came from signoff-top-8, which ran in a build folder
without the partition's sign-off record, so its power check left the four
partitions out (the same cause failed its levels check). signoff-top-9
counts each partition with the 10.48 mW of its own run: 117.4 mW plus
4 x 10.48 mW gives 159.3 mW. The figure was renewed by a power-only run
with ``--record`` on the same layout (commit fa3ba58). The static IR drop
of the top is 1.12% in both runs.

3.2 The floorplan measurement's input
-------------------------------------

``make measure-floorplan`` reads a DEF of the partition's floorplan that no
step of a clean build writes. Earlier runs had found it left by the
floorplan checks. Commit 2978023 makes the target write it first, and the
whole of make measure was run again on the same build. It passes but for
measure-clocks, which misses core_clk insertion and skew across the
hierarchy at SS as before: partition utilization 58.0%, channels between
partitions 4.00 um, SLVT 19.2% in the partition, 30.2% at the top and 22.4%
in all. The lines of the own scripts are kept in
``runs/reports/measure-release-1.0.txt``.

4. Release bars
===============

``make release`` ran the sign-off with ``--release`` at each level, the
partition first, on the layouts of make signoff. Its verdict lines are
listed below, and the check lines are kept in
``runs/reports/release-1.0-dqe_channel.txt`` and
``runs/reports/release-1.0-yarrow_dqe.txt``.

::

    SIGNOFF PASS dqe_channel: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF FAIL yarrow_dqe (not signed off): 29 passed; failed: clocks;
    not applicable: frozen, antenna, rebuilt, faults

The partition passes every release bar in 1,448 s. Its mutant bar is met
by the top's bench alone, which is what binds at a release: 27 of 30 in
all and 20 of 20 in control.

The top passes 29 checks in 3,770 s, the record among them, and fails one.
A release allows no open item, so the clocks check, which make signoff
listed as open, fails it::

    FAIL  clocks       7 of 10 items passed, 3219 s
            fail port_skew/func/SS/core_clk: 0.076913 ns (at most 0.04705),
            u_write_xbar.column_lane[6]$_SDFF_PP0_/CLK at 0.6159, mean 0.539;
            68 of 6059 port registers over
            fail port_skew/func/TT/core_clk: 0.059459 ns ..., 55 of 6059 over
            fail port_skew/func/FF/core_clk: 0.047556 ns ..., 2 of 6059 over

These are the write arbiter's grant and column registers, clocked after the
top's other registers as useful skew for the request paths from the
partitions (``runs/top-floorplan.rst``). The item stays in
``signoff/pending`` with its figure, and the release is recorded as it
stands: release 1.0 is not signed off. Its mutant bar is met by the top's
bench with 27 of 30 in all and 19 of 20 in control.

5. DRC on further windows
=========================

The DRC deck runs on a sample of windows in each sign-off run: 36 of the
partition's 108 and 240 of the top's 1,200. After the release, the DRC
check alone was run again on the same layouts with other draws of windows
(``signoff run signoff/NAME.toml --only drc --seed N``, commit f8b091f), as
listed below. Which windows the draws share was not worked out.

===========  ====  ========  ===========  ======================================
Level        Seed  Windows   Time (s)     Result
===========  ====  ========  ===========  ======================================
dqe_channel  1     36        1,118        PASS, 0 violations
dqe_channel  2     36        1,137        PASS, 0 violations
yarrow_dqe   1     240       4,228        PASS, 0 violations
===========  ====  ========  ===========  ======================================

6. Not run or not checked
=========================

- The release bars ran on the build folder of make signoff after a pull
  of two record-only commits, not on a second clean build of fa3ba58.
- ``make ci`` and ``make model`` were not run in the release clone. CI
  runs on every landing, and the Murphi models run outside it.
- The committed pin tables and pictures were not written again, since the
  layouts are the same files.
- The DRC deck has not run on every window of either die (Section 5).
