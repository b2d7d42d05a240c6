=================================================
make signoff and release 1.2: every step passes
=================================================

1. Commands
===========

The commit that makes the Liberty read-back time the layout as the view
writer and sign-off's timer do (``runs/liberty-readback.rst``) was built in
a fresh clone of the repository beside the project's other folders, with an
empty build folder, by the commands listed below. The times are UTC on
2026-12-21.

==================  =======  ==============  ================================
Command             Commit   Time            Result
==================  =======  ==============  ================================
``make signoff``    a9965c2  18:52 to 19:59  7 steps passed
``git pull``        374323f  20:00           records, documents and pending
                                             rows only
``make release``    374323f  20:00 to 20:47  PASS at both levels (release
                                             1.2)
==================  =======  ==============  ================================

The commits between a9965c2 and 374323f change only the tools' notes, run
records, documents and ``signoff/pending``, whose rows without a level name
no build step reads, so the release bars judged the layouts that make
signoff had built.

2. Layouts
==========

The clean build ran every stage of both levels at 8 threads, from synthesis
to the final GDS, the ECO stage included. It wrote the same final DEF and
netlist as layouts channel-route-6 and top-route-12, byte for byte (MD5 of
``6_final.def`` and ``6_final.v`` compared with those builds), so the runs
below keep those names.

3. Steps
========

The steps of make signoff, with their times and verdicts, are listed
below. The partition's sign-off ran beside the top's layout.

=================  ======  ========  ============================================
Step               Result  Time (s)  Verdict line
=================  ======  ========  ============================================
channel-final      passed  180       partition to GDS and its views
judge-dqe_channel  passed  1,587     SIGNOFF PASS dqe_channel: 28 passed
                                     (signoff-channel-6)
top-final          passed  793       top to GDS
judge-yarrow_dqe   passed  1,949     SIGNOFF PASS yarrow_dqe: 30 passed
                                     (signoff-top-12)
measure            passed  143       flat timing, clocks, lanes, floorplan and
                                     cell mix (flat-9)
netsim             passed  17        scan shift and reset of both levels
handoff            passed  156       views of both levels and the Liberty
                                     read-back of each (handoff-6)
=================  ======  ========  ============================================

The clone stood beside the lock folder, so the lock check ran at both
levels and passed, which adds one check to each level's count of make
signoff at e2b8745. The check lines are kept in
``runs/reports/signoff-channel-6.txt`` and ``runs/reports/signoff-top-12.txt``,
those of the own scripts in ``runs/reports/measure-flat-9.txt``, and the
read-back reports in ``runs/reports/handoff-6-dqe_channel-readback.txt`` and
``runs/reports/handoff-6-yarrow_dqe-readback.txt``.

4. Figures
==========

Every figure that the sign-off records (``runs/signoff.csv``) is the same
in signoff-channel-6 and signoff-top-12 as in signoff-channel-5 and
signoff-top-11: the partition's setup +12.9 ps and hold +10.3 ps, the top's
setup +8.4 ps and hold +9.0 ps, power 10.74 mW a partition and 162.9 mW in
all. The own scripts of flat-9 give the figures of flat-8, line for line:
core_clk insertion 554.0 ps and skew across the hierarchy 53.3 ps at SS,
flat setup +5.4 ps and hold +9.0 ps, and every lane within its window. The
whole per-lane report of all 8 lanes is committed as
``runs/reports/lane-skew-flat-9-SS.txt`` and ``-FF.txt``.

The Liberty read-back of handoff-6 passes both levels::

    PASS  dqe_channel read-back: 2280 arcs, worst difference +0.83 ps (ret0_grant_id[1] setup rise core_clk), 0 outside tolerance
    PASS  yarrow_dqe read-back: 5161 arcs, worst difference +1.44 ps (scan_out[19] late fall core_clk), 0 outside tolerance

The top's report lists egr_ready's setup arcs as 3.21 ps (rise) and
1.64 ps (fall) longer in the layout's own timing, which follows the full
adder's arcs from CON to SN. The integration notes give that figure.

5. Release bars
===============

``make release`` ran the sign-off with ``--release`` at each level, the
partition first, on the layouts of make signoff. Its verdict lines are
listed below, and the check lines are kept in
``runs/reports/release-1.2-dqe_channel.txt`` and
``runs/reports/release-1.2-yarrow_dqe.txt``.

::

    SIGNOFF PASS dqe_channel: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS yarrow_dqe: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

The partition passes every release bar in about 16 minutes and the top in
about 31, both with the lock check. The partition's mutant bar is met by
the top's bench alone, 27 of 30 with survivors 6, 9 and 24, and 20 of 20
in control. The top catches 27 of 30 with survivors 15, 27 and 30, and 19
of 20 in control with survivor 98. These are the survivors of release 1.1,
each answered in ``runs/function.rst``. This is release 1.2.

6. Not run
==========

DRC ran on the windows that the deck samples, as the sign-off notes say
(partition 36 of 108, top 240 of 1,200). Only the SS views were read back.
