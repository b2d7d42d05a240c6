# Yarrow-DQE

Yarrow-DQE is the HBM page dequeue engine of one switch-chip slice. It turns
credits from the queue manager into 1 KB page reads, reads each page as eight
128-byte fragments from eight HBM pseudo-channels, reassembles the fragments
in sixteen 256x64 SRAMs and sends every page on the egress port as 32 beats
of 256 bits, in credit order, at one page per 32 core cycles. It is built in
the ASAP7 kit with core_clk at 1.0625 GHz, in two levels: the top
`yarrow_dqe` and the channel partition `dqe_channel`, which is hardened once
and placed four times.

![Top level with its units](runs/images/yarrow_dqe_units.png)

The picture shows the routed top level (layout `top-route-13`) with its
units in colour: the L outline with the queue manager's notch at the upper
right, the four channel partitions along the bottom edge, the two groups of
eight SRAMs in the bend, and the write arbiter with its request stage over
the middle of the partition row. `runs/images/` also holds the core_clk
trunk and taps (`yarrow_dqe_core_clk.png`), the partition with its units
(`dqe_channel_units.png`) and the routed wires of both levels.

## Status

This is **release 1.3**. A `make signoff` in a fresh clone with an empty
build folder, at commit `af3a115`, built both levels and gave **SIGNOFF
PASS** at both (`signoff-channel-7`, `signoff-top-13`), and its hand-off
views passed their Liberty read-back (`handoff-7`: 2,280 arcs of the
partition within 1.04 ps, 5,166 of the top within 1.69 ps). Its flat timing
and scan steps failed on three of the project's own scripts, which release
1.3's req_ready gate and its new synchronizer had outdated. After their fix
at commit `b7711a5`, which changes no build input, both steps passed on the
same layouts (`flat-10`, `netsim-10`). `make release` then passed every
release bar at both levels in the same clone (SIGNOFF PASS with
`--release`), so release 1.3 is **signed off**. Release 1.3 adds the output
`egr_error`, high on every beat of a page that holds a dropped fragment or
an uncorrectable word, and the ID register reads 0x59440002 (interface,
Sections 2.3 and 8.1). It also mends five defects that verification found
in its first build (review table, DR-38 to DR-42). The lane's request
window now starts at its oldest unwritten word, no port accepts a transfer
at an edge at which the logic behind it resets, DED_CAPTURE never shows a
capture before all its fields are filled, the request queues hold 12
entries so that chained refresh-busy periods keep the page rate, and each
partition domain's logic takes a registered stage of its reset
synchronizer. Both levels were laid out afresh from the mended RTL, and the
partition is smaller than in release 1.2. The record is
`runs/release-1.3.rst`.

Release 1.2 (commit `374323f`, `runs/release-1.2.rst`) is the design
without these changes. The functional ECO that first built release 1.3 on
release 1.2's routed top (`runs/egress-eco.rst`) is no longer part of make
or CI. Its scripts and patches stay in the tree and run at commit
`4872086`. Releases 1.1 and 1.0 are described in `runs/make-signoff.rst`
and `runs/release-1.0.rst`.

The figures below come from those runs, on layouts `channel-route-7` and `top-route-13`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained egress rate | at most 32 core cycles per page | 32.00, with refresh-busy periods chained over the PCs | bench workload, `signoff-channel-7`, `signoff-top-13` |
| Release after the last bank write | at most 8 cycles | RTL assertion holds in every bench run | `signoff-channel-7`, `signoff-top-13` |
| Setup at SS with 5% OCV, both modes | met | partition +11.7 ps; top +22.8 ps; flat +21.6 ps | `signoff-channel-7`, `signoff-top-13`, `flat-10` |
| Hold at SS and FF, both modes | met | partition +9.4 ps; top +7.6 ps; flat +23.8 ps at SS, +7.1 ps at FF | `signoff-channel-7`, `signoff-top-13`, `flat-10` |
| core_clk insertion, port to any flop or SRAM | at most 595 ps | 536.8 ps at SS, 337.9 ps at FF | `flat-10` |
| core_clk skew across the hierarchy | at most 100 ps | 66.1 ps at SS, 68.7 ps at FF | `flat-10` |
| core_clk port skew at the top (sign-off) | at most 47.1 ps | 37.9 ps at SS | `signoff-top-13` |
| core_clk skew within a partition | at most 80 ps | 38.5 ps at SS, 24.4 ps at FF | `flat-10` |
| rd_clk insertion | at most 150 ps | 110.4 to 112.3 ps at the top's pins | `flat-10` |
| Capture-flop spread, one lane | at most 25 ps | at most 3.3 ps | `flat-10` |
| Lane bit: clock insertion minus pin-to-D delay | -100 to +150 ps | +47.0 to +60.9 ps at SS, +30.1 to +35.5 ps at FF | `flat-10` |
| phy_clk and cmd_clk insertion | at most 350 ps | 90.8 ps and 185.4 ps | `flat-10` |
| Command pins against cmd_clk | within 100 ps | +3.2 to +18.6 ps | `flat-10` |
| Partition starting utilization | 58% | 58.2% | `flat-10` |
| Channels between partitions | at most 10 um | 3.67 um | `flat-10` |
| Queue manager's notch | about a third of the bounding box | 29.5% (264.384 x 125.28 um of 481.248 x 233.28 um) | `top-route-13` |
| SLVT share of cells | at most 35% | 20.8% partition, 29.2% top, 23.3% in all | `flat-10` |
| Static IR drop | 0.8% partition, 1.2% top | 0.22% partition (1.52 mV), 1.12% top (7.83 mV) | `signoff-channel-7`, `signoff-top-13` |
| Power of the whole block, workload at TT | (estimate) | 159.9 mW, 9.94 mW of it in each partition | `signoff-top-13`, `signoff-channel-7` |
| DRC, LVS | clean | DRC clean on the windows that the deck samples (top 236 of 1,176), LVS clean at both levels | `signoff-channel-7`, `signoff-top-13` |
| Line and branch coverage | at least 90% | 100% and 100% at both levels | `signoff-channel-7`, `signoff-top-13` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 27/30, 20/20; top 27/30, 19/20 | `signoff-channel-7`, `signoff-top-13` |

