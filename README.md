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

This is release 1.3.1 (see the [release notes](doc/release.rst)), release
1.3 changed on the metal layers alone, as a chip takes a fix after
tape-out. STATUS bit 15, COMMIT_DROPPED, now tells firmware that the
staged-bank interlock dropped the COMMIT of a CONTROL write with CANCEL,
which release 1.3 answered with OKAY alone. The bit raises the interrupt
through SWAPPED's enable, and REVISION reads 0x0103_0101. The change was
built from 11 of release 1.3's 418 spare cells and one metal revision tie,
on 29 rerouted signal nets, with every cell, the power grid and every layer
below M1 unchanged. The RTL of release 1.3 stays frozen, and the change is
the patch `eco/rtl.patch`, its plan in the kit's cells `eco/plan.tsv`, and
the ECO stage `flow/eco.tcl` on release 1.3's final database. The chip
integration receives the views that `make views` writes into
`build/handoff` from the ECO layout (GDS, LEF, netlist, SPEF, SS and FF
Liberty of each mode, SDC as signed off, and the list of spare cells with
the used ones marked), described in the [integration
notes](doc/integration.rst).

Release 1.4 added a second macro beside it, the two-tap derivative
`titmouse_dpd_taps2`: the same block with the two memory taps that the
customer planned (`MEM_TAPS` = 2), on an outline of its own, with the same
ports, clocks and modes. Release 1.5 gives the derivative a delay detector
that holds its accuracy at two taps and lays it out again (section
[Two-tap derivative](#two-tap-derivative-release-15) below).

![Placed block](doc/layout.png)

The picture shows the placed block (`make doc/layout.png`): the units by
colour, the free spare cells in magenta and those that the ECO took in
black, the SRAM row along the north edge, the pins by side, and the M5 and
M6 straps, which are twice as dense over the predistorter's region and the
SRAM row. A placement region holds the predistorter under those straps.

## Targets and results

Figures come from `make signoff` on a clean checkout of commit 4ad415f
(run `release_1_3_1` in the [run table](runs/runs.csv), recorded in the run
record [Metal-only ECO of release 1.3.1](runs/release_1_3_1.rst)), with
`MEM_TAPS` = 1, and are those of the ECO layout unless marked. Release
1.5's run of `make signoff` on a clean checkout of commit c71d7ba (run
`release_1_5`) rebuilt both layouts with every figure below unchanged, and
release 1.3's final DEF equal to its recorded digest. Figures that depend on the SRAMs
rest on their typical-only model and are estimates. Rows marked (report)
come from the project's layout report, which uses the flow's own
extraction.

| Target | Limit | Measured |
|---|---|---|
| clock `core_clk` / `axi_clk` | 1.024 GHz / 512 MHz | met |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +19.2 ps (func, as release 1.3), +5.49 ns (shift) |
| hold at SS / TT / FF, 8 ps uncertainty | slack >= 0 | +18.9 / +14.8 / +9.0 ps |
| hold on input ports at FF / SS (report) | >= 20 ps, the project's target | +29.0 / +65.7 ps |
| paths through the ECO's moved pins, setup SS / hold FF (report) | slack >= 0 | +315.4 / +36.5 ps |
| metal-only change | no cell added, removed, moved or resized; signal wiring on M1-M7 only | 0 cells changed, 29 nets rerouted (goal <= 60); M8, V8, M9 and the power shapes on M1-M7 unchanged; sign-off's `cells_added` reads 1, **open** (tool, see Status) |
| samples to the RF-DAC | 1 per clock | `FIGURE tx_samples_per_cycle 1.0000` |
| one update | <= 45,000 cycles | `FIGURE update_cycles 24609` (55%) |
| predistorter latency | <= 15 cycles | 13 cycles |
| starting utilization | 46% | 46.0% with the spare cells (final 50.8%) |
| outline | rectangle, fixed at RTL freeze; sign-off goal <= 31,578.5 um2 | 189.864 x 166.320 um (31,578 um2) |
| placed cells | about 52,000 (estimate) | 62,250 design cells and 426 spare cells, 54,456 synthesized at release 1.3 (54,277 for the patched RTL) |
| spare cells | the plan's mix and places, untouched but for the ECO's plan | 418 cells and 8 metal revision ties in place, 11 and one tie used as the plan says (`make eco-spares`) |
| spare reach, release 1.2's 32 cells | reported | nearest free fitting spare at most 28.7 um, mean 8.2 um away (`make spare-reach`) |
| signal layers / power layers | M1-M7 / M8-M9 | held by sign-off routing check |
| global-route overflow | 0 | 0 (release 1.3 and ECO) |
| SLVT share | <= 32% of cells | 7.0% |
| static IR drop, bump-fed, 2 mW per SRAM | <= 3% per rail | 0.79% VDD, 0.75% VSS |
| `core_clk` skew at SS (report) | <= 40 ps | 19.0 ps |
| port registers from the mean arrival at SS | <= 30 ps | 8.6 ps |
| clock-pin slew at TT | <= 60 ps | 26.5 ps |
| `axi_clk` insertion against `core_clk` at SS (report) | <= 25 ps | 8.6 ps |
| predistorter worst slack / routed wire (report) | reported apart | +11.9 ps / 51,158 um (rest +14.5 ps) |
| DRC, LVS, router violations | none | none |
| power at TT on the workload (block) | | 26.35 mW |
| coverage, lines / branches (patched RTL) | >= 90% | 97.9% / 94.7% |
| mutants, all / control (patched RTL) | >= 26 of 30 / >= 14 of 20 | 26 / 20, no survivor in the new logic over 12 draws |
| update results against release 1.0 | bit-identical | 12 of 12 cases, release 1.3 and 1.3.1 vectors (`make check-results check-results-eco`) |
| hand-off models against the block, port by port | no port optimistic | none optimistic (`make views-check`) |

## Status

Release 1.5's run (`make signoff` on a clean checkout of commit c71d7ba,
8 threads, 141 minutes) exited 0. It gave SIGNOFF PASS for release
1.3's layout, SIGNOFF OPEN for the ECO layout of release 1.3.1 (open only
on its `cells_added` tool row, which is now on the locked list), and
SIGNOFF PASS for the two-tap derivative, each with its record, and every
own check of the three layouts passed, the release digest and its doctored
copy included, as did the derivative's detector checks (unit bench,
mutants, alignment loop). CI (`.ci/run` on a clean checkout of commit
c71d7ba with an empty HOME) passed in 66 minutes beside the release run,
and in 23 minutes beside one sign-off on commit 5e3493d. Later commits
change documents and records.

