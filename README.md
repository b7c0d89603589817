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

This is release 1.2 (see the [release notes](doc/release.rst)). It lets
CANCEL stop an update and disarm a pending swap, so that firmware can drop a
fit, and it was made as a functional ECO on the signed-off layout of release
1.1: the frozen RTL, constraints and layout scripts still build release
1.1's database, `eco/rtl.patch` and `eco/tb.patch` give the new RTL and
testbench, and a scripted stage (`make eco`) brings only the changed logic
into the routed database. The chip integration receives the views of the
ECO layout that `make views` writes into `build/handoff` (GDS, LEF, netlist,
SPEF, SS and FF Liberty of each mode, SDC as signed off), described in the
[integration notes](doc/integration.rst).

![Placed block](doc/layout.png)

The picture shows release 1.1's placed block (`make doc/layout.png`), which
the ECO of release 1.2 keeps but for 32 added and 8 removed cells: the units by
colour, the SRAM row along the north edge, the pins by side, and the M5 and
M6 straps, which are twice as dense over the predistorter's region and the
SRAM row. A placement region holds the predistorter under those straps.

## Targets and results

Figures are those of the ECO layout, which ships, from `make signoff` on a
clean checkout of commit 26c810c (run `release_1_2` in the
[run table](runs/runs.csv), recorded in the run record
[Release 1.2](runs/release_1_2.rst)), with `MEM_TAPS` = 1. Later commits
change only documents and records. The ECO's own figures (cells and nets
changed, slack before and after) are in the run record
[Functional ECO of release 1.2](runs/eco_release_1_2.rst). Figures that depend on the SRAMs rest on
their typical-only model and are estimates. Rows marked (report) come from
the project's layout report, which uses the flow's own extraction.

