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
capture. Firmware controls the block over AXI4-Lite.

![Placed block](doc/layout.png)

The picture shows the placed block (`make doc/layout.png`): the units by
colour, the SRAM row along the north edge, the pins, and the M5 and M6
straps, which are twice as dense over the predistorter's region and the SRAM
row.

## Targets and results

Figures come from `make signoff` on a clean checkout of commit 2596a74
(run `release_check` in [runs/runs.csv](runs/runs.csv), recorded in
[runs/full_signoff.rst](runs/full_signoff.rst)), RTL of commit 0920232 with
`MEM_TAPS` = 1. The layout is the same as that of the earlier passing run at
b719ada. Figures that depend on the SRAMs rest on their typical-only model and
are estimates.

| Target | Limit | Measured |
|---|---|---|
| clock `core_clk` / `axi_clk` | 1.024 GHz / 512 MHz | met |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +24.5 ps (func), +5.56 ns (shift) |
| hold at SS / TT / FF, 8 ps uncertainty | slack >= 0 | +17.8 / +11.0 / +4.6 ps |
| samples to the RF-DAC | 1 per clock | `FIGURE tx_samples_per_cycle 1.0000` |
| one update | <= 45,000 cycles | `FIGURE update_cycles 20512` |
| predistorter latency | <= 15 cycles | 13 cycles |
| starting utilization | 46% | 46.0% (final 50.7%) |
| outline | rectangle, fixed at RTL freeze | 200.448 x 177.120 um |
| placed cells | about 52,000 (estimate) | 70,199 placed, 75,713 final (see Status) |
| signal layers / power layers | M1-M7 / M8-M9 | held by sign-off routing check |
| global-route overflow at the starting utilization | 0 | 0 |
| SLVT share | <= 32% of cells | 11.4% |
| static IR drop, bump-fed | <= 3% per rail | 0.73% VDD, 0.45% VSS |
| `core_clk` skew at SS | <= 40 ps | 18.7 ps |
| port registers from the mean arrival at SS | <= 30 ps | 8.6 ps |
| clock-pin slew at TT | <= 60 ps | 25.8 ps |
| `axi_clk` insertion against `core_clk` at SS | <= 25 ps | 5.8 ps |
| predistorter worst slack / routed wire | reported apart | +24.2 ps / 58,430 um (rest 347,795 um) |
| DRC, LVS, router violations | none | none |
| power at TT on the workload | | 27.4 mW |
| coverage, lines / branches | >= 90% | 98.2% / 94.9% |
| mutants, all / control | >= 26 of 30 / >= 14 of 20 | 26 / 20 |


## Status

The block is signed off: the whole sign-off command gave SIGNOFF PASS (29
checks passed, none open) on the layout of that run, and the project's own checks
passed on the same layout (four-state reset simulation, scan shift through all
16 chains, SLVT share, utilization, overflow, port-register skew and the
predistorter's figures). `signoff/pending` is empty. The RTL was frozen at
commit 0920232, with the outline in `flow/outline.mk`. Since then the only
RTL change removes 162 register bits that no output depended on
([runs/dead_register_bits.rst](runs/dead_register_bits.rst)). That RTL is
proved equal to the netlist of the old RTL and placed, but not yet routed or
signed off.

What stays open or is weak:

- The block is larger than the customer's estimate of 52,000 placed cells:
  70,199 placed at one memory tap, 86,601 at two. One tap was chosen as the
  count nearest 52,000 with the update bound met, and the specification's
  size table is corrected (section Size and the memory-tap count).
- The layout has changed since that run. The flow now pads the input-port
  paths for hold 20 ps beyond the rest of the block, and holds the
  predistorter in the rectangle of the denser power straps
  ([runs/port_hold.rst](runs/port_hold.rst),
  [runs/predistorter_region.rst](runs/predistorter_region.rst)). On the new
  layout only sign-off's slack, electrical, power and IR checks have run:
  hold at FF is +25.2 ps on input ports, +46.8 ps on outputs and +9.0 ps
  inside, setup at SS +18.9 ps, static drop 0.35% (VDD) and 0.79% (VSS). The
  layout checks, the proof of the placed netlist, the scan shift and the
  four-state run of the final netlist pass. The whole sign-off must run again.
- Internal hold at FF has 9 ps of slack. Chip-level timing has read hold 4 to
  6 ps worse than a block alone, which only the port paths now allow for.
- The RF receive inputs carry that hold padding and set the setup WNS at SS.
- The update engine's delay detector was changed after the signed-off run,
  for the review's finding on delay steering, and the layout and sign-off
  figures above predate it (update takes 20,513 cycles with it). It holds
  the alignment within 16 steps of 1/64 sample on compressing loops at any
  phase turn, but only at one memory tap, and its first steps after reset
  are random on a loop that turns the phase (update engine section of the
  specification).
- Five mutants survive, each argued in the verification plan, so with the
  delay detector the mutant check catches 25 of 30 over all modules against
  its bar of 26. 162 register bits that the RTL reads to no effect are
  dropped by synthesis (freed in the equivalence proof).
- Through the hand-off models the chip reads no port better than the block
  (run record handoff_views). The models rest on the place-and-route tool's
  delay calculation, which differs from sign-off's by up to 15 ps on single
  cells, so `make views-check` must be run on every new layout.
- The paired equivalence proof of the synthesized netlist takes about 7.5
  minutes on 4 threads against its budget of 10, and ran out of it once on a
  loaded machine.
- The SRAM timing and power are estimates from a typical-only model, and the
  bump map behind the IR-drop figure is an assumption for the chip to
  confirm (integration notes).
- The sign-off `rtl` check rests 1,356 of 37,645 compare points on random
  cycles rather than proof, and the DRC deck ran on 76 of the die's 378
  windows, as its notes say.


## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/titmouse_dpd.toml --only lock,design,bench,coverage,mutants`,
the unit benches (`make unit`), the proof that a surviving mutant changes no
port (`make formal`), synthesis and the layout flow through global placement
with its checks (no unconstrained endpoint, no constraint that matches
nothing, legal macros, every supply pin connected), the equivalence proof of
that netlist against the RTL, `signoff run --early` on the placed DEF, and the
floorplan and scan check (`scripts/check_floorplan.py`).

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
whole sign-off command and the project's own checks (four-state reset
simulation, scan shift through every chain, SLVT share, utilization,
global-route overflow, port-register skew, and the predistorter's slack and
wirelength apart from the rest). `make views` writes the hand-off views into
`build/handoff`, and `make views-check` (also part of `make signoff`) times
them in a small chip-level top against the block's own timing, port by port,
and checks the abstract against the GDS and the netlist.

The project needs these installed tools:

- `signoff`, the sign-off command (only its SIGNOFF PASS counts as signed off),
- the team's synthesis, place-and-route, simulation and equivalence tools,
  listed with their versions and the steps they run in [tools/README.rst](tools/README.rst),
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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | run table and records |
