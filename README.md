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

This is release 1.3 (see the [release notes](doc/release.rst)), a new
layout from the RTL that prepares the block for fixes on the metal layers
alone. Release 1.2's cancel is part of the RTL. A staged-bank interlock
(STATUS bit STAGED_PARTIAL) keeps a staged bank that holds words of two
fits from being committed, a REVISION register tells firmware the release
and a metal revision that a metal-only change can set, and 22 clusters of
spare cells (418 cells) are spread over the core, more of them in the units
that change most. Every register is on a scan chain but the four
reset-synchronizer flops. The chip integration receives the views that
`make views` writes into `build/handoff` (GDS, LEF, netlist, SPEF, SS and FF
Liberty of each mode, SDC as signed off, and the list of spare cells),
described in the [integration notes](doc/integration.rst).

![Placed block](doc/layout.png)

The picture shows the placed block (`make doc/layout.png`): the units by
colour, the spare cells in magenta, the SRAM row along the north edge, the
pins by side, and the M5 and M6 straps, which are twice as dense over the
predistorter's region and the SRAM row. A placement region holds the
predistorter under those straps.

## Targets and results

Figures come from `make signoff` on a clean checkout of commit 4c15a2c
(run `release_1_3` in the [run table](runs/runs.csv), recorded in the run
record [Release 1.3](runs/release_1_3.rst)), with `MEM_TAPS` = 1. Later
commits change documents and records, connect the cancel input in the
proof of a surviving mutant (`make formal`, in CI only), and add the spare
reach report to `make signoff`; none of them changes the layout. Figures that depend on the SRAMs
rest on their typical-only model and are estimates. Rows marked (report)
come from the project's layout report, which uses the flow's own extraction.

| Target | Limit | Measured |
|---|---|---|
| clock `core_clk` / `axi_clk` | 1.024 GHz / 512 MHz | met |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +19.2 ps (func; release 1.2 +35.3), +5.49 ns (shift) |
| hold at SS / TT / FF, 8 ps uncertainty | slack >= 0 | +18.9 / +14.7 / +9.0 ps |
| hold on input ports at FF / SS (report) | >= 20 ps, the project's target | +29.0 / +65.7 ps |
| samples to the RF-DAC | 1 per clock | `FIGURE tx_samples_per_cycle 1.0000` |
| one update | <= 45,000 cycles | `FIGURE update_cycles 24609` (55%) |
| predistorter latency | <= 15 cycles | 13 cycles |
| starting utilization | 46% | 46.0% with the spare cells (final 50.8%) |
| outline | rectangle, fixed at RTL freeze; sign-off goal <= 31,470.5 um2 | 189.864 x 166.320 um (31,578 um2), **open**: one grid step wider than release 1.1's, see Status |
| placed cells | about 52,000 (estimate) | 62,250 design cells and 426 spare cells in the final netlist, 54,456 synthesized (see Status) |
| spare cells | the plan's mix and places, untouched through every stage | 22 clusters, 418 cells and 8 metal revision ties, 45.6 um2; all in place on the final layout (`make check-spares-final`) |
| spare reach, release 1.2's 32 cells | reported | nearest free fitting spare at most 28.7 um, mean 8.1 um away (`make spare-reach`) |
| signal layers / power layers | M1-M7 / M8-M9 | held by sign-off routing check |
| global-route overflow at the starting utilization | 0 | 0 |
| SLVT share | <= 32% of cells | 7.0% |
| static IR drop, bump-fed, 2 mW per SRAM | <= 3% per rail | 0.79% VDD, 0.75% VSS |
| `core_clk` skew at SS (report) | <= 40 ps | 19.0 ps |
| port registers from the mean arrival at SS | <= 30 ps | 8.6 ps |
| clock-pin slew at TT | <= 60 ps | 26.5 ps |
| `axi_clk` insertion against `core_clk` at SS (report) | <= 25 ps | 8.6 ps |
| predistorter worst slack / routed wire (report) | reported apart | +11.9 ps / 51,158 um (rest +14.5 ps, 277,056 um) |
| DRC, LVS, router violations | none | none |
| power at TT on the workload (block) | | 26.35 mW (release 1.2: 26.06) |
| coverage, lines / branches | >= 90% | 97.9% / 94.7% |
| mutants, all / control | >= 26 of 30 / >= 14 of 20 | 26 / 20; none of the default draw lies in new logic, and the four new-logic mutants of two further draws were caught |
| update results against release 1.0 | bit-identical | 12 of 12 cases (`make check-results`) |
| hand-off models against the block, port by port | no port optimistic | none optimistic (`make views-check`) |

## Status

Release 1.3 is not signed off: the whole sign-off command gave SIGNOFF OPEN
on the layout of the release run, with one item open, the die-area goal,
which stands in `signoff/pending` with its reason (below). Every other check
passed, 28 of them with the record check, and every own check passed:
layout report at SS and FF, overflow, SLVT share, utilization, four-state
reset simulation of the RTL and of the stitched netlist, scan shift through
all 16 chains with only the four synchronizer flops off them, the spare
cells on the final layout, and the views' chip-side timing and abstract
checks with their doctored inputs failing. `make signoff` exited 0 in 28
minutes. The spare reach report was not yet part of `make signoff` at that
commit; `make spare-reach` ran on the same build. The changes were specified
and reviewed before the RTL (design review, section Review of release 1.3),
and the RTL was frozen at commit 417777e.

