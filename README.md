# Titmouse-DPD

Titmouse-DPD is the HDT transmit chain of a Bluetooth combo chip, with
closed-loop digital predistortion, hardened as one flat ASAP7 block,
`titmouse_dpd`, at 1.024 GHz. Symbols enter on the west edge, are mapped to
Gray-coded QPSK or 16-QAM, shaped by a root-raised-cosine filter, interpolated
to 1.024 GS/s, clipped and predistorted on their way to the RF-DAC on the east
edge at one complex sample per clock. The observation receiver's samples come
back on the east edge, are aligned by an integer and a cubic fractional delay
and captured next to the transmitted ones in four 256x128 SRAMs, and an
exponentially weighted RLS engine fits new predistorter coefficients from each
capture and steers the alignment. Firmware controls the block over AXI4-Lite.

Release 1.6 is current. It holds the block of release 1.3 (`titmouse_dpd`),
its metal-only change of release 1.3.1 (`titmouse_dpd_eco`), which adds
STATUS bit 15, COMMIT_DROPPED, the two-tap derivative `titmouse_dpd_taps2`
(`MEM_TAPS` = 2) of releases 1.4 and 1.5, and, new in release 1.6, the speed
grade `titmouse_dpd_fast`: release 1.3.1's function closed at 1.152 GHz on
its own outline. The [release notes](doc/release.rst) say what each release
changed, and
[Levels of the block](doc/levels.rst) gives each level in detail.

![Placed block](doc/layout.png)

The picture shows the placed block (`make doc/layout.png`). The units are
drawn by colour, the free spare cells in magenta and those that the ECO took
in black, with the SRAM row along the north edge and the pins by side. The M5
and M6 straps are twice as dense over the SRAM row and over the placement
region that holds the predistorter.

## Targets and results

Each column's figures come from the run that its status below names (see
the [run table](runs/runs.csv)). Rows marked (report) come from the
project's layout report, and figures that depend on the SRAMs are estimates
from their typical-only model.

| Target | Limit | `titmouse_dpd` | `titmouse_dpd_eco` | `titmouse_dpd_taps2` | `titmouse_dpd_fast` |
|---|---|---|---|---|---|
| `core_clk` / `axi_clk` | 1.024 GHz / 512 MHz (1.152 GHz / 576 MHz for the speed grade) | met | met | met | met |
| setup at SS, 0.63 V, 100 C, func | slack >= 0 | +19.2 ps | +19.2 ps | +27.1 ps | +21.0 ps |
| hold at FF | slack >= 0 | +9.0 ps | +9.0 ps | +6.0 ps | +9.0 ps |
| samples to the RF-DAC | 1 per clock | 1.0000 | 1.0000 | 1.0000 | 1.0000 |
| one update | <= 45,000 cycles | 24,609 | 24,609 | 31,786 | 24,609 |
| predistorter latency | <= 15 cycles | 13 | 13 | 13 | 13 |
| outline | fixed rectangle, each level's die-area goal | 189.864 x 166.320 um | 189.864 x 166.320 um | 211.734 x 187.920 um | 189.378 x 168.480 um |
| placed design cells, beside 426 spare cells | about 52,000 (estimate) | 62,250 | 62,250 | 91,318 | 62,738 |
| utilization, start (final) | 46% | 46.0% (50.8%) | 46.0% (50.8%) | 46.05% (51.0%) | 46.0% (50.6%) |
| global-route overflow | 0 | 0 | 0 | 0 | 0 |
| SLVT share | <= 32% of cells | 7.0% | 7.0% | 8.0% | 8.5% |
| static IR drop, VDD / VSS | <= 3% per rail | 0.79% / 0.75% | 0.79% / 0.75% | 0.44% / 1.12% | 0.89% / 0.80% |
| `core_clk` skew at SS (report) | <= 40 ps | 19.0 ps | 19.0 ps | 20.4 ps | 21.5 ps |
| DRC, LVS, router violations | none | none | none | none | none |
| power at TT on the workload | - | 26.35 mW | 26.35 mW | 30.96 mW | 29.57 mW |
| coverage, lines / branches | >= 90% | 97.9% / 94.7% | 97.9% / 94.7% | 98.2% / 95.5% | 97.9% / 94.7% |
| mutants caught, all / control | >= 26 of 30 / >= 14 of 20 | 26 / 20 | 26 / 20 | 26 / 20 | 26 / 20 |
| metal-only change | no cell changed | - | 0 cells changed, 29 nets rerouted | - | - |
| sign-off in release 1.6's run | SIGNOFF PASS | PASS | OPEN, `cells_added` tool row | PASS | PASS |

