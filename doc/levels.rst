Levels of the block
===================

The repository builds the transmit chain as three macros from one frozen RTL,
release 1.3's, which each level changes only through patches.
``titmouse_dpd`` is the block at one memory tap, with release 1.3.1's
COMMIT_DROPPED and release 1.7's P update. ``titmouse_dpd_taps2`` is the
two-tap derivative, and ``titmouse_dpd_fast`` the 1.152 GHz speed grade of
``titmouse_dpd``. Each has its own sign-off level and its own status, which
this page gives with the run that measured it. The README holds the targets
of all three side by side, and the release notes say what each release
changed.

Release run of release 1.7
--------------------------

Release 1.7's run (``make signoff`` on a clean checkout of commit 437eca4)
exited 0 in 90 minutes, with at most 12.8 GB in one process. It built the
three layout sets side by side on 5 threads each, each layout equal to the
digest recorded from release 1.7's build (each doctored copy fails), then
ran the sign-offs of ``titmouse_dpd`` and the grade side by side on 4
threads each with the release's own checks, and the derivative's beside the
other levels' checks. It gave SIGNOFF PASS at ``titmouse_dpd``,
``titmouse_dpd_taps2`` and ``titmouse_dpd_fast``, 29 checks passed each, the
record among them. Every own check passed: layout reports at SS and FF,
clock-pin slew at SS, TT and FF in both modes (each with its doctored run),
the RF receive window, overflow, SLVT share, utilization, floorplan and
scan, four-state reset on the patched RTL and both netlists, scan shift
through 16 chains, spares, the views' checks, spare reach, the grade's port
registers, and the derivative's detector on its unit bench, its mutants and
its alignment loop. CI (``.ci/run`` on a clean checkout of the same commit
with an empty HOME) passed in 21 minutes beside the run. A second run on a
clean checkout of commit 3e1b26e, on another machine of the same kind,
exited 0 in 98 minutes with the same digests and sign-off figures, and CI
passed on that commit in 62 minutes beside it (run record, Second release
run).

``titmouse_dpd`` (release 1.7)
------------------------------

``titmouse_dpd`` is release 1.3's frozen RTL with two patches.
``eco/rtl.patch`` is release 1.3.1's change (STATUS bit 15, COMMIT_DROPPED,
interface section Dropped commits), which release 1.3.1 made on release
1.3's layout from spare cells. ``release/rtl.patch`` corrects the update
engine's P update and makes REVISION read 0x0107_0100. ``make src`` writes
the patched copy into ``build/src``, and ``make final`` lays it out on
release 1.3's frozen outline with release 1.3's flow and settings, spare
cells and metal revision ties included. The bench is the frozen testbench on
``tests/cases/top``. ``make views`` writes the hand-off views from this
layout into ``build/handoff``.

Figures
~~~~~~~

