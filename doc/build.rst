Building and testing
====================

Every level of the block is built from this repository by make, into
``build/``. The test command is ``make ci``, which CI runs through
``.ci/run``, and the release run is ``make signoff``, which rebuilds each
released layout from a clean checkout and signs it off.

The test command
----------------

``make ci`` runs these steps for release 1.3 and its metal-only change:

- ``signoff run signoff/titmouse_dpd.toml --only
  lock,design,bench,coverage,mutants``,
- ``signoff run signoff/titmouse_dpd_eco.toml --only lock,design,bench`` on
  the patched copies of the RTL and the testbench (``make eco-src``),
- the check of every update result of both against release 1.0 (``make
  check-results check-results-eco``),
- the unit benches (``make unit``) and the register unit bench on the
  patched RTL (``make eco-unit``),
- the proofs that a surviving mutant changes no port and that write data
  bit 15 holds still while a core-side write is in flight (``make formal``),
- synthesis with the check that no register repeats another (``make
  check-registers``),
- the layout flow through global placement with its checks (no
  unconstrained endpoint, no constraint that matches nothing, legal macros,
  every supply pin connected, every spare cell in place with its ties, and
  that check failing on a doctored copy),
- the equivalence proof of that netlist against the RTL, ``signoff run
  --early`` on the placed DEF, and the floorplan and scan check
  (``scripts/check_floorplan.py``).

For the two-tap derivative it runs ``signoff run
signoff/titmouse_dpd_taps2.toml --only lock,design,bench`` on its patched
copies (``make taps2-src``), the check of its update results against the
model (``make check-results-taps2``), its update engine's unit bench on the
patched RTL with the alignment loop at delays 0 and 1 (``make taps2-unit``),
its synthesis and ``signoff run --early`` on that netlist. For the 1.152 GHz
speed grade it runs ``signoff run signoff/titmouse_dpd_fast.toml --only
lock,design,bench`` on its patched copies (``make fast-src``), the check of
its update results against release 1.0 (``make check-results-fast``), its
synthesis and ``signoff run --early`` on that netlist.

The release run
---------------

``make signoff`` builds, from a clean checkout and side by side on 5
threads each, release 1.3's layout to GDS with the metal-only ECO on it
(``make eco``), the two-tap derivative (``make taps2-final``) and the speed
grade (``make fast-final``), each with its views. It compares release 1.3's
and the derivative's layouts with the digests recorded from their release
builds (``make release-digest`` and ``make taps2-release-digest``, each of
which also fails on a doctored copy). It then runs the whole sign-off command
on the four levels (``signoff/titmouse_dpd.toml``,
``signoff/titmouse_dpd_eco.toml`` and ``signoff/titmouse_dpd_fast.toml`` side
by side on 4 threads each, then ``signoff/titmouse_dpd_taps2.toml``), and
the project's own checks on the layouts and the spare reach beside them.

The own checks are four-state reset simulation, scan shift through every
chain, SLVT share, utilization, global-route overflow, port-register skew,
clock-pin slew at SS, TT and FF in both modes, the RF receive window,
the predistorter's slack and wirelength apart from the rest, and the spare
cells. On the ECO layout they add the power shapes, components and layers
below M1 against release 1.3, the spares against the plan and the paths
through the moved pins (``make eco-checks``). For the derivative they are
run by ``make taps2-checks``, with its detector's unit bench, mutants and
alignment loop at three pairs of tap delays, and for the grade by ``make
fast-checks``, with the port-register distance rule of its plan.

``make views`` writes the hand-off views into ``build/handoff``, and ``make
views-check`` (also part of ``make signoff``) times them in a small
chip-level top against the block's own timing, port by port, and checks the
abstract against the GDS and the netlist.

Repository layout
-----------------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog, one module per file
   * - ``sim/``
     - simulation model of the SRAM macro and of the kit's clock gate
   * - ``model/``
     - bit-exact Python reference model, unit by unit and for the chain
   * - ``tb/``, ``tests/``
     - top-level testbench, unit benches, generated vectors in
       ``tests/cases/``, four-state and scan checks
   * - ``constraints/``
     - SDC of the ``func`` and ``shift`` modes and of the flow
   * - ``flow/``
     - layout settings and hooks: floorplan, macros, pins, power grid, scan,
       spare cells, clock tree, routing
   * - ``scripts/``
     - outline, floorplan check, reports, bump map, checks of the hand-off
       views
   * - ``tools/``
     - everything that names the team's tools
   * - ``signoff/``
     - sign-off configuration, locked limits, pending items
   * - ``eco/``
     - the metal-only ECO of release 1.3.1: RTL, testbench and unit-bench
       patches, the plan, vectors and make rules
   * - ``taps2/``
     - the two-tap derivative: RTL and testbench patches, design file and
       make rules (its flow settings are in ``flow/taps2``)
   * - ``fast/``
     - the speed grade of release 1.6, being closed: RTL and testbench
       patches, design file and make rules (its flow settings are in
       ``flow/fast`` and its constraints in ``constraints/fast``)
   * - ``doc/``
     - specification, interface, integration notes, design review,
       verification plan, levels, release notes
   * - ``runs/``
     - run table and records
