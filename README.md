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

The picture shows the routed top level (layout `top-route-8`) with its
units in colour: the L outline with the queue manager's notch at the upper
right, the four channel partitions along the bottom edge, the two groups of
eight SRAMs in the bend and the write arbiter over the middle of the
partition row. `runs/images/` also holds the core_clk trunk and taps
(`yarrow_dqe_core_clk.png`), the partition with its units
(`dqe_channel_units.png`) and the routed wires of both levels.

## Status

This is **release 1.0** (commit `fa3ba58`). The design is **not signed
off**. The release was built in a fresh clone with an empty build folder by
`make signoff` at commit `cd2815e`, and then judged by `make release` at
commit `fa3ba58`, which differs only in the sign-off record and the text of
the pending rows (`runs/release-1.0.rst`). The clean build wrote the same
final DEF and netlist as layouts `channel-route-4` and `top-route-8`, so
those names stand for the release's layouts.

The partition `dqe_channel` is signed off: its release run gives SIGNOFF
PASS at every release bar, and so does its whole sign-off run of make
signoff (`signoff-channel-3`). The top `yarrow_dqe` passes 29 checks of
its release run and fails one, clocks: the core_clk port skew of the write
arbiter's grant and column registers is 76.9 ps at SS against 47.1 ps.
make signoff's run (`signoff-top-9`) lists that item as open, and a release
allows none. The own scripts on the whole design (`flat-6`) miss core_clk
insertion (629.1 ps against 595 ps) and skew across the hierarchy
(162.4 ps against 100 ps) at SS. The three misses have one cause, the
useful skew that the write arbiter's request paths need, and each stands in
`signoff/pending` with its figure. The RTL is frozen at commit `0e913c9` (specification, Section 14).

Figures come from the runs of release 1.0 named in the last column
(`runs/runs.rst`): `signoff-channel-3` and `signoff-top-9` are the
sign-off runs of make signoff, `flat-6` its own scripts, and `release-1.0`
the release bars.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained egress rate | at most 32 core cycles per page | 32 | bench workload, `signoff-channel-3`, `signoff-top-9` |
| Release after the last bank write | at most 8 cycles | RTL assertion holds in every bench run | `signoff-channel-3`, `signoff-top-9` |
| Setup at SS with 5% OCV, both modes | met | partition +13.0 ps; top +17.4 ps; flat +11.4 ps | `signoff-channel-3`, `signoff-top-9`, `flat-6` |
| Hold at SS and FF, both modes | met | partition +10.6 ps; top +7.2 ps; flat +7.2 ps | `signoff-channel-3`, `signoff-top-9`, `flat-6` |
| core_clk insertion, port to any flop or SRAM | at most 595 ps | **629.1 ps** at SS, 360.6 ps at FF | `flat-6` |
| core_clk skew across the hierarchy | at most 100 ps | **162.4 ps** at SS, 84.0 ps at FF | `flat-6` |
| core_clk port skew at the top (sign-off) | at most 47.1 ps | **76.9 ps** at SS, **47.6 ps** at FF | `signoff-top-9` |
| core_clk skew within a partition | at most 80 ps | 22.0 ps at SS, 18.7 ps at FF | `flat-6` |
| rd_clk insertion | at most 150 ps | 115.0 to 118.8 ps at the top's pins | `flat-6` |
| Capture-flop spread, one lane | at most 25 ps | at most 3.4 ps | `flat-6` |
| Lane bit: clock insertion minus pin-to-D delay | -100 to +150 ps | +51.1 to +67.0 ps at SS, +32.0 to +38.8 ps at FF | `flat-6` |
| phy_clk and cmd_clk insertion | at most 350 ps | 101.0 ps and 194.8 ps | `flat-6` |
| Command pins against cmd_clk | within 100 ps | +4.8 to +21.6 ps | `flat-6` |
| Partition starting utilization | 58% | 58.0% | `flat-6` |
| Channels between partitions | at most 10 um | 4.0 um | `flat-6` |
| Queue manager's notch | about a third of the bounding box | 30.2% (279.504 x 125.28 um of 496.368 x 233.28 um) | `top-route-8` |
| SLVT share of cells | at most 35% | 19.2% partition, 30.2% top, 22.4% in all | `flat-6` |
| Static IR drop | 0.8% partition, 1.2% top | 0.22% partition, 1.12% (7.87 mV, VDD) | `signoff-channel-3`, `signoff-top-9` |
| Power of the whole block, workload at TT | (estimate) | 159.3 mW, 10.48 mW of it in each partition | `signoff-top-9`, `signoff-channel-3` |
| DRC, LVS | clean | DRC clean on the windows that the deck samples (partition 36 of 108, top 240 of 1,200), LVS clean at both levels | `release-1.0` |
| Line and branch coverage | at least 90% | 100% and 100% at both levels | `signoff-channel-3`, `signoff-top-9` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 27/30 by the top's bench alone (28/30 with its own bench), 20/20; top 27/30, 19/20 | `release-1.0` |

