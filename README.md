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

The picture shows the routed top level (layout `top-route-12`) with its
units in colour: the L outline with the queue manager's notch at the upper
right, the four channel partitions along the bottom edge, the two groups of
eight SRAMs in the bend, and the write arbiter with its request stage over
the middle of the partition row. `runs/images/` also holds the core_clk
trunk and taps (`yarrow_dqe_core_clk.png`), the partition with its units
(`dqe_channel_units.png`) and the routed wires of both levels.

## Status

This is **release 1.2** (commit `374323f`), and the design is **signed
off**. A `make signoff` in a fresh clone with an empty build folder, at
commit `a9965c2`, passed every step: SIGNOFF PASS at
both levels (`signoff-channel-6`, `signoff-top-12`), the project's own
scripts of the targets (flat timing, the clock, lane, floorplan and
cell-mix reports, and the scan shift and four-state reset simulations,
`flat-9`), and the hand-off views of both levels with the read-back of each
Liberty view against its layout (`handoff-6`). `make release` then passed
every release bar at both levels, at commit `374323f`. The record of
both runs is `runs/release-1.2.rst`. The figures in the table below come
from those runs, on layouts `channel-route-6` and `top-route-12`.

**Release 1.3**, release 1.2 with the egress error ECO, is built but not
released. It adds the output `egr_error`, high on every beat of a page that
holds a dropped fragment or an uncorrectable word, and the ID register
reads 0x59440002 (interface, Sections 2.3 and 8.1). The partitions are
unchanged. The RTL, constraint and bench changes are patches in `eco/`,
and the changed top is made by a functional ECO stage on release 1.2's
routed top (`runs/egress-eco.rst`). On layout `top-eco-2`, at commit
`7753016`, the ECO's own sign-off configuration gives SIGNOFF OPEN
(`signoff-eco-2`): 29 checks pass, and the ECO's goal on rerouted nets is
missed (3,010 against 1,500), which stands open in `signoff/pending` with
its cause. The own scripts pass on the changed top (`flat-eco-2`), and so
do its hand-off views and their Liberty read-back (`handoff-eco-2`). A
`make signoff` in a fresh clone at commit `818f6b8` passed all 12 steps and
rebuilt the three layouts byte for byte (`runs/egress-eco.rst`, Section 8).
`make release` of release 1.3 was not run, since its bars take nothing
open.

The write arbiter's request stage (specification, Sections 3.2 and 14) was
added after release 1.0. It gave the request paths a cycle of their own, so
core_clk needs no useful skew, and insertion and skew across the hierarchy
now meet their limits (`runs/request-stage.rst`). Release 1.1 (commit
`1308a65`, `runs/make-signoff.rst`) is release 1.2 released while the
top's Liberty read-back still failed, and release 1.0 (commit `fa3ba58`,
`runs/release-1.0.rst`) the design without the stage, whose top failed its
clocks bar.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained egress rate | at most 32 core cycles per page | 32 | bench workload, `signoff-channel-6`, `signoff-top-12` |
| Release after the last bank write | at most 8 cycles | RTL assertion holds in every bench run | `signoff-channel-6`, `signoff-top-12` |
| Setup at SS with 5% OCV, both modes | met | partition +12.9 ps; top +8.4 ps; flat +5.4 ps | `signoff-channel-6`, `signoff-top-12`, `flat-9` |
| Hold at SS and FF, both modes | met | partition +10.3 ps; top +9.0 ps; flat +9.0 ps | `signoff-channel-6`, `signoff-top-12`, `flat-9` |
| core_clk insertion, port to any flop or SRAM | at most 595 ps | 554.0 ps at SS, 335.0 ps at FF | `flat-9` |
| core_clk skew across the hierarchy | at most 100 ps | 53.3 ps at SS, 50.8 ps at FF | `flat-9` |
| core_clk port skew at the top (sign-off) | at most 47.1 ps | 35.4 ps at SS, 36.0 ps at FF | `signoff-channel-6`, `signoff-top-12` |
| core_clk skew within a partition | at most 80 ps | 21.1 ps at SS, 17.4 ps at FF | `flat-9` |
| rd_clk insertion | at most 150 ps | 115.8 to 120.6 ps at the top's pins | `flat-9` |
| Capture-flop spread, one lane | at most 25 ps | at most 3.1 ps | `flat-9` |
| Lane bit: clock insertion minus pin-to-D delay | -100 to +150 ps | +52.1 to +68.6 ps at SS, +32.3 to +40.4 ps at FF | `flat-9` |
| phy_clk and cmd_clk insertion | at most 350 ps | 91.5 ps and 185.0 ps | `flat-9` |
| Command pins against cmd_clk | within 100 ps | +4.2 to +19.8 ps | `flat-9` |
| Partition starting utilization | 58% | 58.3% | `flat-9` |
| Channels between partitions | at most 10 um | 4.0 um | `flat-9` |
| Queue manager's notch | about a third of the bounding box | 30.2% (279.504 x 125.28 um of 496.368 x 233.28 um) | `top-route-12` |
| SLVT share of cells | at most 35% | 18.1% partition, 29.8% top, 21.5% in all | `flat-9` |
| Static IR drop | 0.8% partition, 1.2% top | 0.27% partition (1.86 mV), 1.12% top (7.86 mV, VDD) | `signoff-channel-6`, `signoff-top-12` |
| Power of the whole block, workload at TT | (estimate) | 162.9 mW, 10.74 mW of it in each partition | `signoff-top-12`, `signoff-channel-6` |
| DRC, LVS | clean | DRC clean on the windows that the deck samples (partition 36 of 108, top 240 of 1,200), LVS clean at both levels | `signoff-channel-6`, `signoff-top-12` |
| Line and branch coverage | at least 90% | 100% and 100% at both levels | `signoff-channel-6`, `signoff-top-12` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 27/30 by the top's bench alone (28/30 with the request bench), 20/20; top 27/30, 19/20 | `signoff-channel-6`, `signoff-top-12`, `release-1.2` |