## Status

Release 1.6's run (`make signoff` on a clean checkout of commit 71106f4)
exited 0 in 91 minutes with the verdicts in the table. Release 1.3's and
the derivative's layouts equal their recorded digests, and every own check
of the four layouts passed. CI passed on commit f33707a in 24 minutes beside
that run, and on ddec645 in 60 minutes alone, 36 of them in the equivalence
proof of the placed netlist, whose search time varies between runs of the
same netlist (about 5 to 38 minutes). [Levels of the block](doc/levels.rst) gives each run in full and
every open item with its cause.

- `titmouse_dpd`, release 1.3, is signed off from its own commit ea9b4c5
  with figures from 4c15a2c, and passes with today's locked limits. Hold
  inside the block at FF has 9.0 ps, and the predistorter (about 18,400
  placed cells) and the update engine (about 18,800) keep it above the
  customer's estimate of 52,000 placed cells.
- `titmouse_dpd_eco`, release 1.3.1, is open on one tool row. Its figures
  come from its release run on 4ad415f and were rebuilt unchanged at
  71106f4. The sign-off's `cells_added` goal reads 1 for the metal revision
  tie-high cell, which had no net before the change, and `make eco-cells`
  stands in for it. Firmware that clears STATUS with a fixed mask of 0x7F00
  or 0x4000 leaves `irq` high after a dropped COMMIT.
- `titmouse_dpd_taps2`, release 1.5, is signed off with nothing pending,
  with figures from release 1.5's run on c71d7ba, rebuilt unchanged at
  71106f4. Hold inside the block at FF has +6.0 ps, the RF receive inputs'
  padding of up to 147.9 ps is just inside 150 ps, and the block is 76%
  above the estimate of 52,000 placed cells. It keeps the override of the
  flow's repair procedure that its layout was built with.
- `titmouse_dpd_fast`, release 1.6, is signed off with nothing pending,
  with figures from its record run on 3cebdf1, rebuilt unchanged at 71106f4.
  No path needed a register stage. Hold inside the block at FF has +9.0 ps,
  under the flow's 10 ps margin, and two RF receive inputs carry one hold
  buffer more than their target and set its worst setup (+21.0 ps).
  [Levels of the block](doc/levels.rst) has its picture and figures.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off's bench on the RTL of each level (with coverage and
mutants on release 1.3's), every update result, the unit benches and the
formal proofs, the layout flow of release 1.3 through global placement with
its checks and equivalence proof, and an early sign-off on the derivative's
and the speed grade's synthesized netlists. The
[verification plan](doc/verification.rst) describes the benches.

The release run is `make signoff`. From a clean checkout it builds, side by
side, release 1.3's layout with its metal-only change, the two-tap
derivative and the speed grade, compares the released layouts with their
recorded digests, and runs the sign-off command and the project's own checks
on the four levels, three sign-offs at a time. Release 1.6's run took 91
minutes (the builds on 5 threads each, the sign-offs on 4 each, at most
11 GB in one process), against 141 minutes for three levels run one after
another in release 1.5. `make views` writes the hand-off views into
`build/handoff`, and `make fast-views` the speed grade's into
`build/fast/handoff` ([integration notes](doc/integration.rst)).
[Building and testing](doc/build.rst) lists every step of these commands
and each folder below in more detail.

## Repository layout

| Folder | Contents |
|---|---|
| `rtl/`, `sim/`, `model/` | RTL, simulation models of the SRAM and the clock gate, bit-exact Python reference model |
| `tb/`, `tests/` | testbench, unit benches, vectors, four-state and scan checks |
| `constraints/`, `flow/`, `scripts/` | SDC, layout settings and hooks, reports and checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `eco/`, `taps2/`, `fast/` | patches and make rules of the metal-only change, the derivative and the speed grade |
| `tools/` | everything that names the team's tools |
| `doc/`, `runs/` | documents, run table and records |

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command (only its SIGNOFF PASS counts as signed off),
- the team's synthesis, place-and-route, simulation and equivalence tools,
  listed with their versions and the steps they run on the
  [tools page](tools/README.rst),
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator,
  OpenROAD and KLayout, Python 3,
- SymbiYosys with Yosys (and its SystemVerilog front end) and Yices, for
  `make formal`.