Release 1.2 is rebuilt from its commit 1723263 (figures from 26c810c):
check it out, make `build/` an empty folder and run `make signoff`, which
builds release 1.1's layout and the ECO of release 1.2 on it; at that commit
`make final` alone rebuilds release 1.1. Release 1.0 is rebuilt from its
commit 339e33d (figures from f3c52cd) in the same way. The ECO stage of
release 1.2 (`make eco`, `flow/eco.tcl`, `eco/`) stays as the base of the
next functional change and is not part of `make signoff` or CI.

What stays open or is weak:

- The sign-off die-area goal is release 1.1's outline, 31,470.5 um2. Release
  1.3's outline, set again at its RTL freeze by the same rule over a netlist
  with the spare cells, the interlock and REVISION, is 31,578 um2, so the goal
  is listed as pending in `signoff/pending` and the verdict is SIGNOFF OPEN.
- Hold inside the block at FF has 9.0 ps. The input ports have their own
  20 ps target (run record [Hold target at the input ports](runs/port_hold.rst)), but internal
  paths have no room for what chip-level timing may lose. Setup at SS has
  19.2 ps, 16 ps less than release 1.2 after the new placement.
- Global-route overflow was 2 gcell edges at release 1.1's placement density
  of 0.55 and 0 at 0.54, with 1 at 0.53, so the overflow figure sits within
  what the placer moves between settings (run record [Release 1.3](runs/release_1_3.rst)).
- The block is larger than the customer's estimate of 52,000 placed cells,
  with the predistorter (about 18,400 cells) and the update engine (about
  18,800) above their plan (update engine section of the specification,
  Size and timing).
- Twelve predistorter sum-tree bits are zero only by partial-product
  correlation and are listed as repeated registers; removing them needs a
  squarer redesign. The engine's leakage comes mostly from its SLVT cells,
  and a Vt swap by slack was not tried.
- CANCEL stays refused during a commit wait (review finding L-1, as in
  release 1.0).
- The spare reach report maps each gate of release 1.2's change to one kit
  cell of its family; the metal-only form of its wider AND-OR gates takes
  more spares than it counts. No metal-only change has been made on this
  layout yet, so the check of such a change (components, power shapes and
  the layers below M1 unchanged) is specified but not built.
- The delay detector holds the alignment within 16 steps of 1/64 sample on a
  compressing loop at any phase turn, but only at one memory tap.
- Four mutants survive the sign-off's draw, as in release 1.1: one is proved
  equivalent by `make formal`, two are caught only by unit benches, and the
  saturation check of the imaginary part of P's off-diagonal entries stays
  open (verification plan, Coverage and mutants). The top-level interlock
  and cancel cases run at `MEM_TAPS` = 1 only; the register unit bench
  sweeps the interlock at 1 to 3 (verification plan, Release 1.3 bench).
- The timing models rest on the place-and-route tool's delay calculation,
  which differs from sign-off's by up to 15 ps on single cells. Through them
  no port reads better than the block on this layout, and `make views-check`
  must run on every new layout.
- The SRAM timing and power are estimates from a typical-only model, and the
  bump map behind the IR-drop figure is an assumption for the chip to
  confirm (integration notes).
- The sign-off `rtl` check rests 955 of 32,723 compare points on random
  cycles rather than proof, and the DRC deck ran on 65 of the die's 323
  windows, as its notes say.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/titmouse_dpd.toml --only lock,design,bench,coverage,mutants`,
the check of every update result against release 1.0 (`make check-results`),
the unit benches (`make unit`), the proof that a surviving mutant changes no
port (`make formal`), synthesis with the check that no register repeats
another (`make check-registers`), the layout flow through global placement
with its checks (no unconstrained endpoint, no constraint that matches
nothing, legal macros, every supply pin connected, every spare cell in place
with its ties, and that check failing on a doctored copy), the equivalence proof of
that netlist against the RTL, `signoff run --early` on the placed DEF, and the
floorplan and scan check (`scripts/check_floorplan.py`).

`make signoff` builds the layout from a clean checkout to GDS, then runs the
whole sign-off command and the project's own checks (four-state reset
simulation, scan shift through every chain, SLVT share, utilization,
global-route overflow, port-register skew, the predistorter's slack and
wirelength apart from the rest, the spare cells on the final layout and
their reach). `make views` writes the hand-off views into
`build/handoff`, and `make views-check` (also part of `make signoff`) times
them in a small chip-level top against the block's own timing, port by port,
and checks the abstract against the GDS and the netlist.

The project needs these installed tools:

- `signoff`, the sign-off command (only its SIGNOFF PASS counts as signed off),
- the team's synthesis, place-and-route, simulation and equivalence tools,
  listed with their versions and the steps they run on the [tools page](tools/README.rst),
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator,
  OpenROAD and KLayout, Python 3,
- SymbiYosys with Yosys (and its SystemVerilog front end) and Yices, for `make formal`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation model of the SRAM macro and of the kit's clock gate |
| `model/` | bit-exact Python reference model, unit by unit and for the chain |
| `tb/`, `tests/` | top-level testbench, unit benches, generated vectors in `tests/cases/`, four-state and scan checks |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow |
| `flow/` | layout settings and hooks: floorplan, macros, pins, power grid, scan, spare cells, clock tree, routing |
| `scripts/` | outline, floorplan check, reports, bump map, checks of the hand-off views |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `eco/` | the ECO stage's make rules and scan carry-over, the base of the next functional change |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | run table and records |