The changed top of release 1.3 (`signoff-eco-2` on `top-eco-2`,
`flat-eco-2`) keeps every target. Its figures that differ from the table
above are listed below.

| Target | Release 1.3 | Run |
|---|---|---|
| Setup at SS, both modes | top +8.1 ps; flat +2.6 ps | `signoff-eco-2`, `flat-eco-2` |
| Hold at SS and FF | top +9.0 ps; flat +9.0 ps | `signoff-eco-2`, `flat-eco-2` |
| core_clk insertion | 560.6 ps at SS, 338.6 ps at FF | `flat-eco-2` |
| core_clk skew across the hierarchy | 56.5 ps at SS, 51.3 ps at FF | `flat-eco-2` |
| core_clk port skew at the top | 36.2 ps at SS | `signoff-eco-2` |
| Lane bit window | +52.1 to +69.2 ps at SS, +32.3 to +40.6 ps at FF | `flat-eco-2` |
| SLVT share | 29.3% top, 21.4% in all | `flat-eco-2` |
| Power, workload at TT | 163.2 mW | `signoff-eco-2` |
| ECO: cells added, rerouted nets | 967 (goal 1,000); 3,010 (goal 1,500, missed) | `signoff-eco-2` |

The sizes below are counted in the netlists. The layout adds the clock
trees, hold buffers, timing and slew repair, the link port buffers and the
scan taps. Tap cells, fill and decaps are not counted. The specification's
Section 1 gives both levels' cells by class after synthesis and after
layout, and the groups of nets that take most of the top's repeaters
(run `cells-1`).

| Level | After synthesis | Placed and routed | Of which hold buffers | Run |
|---|---|---|---|---|
| Partition, each | 25,719 | 30,028 | 192 | `channel-route-6` |
| Top's own | 28,115 | 48,410 | 2,047 | `top-route-12`, `cells-1` |
| Whole design (four partitions) | 130,991 | 168,522 | 2,815 | `channel-route-6`, `top-route-12` |
| Top's own, release 1.3 | 28,115 and 776 copied by the ECO | 49,356 | 2,059 | `top-eco-2` |

The requirements estimated about 110,000 instances placed, and the plan
23,000 a partition and 18,000 at the top. The specification's Section 1
gives the sizes after synthesis with their causes: the egress output FIFO
(DR-2), the slot table's per-slot counts and pointers (DR-7), the two-pass
arbiter (DR-17) and its request stage, the 40-entry lane buffers (DR-1,
DR-17) and the reset handshakes (DR-14 to DR-21).

