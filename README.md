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

Release 1.7 is current. It corrects the update engine's P update, which now
divides the whole difference P - k pi^H by lambda, as the specification's
recursion asks, and lays out every level again: `titmouse_dpd`, which now
carries release 1.3.1's STATUS bit 15, COMMIT_DROPPED, in its RTL, the
two-tap derivative `titmouse_dpd_taps2` (`MEM_TAPS` = 2) and the speed grade
`titmouse_dpd_fast` at 1.152 GHz. The RTL of release 1.3 stays frozen, and
each level applies its patches to it. The [release notes](doc/release.rst)
say what each release changed, and [Levels of the block](doc/levels.rst)
gives each level in detail.

![Placed block](doc/layout.png)

The picture shows `titmouse_dpd`'s placed block (`make doc/layout.png`). The
units are drawn by colour and the spare cells in magenta, with the SRAM row
along the north edge and the pins by side. The M5 and M6 straps are twice as
dense over the SRAM row and over the placement region that holds the
predistorter.

## Targets and results

Each column's figures come from the sign-off record of that level's release
1.7 layout, which release 1.7's run reproduced (see Status and the
[run table](runs/runs.csv)). Figures that depend on the SRAMs are estimates
from their typical-only model.

| Target | Limit | `titmouse_dpd` | `titmouse_dpd_taps2` | `titmouse_dpd_fast` |
|---|---|---|---|---|
| `core_clk` / `axi_clk` | 1.024 GHz / 512 MHz (1.152 GHz / 576 MHz for the speed grade) | met | met | met |
| setup at SS, 0.63 V, 100 C, func | slack >= 0 | +27.6 ps | +26.0 ps | +23.2 ps |
| hold at FF | slack >= 0 | +8.8 ps | +3.7 ps | +7.0 ps |
| samples to the RF-DAC | 1 per clock | 1.0000 | 1.0000 | 1.0000 |
| one update | <= 45,000 cycles | 24,609 | 31,786 | 24,609 |
| predistorter latency | <= 15 cycles | 13 | 13 | 13 |
| outline | fixed rectangle, each level's die-area goal | 189.864 x 166.320 um | 211.734 x 187.920 um | 189.378 x 168.480 um |
| placed design cells, beside 426 spare cells | about 52,000 (estimate) | 61,812 | 92,935 | 65,258 |
| utilization, start (final) | 46% | 46.0% (50.6%) | 46.0% (51.1%) | 46.0% (51.3%) |
| global-route overflow | 0 | 0 | 0 | 0 |
| SLVT share | <= 32% of cells | 8.0% | 8.9% | 10.5% |
| static IR drop, VDD / VSS | <= 3% per rail | 0.75% / 0.73% | 0.74% / 1.16% | 0.88% / 0.79% |
| `core_clk` skew at SS | <= 40 ps | 20.2 ps | 19.3 ps | 29.0 ps |
| DRC, LVS, router violations | none | none | none | none |
| power at TT on the workload | - | 25.90 mW | 31.35 mW | 29.61 mW |
| coverage, lines / branches | >= 90% | 97.9% / 94.7% | 98.2% / 95.4% | 97.9% / 94.7% |
| mutants caught, all / control | >= 26 of 30 / >= 14 of 20 | 26 / 20 | 26 / 20 | 26 / 20 |
| sign-off in release 1.7's run | SIGNOFF PASS | PASS | PASS | PASS |

## Status

Release 1.7's run (`make signoff` on a clean checkout of commit 437eca4)
exited 0 in 90 minutes with SIGNOFF PASS at all three levels, each layout
equal to its recorded digest and every own check passed. CI passed on the
same commit in 21 minutes beside that run. A second run on commit 3e1b26e,
on another machine of the same kind, exited 0 in 98 minutes with the same
digests and sign-off figures, and CI passed there in 62 minutes beside it
(40 in the placed netlist's equivalence proof).
[Levels of the block](doc/levels.rst) gives each level's figures and open
items in full, and the run record "Release 1.7: the P update and three new
layouts" the runs.

- `titmouse_dpd`, release 1.7, is signed off with nothing pending. Hold
  inside the block at FF has +8.8 ps, under the flow's 10 ps margin, and
  the predistorter and the update engine keep it above the customer's
  estimate of 52,000 placed cells. No top-level script that release 1.0
  also ran meets an update on which the corrected P update rounds
  differently; the interlock script and the update engine's unit cases do.
- `titmouse_dpd_taps2`, release 1.7, is signed off with nothing pending.
  Hold inside the block at FF has +3.7 ps, and the block is 79% above the
  estimate of 52,000 placed cells. A placement density of 0.53 cleared its
  one gcell edge of global-route overflow.
- `titmouse_dpd_fast`, release 1.7, is signed off with nothing pending, on
  its frozen outline, which its locked limits now hold as a die-area goal.
  Hold inside the block at FF has +7.0 ps, and it reads the same REVISION
  as `titmouse_dpd`.
- Release 1.3 is signed off from its commit ea9b4c5. Release 1.3.1's
  metal-only ECO on it (`titmouse_dpd_eco`), with its scripts in `eco/` and
  `flow/eco.tcl`, runs at commit 8d20f55 and is no longer built or checked
  here, since release 1.7's layouts carry its change in their RTL. Its
  sign-off stays open on the `cells_added` tool row that `tb/pending`
  keeps: tried again at commit 8d20f55 under the sign-off command 1.6d, it
  still counts one added cell where none was added.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It writes the patched RTL of `titmouse_dpd` (`make src`), runs the
sign-off's bench on the RTL of each level (with coverage and mutants on
`titmouse_dpd`'s), every update result, the unit benches and the formal
proofs, `titmouse_dpd`'s layout flow through global placement with its
checks and equivalence proof, and an early sign-off on the derivative's and
the speed grade's synthesized netlists. The
[verification plan](doc/verification.rst) describes the benches. CI on
commits 64e3873 and c041721 took 61 and 95 minutes alone on the machine,
36 and 72 of them in the placed netlist's equivalence proof, which has a
two-hour budget (tools page), so CI misses its 20-minute aim.

The release run is `make signoff`. From a clean checkout it builds the three
levels' layouts side by side, compares each with the digest recorded from
release 1.7's build, and runs the sign-off command and the project's own
checks on the three levels, two sign-offs at a time. Release 1.7's run took 90 minutes (the builds on 5 threads each, the
sign-offs on 4 each, at most 12.8 GB in one process). `make views`
writes the hand-off views into `build/handoff`, and `make fast-views` and
`make taps2-views` those of the other levels into their own folders
([integration notes](doc/integration.rst)).
[Building and testing](doc/build.rst) lists every step of these commands
and each folder below in more detail.

## Repository layout

| Folder | Contents |
|---|---|
| `rtl/`, `sim/`, `model/` | RTL of release 1.3 (frozen), simulation models of the SRAM and the clock gate, bit-exact Python reference model |
| `tb/`, `tests/` | testbench, unit benches, vectors, four-state and scan checks |
| `constraints/`, `flow/`, `scripts/` | SDC, layout settings and hooks, reports and checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `eco/`, `release/` | patches of release 1.3.1 and release 1.7 (and, in `eco/`, the retired metal-only ECO stage) |
| `taps2/`, `fast/` | patches and make rules of the derivative and the speed grade |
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
