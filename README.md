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

This is release 1.0 (see the [release notes](doc/release.rst)). The chip
integration receives the views that `make views` writes into `build/handoff`
(GDS, LEF, netlist, SPEF, SS and FF Liberty of each mode, SDC as signed off),
described in the [integration notes](doc/integration.rst).

![Placed block](doc/layout.png)

The picture shows the placed block (`make doc/layout.png`): the units by
colour, the SRAM row along the north edge, the pins by side, and the M5 and
M6 straps, which are twice as dense over the predistorter's region and the
SRAM row. A placement region holds the predistorter under those straps.

## Targets and results

Figures come from `make signoff` on a clean checkout of commit
f3c52cd (run `release_1_0` in the [run table](runs/runs.csv), recorded
in the run record [Release 1.0](runs/release_1_0.rst)), with `MEM_TAPS` = 1. Later
commits change only documents, records and the wall budget of the
equivalence proofs, which `make signoff` does not run. Figures that depend on the SRAMs
rest on their typical-only model and are estimates. Rows marked (report) come
from the project's layout report, which uses the flow's own extraction.

| Target | Limit | Measured |
|---|---|---|
| clock `core_clk` / `axi_clk` | 1.024 GHz / 512 MHz | met |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +19.6 ps (func), +5.49 ns (shift) |
| hold at SS / TT / FF, 8 ps uncertainty | slack >= 0 | +24.4 / +15.3 / +9.3 ps |
| hold on input ports at FF / SS (report) | >= 20 ps, the project's target | +21.2 / +55.1 ps |
| samples to the RF-DAC | 1 per clock | `FIGURE tx_samples_per_cycle 1.0000` |
| one update | <= 45,000 cycles | `FIGURE update_cycles 20513` |
| predistorter latency | <= 15 cycles | 13 cycles |
| starting utilization | 46% | 46.0% (final 51.1%) |
| outline | rectangle, fixed at RTL freeze, die area <= 35,503.4 um2 | 200.448 x 177.120 um (35,503 um2) |
| placed cells | about 52,000 (estimate) | 71,249 placed, 75,938 final (see Status) |
| signal layers / power layers | M1-M7 / M8-M9 | held by sign-off routing check |
| global-route overflow at the starting utilization | 0 | 0 |
| SLVT share | <= 32% of cells | 7.5% |
| static IR drop, bump-fed | <= 3% per rail | 0.41% VDD, 0.83% VSS |
| `core_clk` skew at SS (report) | <= 40 ps | 15.6 ps |
| port registers from the mean arrival at SS | <= 30 ps | 6.5 ps |
| clock-pin slew at TT | <= 60 ps | 30.9 ps |
| `axi_clk` insertion against `core_clk` at SS (report) | <= 25 ps | 11.4 ps |
| predistorter worst slack / routed wire (report) | reported apart | +20.3 ps / 61,262 um (rest 361,845 um) |
| DRC, LVS, router violations | none | none |
| power at TT on the workload | | 27.15 mW |
| coverage, lines / branches | >= 90% | 98.1% / 94.4% |
| mutants, all / control | >= 26 of 30 / >= 14 of 20 | 26 / 20 |
| hand-off models against the block, port by port | no port optimistic | none optimistic (`make views-check`) |

## Status

Release 1.0 is signed off: the whole sign-off command gave SIGNOFF PASS (29
checks passed, none open, five with nothing to judge) on the layout of the
release run, and the project's own checks passed on the same layout (layout
report at SS and FF, overflow, SLVT share, utilization, the views' chip-side
timing and abstract checks, four-state reset simulation and scan shift
through all 16 chains). `signoff/pending` does not exist, because nothing is
pending. The RTL was frozen at commit 0920232 and changed after that only for
the review of the first sign-off (design review, section Review after the
first sign-off): the delay detector, the capture cancel and the removal of
the register bits that nothing read. The outline in `flow/outline.mk` did
not change.

What stays open or is weak:

- The block is larger than the customer's estimate of 52,000 placed cells:
  71,249 placed at one memory tap, because the update engine (about 32,000
  cells) and the predistorter (about 18,800) are far above their plan. One
  tap was chosen as the count nearest 52,000 with the update bound met, and
  the specification's size table is corrected (section Size and the
  memory-tap count).
- Hold inside the block at FF has 9.3 ps. The input ports have their own
  20 ps target (run record [Hold target at the input ports](runs/port_hold.rst)), but internal
  paths have no room for what chip-level timing may lose.
- The RF receive inputs carry that hold padding and set the setup WNS at SS.
- The delay detector holds the alignment within 16 steps of 1/64 sample on a
  compressing loop at any phase turn, but only at one memory tap, and its
  first steps from the identity coefficients are random on a loop that turns
  the phase (update engine section of the specification, Delay detector).
- Four mutants survive the sign-off's draw: one is proved equivalent by
  `make formal`, two are caught only by unit benches, and the gain
  saturation of `upd_cmac` lane 1 stays open, since no legal setting
  reaches it (verification plan, Coverage and mutants).
- The timing models rest on the place-and-route tool's delay calculation,
  which differs from sign-off's by up to 15 ps on single cells. Through them
  no port reads better than the block on this layout
  (run record [Hand-off views, checked as the chip uses them](runs/handoff_views.rst)), and `make views-check`
  must run on every new layout.
- The SRAM timing and power are estimates from a typical-only model, and the
  bump map behind the IR-drop figure is an assumption for the chip to
  confirm (integration notes).
- The sign-off `rtl` check rests 1,378 of 12,490 registers on random cycles
  rather than proof, and the DRC deck ran on 76 of the die's 378 windows, as
  its notes say.
- The paired equivalence proofs take 7 to 8 minutes each on 8 threads, and
  their wall budget is 30 minutes.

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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | run table and records |