Release 1.3.1 is not signed off at the ECO level. In the release run the
sign-off command gave SIGNOFF PASS for release 1.3's layout
(`signoff/titmouse_dpd.toml`, 29 checks) and SIGNOFF OPEN for the ECO
layout (`signoff/titmouse_dpd_eco.toml`, 29 checks passed, the record
among them), with one item open: the goal `cells_added`, which reads 1
where no cell was added and stands in `tb/pending` as a `tool:` row
(below). Every other goal of the ECO level passed (`cells_removed`,
`cells_resized` and `cells_moved` 0, `nets_rerouted` 29 of at most 60), as
did its frozen check (ports, pins, pin order, outline, base layers, clock
tree, and M8, V8 and M9 unchanged), equivalence with the patched RTL's
synthesis, the bench on the patched RTL and testbench, gate-level
simulation, DRC, LVS and IR drop. Every own check passed on both layouts:
layout report at SS and FF, overflow, SLVT share, utilization, four-state
reset simulation, scan shift through all 16 chains with the used spare
flop on its chain, and on the ECO layout the power shapes, components and
layers below M1 against release 1.3, the spares against the plan and the
paths through the moved pins, each with its doctored input failing, and
the views' checks. `make signoff` exited 0 in 50 minutes. CI (`.ci/run` on
a clean checkout with an empty HOME) passed on the same commit in 37
minutes, beside the release run. The change was specified and reviewed
(design review, section Review of release 1.3.1), with the RTL patch
written before its interface text.

