Release 1.7
===========

Release 1.7 corrects the update engine's P update. The lane divided only the
old entry of P by lambda and then subtracted k_i conj(pi_j), so P ended about
2^-K k pi^H too large after every fit and the staged coefficients differed
from the specified recursion by one LSB in about a quarter of updates. The
lane now divides the whole difference X = P_ij 2^15 - k_i conj(pi_j) as
X + (X >> K) + (X >> 2K) and rounds it (update engine section, Fit), with no
stage added, so every cycle count stays. The model had the same order and is
corrected with it. A change to the datapath cannot be made from spare cells,
so every level is laid out again: ``titmouse_dpd``, which now carries
release 1.3.1's COMMIT_DROPPED in its RTL, the two-tap derivative and the
speed grade. Each reads REVISION with MINOR 7 and METAL 0. Release 1.3's
layout and the metal-only ECO of release 1.3.1 are no longer built, and
their scripts stay in ``eco/`` (levels page, Earlier releases).

Release 1.7's run on commit 437eca4 took 90 minutes and gave SIGNOFF PASS
at ``titmouse_dpd``, ``titmouse_dpd_taps2`` and ``titmouse_dpd_fast``, each
layout equal to the digest recorded from its build (levels page, Release run
of release 1.7). A second run on commit 3e1b26e, on another machine of the
same kind, gave the same digests and sign-off figures. The run record
"Release 1.7: the P update and three new layouts" gives its runs.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - the P update divides X = P_ij 2^15 - k_i conj(pi_j) by lambda, in
       the lane and the model; REVISION MINOR 7, METAL 0
     - ``release/rtl.patch`` (after ``eco/rtl.patch``),
       ``model/update_engine.py``, update engine section (Fit, Schedule)
   * - ``titmouse_dpd`` is the frozen RTL with both patches, written into
       ``build/src`` by ``make src`` and laid out anew on release 1.3's
       outline; the views come from that layout
     - ``design.json``, ``Makefile``
   * - the derivative and the grade take ``release/rtl.patch``, and their own
       patches no longer set REVISION (0x0107_0200 and 0x0107_0100)
     - ``taps2/rtl.patch``, ``fast/rtl.patch``, ``tests/cases/top/generate.py``
   * - the update engine's unit cases ``p_update`` at one, two and three
       taps, and every vector written again with the corrected model
     - ``tests/unit/update_engine/make_cases.py``, ``tests/cases``
   * - the register unit bench tests COMMIT_DROPPED on the patched RTL
     - ``tests/unit/registers``
   * - digests of the three release 1.7 layouts, checked by ``make signoff``
     - ``runs/release_1_7_*.digest``
   * - the grade's frozen outline is a locked die-area goal
     - ``signoff/titmouse_dpd_fast.limits.toml``
   * - six statements of the interface and predistorter documents corrected
       or added (start of an update, latencies, reset, first swap,
       COMMIT_PENDING, sticky bits)
     - interface, predistorter section (Swap)

For firmware, release 1.7 differs from release 1.3.1 in REVISION and in
coefficient words that now follow the specified recursion. The speed grade
reads the same REVISION as ``titmouse_dpd``, so the chip tells the two apart
by its own means (integration notes).

Open items
----------

