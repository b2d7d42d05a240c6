# Yarrow-DQE

Yarrow-DQE is the HBM page dequeue engine of one switch-chip slice. It turns
credits from the queue manager into 1 KB page reads, reads each page as eight
128-byte fragments from eight HBM pseudo-channels, reassembles the fragments
in sixteen 256x64 SRAMs and sends every page on the egress port as 32 beats
of 256 bits, in credit order, at one page per 32 core cycles. It is built in
the ASAP7 kit with core_clk at 1.0625 GHz, in two levels: the top
`yarrow_dqe` and the channel partition `dqe_channel`, which is hardened once
and placed four times.

![Placed top level](runs/images/yarrow_dqe_place.png)

The picture shows the placed top level (run `top-place-2`): the L outline
with the queue manager's notch at the upper right, the four channel
partitions along the bottom edge and the two groups of eight SRAMs in the
bend. `runs/images/dqe_channel_place.png` shows the placed partition.

## Status

The design is **not signed off**. The RTL, testbench, reference model and
constraints of both levels are complete, and both levels are placed on their
designed floorplans at full size. Clock trees, routing, the GDS and the
whole sign-off run are not done yet. Figures below come from commit
`c6f0c28` unless a row says otherwise, and each names the run that
made it (see `runs/runs.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained egress rate | at most 32 core cycles per page | 32.00 | bench, workload run |
| Release after the last bank write | at most 8 cycles | 7 (reference model), RTL assertion holds in every bench run | model `release`, bench |
| Partition setup at SS after placement, core_clk | WNS no worse than -47 ps | -14.9 ps | `channel-place-3` |
| Partition setup at SS after placement, 800 MHz clocks | WNS no worse than -62 ps | -23.7 ps (cmd_clk) | `channel-place-3` |
| Top setup at SS after placement, core_clk | WNS no worse than -47 ps | -5.8 ps | `top-place-2` |
| Partition starting utilization | 58% | 58.0% at the start, 61% after placement | `channel-place-3` |
| SLVT share of cells | at most 35% | 12.4% partition, 22.1% top | `channel-place-3`, `top-place-2` |
| Partition size | 23,000 instances planned | 25,360 cells after synthesis (10% over; see `signoff/pending`) | `channel-synth` |
| Top's own size | 18,000 instances planned | 26,653 cells after synthesis (48% over) | `top-place-2` |
| core_clk insertion and skew, rd_clk, phy_clk and cmd_clk targets | see the specification | not measured (no clock tree yet) | |
| Hold at SS and FF, both modes | met | not measured | |
| Static IR drop | 1.2% top, 0.8% partition | not measured | |
| DRC, LVS, antennas | clean | not measured | |

Closed so far: the specification with its review table (DR-1 to DR-17),
the reference model and its sizing, the RTL of both levels, the testbench
(twelve runs, all passing at both levels, mutants above both bars), the
constraints of both levels in both modes, and placement of both levels with
setup within the placement target.

Open, each with its figure in `signoff/pending`:

- clock trees, routing, GDS, the hand-off views and the whole sign-off run
  at both levels, and the project's own scripts that run on the routed
  design (flat timing, clock insertion and skew, per-lane skew, IR drop);
- the partition is 10% and the top 48% over their planned instance counts;
- mutants survive the bench at both levels, above the bars but each still
  wanting a better test, and line and branch coverage is not in CI yet;
- the arbiter path at the top and the grant-to-word path in the partition
  have little setup margin at placement.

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
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Python 3 and the ASAP7 kit
of the flow. The synthesis, place-and-route, simulation and equivalence
tools, their versions and the step each one runs are given in
`tools/README.rst`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The landing checks: lock, design and bench of both levels, mutants, the request-queue unit test, the partition through placement with its equivalence, early sign-off and floorplan checks, and the top's early sign-off |
| `make bench` | The testbench of both levels on the RTL |
| `make channel-place`, `make top-place` | A level through detailed placement |
| `make model` | The Murphi models (outside CI) |

The test command is `make ci`.