The sizes below are counted in the netlists. The layout adds the clock
trees, hold buffers, timing and slew repair, the link port buffers and the
scan taps. Tap cells, fill and decaps are not counted. The counts after
layout come from the project's cell-class script in run `flat-10`.

| Level | After synthesis | Placed and routed | Of which hold buffers | Run |
|---|---|---|---|---|
| Partition, each | 23,226 | 27,522 | 171 | `channel-route-7`, `flat-10` |
| Top's own | 28,853 | 48,619 | 1,596 | `top-route-13`, `flat-10` |
| Whole design (four partitions) | 121,757 | 158,707 | 2,280 | `channel-route-7`, `top-route-13` |

The requirements estimated about 110,000 instances placed, and the plan
23,000 a partition and 18,000 at the top. The specification's Section 1
gives the sizes after synthesis with their causes: the egress output FIFO
(DR-2), the slot table's per-slot counts and pointers (DR-7), the two-pass
arbiter (DR-17) and its request stage, the 40-entry lane buffers (DR-1,
DR-17) and the reset handshakes (DR-14 to DR-21).

Closed: the specification with its review table (DR-1 to DR-45), the
reference model and the Murphi models, the RTL of both levels with the
egress error flag and the mends of DR-38 to DR-42, the testbench with line
and branch coverage and a test or a written reason for every mutant
survivor, the unit tests of the request queue, the reset windows and edges
and the DR-19 race, the partition's request bench, the constraints of both
levels in both modes, core_clk insertion and skew across the hierarchy
without useful skew, scan chains ordered by clock leaf after the tree at
both levels, an ECO stage on the routed database of each level that also
trims the top's tree on the routed wires, a clean `make signoff` of both
levels with SIGNOFF PASS at both (release 1.3), the hand-off views of both
levels with each Liberty read back against its layout (`make handoff`,
`make handoff-check`), the whole per-lane skew report
(`runs/reports/lane-skew-flat-10-SS.txt` and `-FF.txt`), the integration
notes with generated pin tables, and the project's own scripts, each with a self-test that shows it failing on a bad input.

Open:

- Mutants that survive at both levels, each with a written reason in
  `runs/function.rst`, stand in `signoff/pending`.
- The rules of DR-44 and DR-45 bind the controller and are not tested:
  the least chN_phy_rst_n low time, which zero-delay simulation cannot
  exercise, and the least request credits per PC.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `channel/` the partition, `top/` the top level |
| `tb/` | Self-checking top-level testbench (it also tests the partitions where they stand), and a bench of the lone partition's write requests |
| `tests/` | Unit tests of the request queue, the request window after a channel reset, the link edges around core and channel resets, the DR-19 drain race, the partition's request bench and the page rate on a copy with request queues of 8 entries (`unit/`), and the project's own test inputs (`cases/`) |
| `model/` | Cycle-approximate reference model (`dqe_model.py`) and the Murphi models (`murphi/`) |
| `constraints/` | SDC by level and mode (`func`, `scan`) |
| `flow/` | Flow settings and layout scripts of both levels |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and limits of each level, and the pending list |
| `doc/` | Specification, interface and register map, design review, model results, integration notes |
| `runs/` | Run table, run records and report excerpts |
| `eco/` | Patches of the egress error ECO that first built release 1.3 on release 1.2's routed top; they run, with `flow/egress_eco.mk`, at commit `4872086` and are outside make and CI |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Verilator, Python 3 and the
ASAP7 kit of the flow, and the Debian package rumur for `make model`. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and the step each one runs are given in `tools/README.rst`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The landing checks: lock, design, bench and coverage of both levels, mutants, the unit tests, the partition through placement with its equivalence, early sign-off and floorplan checks, the self-tests of the own scripts, and the top's early sign-off |
| `make bench` | The testbench and its coverage at both levels on the RTL |
| `make signoff` | Both levels from a clean checkout to GDS at a pinned 8 threads, the sign-off command on each (the partition first, the top's layout built beside it), the own scripts and the hand-off views of both, with each step's time and verdict |
| `make release` | The sign-off's release bars at each level, the partition first, on the layouts of `make signoff` |
| `make channel-final`, `make top-final` | A level through routing, the ECO stage and the final stage to its GDS, each stage restarting from the saved database of the one before |
| `make handoff`, `make handoff-check` | The hand-off views of both levels (database, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes) with their manifest, and the read-back of each Liberty against its layout |
| `make pin-tables`, `make top-unit-picture`, `make top-clock-picture` | The generated pin tables of the integration notes, and the layout pictures with the units and the core_clk trunk |
| `make channel-views` | The partition's LEF and its Liberty views at SS, TT and FF, one corner a session |
| `make measure`, `make netsim` | Flat timing, clock, lane, floorplan and cell-mix reports; scan shift and four-state reset simulations of the layout netlists |
| `make model` | The Murphi models (outside CI) |

The test command is `make ci`.