- Hold inside each block at FF is under the flow's 10 ps margin:
  +8.8 ps at ``titmouse_dpd``, +3.7 ps at the derivative (a spare flop's
  scan path into the update engine's second lane) and +7.0 ps at the grade.
  Chip-level flat timing can read hold inside a block a few ps worse.
- The derivative's overflow was cleared by a placement density of 0.53 for
  the whole block, for one gcell edge.
- No top-level script that release 1.0 also ran meets an update on which
  the two recursions round differently. The interlock script and the update
  engine's unit cases do, and fail on the old lane.
- The derivative keeps the override of the flow's repair procedure
  (``flow/grt_pre.tcl``), and the flow times ``scan_en`` at the functional
  period (design review, G-4).
- The same four mutants survive the sign-off's draw at every level.
- Release 1.3.1's ECO level is no longer signed off, and its ``cells_added``
  tool row stays in ``tb/pending``, which the lock holds.

Release 1.6
===========

Release 1.6 adds the speed grade ``titmouse_dpd_fast``: release 1.3.1's
function at ``MEM_TAPS`` = 1, closed at 1.152 GHz (36 times the 32 MHz
reference) on an outline of its own, with ``axi_clk`` at 576 MHz. The RTL
changes only in the top name and REVISION, since the measurement of release
1.3.1's design at the grade's clocks showed no path that needs a register
stage (specification, section Speed grade). Releases 1.3, 1.3.1 and 1.5 stay
as they are, and ``make signoff`` rebuilds all four layouts and checks the
two released ones against their digests. Release 1.6's run on commit 71106f4
took 91 minutes and gave SIGNOFF PASS at ``titmouse_dpd``,
``titmouse_dpd_taps2`` and ``titmouse_dpd_fast``, and the ECO level open on
its tool row as before (levels page, Release run of release 1.6). The run
record "Speed grade titmouse_dpd_fast at 1.152 GHz" gives the grade's runs.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - the grade's plan from a measurement of release 1.3.1's netlist at
       1.152 GHz, sorted by unit and cause, reviewed before the layout was
       frozen (design review, Review of the 1.152 GHz grade)
     - specification, section Speed grade, ``make fast-measure``
   * - the grade's sources: top name ``titmouse_dpd_fast`` and REVISION
       0x0106_0100, as a patch after release 1.3.1's; its bench and vectors
     - ``fast/rtl.patch``, ``fast/tb.patch``, ``tests/cases/fast``,
       ``tests/cases/top/generate.py --fast``
   * - the grade's constraints at 1.152 GHz, by clock and interface
     - ``constraints/fast``
   * - the grade's flow settings and frozen outline (189.378 by 168.480 um),
       with the derivative's hold repair as a hook of plain commands after
       global route
     - ``flow/fast``, ``flow/grt_repair.tcl``, ``tools/tools.mk``
   * - the grade's sign-off level and views
     - ``signoff/titmouse_dpd_fast.toml``, ``fast/fast.mk``,
       ``build/fast/handoff``
   * - clock-pin slew at SS, TT and FF in both modes on every layout, and the
       port-register distance rule on the grade's
     - ``scripts/clock_slew.tcl``, ``scripts/port_registers.tcl``
   * - digest guards on the derivative's release 1.5 layout and on the
       grade's release 1.6 layout
     - ``runs/release_1_5_taps2_layout.digest``,
       ``runs/release_1_6_fast_layout.digest``, ``make
       taps2-release-digest``, ``make fast-release-digest``
   * - ``make signoff`` builds the four layouts side by side and runs three
       sign-offs at once; CI runs the grade's bench, update results and an
       early sign-off
     - ``Makefile``
   * - a short README, with the levels' detail in their own page
     - ``README.md``, ``doc/levels.rst``, ``doc/build.rst``

For firmware the grade differs from release 1.3.1 in REVISION and in every
rate, which scales with the clock (integration notes, The 1.152 GHz speed
grade).

Open items
----------

- Hold inside the grade at FF is +9.0 ps, under the flow's 10 ps margin.
- Two RF receive inputs of the grade carry one hold buffer more than their
  target, and they set its worst setup (+21.0 ps at SS).
- The flow times ``scan_en`` at the functional period (design review, G-4).
- The derivative keeps the override of the flow's repair procedure that its
  release 1.5 layout was built with (``flow/grt_pre.tcl``). The grade uses
  a hook of plain commands instead, and moving the derivative to it would
  rebuild a released layout.
- The grade's outline was left out of its locked limits. Release 1.7's
  lock holds it as a die-area goal, and the grade is signed off against it.
- Release 1.3.1's ECO level keeps its ``cells_added`` tool row.

Release 1.5
===========

Release 1.5 changes the two-tap derivative ``titmouse_dpd_taps2`` only. Its
delay detector now holds the required accuracy at two taps, and the
derivative was laid out again on its frozen outline. Releases 1.3 and 1.3.1
stay as they are, and ``make signoff`` rebuilds all three. The README names
the commit of the release run, and the run record "Delay detector and
second layout of the two-tap derivative" gives its runs.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - the derivative's delay detector: the active coefficients collapsed
       onto the main tap, the tap with the smallest delay, and no step on an
       invalid result, specified, modelled and reviewed before its RTL
       (design review, Review of the two-tap detector)
     - ``taps2/detector.patch``, update engine section (Collapsed weights),
       ``model/update_engine.py``
   * - REVISION 0x0105_0200
     - ``taps2/rtl.patch``
   * - the detector's unit bench on the patched RTL, its mutants and the
       alignment loop at three pairs of tap delays, in ``make signoff``; the
       unit bench and one pair in CI
     - ``taps2/taps2.mk``, ``tests/unit/update_engine``,
       ``tests/cases/update_engine_taps2``
   * - the derivative's vectors, written again
     - ``tests/cases/taps2``
   * - the derivative's hold repair: LVT buffers, and a repair that stops at
       the margin, for the RF receive inputs' window
     - ``flow/cts_post.tcl``, ``flow/grt_pre.tcl``, ``flow/taps2/config.mk``,
       ``tools/tools.mk``
   * - the predistorter's region 15% taller, for one gcell edge that
       overflowed at global route
     - ``flow/taps2/config.mk``
   * - the RF receive inputs' slacks and padding as a layout check, and a
       drop map by area from the sign-off's IR analysis
     - ``scripts/rx_window.tcl``, ``scripts/drop_map.py``
   * - the derivative's die-area goal is now a locked limit
     - ``signoff/titmouse_dpd_taps2.limits.toml``

For firmware the derivative of release 1.5 differs from that of release
1.4 in REVISION, in FB_DELAY settling with the main tap, and in an invalid
update leaving FB_DELAY alone (integration notes, The two-tap derivative).

Open items
----------

- Hold inside the derivative at FF is +6.0 ps, thinner than release 1.4's
  +8.8 ps, since its hold repair now stops at the margin to give the RF
  receive inputs their window (up to 147.9 ps of padding at SS, just inside
  150 ps).
- The port registers do not meet the specification's 20 um distance, and
  the port slacks stand for it.
- The derivative has 91,318 placed cells, 76% above the customer's estimate
  of 52,000 for two taps.
- The detector misses one sweep point in 100 with 0.5 rad of AM/PM, as at
  one tap. The top-level vectors meet the main tap only at tap 0.
- The assumed bump map leaves the derivative's south-east corner far from a
  VSS bump, so its VSS drop (1.12%) is three times VDD's.
- Release 1.3.1's ECO level keeps its ``cells_added`` tool row.

Release 1.4
===========

Release 1.4 adds the two-tap derivative ``titmouse_dpd_taps2`` as a second
macro: the block at the two memory taps that the customer planned, on an
outline of its own (211.734 by 187.920 um), with the ports, clocks, modes and
port budgets of ``titmouse_dpd``. Releases 1.3 and 1.3.1 stay as they are,
and ``make signoff`` rebuilds all three. The derivative signed off with
nothing pending. The README names the commit of the release run, and the run
record "Two-tap derivative" gives its runs.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - the derivative's RTL patch (``MEM_TAPS`` = 2, its module name,
       REVISION 0x0104_0200), planned and reviewed (design review, Review
       of the two-tap derivative)
     - ``taps2/rtl.patch``, specification section Two-tap derivative
   * - its build folder, flow settings and outline, with the predistorter
       region's fractions as flow settings
     - ``taps2/taps2.mk``, ``flow/taps2``, ``flow/regions.tcl``
   * - its sign-off level, design file and bump map
     - ``signoff/titmouse_dpd_taps2.toml``, ``taps2/design.json``,
       ``signoff/bumps_taps2.toml``
   * - the model drops a CANCEL with COMMIT in the done cycle of an update
       on flags from an earlier cancel, as the specification and the RTL do;
       the derivative's vectors meet that cycle
     - ``model/registers.py``, ``tests/cases/top/generate.py``,
       ``tests/cases/taps2``, ``taps2/tb.patch``
   * - the derivative's views and their checks, the four-state and scan
       benches with the module's name as a macro
     - ``Makefile``, ``flow/write_handoff.tcl``, ``scripts/chip_timing.tcl``,
       ``tests/fourstate``, ``tests/scan``
   * - a digest of release 1.3's final DEF, checked on every rebuild
     - ``scripts/layout_digest.py``, ``runs/release_1_3_layout.digest``