Closed: the specification with its review table (DR-1 to DR-37), the
reference model and the Murphi models, the RTL of both levels with the
write arbiter's request stage (specification, Section 14), the testbench
with line and branch coverage and a test or a written reason for every
mutant survivor, a directed unit test of the DR-19 race, the constraints of
both levels in both modes, core_clk insertion and skew across the hierarchy
without useful skew (`runs/request-stage.rst`), scan chains ordered by clock
leaf after the tree at both levels, an ECO stage on the routed database of
each level that also trims the top's tree on the routed wires, a clean
`make signoff` of both levels with every step passing and the release bars
of both (release 1.2), the hand-off views
of both levels with each Liberty read back against its layout (`make
handoff`, `make handoff-check`), the integration notes with generated pin
tables, the whole per-lane skew report
(`runs/reports/lane-skew-flat-9-SS.txt` and `-FF.txt`), and the
project's own scripts, each with a self-test that shows it failing on a bad
input.

Open:

- The top's Liberty view gives egr_ready's setup 3.21 ps shorter than the
  layout's own timing, which follows the full adder's library arcs from CON
  to SN. The tool that writes the views does not follow those arcs, and
  sign-off's timer drops them, so the read-back compares with them cut and
  reports the difference (`runs/liberty-readback.rst`). The integration
  notes carry the figure.
- Mutants that survive at both levels, each with a written reason in
  `runs/function.rst`, stand in `signoff/pending`.
- The read mask path from egress through both passes of the arbiter is
  the top's tightest, with +8.2 ps of setup at SS in the ECO stage's
  extraction (DR-27). A copy of the mask registered beside the arbiter
  would give it room, but changes the RTL. In release 1.3 it keeps +8.1 ps
  at sign-off and +2.6 ps in flat timing.
- Release 1.3: the ECO's goal on rerouted nets (3,010 against 1,500) is
  missed, so its sign-off is OPEN and `make release` of release 1.3 was not
  run (`runs/egress-eco.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `channel/` the partition, `top/` the top level |
| `tb/` | Self-checking top-level testbench (it also tests the partitions where they stand), and a bench of the lone partition's write requests |
| `tests/` | Unit tests of the request queue, the request window after a channel reset, the link edges around core and channel resets and the DR-19 drain race (`unit/`), and the project's own test inputs (`cases/`) |
| `model/` | Cycle-approximate reference model (`dqe_model.py`) and the Murphi models (`murphi/`) |
| `constraints/` | SDC by level and mode (`func`, `scan`) |
| `flow/` | Flow settings and layout scripts of both levels |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and limits of each level, and the pending list |
| `doc/` | Specification, interface and register map, design review, model results, integration notes |
| `runs/` | Run table, run records and report excerpts |
| `eco/` | Patches of the egress error ECO (RTL, constraints, benches), applied by make to a copy under the build folder |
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
| `make ci` | The landing checks: lock, design, bench and coverage of both levels, mutants, the unit tests, the partition through placement with its equivalence, early sign-off and floorplan checks, the self-tests of the own scripts, the top's early sign-off, and the lock, design and bench of the ECO's configuration on the patched copy |
| `make bench` | The testbench and its coverage at both levels on the RTL |
| `make signoff` | Both levels from a clean checkout to GDS at a pinned 8 threads, the sign-off command on each (the partition first, the top's layout built beside it), then the egress error ECO on the released top and its own sign-off, the own scripts and the hand-off views of all three, with each step's time and verdict |
| `make release` | The sign-off's release bars at each level and of the ECO, the partition first, on the layouts of `make signoff` |
| `make eco-source`, `eco-synth`, `eco-patch`, `eco-functional`, `eco-final` | The egress error ECO: the patched copy of the sources, its synthesis, the patch of the changed logic, the stage on release 1.2's routed top and its final stage |
| `make eco-measure`, `eco-netsim`, `eco-handoff`, `eco-handoff-check` | The own scripts, the hand-off views and the Liberty read-back of the changed top |
| `make channel-final`, `make top-final` | A level through routing, the ECO stage and the final stage to its GDS, each stage restarting from the saved database of the one before |
| `make handoff`, `make handoff-check` | The hand-off views of both levels (database, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes) with their manifest, and the read-back of each Liberty against its layout |
| `make pin-tables`, `make top-unit-picture`, `make top-clock-picture` | The generated pin tables of the integration notes, and the layout pictures with the units and the core_clk trunk |
| `make channel-views` | The partition's LEF and its Liberty views at SS, TT and FF, one corner a session |
| `make measure`, `make netsim` | Flat timing, clock, lane, floorplan and cell-mix reports; scan shift and four-state reset simulations of the layout netlists |
| `make model` | The Murphi models (outside CI) |

The test command is `make ci`.
