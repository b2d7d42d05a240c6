====================================================================
Runs channel-place-1, channel-place-2 and channel-place-3: partition
====================================================================

1. Purpose
==========

The partition was taken through floorplan, power grid, scan swap, global
placement, scan stitching and detailed placement (``make channel-place``) to
judge its timing against the target for this stage: core_clk WNS no worse
than -47 ps and the 800 MHz clocks no worse than -62 ps.

2. Changes between the runs
===========================

The first run used the plan's lane buffer of 32 entries, REQ_QUEUE_DEPTH 16
and core-side budgets of 420 ps in and 660 ps out. The second used the
40-entry lane buffer that the reference model sized, REQ_QUEUE_DEPTH 8 and
the budgets that the specification derives from the top's paths (540 ps in,
740 ps out). The third added the entry clock gates. The outline is sized by
the synthesized area at 58% utilization, 119.988 um wide: 98.82 um tall in
the second run and 82.62 um in the third.

3. Worst path and fix
=====================

In the second run every failing core_clk endpoint is a bit of a lane's
``ret_wr_data`` register. The path starts at the ``retM_grant_id`` input,
which arrives 540 ps into the cycle, decodes the 6-bit entry index and
selects one of 40 words. Most of the delay is the wire of the decoded
select lines across the buffer::

    540.00  540.00 v input external delay
     23.77  569.04 v input245/Y (BUFx6f_ASAP7_75t_SL)
      8.98  672.10 v _39926_/Y (INVx11_ASAP7_75t_SL)     fanout 47
    132.45  804.56 v _43296_/Y (OA332x1_ASAP7_75t_SL)
     26.16  935.83 ^ _43301_/Y (OAI22x1_ASAP7_75t_SL)
                   -56.17 slack (VIOLATED)

The register's load enable was taken out, since the top reads the word only
with ``retM_wr_valid``. That removed one gate from the path. The third run
put a clock gate on every lane-buffer and request-queue entry, which took
the load multiplexers out of the buffer. The buffer is then a third
smaller, the select wires shorter, and the path met the target with room. The cmd_clk
misses are the command-link outputs against the forwarded clock, timed here
with ideal clocks, and are for the clock tree to balance.

4. Figures before and after
===========================

The table below compares the two runs and the final state of the second.

==========================  ===========  ============  ===========  ===========
Figure                      place-1      place-2,      place-2      place-3
                                         with enable   final        gated
==========================  ===========  ============  ===========  ===========
core_clk WNS (ps)           +83.8        -56.2         -41.4        -14.9
cmd_clk WNS (ps)            -24.4        -24.9         -24.5        -23.7
TNS (ps)                    not kept     -4,805        -2,983       -1,680
Cells after synthesis       36,644       38,782        38,798       25,360
Outline height (um)         not kept     98.82         98.82        82.62
Utilization after repair    not kept     61%           61%          61%
SLVT share after placement  5.2%         8.3%          7.2%         12.4%
==========================  ===========  ============  ===========  ===========

5. Checks on the result
=======================

In the third run the placed netlist is proved equal to the RTL. The early
sign-off run passes lock, placement, exceptions, constrained and sdc. The floorplan check passes
with 58.0% starting utilization, 37.5 um lane pin groups, both capture fences
holding their 75 flops in three rows, and five scan chains of one clock each.

6. Not checked
==============

Clock tree, routing, hold and IR drop were not run.