| Target | Limit | Measured |
|---|---|---|
| clock `core_clk` / `axi_clk` | 1.024 GHz / 512 MHz | met |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +35.3 ps (func; release 1.1 +38.5), +5.46 ns (shift) |
| hold at SS / TT / FF, 8 ps uncertainty | slack >= 0 | +26.8 / +16.0 / +8.9 ps |
| hold on input ports at FF / SS (report) | >= 20 ps, the project's target | +32.2 / +88.8 ps |
| samples to the RF-DAC | 1 per clock | `FIGURE tx_samples_per_cycle 1.0000` |
| one update | <= 45,000 cycles | `FIGURE update_cycles 24609` (55%) |
| predistorter latency | <= 15 cycles | 13 cycles |
| starting utilization | 46% | 46.0% (final 50.7%) |
| outline | rectangle, fixed at RTL freeze | 189.216 x 166.320 um (31,470 um2) |
| placed cells | about 52,000 (estimate) | 56,972 placed in release 1.1, 61,569 final after the ECO (see Status) |
| update engine, placed cells | below 32,038, aim 20,000 | 18,785 (release 1.1) |
| ECO: cells added / nets routed again | <= 64 / <= 240 (the ECO's own goals) | 32 / 124, 8 cells removed, none resized |
| ECO: cells moved, clock tree, ports, pins, outline | unchanged but listed exceptions | unchanged; 8 removed gates and the new register on the tree listed |
| signal layers / power layers | M1-M7 / M8-M9 | held by sign-off routing check |
| global-route overflow at the starting utilization | 0 | 0 |
| SLVT share | <= 32% of cells | 6.6% |
| static IR drop, bump-fed | <= 3% per rail | 0.75% VDD, 0.71% VSS |
| `core_clk` skew at SS (report) | <= 40 ps | 18.3 ps |
| port registers from the mean arrival at SS | <= 30 ps | 6.8 ps |
| clock-pin slew at TT | <= 60 ps | 26.8 ps |
| `axi_clk` insertion against `core_clk` at SS (report) | <= 25 ps | 4.1 ps |
| predistorter worst slack / routed wire (report) | reported apart | +42.2 ps / 51,805 um (rest 266,183 um) |
| DRC, LVS, router violations | none | none |
| power at TT on the workload (block) | | 26.06 mW (release 1.0: 27.15) |
| coverage, lines / branches | >= 90% | 97.9% / 94.6% (patched RTL, 12 runs with the cancel case) |
| mutants, all / control | >= 26 of 30 / >= 14 of 20 | 26 / 20 (none survives in the new logic) |
| update results against release 1.0 | bit-identical | 12 of 12 cases, release and ECO vectors (`make check-results`, `make check-results-eco`) |
| hand-off models against the block, port by port | no port optimistic | none optimistic (`make views-check`) |

## Status

Release 1.2 is signed off: the whole sign-off command gave SIGNOFF PASS for
both levels on the layouts of the release run, `titmouse_dpd` (release
1.1's layout, rebuilt from the frozen files) and `titmouse_dpd_eco` (the
ECO layout, which ships), and the project's own checks passed on both
(layout report at SS and FF, overflow, SLVT share, utilization, four-state
reset simulation and scan shift through all 16 chains), and the views'
chip-side timing and abstract checks on the ECO layout; `make signoff`
exited 0 in 37 minutes. A first release run on 4ca3ef3 had failed the scan
check of the ECO layout on the register that the ECO adds, which is no scan
flop; commit 33235d6 lists it as staying off the chains (run record
[Release 1.2](runs/release_1_2.rst)). Nothing is pending
(`tb/pending` does not exist). The ECO level's frozen check keeps ports,
pins, pin order, outline, the placement of every untouched cell and the
clock tree against release 1.1's final layout, with the eight removed gates
and the new register listed as exceptions with their reason. Its equiv
check proves the ECO layout's netlist against the resynthesized patched
RTL, register by register. The change was specified and reviewed (design
review, section Review of the cancel of release 1.2); the first RTL patch
was drafted beside the specification rather than after it, to judge the
ECO's size.

Release 1.1 is rebuilt by `make final` (its layout, which `make signoff`
also signs off as `titmouse_dpd`); its own figures are in the run record
[Release 1.1](runs/release_1_1.rst). Release 1.0 is rebuilt from its commit
339e33d (figures from f3c52cd): check it out, make `build/` an empty folder
and run `make signoff`.

What stays open or is weak:

- After a cancel that stops an update in its write phase, the staged bank
  holds a mix of two fits that nothing in STATUS shows; firmware must write
  the whole staged bank before its next COMMIT (review finding C-1, no
  hardware interlock). Firmware cannot read the release from the block.
- The register added by the ECO, `u_csr.upd_cancel`, is not on a scan chain.
- The cancel case leaves out a cancel in the engine's drain and check, on
  an invalid update, at a saturating delay step, one cycle either side of a
  swap, and during an AXI reset (verification plan, ECO bench of release 1.2).

- The block is still 9.6% larger than the customer's estimate of 52,000
  placed cells: 56,972 at one memory tap, with the predistorter (about 18,500
  cells) and the update engine (about 18,800) above their plan. The engine's
  floor at one tap is its lane's complex product (about 9,500 cells), the
  basis unit and its RLS state (update engine section of the specification,
  Size and timing).
- Hold inside the block at FF has 8.9 ps (release 1.1 and the ECO alike). The input ports have their own
  20 ps target (run record [Hold target at the input ports](runs/port_hold.rst)), but internal
  paths have no room for what chip-level timing may lose.
- The delay detector holds the alignment within 16 steps of 1/64 sample on a
  compressing loop at any phase turn, but only at one memory tap, and its
  first steps from the identity coefficients are random on a loop that turns
  the phase (update engine section of the specification, Delay detector).
- Four mutants survive the sign-off's draw: one is proved equivalent by
  `make formal`, two are caught only by unit benches, and the saturation
  check of the imaginary part of P's off-diagonal entries stays open, since
  no legal input brings it near its limit (verification plan, Coverage and
  mutants).
- The timing models rest on the place-and-route tool's delay calculation,
  which differs from sign-off's by up to 15 ps on single cells. Through them
  no port reads better than the block on this layout, and `make views-check`
  must run on every new layout.
- The SRAM timing and power are estimates from a typical-only model, and the
  bump map behind the IR-drop figure is an assumption for the chip to
  confirm (integration notes).
- The sign-off `rtl` check rests 933 of 32,671 compare points (ECO level) on random
  cycles rather than proof, and the DRC deck ran on 65 of the die's 323
  windows, as its notes say.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/titmouse_dpd.toml --only lock,design,bench,coverage,mutants`,
then `make eco-src` and `signoff run signoff/titmouse_dpd_eco.toml --only lock,design,bench,mutants`
on the patched RTL and testbench of release 1.2, the check of every update
result of the release and the ECO vectors against release 1.0
(`make check-results check-results-eco`),
the unit benches (`make unit`), the proof that a surviving mutant changes no
port (`make formal`), synthesis with the check that no register repeats
another (`make check-registers`), the layout flow through global placement
with its checks (no unconstrained endpoint, no constraint that matches
nothing, legal macros, every supply pin connected), the equivalence proof of
that netlist against the RTL, `signoff run --early` on the placed DEF, and the
floorplan and scan check (`scripts/check_floorplan.py`).

`make signoff` rebuilds release 1.1's layout from a clean checkout to GDS,
runs the ECO stage of release 1.2 on it (`make eco`), then the whole
sign-off command on both levels and the project's own checks on both
layouts (four-state reset
simulation, scan shift through every chain, SLVT share, utilization,
global-route overflow, port-register skew, and the predistorter's slack and
wirelength apart from the rest). `make views` writes the hand-off views into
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
| `flow/` | layout settings and hooks: floorplan, macros, pins, power grid, scan, clock tree, routing |
| `scripts/` | outline, floorplan check, reports, bump map, checks of the hand-off views |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration of both levels, locked limits |
| `eco/` | release 1.2's RTL and testbench patches, ECO vectors, the ECO stage's make rules and scan carry-over |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | run table and records |