For firmware the derivative differs from release 1.3.1 in REVISION, in six
coefficients and two tap delays, and in an update of 31,786 cycles
(integration notes, The two-tap derivative).

Open items
----------

- The delay detector misses its accuracy at two taps (``make
  taps2-converge`` fails 4 of 30 walks and sweeps), a listed miss.
- The RF receive inputs of the derivative keep +8.1 ps of setup at SS, its
  thinnest margin, after hold padding.
- The port registers do not meet the specification's 20 um distance, and
  the port slacks stand for it.
- The derivative has 90,003 placed cells, 73% above the customer's estimate
  of 52,000 for two taps.
- Release 1.3.1's ECO level keeps its ``cells_added`` tool row.

Release 1.3.1
=============

Release 1.3.1 is release 1.3 changed on the metal layers alone, as a chip
takes a fix after tape-out. Its base layers, outline, pins, clock tree and
power grid are release 1.3's. STATUS bit 15, COMMIT_DROPPED, now tells
firmware that the staged-bank interlock dropped the COMMIT of a CONTROL
write with CANCEL, which release 1.3 answered with OKAY and nothing else,
so that firmware waiting for SWAPPED waited for ever. The bit raises the
interrupt through SWAPPED's enable, and REVISION reads 0x0103_0101. The
change was built from the spare cells of release 1.3: 10 spare gates and a
spare flop of two clusters and the tie-high cell of METAL bit 0, on 29
rerouted nets. The README names the commit of the release run, and the run
record "Metal-only ECO of release 1.3.1" gives its lines.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - COMMIT_DROPPED, its W1C and interrupt, REVISION METAL 1, specified
       and reviewed (design review, Review of release 1.3.1)
     - ``doc/interface.rst``, ``eco/rtl.patch``
   * - the plan of the change in the kit's cells, with the release nets that
       it reads and the spares that it takes
     - specification, section Metal-only change of release 1.3.1,
       ``eco/plan.tsv``
   * - the ECO stage on release 1.3's final database, and the ECO level of
       the sign-off, whose frozen check starts from release 1.3's layout
     - ``flow/eco.tcl``, ``eco/eco.mk``, ``signoff/titmouse_dpd_eco.toml``
   * - checks of a metal-only change: power shapes on M1 to M7, every
       component, the GDS layers below M1, the spares against the plan, the
       paths through moved pins
     - ``scripts/check_power_shapes.py``, ``scripts/compare_cells.py``,
       ``scripts/compare_base_layers.py``, ``scripts/check_spares.py``,
       ``scripts/eco_paths.tcl``
   * - the model's option, the vectors and the testbench patch of the
       change, and a proof that write data bit 15 holds still
     - ``model/registers.py``, ``eco/cases/top``, ``eco/tb.patch``,
       ``tests/formal``, verification plan
   * - the hand-off views from the ECO layout, with the used spares marked
     - ``Makefile``, integration notes