Figures come from the sign-off record of the layout (``signoff run
--record``, run ``release_1_7_record`` in ``runs/runs.csv``) and from the
layout checks of release 1.7's run, which rebuilt the same layout (equal
digest) from a clean checkout. Figures that depend on the SRAMs rest on their typical-only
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
     - +27.6 ps (func, in ``u_upd.u_recip``), +5.51 ns (shift)
   * - hold at SS / TT / FF, 8 ps uncertainty
     - slack >= 0
     - +24.4 / +15.1 / +8.8 ps
   * - hold on input ports at FF / SS (report)
     - >= 20 ps, the project's target
     - +23.1 / +52.4 ps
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
     - 46.0% with the spare cells (final 50.6%)
   * - outline
     - rectangle, fixed at RTL freeze, sign-off goal <= 31,578.5 um2
     - 189.864 x 166.320 um (31,578 um2)
   * - placed cells
     - about 52,000 (estimate)
     - 61,812 design cells and 426 spare cells, 55,099 synthesized
   * - spare cells
     - the plan's mix and places
     - 418 cells and 8 metal revision ties in 23 clusters, all free (``make check-spares-final``)
   * - spare reach, release 1.2's 32 cells
     - reported
     - nearest free fitting spare at most 16.3 um, mean 5.6 um away (``make spare-reach``)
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
     - 0.75% VDD, 0.73% VSS
   * - ``core_clk`` skew at SS
     - <= 40 ps
     - 20.2 ps
   * - port registers from the mean arrival at SS
     - <= 48.8 ps (5% of the period)
     - 8.7 ps
   * - clock-pin slew at TT (sign-off) / at SS (own check)
     - <= 60 ps
     - 35.6 ps / 46.4 ps
   * - ``axi_clk`` insertion against ``core_clk`` at SS (report)
     - <= 25 ps
     - 15.4 ps
   * - predistorter worst slack / routed wire (report)
     - reported apart
     - +39.3 ps / 52,463 um (rest +18.1 ps, 271,712 um)
   * - DRC, LVS, router violations
     - none
     - none
   * - power at TT on the workload (block)
     - 
     - 25.90 mW (leakage 0.60 mW)
   * - coverage, lines / branches
     - >= 90%
     - 97.9% / 94.7%
   * - mutants, all / control
     - >= 26 of 30 / >= 14 of 20
     - 26 / 20, the same four survivors as release 1.1
   * - update results against release 1.0
     - bit-identical
     - 12 of 12 cases (``make check-results``)
   * - hand-off models against the block, port by port
     - no port optimistic
     - none optimistic, both modes at SS and FF (``make views-check``)

Sign-off
~~~~~~~~

``titmouse_dpd`` is signed off, with SIGNOFF PASS at
``signoff/titmouse_dpd.toml`` (29 checks passed, the record among them) and
nothing pending. Every own check passed on its layout (Release run of
release 1.7, above).

Open items
~~~~~~~~~~

- Hold inside the block at FF has +8.8 ps, on a spare flop's scan path,
  under the flow's 10 ps margin. The input ports keep their own 20 ps
  target (+23.1 ps), but internal paths have no room for what chip-level
  timing may lose.
- No top-level script that release 1.0 also ran meets an update on which
  the two recursions of P round differently, so ``make check-results``
  cannot see the correction. The interlock script (two STAGED_COEF reads)
  and the update engine's ``p_update`` cases do, and both fail on the old
  lane. The bench's list of runs is frozen with the testbench.
- Firmware written for release 1.3 that sets IRQ_ENABLE[14] and clears
  STATUS with a fixed mask of 0x7F00 or 0x4000 leaves ``irq`` high after a
  dropped COMMIT (interface, section Interrupt), as in release 1.3.1.
- The block is larger than the customer's estimate of 52,000 placed cells,
  with the predistorter (about 18,400 cells) and the update engine (about
  19,500) above their plan (update engine section of the specification,
  Size and timing).
- Twelve predistorter sum-tree bits are zero only by partial-product
  correlation and are listed as repeated registers. Removing them needs a
  squarer redesign.
- Four mutants survive the sign-off's draw, as in release 1.1. One is
  proved equivalent by ``make formal``, two are caught only by unit benches,
  and the saturation check of the imaginary part of P's off-diagonal
  entries stays open (verification plan, Coverage and mutants). The
  top-level interlock and cancel cases run at ``MEM_TAPS`` = 1 only, and
  the register unit benches sweep 1 to 3.
- The timing models rest on the place-and-route tool's delay calculation,
  which differs from sign-off's by up to 15 ps on single cells, and ``make
  views-check`` must run on every new layout.
- The SRAM timing and power are estimates from a typical-only model, and
  the bump map behind the IR-drop figure is an assumption for the chip to
  confirm (integration notes).
- The sign-off ``rtl`` check rests part of its compare points on random
  cycles rather than proof, and the DRC deck runs on 65 of the die's 323
  windows, as its notes say.