Release 1.3 is rebuilt by `make final` from this commit (its layout is the
ECO's start), and signed off from its own commit ea9b4c5 by `make signoff`
(figures from 4c15a2c; with today's locked limits its sign-off passes,
SIGNOFF PASS in the release run of 1.3.1). Release 1.2 is rebuilt from its
commit 1723263 (figures from 26c810c): check it out, make `build/` an empty
folder and run `make signoff`, which builds release 1.1's layout and the
ECO of release 1.2 on it; at that commit `make final` alone rebuilds
release 1.1. Release 1.0 is rebuilt from its commit 339e33d (figures from
f3c52cd) in the same way.

What stays open or is weak:

- The sign-off's `cells_added` goal reads 1 for a change that adds no cell.
  The frozen check counts the metal revision tie-high cell of bit 0, which
  had no net before the change, as added: moving only that pin on release
  1.3's DEF gives 1, moving a spare gate's or a spare flop's input gives 0
  (run record, Sign-off of the ECO level). It stands in `tb/pending` as a
  `tool:` row, and `make eco-cells`, which compares every component's
  master, place and orientation, stands in.
- Firmware written for release 1.3 that sets IRQ_ENABLE[14] and clears
  STATUS with a fixed mask of 0x7F00 or 0x4000 leaves `irq` high after a
  dropped COMMIT (interface, Interrupt). An enable of its own needs a
  register that the change does not have.
- A CANCEL with COMMIT in the cycle of the engine's last write, with flags
  from an earlier cancel, is met at the top level only by the derivative's
  vectors (`MEM_TAPS` = 2). Release 1.3.1's vectors do not meet it, and its
  register unit bench does. The model now drops the COMMIT there, as the
  specification and the RTL do, and the vectors of releases 1.3 and 1.3.1
  regenerate bit-identical.
- Hold inside the block at FF has 9.0 ps. The input ports have their own
  20 ps target (run record [Hold target at the input ports](runs/port_hold.rst)), but internal
  paths have no room for what chip-level timing may lose. Setup at SS has
  19.2 ps.
- Global-route overflow sat within what the placer moves between
  settings at release 1.3 (2 gcell edges at a density of 0.55, 0 at 0.54, 1
  at 0.53).
- The block is larger than the customer's estimate of 52,000 placed cells,
  with the predistorter (about 18,400 cells) and the update engine (about
  18,800) above their plan (update engine section of the specification,
  Size and timing).
- Twelve predistorter sum-tree bits are zero only by partial-product
  correlation and are listed as repeated registers; removing them needs a
  squarer redesign. The engine's leakage comes mostly from its SLVT cells,
  and a Vt swap by slack was not tried.
- The spare reach report maps each gate of release 1.2's change to one kit
  cell of its family. This change took 10 gates where synthesis of the
  same RTL used 6 cells of wider kinds (run record, Spares against the
  plan).
- The nets that the ECO reads were found by signature matching, which the
  sign-off's equivalence check proves with `scan_en` at 0 only. No ATPG
  pattern was made for the new logic.
- Four mutants survive the sign-off's draw, as in release 1.1: one is proved
  equivalent by `make formal`, two are caught only by unit benches, and the
  saturation check of the imaginary part of P's off-diagonal entries stays
  open (verification plan, Coverage and mutants). The top-level interlock
  and cancel cases run at `MEM_TAPS` = 1 only; the register unit benches
  sweep 1 to 3.
- The timing models rest on the place-and-route tool's delay calculation,
  which differs from sign-off's by up to 15 ps on single cells. Through them
  no port reads better than the block on this layout, and `make views-check`
  must run on every new layout.
- The SRAM timing and power are estimates from a typical-only model, and the
  bump map behind the IR-drop figure is an assumption for the chip to
  confirm (integration notes).
- The sign-off `rtl` check rests 954 of 32,725 compare points on random
  cycles rather than proof, and the DRC deck ran on 65 of the die's 323
  windows, as its notes say.
- CI's equivalence proof of the placed netlist took 18 to 20 minutes of the
  37 and 33 minutes that CI took beside other runs, so its budget was raised
  to one hour (tools page).

## Two-tap derivative (release 1.5)

`titmouse_dpd_taps2` is release 1.3's frozen RTL with release 1.3.1's change
and its own patches: `taps2/rtl.patch` (`MEM_TAPS` = 2, the module's name,
REVISION 0x0105_0200) and, from release 1.5, `taps2/detector.patch`, the
delay detector. It is laid out by the same flow with its own settings
(`flow/taps2`) on its own outline, frozen at its first synthesis. Its bench
is the frozen testbench with `eco/tb.patch` and `taps2/tb.patch`, on
vectors that the model writes at two taps (`tests/cases/taps2`). The
specification's section Two-tap derivative plans it, the design review's
sections Review of the two-tap derivative and Review of the two-tap detector
give their findings, and the run records [Two-tap derivative](runs/taps2_derivative.rst)
and [Delay detector and second layout](runs/taps2_detector.rst) give the
runs. `make taps2-final` builds its layout into `build/taps2`, and `make
taps2-views` writes its views into `build/taps2/handoff`.

Release 1.4's detector missed its accuracy at two taps, because the fit
absorbs part of an alignment error through the second tap. Release 1.5's
detector correlates the error of the active coefficients collapsed onto the
main tap, the tap with the smallest delay, whose weights keep the loop's
gain, phase and compression but no delay, and it takes no step on an
invalid result (update engine section, Collapsed weights). It was specified,
modelled and reviewed before its RTL, and the review's nine findings are
fixed or answered. It costs 257 cells and no cycle.

| Convergence check (`make taps2-converge`, ten loops) | Release 1.4 | Release 1.5 |
|---|---|---|
| delays 0 and 1: walks over the last 16 updates / sweep | -6 to +20 steps / 199 of 200 (fail) | -2 to +2 linear, -5 to +5 compressing / 200 of 200 |
| delays 0 and 4 | -9 to +38 / 191 of 200 (fail) | -2 to +2, -5 to +5 / 200 of 200 |
| delays 0 and 15 | -18 to +31 / 182 of 200 (fail) | -2 to +2, -5 to +6 / 200 of 200 |
| the same with the step inverted (`--flip`) | | every walk and sweep fails, as it must |
| loops too weak for a valid fit (`--weak`) | every update steps | no step |

![Placed two-tap derivative](doc/layout_taps2.png)

The picture (`make doc/layout_taps2.png`) shows the derivative's placed
block as the one above: units, spare cells, SRAMs, pins and straps, with the
larger predistorter in its region, which reaches further south than in
release 1.4.

Figures come from `make signoff` on a clean checkout of commit c71d7ba (run
`release_1_5` in the [run table](runs/runs.csv)), and match the sign-off
record of the same layout (`runs/signoff.csv`).

| Target | Limit | Measured |
|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +27.1 ps (func, in `u_cfr`), +5.49 ns (shift) |
| hold at SS / TT / FF, 8 ps uncertainty | slack >= 0 | +10.3 / +10.1 / +6.0 ps |
| RF receive inputs: hold padding at SS / setup at SS / hold at FF (report) | padding <= 150 ps | 113.9 to 147.9 ps / +71.7 ps / +42.3 ps |
| port budgets by mode | met | met in `func` and `shift` (sign-off `slack`, `sdc`) |
| samples to the RF-DAC | 1 per clock | `FIGURE tx_samples_per_cycle 1.0000` |
| one update | <= 45,000 cycles | `FIGURE update_cycles 31786` (71%) |
| delay detector, walks at delays 0 and 1, 0 and 4, 0 and 15 | within 4 steps linear, 16 compressing | within 2 and 6 steps, 200 of 200 sweep points each |
| predistorter latency | <= 15 cycles | 13 cycles |
| starting utilization | 46% | 46.05% with the spare cells (final 51.0%) |
| outline | rectangle, fixed at its first synthesis; die area <= 39,789.1 um2 | 211.734 x 187.920 um (39,789 um2) |
| placed cells | about 52,000 (estimate, for two taps) | 91,318 design cells and 426 spare cells, 81,080 synthesized |
| signal layers / power layers | M1-M7 / M8-M9 | held by sign-off routing check |
| global-route overflow | 0 | 0 |
| SLVT share | <= 32% of cells | 8.0% |
| static IR drop, bump-fed, 2 mW per SRAM | <= 3% per rail | 0.44% VDD, 1.12% VSS |
| `core_clk` skew at SS (report) | <= 40 ps | 20.4 ps |
| predistorter worst slack / routed wire (report) | reported apart | +20.2 ps / 98,148 um (rest +20.4 ps, 447,624 um) |
| DRC, LVS, router violations | none | none |
| power at TT on the workload | | 30.96 mW |
| coverage, lines / branches | >= 90% | 98.2% / 95.5% |
| mutants, all / control | >= 26 of 30 / >= 14 of 20 | 26 / 20, and 11 of 11 of the detector's own |
| update results against the model at two taps | bit-identical | 14 scripts (`make check-results-taps2`) |
| release 1.3's layout rebuilt at this commit | unchanged | digest of components and connections equal (`make release-digest`) |

The derivative is signed off: SIGNOFF PASS at `titmouse_dpd_taps2` with
nothing pending, and every own check passed (layout report at SS and FF,
the RF receive inputs' window, overflow, SLVT share, utilization, floorplan
and scan targets, four-state reset simulation on RTL and both netlists,
scan shift through all 16 chains, the spare check and reach, the views'
checks, and the detector's unit bench, mutants and alignment loop).

What stays open or is weak for the derivative:

- Hold inside the block at FF is +6.0 ps, on scan-in paths of the update
  engine, against +8.8 ps in release 1.4. The hold repair that gave the RF
  receive inputs their window stops at its margin, and a second pass after
  global route restores part of it. Chip-level flat timing can read hold
  inside a block a few ps worse than the block alone.
- The RF receive inputs' padding, 147.9 ps at most, is just inside 150 ps.
- The port registers do not meet the specification's 20 um distance from
  their pins, and the port slacks stand for that rule (T2-4).
- The block is 76% above the customer's estimate of 52,000 placed cells,
  which they gave for two taps. The update engine's two lanes and the
  predistorter's two trees carry the growth.
- The detector at 0.5 rad of AM/PM still misses one sweep point in 100, as
  at one tap. The top-level vectors meet the main tap only at tap 0, so the
  unit bench alone tests the others. Sign-off's mutant draw took none of the
  detector's new logic, which the project's own draw of 11 mutants covers.
  The same four mutants survive as in release 1.4, caught only by `make
  formal` and the unit benches.
- The VSS drop is three times VDD's, because the assumed bump map leaves
  the south-east corner 60 to 75 um from the nearest VSS bump (run record,
  Static drop). Two interlock meetings of saturating updates moved by a
  cycle at two taps, as in release 1.4. The SRAM, bump map and
  SLVT-leakage limits of release 1.3.1 hold for the derivative too.
- CI runs the derivative's `lock,design,bench`, its update results, its
  update engine's unit bench with the alignment loop at delays 0 and 1, and
  `signoff run --early` on its synthesized netlist. CI does not place the
  derivative.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/titmouse_dpd.toml --only lock,design,bench,coverage,mutants`,
`signoff run signoff/titmouse_dpd_eco.toml --only lock,design,bench` on the
patched copies of the RTL and the testbench (`make eco-src`), the check of
every update result of both against release 1.0 (`make check-results
check-results-eco`), the unit benches (`make unit`) and the register unit
bench on the patched RTL (`make eco-unit`), the proofs that a surviving
mutant changes no port and that write data bit 15 holds still while a
core-side write is in flight (`make formal`), synthesis with the check that no register repeats
another (`make check-registers`), the layout flow through global placement
with its checks (no unconstrained endpoint, no constraint that matches
nothing, legal macros, every supply pin connected, every spare cell in place
with its ties, and that check failing on a doctored copy), the equivalence proof of
that netlist against the RTL, `signoff run --early` on the placed DEF, and the
floorplan and scan check (`scripts/check_floorplan.py`). For the two-tap
derivative it runs `signoff run signoff/titmouse_dpd_taps2.toml --only
lock,design,bench` on its patched copies (`make taps2-src`), the check of
its update results against the model (`make check-results-taps2`), its
update engine's unit bench on the patched RTL with the alignment loop at
delays 0 and 1 (`make taps2-unit`), its synthesis and `signoff run --early`
on that netlist.

`make signoff` builds release 1.3's layout from a clean checkout to GDS,
compares it with the digest recorded from release 1.3's build (`make
release-digest`, which also fails on a doctored copy), builds the metal-only
ECO on it (`make eco`) and the two-tap derivative (`make taps2-final`),
then runs the whole sign-off command on the three levels
(`signoff/titmouse_dpd.toml`, `signoff/titmouse_dpd_eco.toml` and
`signoff/titmouse_dpd_taps2.toml`) and the project's own checks on the
layouts (`make taps2-checks` for the derivative, with its detector's unit
bench, mutants and alignment loop at three pairs of tap delays) (four-state reset simulation, scan shift through every chain, SLVT
share, utilization, global-route overflow, port-register skew, the
predistorter's slack and wirelength apart from the rest, the spare cells,
and on the ECO layout the power shapes, components and layers below M1
against release 1.3, the spares against the plan and the paths through the
moved pins, `make eco-checks`), and the spare reach. `make views` writes the hand-off views into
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
| `eco/` | the metal-only ECO of release 1.3.1: RTL, testbench and unit-bench patches, the plan, vectors and make rules |
| `taps2/` | the two-tap derivative: RTL and testbench patches, design file and make rules (its flow settings are in `flow/taps2`) |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | run table and records |