For firmware written for release 1.3, one thing changes: with IRQ_ENABLE[14]
set, a handler that clears STATUS with a fixed mask must include bit 15, or
``irq`` stays high after a dropped COMMIT (interface, section Interrupt).

Open items
----------

- The sign-off's ``cells_added`` goal reads 1 for a change that adds no
  cell: the frozen check counts the revision tie-high cell, which had no net
  before, as added. It stands in the pending list as a ``tool:`` row, and
  ``make eco-cells`` stands in for it.
- A CANCEL with COMMIT in the cycle of the engine's last write, with flags
  left by an earlier cancel, is met by the register unit bench only. The
  top-level vectors do not meet it, and the model orders it after the
  update's end, so that it arms the swap where the RTL drops the COMMIT.
- Hold inside the block at FF stays at 9.0 ps, and the other open items of
  release 1.3 stand.

Release 1.3 is rebuilt from this commit by ``make final`` (the release
layout is the ECO's start), or from its own commit ea9b4c5 by ``make
signoff``.

Release 1.3
===========

Release 1.3 is a new tape-out of the block that prepares it for fixes on the
metal layers alone. Release 1.2's cancel is now part of the RTL and its
testbench, and three things are new: the staged-bank interlock
(STAGED_PARTIAL in STATUS), which keeps a staged bank of two fits from ever
being committed, the REVISION register with a metal revision field that a
metal-only change can set, and 22 clusters of spare cells spread over the
core, more of them in the units that change most. Every register is on a
scan chain but the four reset-synchronizer flops. The function, the update
results and ``MEM_TAPS`` = 1 are those of release 1.2. The README names the
commit of the release run, and the run record "Release 1.3" gives its
lines.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - release 1.2's patches taken into the RTL and the testbench, its cancel
       case and vectors among the release's cases, the ECO level out of
       ``make signoff`` and CI (the ECO stage stays in ``eco/`` and
       ``flow/eco.tcl``)
     - ``rtl/``, ``tb/``, ``tests/cases/top``, ``eco/eco.mk``
   * - STATUS[4] STAGED_PARTIAL and the staged-bank interlock, specified and
       reviewed before the RTL (design review, Review of release 1.3)
     - ``doc/interface.rst``, ``rtl/core_csr.sv``, ``model/registers.py``
   * - REVISION at 0x028 (release 1.3, ``MEM_TAPS``, metal revision), its
       metal bits in flops with their own tie cells
     - ``rtl/axi_regs.sv``, ``flow/revision_ties.tcl``
   * - spare cells: kit, places, ties, clocks and scan, fixed from their
       creation after the first global placement, a check at placement and
       on the final layout, the list in the hand-off views, their colour in
       the picture, and a reach report against release 1.2's change
     - specification, section Spare cells, ``flow/spare_kit.txt``,
       ``flow/spares.tcl``, ``scripts/check_spares.py``,
       ``scripts/spare_reach.py``
   * - the interlock case and the cancels that release 1.2 left out, REVISION
       in the register case
     - ``tests/cases/top/generate.py``, ``tb/``, verification plan, section
       Release 1.3 bench
   * - a new outline at RTL freeze, by release 1.1's rule, and a placement
       density of 0.54
     - ``flow/outline.mk``, ``flow/config.mk``

Open items
----------

- The die-area goal of the sign-off limits is release 1.1's outline
  (31,470.5 um2), and release 1.3's outline by the same rule is 31,578 um2,
  so the goal stands as pending and the sign-off verdict is SIGNOFF OPEN
  rather than PASS until the limit follows.
- Hold inside the block at FF is 9.0 ps, and the twelve listed predistorter
  sum-tree bits, the engine's SLVT leakage, the typical-only SRAM model, the
  bump map assumption, the rtl check's random points and the DRC window
  sampling stay as in release 1.2 (below and the README). These notes, as
  first written for release 1.3, also listed CANCEL as refused during a
  commit wait (review L-1). That was stale: release 1.2 closed L-1, and
  CANCEL disarms a pending swap.

Earlier releases
----------------

Release 1.2 is rebuilt from its commit 1723263 (figures from its release
run on 26c810c): check it out, make ``build/`` an empty folder and run ``make
signoff``, which builds release 1.1's layout and the ECO of release 1.2 on
it. At that commit ``make final`` alone rebuilds release 1.1. Release 1.0 is
rebuilt from its commit 339e33d.

Release 1.2
===========

Release 1.2 lets firmware drop a fit. CANCEL, which release 1.1 refused
while an update ran, now stops a running update, also one whose result waits
for a pending swap, and disarms a pending swap, so that a fit of an old
channel no longer swaps in at the next packet gap. The active bank and
FB_DELAY stay as they were. The change was made after RTL freeze, on the
signed-off layout of release 1.1, as a functional ECO: the frozen RTL,
constraints and layout scripts still rebuild release 1.1, a patch gives the
new RTL and testbench, and a scripted stage brings the changed logic into
release 1.1's routed database. Both layouts are signed off. The README names
the commit of the release run, and the run record "Release 1.2" gives its
lines.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - CANCEL accepted in every state outside core reset: it ends a capture,
       stops an update and disarms a swap, and its outcome is specified
       against every event of its cycle (design review, Review of the
       cancel of release 1.2)
     - ``doc/interface.rst``, the update engine section, ``eco/rtl.patch``
       (``u_csr``, ``u_upd``, ``u_pd.u_bank``)
   * - the testbench patch, the ECO vectors of the twelve cases and the new
       case ``cancel``, the model's release 1.2 cancel
     - ``eco/tb.patch``, ``eco/cases``, ``model/``, ``tests/cases/top``
   * - the ECO stage: synthesis of the patched RTL, the release layout's
       scan chains carried over, the netlist update on the routed database
       with every other cell locked, incremental routing
     - ``eco/eco.mk``, ``eco/scan_netlist.py``, ``flow/eco.tcl``, ``tools/``
   * - the sign-off level ``titmouse_dpd_eco``, frozen against release
       1.1's final layout
     - ``signoff/titmouse_dpd_eco.toml``, ``eco/design.json``

The layout
----------

The ECO added 32 cells (one of them the register ``u_csr.upd_cancel``),
removed 8 and resized none, and routed 119 nets again. Every other cell
keeps its place, the clock tree keeps its cells, and the ports, pins, pin
order and outline are unchanged. Slack and the predistorter's figures moved
by under 1 ps (run record "Functional ECO of release 1.2").

Open items
----------

The first four were open at release 1.2 and are settled in release 1.3.

- After a cancel that stops an update in its write phase the staged bank
  holds a mix of two fits, which nothing in STATUS shows; firmware writes
  the whole staged bank before its next COMMIT (review finding C-1).
- Firmware cannot read the release from the block (C-6).
- The new register ``u_csr.upd_cancel`` is not on a scan chain.
- The cancel case leaves out a cancel in the engine's drain and check, on an
  invalid update, at a saturating step, one cycle either side of a swap,
  and an AXI reset during a cancel.
- Everything open at release 1.1 stays open, below.

Earlier releases
----------------

Release 1.1 is rebuilt by ``make signoff`` as part of release 1.2 (its
layout is the ECO's start, signed off as ``titmouse_dpd``), or alone with
``make final``. Release 1.0 is rebuilt from its commit 339e33d.

Release 1.1
===========

Release 1.1 takes back the update engine's area without changing any
result. At one memory tap the engine has one complex MAC lane instead of two
and a reciprocal that forms its products on one time-shared multiplier, and
336 registers that only repeated another register or a constant are gone
from the engine and five other units. For the same captures and settings
every coefficient, flag, status and delay step is the one of release 1.0;
only an update's length changes, from 20,513 to 24,609 cycles (55% of the
45,000-cycle bound). The RTL was frozen again at commit 250a557 with a new
outline of 189.216 by 166.320 um, and the block was closed and signed off
on it. The README names the commit of the release run, and the run record
"Release 1.1" gives its lines.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - one MAC lane at ``MEM_TAPS`` = 1 (two at 2, four at 3), a 48-cycle fit
     - ``rtl/update_engine.sv``, the model, the specification's update engine
       section, reviewed before the RTL (design review, Review of the one-lane
       update engine)
   * - the reciprocal on one 18 by 9-bit multiplier, same 11-cycle latency
     - ``rtl/upd_recip.sv``, its comparison bench against release 1.0's
       reciprocal in ``tests/unit/recip``
   * - registers that repeat another register or a constant removed, and a
       check that keeps them out (``make check-registers``)
     - ``u_upd``, ``u_pd``, ``u_fb``, ``u_cfr``, ``u_hb5``, ``u_rrc``
   * - top-level vectors regenerated for the longer update, with every
       capture of release 1.0 kept but one, and a check of every update
       result against release 1.0 (``make check-results``)
     - ``tests/cases/top``
   * - the outline, the bump map and the layout on it
     - ``flow/outline.mk``, ``signoff/bumps.toml``

Area and power recovered
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - update engine, synthesized in the block / placed
     - 32,078 / 32,038 cells
     - 18,860 / 18,785 cells
   * - block, synthesized / placed / final
     - 67,889 / 71,249 / 75,934 cells
     - 54,424 / 56,972 / 61,549 cells
   * - placed cells against the estimate of 52,000
     - 37% above
     - 9.6% above
   * - die area
     - 35,503 um2
     - 31,470 um2
   * - power at TT on the workload, block / leakage
     - 27.15 / 0.617 mW
     - 26.06 / 0.585 mW
   * - power at TT on the workload, update engine / leakage
     - 2.065 mW / 58.3 uW
     - 1.547 mW / 31.1 uW

Sign-off
--------

``make signoff`` on a clean checkout of commit 19eead2 gave::

    SIGNOFF PASS titmouse_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed: the layout report at SS and FF, overflow 0,
SLVT 6.6%, utilization 46.0% at the start and 50.7% at the end, the views
through a chip-side timing run (no port optimistic) and the abstract check,
the four-state reset runs and the scan shift through all 16 chains. Setup at
SS has +38.5 ps and hold at FF +8.9 ps.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - size against the customer's estimate of 52,000 cells
     - 56,972 placed cells, with the predistorter at about 18,500 and the
       update engine at about 18,800
   * - hold inside the block at FF
     - 8.9 ps, which chip-level timing cannot see through the models
   * - mutants
     - 26 of 30 caught. One survivor is proved equivalent by ``make formal``,
       two are caught only by unit benches, and the new ``is_diagonal``
       survivor stays open, since P's off-diagonal imaginary parts stay
       below 137 codes of 2^26 (``tests/p_margin.py``)
   * - sign-off's rtl check
     - 934 of 32,668 compare points rest on random cycles rather than proof
   * - DRC
     - the deck ran on 65 of the die's 323 windows
   * - SRAM figures, bump map, delay steering and timing models
     - as in release 1.0 below

Rebuilding release 1.0
----------------------

Release 1.0 is rebuilt from its own commit: check out 339e33d (whose figures
come from f3c52cd), make ``build/`` an empty folder, and run ``make
signoff``. Its layout uses the outline of 200.448 by 177.120 um in its
``flow/outline.mk``.

Release 1.0
===========

Release 1.0 of ``titmouse_dpd`` is the signed-off block at ``MEM_TAPS`` = 1:
the RTL with the delay detector, the capture cancel and no dead register
bits, the layout on the outline frozen at 200.448 by 177.120 um, and the
views that the chip integration receives. The README names the commit of the
release run, and the run record "Release 1.0" gives its lines.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module per file
     - ``rtl/``
   * - bit-exact reference model
     - ``model/``
   * - testbench, unit benches, proofs of a mutant's equivalence
     - ``tb/``, ``tests/``
   * - constraints of the functional and shift modes
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - layout flow and its settings
     - ``flow/``, ``Makefile``, ``tools/``
   * - sign-off configuration with the locked limits
     - ``signoff/``
   * - specification, interface, integration notes, design review,
       verification plan
     - ``doc/``
   * - run table and records
     - ``runs/``

Hand-off
--------

``make views`` writes the hand-off into ``build/handoff``: the GDS, the LEF
abstract, the final netlist, the SPEF, the SS and FF Liberty models of the
functional and the shift mode, the SDC of each mode and corner as signed off,
and the reference registers of the port budgets. The integration notes give
each view's format, corner and basis, and how the chip uses it. Nothing
generated is committed.

Sign-off
--------

``make signoff`` on a clean checkout of the release commit rebuilt the block
from the RTL to GDS, wrote and checked the views, and ran the sign-off
command and the project's own checks. The sign-off command gave::

    SIGNOFF PASS titmouse_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The not-applicable checks have nothing to judge in this block: no view is
frozen or rebuilt, the kit has no antenna rules, no macro is a hardened
block, and no fault is planted. The record check found the run's figures
within 2% of ``runs/signoff.csv``. The project's own checks passed: the layout report
at SS and FF (input and output hold of at least 20 ps, clock skew and port
spread, the predistorter's slack and wire apart), global-route overflow of 0,
the SLVT share, the utilization, the views through a chip-side timing run and
the abstract check, the four-state reset simulation of the final netlist and
the scan shift through all 16 chains.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - size against the customer's estimate of 52,000 cells
     - 71,249 placed cells at one memory tap, with the update engine at about
       32,000 and the predistorter at about 18,800 (specification, Size and
       the memory-tap count)
   * - SRAM timing and power
     - estimates from a typical-only view, derated by 10%
   * - bump map behind the static drop
     - an assumption for the chip to confirm (integration notes, Power)
   * - hold inside the block at FF
     - 9.3 ps, which chip-level timing cannot see through the models
   * - delay steering
     - within 16 steps on a compressing loop at one memory tap. Not
       specified for two or three taps, and random in its first steps from
       the identity coefficients on a loop that turns the phase
   * - mutants
     - 26 of 30 caught by the sign-off's benches. One survivor is proved
       equivalent by ``make formal``, two are caught only by unit benches,
       and ``upd_cmac``'s gain saturation on lane 1 stays open, since no
       legal setting reaches it
   * - sign-off's rtl check
     - 1,378 of 12,490 registers rest on random cycles rather than proof
   * - DRC
     - the deck ran on 76 of the die's 378 windows, as the sign-off samples
   * - timing models
     - rest on the place-and-route tool's delay calculation, which differs
       from sign-off's by up to 15 ps on single cells, so ``make
       views-check`` runs on every layout
