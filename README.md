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

The picture shows the routed top level (run `top-route-3`): the L outline
with the queue manager's notch at the upper right, the four channel
partitions along the bottom edge and the two groups of eight SRAMs in the
bend. `runs/images/dqe_channel_route.png` shows the routed partition.

## Status

The design is **not signed off**. The partition `dqe_channel` is signed off:
its whole sign-off run gives SIGNOFF PASS (run `signoff-channel-1`) and the
project's own checks pass on it. The top `yarrow_dqe` is routed with a GDS.
Its whole sign-off run on layout `top-route-3` (`signoff-top-0`) failed; the
layout scripts were mended, and on the new layout `top-route-4` the
sign-off's equivalence, parasitics, slack, electrical, clocks and routing
checks pass (`signoff-top-1`), while the rest of the whole run has not been
repeated. Every miss stands in `signoff/pending` with its figure. The RTL is
frozen at commit `0e913c9` (specification, Section 14).

Partition figures come from commit `0f74cbe` (layout `channel-route-3`), top
figures from the layout scripts of this commit (layout `top-route-4`, with
`top-route-3` where marked), and bench, coverage and mutant figures from the
bench of commit `29ed72f` (commit `2434813` then moved the start of one
bench check to the second phy_clk edge, and a run of `make ci` on commit
`6a98f6f` passed bench, coverage and mutants with it). Each
figure names the run that made it (`runs/runs.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained egress rate | at most 32 core cycles per page | 32 | bench workload, `signoff-channel-1` |
| Release after the last bank write | at most 8 cycles | RTL assertion holds in every bench run | `signoff-channel-1` |
| Setup at SS with 5% OCV, both modes | met | partition +15.4 ps; top +7.5 ps; flat +3.9 ps | `signoff-channel-1`, `signoff-top-1`, `flat-2` |
| Hold at SS and FF, both modes | met | partition +10.5 ps; top +10.0 ps; flat **-7.9 ps** on one path | `signoff-channel-1`, `signoff-top-1`, `flat-2` |
| core_clk insertion, port to any flop or SRAM | at most 595 ps | **614.8 ps** at SS (the arbiter's grant root), 351.4 ps at FF | `flat-2` |
| core_clk skew across the hierarchy | at most 100 ps | **120.9 ps** at SS, 54.7 ps at FF | `flat-2` |
| core_clk skew within a partition | at most 80 ps | 20.7 ps at SS, 17.6 ps at FF | `flat-2` |
| rd_clk insertion | at most 150 ps | 119.1 ps at the top's pins | `flat-2` |
| Capture-flop spread, one lane | at most 25 ps | 3.1 ps | `flat-2` |
| Lane bit: clock insertion minus pin-to-D delay | -100 to +150 ps | +51.6 to +67.3 ps at SS, +32.2 to +39.0 ps at FF | `flat-2` |
| phy_clk and cmd_clk insertion | at most 350 ps | 101.8 ps and 195.6 ps | `flat-2` |
| Command pins against cmd_clk | within 100 ps | +3.8 to +19.8 ps | `flat-2` |
| Partition starting utilization | 58% | 58.0% | `flat-2` |
| Channels between partitions | at most 10 um | 4.0 um | `flat-2` |
| SLVT share of cells | at most 35% | 15.5% partition, 26.0% top, 18.3% in all | `flat-2` |
| Static IR drop | 0.8% partition, 1.2% top | 0.22% partition; top not measured | `signoff-channel-1` |
| DRC, LVS | clean | partition clean; top clean on `top-route-3`, not run on `top-route-4` | `signoff-channel-1`, `signoff-top-0` |
| Partition size | 23,000 instances planned | 25,490 cells after synthesis (11% over) | `signoff-channel-1` |
| Top's own size | 18,000 instances planned | 26,593 cells after synthesis (48% over) | `top-route-3` |
| Line and branch coverage | at least 90% | 100% and 100% at both levels | `function-2` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 26/30, 20/20; top 27/30, 19/20 | `function-2` |

Closed: the specification with its review table (DR-1 to DR-21), the
reference model and the Murphi models, the RTL of both levels (frozen), the
testbench with line and branch coverage in CI, the constraints of both levels
in both modes, the partition through routing, GDS, views and a passing whole
sign-off, the top through its core_clk trunk, routing and GDS, and the
project's own scripts (flat timing, clock and lane reports, scan shift and
four-state reset simulations, floorplan and cell mix), each with a self-test
that shows it failing on a bad input.

Open, each with its figure in `signoff/pending`:

- the whole sign-off run of the top on `top-route-4` (DRC, LVS, power, IR,
  gate-level simulation, crossings, structure and rtl not yet repeated);
- core_clk insertion to the arbiter's grant root (614.8 ps) and skew across
  the hierarchy (120.9 ps), both at SS;
- one flat hold path at SS (-7.9 ps), which the top's own run passes;
- the partition is 11% and the top 48% over their planned instance counts;
- mutants that survive the bench at both levels, above the bars.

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
