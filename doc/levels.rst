Levels of the block
===================

The repository builds the transmit chain as four macros from one frozen RTL.
``titmouse_dpd`` is release 1.3, the block at one memory tap.
``titmouse_dpd_eco`` is release 1.3.1, the same layout changed on the metal
layers alone. ``titmouse_dpd_taps2`` is the two-tap derivative of releases 1.4
and 1.5, and ``titmouse_dpd_fast`` is the 1.152 GHz speed grade of release
1.6. Each has its own sign-off level and its own status, which this page
gives with the run that measured it. The README holds the targets of all four
side by side, and the release notes say what each release changed.

Release run of release 1.6
--------------------------

Release 1.6's run (``make signoff`` on a clean checkout of commit 71106f4)
exited 0 in 91 minutes. It built the three layout sets side by side on 5
threads each (release 1.3 with its ECO and views, the derivative, the speed
grade), then ran three sign-offs side by side on 4 threads each with the
release's own checks, and the derivative's sign-off beside the other levels'
checks. It gave SIGNOFF PASS for release 1.3's layout (29 passed), SIGNOFF
OPEN for the ECO layout of release 1.3.1, open only on its ``cells_added``
tool row, tried again under signoff 1.6d, SIGNOFF PASS for the derivative
(29) and SIGNOFF PASS for the speed grade (29), each with its record.
Release 1.3's and the derivative's layouts equal their recorded digests, and
each doctored copy fails. Every own check of the four layouts passed: layout
reports at SS and FF, clock-pin slew at SS, TT and FF in both modes (each with
its doctored run), the RF receive window, overflow, SLVT share, utilization,
floorplan and scan, four-state reset on the RTL and both netlists, scan shift
through 16 chains, spares, the ECO checks, the views' checks, spare reach
(the shipped ECO layout at most 28.7 um, the derivative 20.4 um, the grade 23.8 um), the grade's
port registers, and the derivative's detector on its unit bench, its
mutants and its alignment loop. The speed grade's layout from this run
equals its kept layout, and its digest was recorded from it
(``runs/release_1_6_fast_layout.digest``). CI passed on commit f33707a in
24 minutes beside the run, and on ddec645 in 60 minutes alone, 36 of them in
the equivalence proof of the placed netlist, whose search time varies between
runs of the same netlist.

Release run of release 1.5
--------------------------

Release 1.5's run (``make signoff`` on a clean checkout of commit c71d7ba,
8 threads, 141 minutes) exited 0. It gave SIGNOFF PASS for release 1.3's
layout, SIGNOFF OPEN for the ECO layout of release 1.3.1 (open only on its
``cells_added`` tool row, which is now on the locked list) and SIGNOFF PASS
for the two-tap derivative, each with its record. Every own check of the
three layouts passed, the release digest and its doctored copy included, as
did the derivative's detector checks (unit bench, mutants, alignment loop).

CI (``.ci/run`` on a clean checkout of commit c71d7ba with an empty HOME)
passed in 66 minutes beside the release run, and in 23 minutes beside one
sign-off on commit 5e3493d. The commits after c71d7ba up to release 1.5's
notes (a321a7b) add documents, records and a drop-map script
(``scripts/drop_map.py``) that no make target runs.

Releases 1.3 and 1.3.1
----------------------

Release 1.3 is a new tape-out of the block at one memory tap, prepared for
fixes on the metal layers alone, and release 1.3.1 is that block after such
a fix, as a chip takes one after tape-out. The two share every cell, the outline, the pins, the clock
tree and the power grid, so most of their figures are the same.

Metal-only change
~~~~~~~~~~~~~~~~~

STATUS bit 15, COMMIT_DROPPED, tells firmware that the staged-bank interlock
dropped the COMMIT of a CONTROL write with CANCEL, which release 1.3
answered with OKAY alone. The bit raises the interrupt through SWAPPED's
enable, and REVISION reads 0x0103_0101. The change was built from 11 of
release 1.3's 418 spare cells and one metal revision tie, on 29 rerouted
signal nets, with every cell, the power grid and every layer below M1
unchanged.

The RTL of release 1.3 stays frozen. The change is the patch
``eco/rtl.patch``, its plan in the kit's cells ``eco/plan.tsv``, and the ECO
stage ``flow/eco.tcl`` on release 1.3's final database. The chip integration
receives the views that ``make views`` writes into ``build/handoff`` from the
ECO layout (GDS, LEF, netlist, SPEF, SS and FF Liberty of each mode, SDC as
signed off, and the list of spare cells with the used ones marked), as the
integration notes describe. The change was specified and reviewed (design
review, section Review of release 1.3.1), with the RTL patch written before
its interface text.