The sizes below are counted in the netlists. The layout adds the clock
trees, hold buffers, timing and slew repair, the link port buffers and the
scan taps. Tap cells, fill and decaps are not counted.

| Level | After synthesis | Placed and routed | Of which hold buffers | Run |
|---|---|---|---|---|
| Partition, each | 25,490 | 29,945 | 171 | `channel-route-4` |
| Top's own | 26,527 | 47,587 | 2,777 | `top-route-8` |
| Whole design (four partitions) | 128,487 | 167,367 | 3,461 | `channel-route-4`, `top-route-8` |

The requirements estimated about 110,000 instances placed, and the plan
23,000 a partition and 18,000 at the top. The specification's Section 1
gives the sizes after synthesis with their causes: the egress output FIFO
(DR-2), the slot table's per-slot counts and pointers (DR-7), the two-pass
arbiter (DR-17), the 40-entry lane buffers (DR-1, DR-17) and the reset
handshakes (DR-14 to DR-21).

Closed: the specification with its review table (DR-1 to DR-26), the
reference model and the Murphi models, the RTL of both levels (frozen), the
testbench with line and branch coverage and a test or a written reason for
every mutant survivor, a directed unit test of the DR-19 race, the
constraints of both levels in both modes, the partition through the
release bars, scan chains ordered by clock leaf after the tree at both
levels (hold buffers 5,700 to 171 a partition and 6,581 to 2,777 at the
top), an ECO stage on the routed database of each level, a clean
`make signoff` of both levels, the hand-off views of both levels with
their Liberty read back against the layouts (`make handoff`, run
`handoff-3`), the integration notes with generated pin tables, the whole
per-lane skew report (`runs/reports/lane-skew-release-1.0-SS.txt` and
`-FF.txt`), and the project's own scripts, each with a self-test that
shows it failing on a bad input.

Open, each with its figure in `signoff/pending`:

- core_clk insertion (629.1 ps at SS), skew across the hierarchy
  (162.4 ps at SS) and the top's core_clk port skew in the sign-off
  (76.9 ps at SS): the request paths through the two-pass arbiter need
  95 ps of useful skew under the larger notch, and the routed clock to the
  grant registers comes out about 20 to 30 ps later than the tree aims.
  Three attempts are recorded in `runs/top-floorplan.rst`. What remains is
  a change of the arbiter's RTL or of the partition interface, which needs
  the specification, the models and a review;
- mutants that survive at both levels, with written reasons.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `channel/` the partition, `top/` the top level |
| `tb/` | Self-checking top-level testbench (it also tests the partitions where they stand), and a bench of the lone partition's write requests |
| `tests/` | Unit tests of the request queue, the request window after a channel reset and the DR-19 drain race (`unit/`), and the project's own test inputs (`cases/`) |
| `model/` | Cycle-approximate reference model (`dqe_model.py`) and the Murphi models (`murphi/`) |
| `constraints/` | SDC by level and mode (`func`, `scan`) |
| `flow/` | Flow settings and layout scripts of both levels |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and limits of each level, and the pending list |
| `doc/` | Specification, interface and register map, design review, model results, integration notes |
| `runs/` | Run table, run records and report excerpts |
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
| `make signoff` | Both levels from a clean checkout to GDS at a pinned 8 threads, the sign-off command on each (the partition first, the top's layout built beside it), the own scripts and the hand-off views, with each step's time and verdict |
| `make release` | The sign-off's release bars at each level, the partition first, on the layouts of `make signoff` |
| `make channel-final`, `make top-final` | A level through routing, the ECO stage and the final stage to its GDS, each stage restarting from the saved database of the one before |
| `make handoff`, `make handoff-check` | The hand-off views of both levels (database, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes) with their manifest, and the read-back of each Liberty against its layout |
| `make pin-tables`, `make top-unit-picture`, `make top-clock-picture` | The generated pin tables of the integration notes, and the layout pictures with the units and the core_clk trunk |
| `make channel-views` | The partition's LEF and its Liberty views at SS, TT and FF, one corner a session |
| `make measure`, `make netsim` | Flat timing, clock, lane, floorplan and cell-mix reports; scan shift and four-state reset simulations of the layout netlists |
| `make model` | The Murphi models (outside CI) |

The test command is `make ci`.
