# Yarrow-DQE

Yarrow-DQE is the HBM page dequeue engine of one switch-chip slice. It turns
credits from the queue manager into 1 KB page reads, reads each page as eight
128-byte fragments from eight HBM pseudo-channels, reassembles the fragments
in sixteen 256x64 SRAMs and sends every page on the egress port as 32 beats
of 256 bits, in credit order, at one page per 32 core cycles. It is built in
the ASAP7 kit with core_clk at 1.0625 GHz, in two levels: the top
`yarrow_dqe` and the channel partition `dqe_channel`, which is hardened once
and placed four times.

![Routed top level](runs/images/yarrow_dqe_route.png)

The picture shows the routed top level (layout `top-route-5`): the L
outline with the queue manager's notch at the upper right, the four channel
partitions along the bottom edge and the two groups of eight SRAMs in the
bend. `runs/images/dqe_channel_route.png` shows the routed partition.

## Status

The design is **not signed off**. The partition `dqe_channel` is signed off:
its whole sign-off run gives SIGNOFF PASS (run `signoff-channel-1`) and the
project's own checks pass on it. The whole sign-off run of the top
`yarrow_dqe` on layout `top-route-5` also gives SIGNOFF PASS (run
`signoff-top-4`). The project's own checks pass on both levels except one:
core_clk skew across the hierarchy is 120.9 ps at SS against 100 ps. Every
miss stands in `signoff/pending` with its figure. The RTL is frozen at
commit `0e913c9` (specification, Section 14).

Partition figures come from commit `0f74cbe` (layout `channel-route-3`),
whose whole run used the bench of commit `29ed72f`. Commit `2434813` then
moved the start of one bench check to the second phy_clk edge, and the
landing checks since pass the partition's bench, coverage and mutants with
it. Top figures come from the layout scripts of commit `683eeb1` (layout
`top-route-5`) and the sign-off configuration of commit `e6fc65d`, whose
whole run also gives the top's bench, coverage and mutant figures. Each
figure names the run that made it (`runs/runs.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained egress rate | at most 32 core cycles per page | 32 | bench workload, `signoff-channel-1`, `signoff-top-4` |
| Release after the last bank write | at most 8 cycles | RTL assertion holds in every bench run | `signoff-channel-1`, `signoff-top-4` |
| Setup at SS with 5% OCV, both modes | met | partition +15.4 ps; top +5.7 ps; flat +5.3 ps | `signoff-channel-1`, `signoff-top-4`, `flat-3` |
| Hold at SS and FF, both modes | met | partition +10.5 ps; top +10.1 ps; flat +10.1 ps | `signoff-channel-1`, `signoff-top-4`, `flat-3` |
| core_clk insertion, port to any flop or SRAM | at most 595 ps | 572.0 ps at SS, 323.2 ps at FF | `flat-3` |
| core_clk skew across the hierarchy | at most 100 ps | **120.9 ps** at SS, 50.0 ps at FF | `flat-3` |
| core_clk skew within a partition | at most 80 ps | 20.7 ps at SS, 17.6 ps at FF | `flat-3` |
| rd_clk insertion | at most 150 ps | 119.2 ps at the top's pins | `flat-3` |
| Capture-flop spread, one lane | at most 25 ps | 3.1 ps | `flat-3` |
| Lane bit: clock insertion minus pin-to-D delay | -100 to +150 ps | +51.5 to +67.4 ps at SS, +32.2 to +39.0 ps at FF | `flat-3` |
| phy_clk and cmd_clk insertion | at most 350 ps | 101.8 ps and 195.6 ps | `flat-3` |
| Command pins against cmd_clk | within 100 ps | +3.8 to +19.8 ps | `flat-3` |
| Partition starting utilization | 58% | 58.0% | `flat-3` |
| Channels between partitions | at most 10 um | 4.0 um | `flat-3` |
| SLVT share of cells | at most 35% | 15.5% partition, 26.3% top, 18.4% in all | `flat-3` |
| Static IR drop | 0.8% partition, 1.2% top | 0.22% partition, 0.94% top | `signoff-channel-1`, `signoff-top-4` |
| DRC, LVS | clean | clean at both levels | `signoff-channel-1`, `signoff-top-4` |
| Partition size | 23,000 instances planned | 25,490 cells after synthesis (11% over) | `signoff-channel-1` |
| Top's own size | 18,000 instances planned | 26,573 cells after synthesis (48% over) | `signoff-top-4` |
| Line and branch coverage | at least 90% | 100% and 100% at both levels | `signoff-channel-1`, `signoff-top-4` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 26/30, 20/20; top 27/30, 19/20 | `signoff-channel-1`, `signoff-top-4` |

Closed: the specification with its review table (DR-1 to DR-21), the
reference model and the Murphi models, the RTL of both levels (frozen), the
testbench with line and branch coverage in CI, the constraints of both levels
in both modes, both levels through routing, GDS and whole sign-off runs, the
partition's views, and the project's own scripts (flat timing, clock and
lane reports, scan shift and four-state reset simulations, floorplan and
cell mix), each with a self-test that shows it failing on a bad input.

Open, each with its figure in `signoff/pending`:

- core_clk skew across the hierarchy (120.9 ps at SS): the arbiter's grant
  registers need 85 ps of clock after the partitions' request registers for
  the request paths from `u_channel3`, and the partitions' own spread of
  20.7 ps comes on top (`runs/top-route.rst`, Section 8);
- the partition is 11% and the top 48% over their planned instance counts;
- mutants that survive the bench at both levels, above the bars;
- the DR-19 reset case, which the bench no longer reaches with the DR-21
  hold, so that fix rests on the message model.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `channel/` the partition, `top/` the top level |
| `tb/` | Self-checking top-level testbench (it also tests the partitions where they stand) |
| `tests/` | Unit test of the request queue (`unit/`) and the project's own test inputs (`cases/`) |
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
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each (the partition first) and the own scripts |
| `make channel-final`, `make top-final` | A level through routing to its GDS, each stage restarting from the saved database of the one before |
| `make channel-views` | The partition's LEF and its Liberty views at SS, TT and FF, one corner a session |
| `make measure`, `make netsim` | Flat timing, clock, lane, floorplan and cell-mix reports; scan shift and four-state reset simulations of the layout netlists |
| `make model` | The Murphi models (outside CI) |

The test command is `make ci`.