Figures
~~~~~~~

Figures come from ``make signoff`` on a clean checkout of commit 4ad415f (run
``release_1_3_1`` in ``runs/runs.csv``, recorded in the run record
"Metal-only ECO of release 1.3.1"), with ``MEM_TAPS`` = 1, and are those of
the ECO layout unless marked. Release 1.5's run of ``make signoff`` on a
clean checkout of commit c71d7ba (run ``release_1_5``) rebuilt both layouts
with every figure below unchanged, and release 1.3's final DEF equal to its
recorded digest. Figures that depend on the SRAMs rest on their typical-only
model and are estimates. Rows marked (report) come from the project's layout
report, which uses the flow's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Target
     - Limit
     - Measured
   * - clock ``core_clk`` / ``axi_clk``
     - 1.024 GHz / 512 MHz
     - met
   * - setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty
     - slack >= 0
     - +19.2 ps (func, as release 1.3), +5.49 ns (shift)
   * - hold at SS / TT / FF, 8 ps uncertainty
     - slack >= 0
     - +18.9 / +14.8 / +9.0 ps
   * - hold on input ports at FF / SS (report)
     - >= 20 ps, the project's target
     - +29.0 / +65.7 ps
   * - paths through the ECO's moved pins, setup SS / hold FF (report)
     - slack >= 0
     - +315.4 / +36.5 ps
   * - metal-only change
     - no cell added, removed, moved or resized, signal wiring on M1-M7 only
     - 0 cells changed, 29 nets rerouted (goal <= 60). M8, V8, M9 and the
       power shapes on M1-M7 unchanged. Sign-off's ``cells_added`` reads 1,
       **open** (tool, see Open items)
   * - samples to the RF-DAC
     - 1 per clock
     - ``FIGURE tx_samples_per_cycle 1.0000``
   * - one update
     - <= 45,000 cycles
     - ``FIGURE update_cycles 24609`` (55%)
   * - predistorter latency
     - <= 15 cycles
     - 13 cycles
   * - starting utilization
     - 46%
     - 46.0% with the spare cells (final 50.8%)
   * - outline
     - rectangle, fixed at RTL freeze, sign-off goal <= 31,578.5 um2
     - 189.864 x 166.320 um (31,578 um2)
   * - placed cells
     - about 52,000 (estimate)
     - 62,250 design cells and 426 spare cells, 54,456 synthesized at
       release 1.3 (54,277 for the patched RTL)
   * - spare cells
     - the plan's mix and places, untouched but for the ECO's plan
     - 418 cells and 8 metal revision ties in place, 11 and one tie used as
       the plan says (``make eco-spares``)
   * - spare reach, release 1.2's 32 cells
     - reported
     - nearest free fitting spare at most 28.7 um, mean 8.2 um away (``make
       spare-reach``)
   * - signal layers / power layers
     - M1-M7 / M8-M9
     - held by sign-off routing check
   * - global-route overflow
     - 0
     - 0 (release 1.3 and ECO)
   * - SLVT share
     - <= 32% of cells
     - 7.0%
   * - static IR drop, bump-fed, 2 mW per SRAM
     - <= 3% per rail
     - 0.79% VDD, 0.75% VSS
   * - ``core_clk`` skew at SS (report)
     - <= 40 ps
     - 19.0 ps
   * - port registers from the mean arrival at SS
     - <= 30 ps
     - 8.6 ps
   * - clock-pin slew at TT
     - <= 60 ps
     - 26.5 ps
   * - ``axi_clk`` insertion against ``core_clk`` at SS (report)
     - <= 25 ps
     - 8.6 ps
   * - predistorter worst slack / routed wire (report)
     - reported apart
     - +11.9 ps / 51,158 um (rest +14.5 ps)
   * - DRC, LVS, router violations
     - none
     - none
   * - power at TT on the workload (block)
     -
     - 26.35 mW
   * - coverage, lines / branches (patched RTL)
     - >= 90%
     - 97.9% / 94.7%
   * - mutants, all / control (patched RTL)
     - >= 26 of 30 / >= 14 of 20
     - 26 / 20, no survivor in the new logic over 12 draws
   * - update results against release 1.0
     - bit-identical
     - 12 of 12 cases, release 1.3 and 1.3.1 vectors (``make check-results
       check-results-eco``)
   * - hand-off models against the block, port by port
     - no port optimistic
     - none optimistic (``make views-check``)