Two-tap derivative ``titmouse_dpd_taps2`` (release 1.7)
-------------------------------------------------------

``titmouse_dpd_taps2`` is the same block with the two memory taps that the
customer planned (``MEM_TAPS`` = 2), on an outline of its own, with the same
ports, clocks and modes. Release 1.4 added it, release 1.5 gave it a delay
detector that holds its accuracy at two taps, and release 1.7 lays it out
again with the corrected P update.

Its sources are release 1.3's frozen RTL with ``eco/rtl.patch``,
``release/rtl.patch`` and its own patches, ``taps2/rtl.patch``
(``MEM_TAPS`` = 2 and the module's name) and ``taps2/detector.patch``, the
delay detector. REVISION reads 0x0107_0200. It is laid out by the same flow
with its own settings (``flow/taps2``) on its own outline, frozen at its
first synthesis. Its bench is the frozen testbench with ``eco/tb.patch`` and
``taps2/tb.patch``, on vectors that the model writes at two taps
(``tests/cases/taps2``). ``make taps2-final`` builds its layout into
``build/taps2``, and ``make taps2-views`` writes its views into
``build/taps2/handoff``.

The specification's section Two-tap derivative plans it, and the design
review's sections Review of the two-tap derivative and Review of the two-tap
detector give their findings. The run records "Two-tap derivative
titmouse_dpd_taps2", "Delay detector and second layout of the two-tap
derivative (release 1.5)" and "Release 1.7: the P update and three new
layouts" give the runs.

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
its region, which reaches further south than at one tap.

Figures
~~~~~~~

Figures come from the sign-off record of the derivative's release 1.7
layout (run ``release_1_7_record``) and from the layout checks of release
1.7's run, which rebuilt the same layout.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Target
     - Limit
     - Measured
   * - setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty
     - slack >= 0
     - +26.0 ps (func, in ``u_fb``), +5.53 ns (shift)
   * - hold at SS / TT / FF, 8 ps uncertainty
     - slack >= 0
     - +12.2 / +7.6 / +3.7 ps
   * - RF receive inputs, hold padding at SS / setup at SS / hold at FF (report)
     - reported
     - 52.1 to 153.8 ps / at least +65.5 ps / at least +27.8 ps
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
     - linear walks within 2 steps, compressing within 5 (6 at delays 0 and 15), 200 of 200 sweep points each
   * - predistorter latency
     - <= 15 cycles
     - 13 cycles
   * - starting utilization
     - 46%
     - 46.0% with the spare cells (final 51.1%)
   * - outline
     - rectangle, fixed at its first synthesis, die area <= 39,789.1 um2
     - 211.734 x 187.920 um (39,789 um2)
   * - placed cells
     - about 52,000 (estimate, for two taps)
     - 92,935 design cells and 426 spare cells, 83,644 synthesized
   * - signal layers / power layers
     - M1-M7 / M8-M9
     - held by sign-off routing check
   * - global-route overflow
     - 0
     - 0 (placement density 0.53)
   * - SLVT share
     - <= 32% of cells
     - 8.9%
   * - static IR drop, bump-fed, 2 mW per SRAM
     - <= 3% per rail
     - 0.74% VDD, 1.16% VSS
   * - ``core_clk`` skew at SS
     - <= 40 ps
     - 19.3 ps
   * - clock-pin slew at TT (sign-off)
     - <= 60 ps
     - 26.6 ps
   * - predistorter worst slack / routed wire (report)
     - reported apart
     - +26.5 ps / 95,259 um (rest +14.1 ps, 464,756 um)
   * - DRC, LVS, router violations
     - none
     - none
   * - power at TT on the workload
     - 
     - 31.35 mW
   * - coverage, lines / branches
     - >= 90%
     - 98.2% / 95.4%
   * - mutants, all / control
     - >= 26 of 30 / >= 14 of 20
     - 26 / 20, and 11 of 11 of the detector's own
   * - update results against the model at two taps
     - bit-identical
     - 14 scripts (``make check-results-taps2``)
   * - layout rebuilt at this commit
     - unchanged
     - digest of components and connections equal (``make taps2-release-digest``)

Sign-off
~~~~~~~~

The derivative is signed off, with SIGNOFF PASS at ``titmouse_dpd_taps2``
(29 checks passed) and nothing pending. Every own check passed: the layout
report at SS and FF, the RF receive inputs' window, overflow, SLVT share,
utilization, floorplan and scan targets, four-state reset simulation on RTL
and both netlists, scan shift through all 16 chains, the spare check and
reach, the views' checks, and the detector's unit bench, mutants and
alignment loop.

Open items
~~~~~~~~~~

- Hold inside the block at FF is +3.7 ps, on a spare flop's scan-in path
  into the accumulator of the update engine's second lane. The hold repair
  that gives the RF receive inputs their window stops at its margin, and a
  second pass after global route restores part of it. Chip-level flat
  timing can read hold inside a block a few ps worse than the block alone.
- The placement density of 0.53 that cleared one gcell edge of overflow
  holds for the whole block.
- The port registers do not meet the specification's 20 um distance from
  their pins, and the port slacks stand for that rule (T2-4).
- The block is 79% above the customer's estimate of 52,000 placed cells,
  which they gave for two taps. The update engine's two lanes and the
  predistorter's two trees carry the growth.
- The detector at 0.5 rad of AM/PM still misses one sweep point in 100, as
  at one tap. The top-level vectors meet the main tap only at tap 0, so the
  unit bench alone tests the others. The same four mutants survive as in
  releases 1.4 and 1.5, caught only by ``make formal`` and the unit benches,
  or unreachable (the gain of lane 1 would have to reach 4).
- The VSS drop is above VDD's, because the assumed bump map leaves the
  south-east corner 60 to 75 um from the nearest VSS bump.
- The derivative keeps the override of the flow's repair procedure
  (``flow/grt_pre.tcl``) that its layouts were built with.
- CI runs the derivative's ``lock,design,bench``, its update results, its
  update engine's unit bench with the alignment loop at delays 0 and 1, and
  ``signoff run --early`` on its synthesized netlist. CI does not place the
  derivative.

Speed grade ``titmouse_dpd_fast`` (release 1.7)
-----------------------------------------------

``titmouse_dpd_fast`` is ``titmouse_dpd`` closed at 1.152 GHz (36 times the
32 MHz reference) with ``axi_clk`` at 576 MHz, on an outline of its own.
Release 1.6 added it, and release 1.7 lays it out again with the corrected P
update. Its sources are those of ``titmouse_dpd`` with ``fast/rtl.patch``,
which names the module, so REVISION reads 0x0107_0100 as at
``titmouse_dpd``. A measurement of the netlist at the grade's clocks found
no path that needs a register stage (specification, section Speed grade).
It has its own constraints (``constraints/fast``), settings (``flow/fast``)
and frozen outline, which its locked limits hold as a die-area goal of at
most 31,906.5 um2. Its bench is the frozen testbench with ``fast/tb.patch``
on ``titmouse_dpd``'s vectors with the grade's header (``tests/cases/fast``).
``make fast-final`` builds its layout into ``build/fast`` and ``make
fast-views`` writes its views into ``build/fast/handoff``.

The specification's section Speed grade plans it, the design review's section
Review of the 1.152 GHz grade reviews the plan, and the run records "Speed
grade titmouse_dpd_fast at 1.152 GHz" and "Release 1.7: the P update and
three new layouts" give the runs.

.. image:: layout_fast.png
   :alt: Placed speed grade

The picture shows the grade's placed block (``make doc/layout_fast.png``),
drawn as the README's.

Figures
~~~~~~~

Figures come from the grade's sign-off record of its release 1.7 layout
(run ``release_1_7_record``) and from the layout checks of release 1.7's
run, which rebuilt the same layout.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Target
     - Limit
     - Measured
   * - ``core_clk`` / ``axi_clk``
     - 1.152 GHz / 576 MHz
     - met
   * - setup at SS / hold at FF
     - slack >= 0
     - +23.2 ps (``u_pd.u_basis``) / +7.0 ps
   * - hold at SS / TT
     - slack >= 0
     - +10.7 / +10.0 ps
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
     - 46% at freeze, die area <= 31,906.5 um2 (locked)
     - 189.378 x 168.480 um (31,906 um2), 46.0% (51.3% final)
   * - placed cells, beside 426 spare cells
     - about 52,000 (estimate)
     - 65,258, 57,538 synthesized
   * - SLVT share
     - <= 32%
     - 10.5%
   * - global-route overflow
     - 0
     - 0
   * - static IR drop, VDD / VSS, 2.25 mW per SRAM
     - <= 3% per rail
     - 0.88% / 0.79%
   * - power at TT on the workload
     - none
     - 29.61 mW
   * - clock-pin slew at TT (sign-off) / at SS (own check)
     - <= 60 ps
     - 25.8 ps / 39.1 ps
   * - ``core_clk`` skew at SS
     - <= 40 ps
     - 29.0 ps
   * - predistorter worst slack / routed wire (report)
     - none
     - +17.8 ps / 51,464 um (rest +18.6 ps)
   * - RF receive padding at SS, setup at SS (report)
     - none
     - 58.7 to 137.5 ps, at least +37.6 ps
   * - port registers from their pins
     - <= 100 um
     - inputs 5.4 to 88.1 um, outputs 35.0 to 93.8 um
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

SIGNOFF PASS, 29 checks passed, nothing pending, the record and the
locked die-area goal among them. Every own check of the layout passed
(Release run of release 1.7, above).

Open items
~~~~~~~~~~

- Hold inside the block at FF is +7.0 ps, under the flow's 10 ps margin:
  the second hold pass after global route pads to 14 ps and detailed
  routing takes it back.
- The flow times ``scan_en`` at the functional period, which costs buffers
  but no path.
- The grade has 65,258 placed cells, 25% above the customer's estimate of
  52,000.
- The grade reads the same REVISION as ``titmouse_dpd``, so the chip tells
  the two apart by its own means (integration notes).

Earlier releases
----------------

Each earlier release is rebuilt from its own commit: check it out, make
``build/`` an empty folder and run ``make signoff``.

- Release 1.6 (commit 71106f4): release 1.3's layout with the metal-only
  ECO of release 1.3.1, the derivative's release 1.5 layout and the speed
  grade's first layout, each level's figures as its release notes give them.
  Commit 8d20f55 holds the same flows with release 1.6's documents.
- Release 1.3.1, the metal-only change on release 1.3's layout
  (``titmouse_dpd_eco``): its ECO stage (``eco/eco.mk``, ``flow/eco.tcl``,
  ``eco/plan.tsv``), its vectors and its checks run at commit 8d20f55. It
  changed 11 of release 1.3's 418 spare cells and one metal revision tie on
  29 rerouted nets, and its sign-off stays open on the ``cells_added`` tool
  row that ``tb/pending`` keeps (run record "Metal-only ECO of release
  1.3.1"); tried again at that commit under the sign-off command 1.6d, the
  row still counts one added cell (run record of release 1.7). The scripts stay in ``eco/``, outside the build and CI.
- Release 1.3 (``titmouse_dpd`` without the patches) is signed off from
  commit ea9b4c5, with figures from 4c15a2c, and was rebuilt unchanged up
  to commit 8d20f55.
- Release 1.2 is rebuilt from commit 1723263 (figures from 26c810c), and
  release 1.0 from commit 339e33d (figures from f3c52cd).
