====================================================
Runs top-place-1 and top-place-2: top level on the L
====================================================

1. Purpose
==========

The top level was taken through floorplan, power grid, scan swap, global
placement, scan stitching and detailed placement (``make top-place``) on
the partition's placed abstract, to judge the floorplan and the core_clk
target for this stage (WNS no worse than -47 ps). The first run used the
partition of channel-place-2 (98.82 um tall), the second that of
channel-place-3 (82.62 um tall, with the entry clock gates).

2. Floorplan
============

The die is the L itself: a six-point outline with a notch of 266.544 x
112.32 um cut from the upper right. In the second run the bounding box is
496.368 x 226.8 um, the notch 26.6% of it. The notch is smaller than the
plan's third because the partitions came out 82.62 um tall against the
planned 76 um, while the left arm's width is set by the SRAM groups. The four partitions stand along the
bottom edge with 3.996 um channels. The two SRAM groups sit in the bend with
each bank pair facing the channel that carries its write multiplexer.

3. Worst paths
==============

Every failing core_clk endpoint is a grant register of the write arbiter.
The worst path starts at ``u_channel3``'s request register (117 ps inside the
partition's timing view), crosses about 100 ps of wire to the arbiter, which
already sits at the centre of the lanes, and then spends about 650 ps in the
two wavefront passes. What remains is logic depth in the arbiter::

    Startpoint: u_channel3 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_write_xbar.lane_grant_id[16]$_SDFF_PP0_
    core_clk  WNS -17.0 ps, TNS -294.2 ps, 39 failing endpoints

The crossbar path that the plan called critical has margin. Its slack from
each partition's write register to each bank is listed below.

============  ======  ======  ======  ======  ======  ======  ======  ======
From          Bank 0  Bank 1  Bank 2  Bank 3  Bank 4  Bank 5  Bank 6  Bank 7
============  ======  ======  ======  ======  ======  ======  ======  ======
u_channel0    131.0   148.0   94.9    86.1    213.4   167.7   146.0   92.0
u_channel1    168.4   182.6   127.5   159.8   290.3   232.8   218.5   209.6
u_channel2    154.3   166.5   104.5   132.4   217.9   172.4   144.9   124.6
u_channel3    127.8   138.0   49.9    99.0    179.7   133.6   141.1   94.3
============  ======  ======  ======  ======  ======  ======  ======  ======

4. Figures
==========

The figures of both runs are listed below. The crossbar table above is the
first run's. In the second every entry is 107 ps or more.

=============================  ====================  ====================
Figure                         top-place-1           top-place-2
=============================  ====================  ====================
core_clk WNS, TNS              -17.0 ps, -294.2 ps   -5.8 ps, -46.6 ps
Failing endpoints              39                    15
cmd_clk WNS                    +4.9 ps               +6.2 ps
Top's own cells, synthesis     26,653                26,653
Utilization after repair       55%, with macros      52%, with macros
SLVT share after placement     20.4%                 22.1%
=============================  ====================  ====================

Earlier trial runs on placeholder abstracts gave between -11 and -52 ps, so
the margin to the -47 ps target is small. A trial global route read -34 ps
with 69 edges over capacity by at most one track each.

5. Not checked
==============

Clock tree, routing, hold and IR drop were not run. The partition's timing
views were written from an SDC that still sets driving cells, with ideal
clocks. In a trial detailed route, the router marked every pin on the
notch's inner edges against the outside of the die (344 markers on 172
pins), which the sign-off's checker did not report. This is for the routing
stage to settle.