Sign-off
~~~~~~~~

Release 1.3.1 is not signed off at the ECO level. In its release run (commit
4ad415f) the sign-off command gave SIGNOFF PASS for release 1.3's layout
(``signoff/titmouse_dpd.toml``, 29 checks) and SIGNOFF OPEN for the ECO
layout (``signoff/titmouse_dpd_eco.toml``, 29 checks passed, the record among
them), with one item open. The goal ``cells_added`` reads 1 where no cell
was added, and it stands in ``tb/pending`` as a ``tool:`` row (Open items,
below). Every other goal of the ECO level passed (``cells_removed``,
``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` 29 of at most 60),
as did its frozen check (ports, pins, pin order, outline, base layers, clock
tree, and M8, V8 and M9 unchanged), equivalence with the patched RTL's
synthesis, the bench on the patched RTL and testbench, gate-level
simulation, DRC, LVS and IR drop.

Every own check passed on both layouts. These are the layout report at SS
and FF, overflow, SLVT share, utilization, four-state reset simulation, and
scan shift through all 16 chains with the used spare flop on its chain. On
the ECO layout they add the power shapes, components and layers below M1
against release 1.3, the spares against the plan and the paths through the
moved pins, each with its doctored input failing, and the views' checks.
``make signoff`` exited 0 in 50 minutes. CI (``.ci/run`` on a clean checkout
with an empty HOME) passed on the same commit in 37 minutes, beside the
release run.

Release 1.5's run (commit c71d7ba) gave the same two verdicts, with the
``cells_added`` tool row now on the locked list.

Rebuilding release 1.3 and earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is rebuilt by ``make final`` from the current commit, since its
layout is the ECO's start. It is signed off from its own commit ea9b4c5 by
``make signoff``, with figures from 4c15a2c. With today's locked limits its
sign-off passes (SIGNOFF PASS in the release runs of 1.3.1 and 1.5).

Release 1.2 is rebuilt from its commit 1723263 (figures from 26c810c). Check
it out, make ``build/`` an empty folder and run ``make signoff``, which
builds release 1.1's layout and the ECO of release 1.2 on it. At that commit
``make final`` alone rebuilds release 1.1. Release 1.0 is rebuilt from its
commit 339e33d (figures from f3c52cd) in the same way.

Open items
~~~~~~~~~~

These stay open or are weak at release 1.3.1. The first four concern the
metal-only change, and the rest hold for release 1.3 as well.

- The sign-off's ``cells_added`` goal reads 1 for a change that adds no
  cell. The frozen check counts the metal revision tie-high cell of bit 0,
  which had no net before the change, as added. Moving only that pin on
  release 1.3's DEF gives 1, and moving a spare gate's or a spare flop's
  input gives 0 (run record "Metal-only ECO of release 1.3.1", section
  Sign-off of the ECO level). It stands in ``tb/pending`` as a ``tool:``
  row, and ``make eco-cells``, which compares every component's master,
  place and orientation, stands in for it.
- Firmware written for release 1.3 that sets IRQ_ENABLE[14] and clears
  STATUS with a fixed mask of 0x7F00 or 0x4000 leaves ``irq`` high after a
  dropped COMMIT (interface, section Interrupt). An enable of its own needs
  a register that the change does not have.
- A CANCEL with COMMIT in the cycle of the engine's last write, with flags
  from an earlier cancel, is met at the top level only by the derivative's
  vectors (``MEM_TAPS`` = 2). Release 1.3.1's vectors do not meet it, and
  its register unit bench does. The model now drops the COMMIT there, as the
  specification and the RTL do, and the vectors of releases 1.3 and 1.3.1
  regenerate bit-identical.
- The nets that the ECO reads were found by signature matching, which the
  sign-off's equivalence check proves with ``scan_en`` at 0 only. No ATPG
  pattern was made for the new logic. The spare reach report maps each
  gate of release 1.2's change to one kit cell of its family, while this
  change took 10 gates where synthesis of the same RTL used 6 cells of
  wider kinds (run record "Metal-only ECO of release 1.3.1", section Spares
  against the plan).
- Hold inside the block at FF has 9.0 ps. The input ports have their own
  20 ps target (run record "Hold target at the input ports"), but internal
  paths have no room for what chip-level timing may lose. Setup at SS has
  19.2 ps.
- Global-route overflow sat within what the placer moves between settings
  at release 1.3 (2 gcell edges at a density of 0.55, 0 at 0.54, 1 at 0.53).
- The block is larger than the customer's estimate of 52,000 placed cells,
  with the predistorter (about 18,400 cells) and the update engine (about
  18,800) above their plan (update engine section of the specification,
  Size and timing).
- Twelve predistorter sum-tree bits are zero only by partial-product
  correlation and are listed as repeated registers. Removing them needs a
  squarer redesign. The engine's leakage comes mostly from its SLVT cells,
  and a Vt swap by slack was not tried.
- Four mutants survive the sign-off's draw, as in release 1.1. One is
  proved equivalent by ``make formal``, two are caught only by unit benches,
  and the saturation check of the imaginary part of P's off-diagonal
  entries stays open (verification plan, Coverage and mutants). The
  top-level interlock and cancel cases run at ``MEM_TAPS`` = 1 only, and
  the register unit benches sweep 1 to 3.
- The timing models rest on the place-and-route tool's delay calculation,
  which differs from sign-off's by up to 15 ps on single cells. Through them
  no port reads better than the block on this layout, and ``make
  views-check`` must run on every new layout.
- The SRAM timing and power are estimates from a typical-only model, and
  the bump map behind the IR-drop figure is an assumption for the chip to
  confirm (integration notes).
- The sign-off ``rtl`` check rests 954 of 32,725 compare points on random
  cycles rather than proof, and the DRC deck ran on 65 of the die's 323
  windows, as its notes say.
- CI's equivalence proof of the placed netlist took 18 to 20 minutes of the
  37 and 33 minutes that CI took beside other runs, so its budget was raised
  to one hour (tools page).

Two-tap derivative titmouse_dpd_taps2 (release 1.5)
---------------------------------------------------

``titmouse_dpd_taps2`` is the same block with the two memory taps that the
customer planned (``MEM_TAPS`` = 2), on an outline of its own, with the same
ports, clocks and modes. Release 1.4 added it as a second macro beside
``titmouse_dpd``, and release 1.5 gives it a delay detector that holds its
accuracy at two taps and lays it out again.

It is release 1.3's frozen RTL with release 1.3.1's change and its own
patches, ``taps2/rtl.patch`` (``MEM_TAPS`` = 2, the module's name, REVISION
0x0105_0200) and, from release 1.5, ``taps2/detector.patch``, the delay
detector. It is laid out by the same flow with its own settings
(``flow/taps2``) on its own outline, frozen at its first synthesis. Its bench
is the frozen testbench with ``eco/tb.patch`` and ``taps2/tb.patch``, on
vectors that the model writes at two taps (``tests/cases/taps2``). ``make
taps2-final`` builds its layout into ``build/taps2``, and ``make
taps2-views`` writes its views into ``build/taps2/handoff``.

The specification's section Two-tap derivative plans it, and the design
review's sections Review of the two-tap derivative and Review of the two-tap
detector give their findings. The run records "Two-tap derivative
titmouse_dpd_taps2" and "Delay detector and second layout of the two-tap
derivative (release 1.5)" give the runs.

Delay detector
~~~~~~~~~~~~~~

Release 1.4's detector missed its accuracy at two taps, because the fit
absorbs part of an alignment error through the second tap. Release 1.5's
detector correlates the error of the active coefficients collapsed onto the
main tap, the tap with the smallest delay, whose weights keep the loop's
gain, phase and compression but no delay. It takes no step on an invalid
result (update engine section, Collapsed weights). It was specified,
modelled and reviewed before its RTL, and the review's nine findings are
fixed or answered. It costs 257 cells and no cycle.

.. list-table::
   :header-rows: 1

   * - Convergence check (``make taps2-converge``, ten loops)
     - Release 1.4
     - Release 1.5
   * - delays 0 and 1, walks over the last 16 updates / sweep
     - -6 to +20 steps / 199 of 200 (fail)
     - -2 to +2 linear, -5 to +5 compressing / 200 of 200
   * - delays 0 and 4
     - -9 to +38 / 191 of 200 (fail)
     - -2 to +2, -5 to +5 / 200 of 200
   * - delays 0 and 15
     - -18 to +31 / 182 of 200 (fail)
     - -2 to +2, -5 to +6 / 200 of 200
   * - the same with the step inverted (``--flip``)
     -
     - every walk and sweep fails, as it must
   * - loops too weak for a valid fit (``--weak``)
     - every update steps
     - no step

Layout
~~~~~~

.. image:: layout_taps2.png
   :alt: Placed two-tap derivative

The picture (``make doc/layout_taps2.png``) shows the derivative's placed
block in the same way as the README's picture of ``titmouse_dpd``, with its
units, spare cells, SRAMs, pins and straps. The larger predistorter sits in
its region, which reaches further south than in release 1.4.

Figures
~~~~~~~

Figures come from ``make signoff`` on a clean checkout of commit c71d7ba
(run ``release_1_5`` in ``runs/runs.csv``), and match the sign-off record of
the same layout (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Target
     - Limit
     - Measured
   * - setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty
     - slack >= 0
     - +27.1 ps (func, in ``u_cfr``), +5.49 ns (shift)
   * - hold at SS / TT / FF, 8 ps uncertainty
     - slack >= 0
     - +10.3 / +10.1 / +6.0 ps
   * - RF receive inputs, hold padding at SS / setup at SS / hold at FF
       (report)
     - padding <= 150 ps
     - 113.9 to 147.9 ps / +71.7 ps / +42.3 ps
   * - port budgets by mode
     - met
     - met in ``func`` and ``shift`` (sign-off ``slack``, ``sdc``)
   * - samples to the RF-DAC
     - 1 per clock
     - ``FIGURE tx_samples_per_cycle 1.0000``
   * - one update
     - <= 45,000 cycles
     - ``FIGURE update_cycles 31786`` (71%)
   * - delay detector, walks at delays 0 and 1, 0 and 4, 0 and 15
     - within 4 steps linear, 16 compressing
     - within 2 and 6 steps, 200 of 200 sweep points each
   * - predistorter latency
     - <= 15 cycles
     - 13 cycles
   * - starting utilization
     - 46%
     - 46.05% with the spare cells (final 51.0%)
   * - outline
     - rectangle, fixed at its first synthesis, die area <= 39,789.1 um2
     - 211.734 x 187.920 um (39,789 um2)
   * - placed cells
     - about 52,000 (estimate, for two taps)
     - 91,318 design cells and 426 spare cells, 81,080 synthesized
   * - signal layers / power layers
     - M1-M7 / M8-M9
     - held by sign-off routing check
   * - global-route overflow
     - 0
     - 0
   * - SLVT share
     - <= 32% of cells
     - 8.0%
   * - static IR drop, bump-fed, 2 mW per SRAM
     - <= 3% per rail
     - 0.44% VDD, 1.12% VSS
   * - ``core_clk`` skew at SS (report)
     - <= 40 ps
     - 20.4 ps
   * - predistorter worst slack / routed wire (report)
     - reported apart
     - +20.2 ps / 98,148 um (rest +20.4 ps, 447,624 um)
   * - DRC, LVS, router violations
     - none
     - none
   * - power at TT on the workload
     -
     - 30.96 mW
   * - coverage, lines / branches
     - >= 90%
     - 98.2% / 95.5%
   * - mutants, all / control
     - >= 26 of 30 / >= 14 of 20
     - 26 / 20, and 11 of 11 of the detector's own
   * - update results against the model at two taps
     - bit-identical
     - 14 scripts (``make check-results-taps2``)
   * - release 1.3's layout rebuilt at this commit
     - unchanged
     - digest of components and connections equal (``make release-digest``)

Sign-off
~~~~~~~~

The derivative is signed off, with SIGNOFF PASS at ``titmouse_dpd_taps2``
and nothing pending. Every own check passed: the layout report at SS and FF,
the RF receive inputs' window, overflow, SLVT share, utilization, floorplan
and scan targets, four-state reset simulation on RTL and both netlists, scan
shift through all 16 chains, the spare check and reach, the views' checks,
and the detector's unit bench, mutants and alignment loop.

Open items
~~~~~~~~~~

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
  The same four mutants survive as in release 1.4, caught only by ``make
  formal`` and the unit benches.
- The VSS drop is three times VDD's, because the assumed bump map leaves
  the south-east corner 60 to 75 um from the nearest VSS bump (run record
  "Delay detector and second layout of the two-tap derivative (release
  1.5)", section Static drop).
- Two interlock meetings of saturating updates moved by a cycle at two
  taps, as in release 1.4.
- The SRAM, bump map and SLVT-leakage limits of release 1.3.1 hold for the
  derivative too.
- CI runs the derivative's ``lock,design,bench``, its update results, its
  update engine's unit bench with the alignment loop at delays 0 and 1, and
  ``signoff run --early`` on its synthesized netlist. CI does not place the
  derivative.

Speed grade titmouse_dpd_fast (release 1.6)
-------------------------------------------

``titmouse_dpd_fast`` is release 1.3.1's block at ``MEM_TAPS`` = 1, closed at
1.152 GHz (36 times the 32 MHz reference) with ``axi_clk`` at 576 MHz, on an
outline of its own. Its RTL is release 1.3's frozen RTL with release 1.3.1's
change and ``fast/rtl.patch``, which names the module and sets REVISION to
0x0106_0100. Nothing else changes, since a measurement of release 1.3.1's
netlist at the grade's clocks found no path that needs a register stage. It
has its own constraints (``constraints/fast``), settings (``flow/fast``) and
frozen outline, and its bench is the frozen testbench with ``eco/tb.patch``
and ``fast/tb.patch`` on release 1.3.1's vectors with the new REVISION
(``tests/cases/fast``). ``make fast-final`` builds its layout into
``build/fast`` and ``make fast-views`` writes its views into
``build/fast/handoff``.

The specification's section Speed grade plans it, the design review's section
Review of the 1.152 GHz grade reviews the plan, and the run record "Speed
grade titmouse_dpd_fast at 1.152 GHz" gives the measurement and the three
layouts.

.. image:: layout_fast.png

The picture shows the grade's placed block (``make doc/layout_fast.png``),
drawn as the README's.

Figures
~~~~~~~

Figures from the grade's sign-off with ``--record`` on its kept layout
(commit 3cebdf1, run ``fast_record_1``), and from the layout checks on the
same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
   * - ``core_clk`` / ``axi_clk``
     - 1.152 GHz / 576 MHz
     - met
   * - setup at SS / hold at FF
     - slack >= 0
     - +21.0 ps (``rf_rx_data[22]``) / +9.0 ps
   * - samples to the RF-DAC
     - 1 per clock
     - 1.0000
   * - one update
     - <= 45,000 cycles
     - 24,609
   * - predistorter latency
     - <= 15 cycles
     - 13
   * - outline
     - 46% at freeze
     - 189.378 x 168.480 um, 46.0% (50.6% final)
   * - placed cells, beside 426 spare cells
     - about 52,000 (estimate)
     - 62,738
   * - SLVT share
     - <= 32%
     - 8.5%
   * - global-route overflow
     - 0
     - 0
   * - static IR drop, VDD / VSS, 2.25 mW per SRAM
     - <= 3% per rail
     - 0.89% / 0.80%
   * - power at TT on the workload
     - none
     - 29.57 mW
   * - clock-pin slew at TT (sign-off) / at SS (own check)
     - <= 60 ps
     - 25.6 ps / 39.7 ps
   * - ``core_clk`` skew at SS (report)
     - <= 40 ps
     - 21.5 ps
   * - predistorter worst slack / routed wire (report)
     - none
     - +19.4 ps / 53,441 um
   * - RF receive padding at SS, setup at SS (report)
     - none
     - 61 to 147 ps, at least +19.4 ps
   * - port registers from their pins
     - <= 100 um
     - inputs 4 to 90 um, outputs 40 to 95 um
   * - coverage, lines / branches
     - >= 90%
     - 97.9% / 94.7%
   * - mutants caught, all / control
     - >= 85% / >= 70%
     - 26 of 30 / 20 of 20
   * - DRC, LVS, router violations
     - none
     - none

Sign-off
~~~~~~~~

SIGNOFF PASS, 28 checks passed, nothing pending, with the record written to
``runs/signoff.csv``. The run of the kept layout took 17 minutes on 8
threads. Every own check of the layout passed (run record, Sign-off).

Open items
~~~~~~~~~~

- Hold inside the block at FF is +9.0 ps, under the flow's 10 ps margin:
  the second hold pass after global route pads to 14 ps and detailed routing
  takes it back.
- ``rf_rx_data[22]`` and ``rf_rx_data[23]`` carry one hold buffer more than
  their target (49 ps of hold at FF), and they set the block's worst setup.
- The flow times ``scan_en`` at the functional period, which costs buffers
  but no path.
- The grade has 62,738 placed cells, 21% above the customer's estimate of
  52,000.
- The grade's outline is not yet a locked die-area goal. Its release
  layout is guarded by a digest from release 1.6's run (``make
  fast-release-digest``).
