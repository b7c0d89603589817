Building and testing
====================

Every level of the block is built from this repository by make, into
``build/``. The test command is ``make ci``, which CI runs through
``.ci/run``, and the release run is ``make signoff``, which rebuilds each
level's layout from a clean checkout and signs it off.

Sources
-------

``rtl/`` holds the RTL of release 1.3 and ``tb/`` its testbench, and the
sign-off's lock keeps both frozen. Each level is built from a patched copy:

.. list-table::
   :header-rows: 1

   * - Level
     - Patches on ``rtl/``
     - Testbench and vectors
     - Copy
   * - ``titmouse_dpd``
     - ``eco/rtl.patch`` (release 1.3.1's COMMIT_DROPPED) and
       ``release/rtl.patch`` (release 1.7's P update, REVISION 0x0107_0100)
     - ``tb/`` as it is, ``tests/cases/top``
     - ``build/src`` (``make src``)
   * - ``titmouse_dpd_taps2``
     - the same two, then ``taps2/rtl.patch`` (module name, ``MEM_TAPS``
       2) and ``taps2/detector.patch``
     - ``eco/tb.patch`` and ``taps2/tb.patch``, ``tests/cases/taps2``
     - ``build/taps2/src`` (``make taps2-src``)
   * - ``titmouse_dpd_fast``
     - the same two, then ``fast/rtl.patch`` (module name)
     - ``fast/tb.patch``, ``tests/cases/fast``
     - ``build/fast/src`` (``make fast-src``)

``design.json`` lists the files of ``build/src/rtl``, so synthesis, the
sign-off and the unit benches of ``titmouse_dpd`` all read the patched copy,
and the make targets that read it write it first. Each copy is made aside,
and only files whose content changed replace those in the folder, so a
change to one patch redoes only what reads the files that it changes.

The test command
----------------

``make ci`` runs these steps for ``titmouse_dpd``:

- ``make src``, then ``signoff run signoff/titmouse_dpd.toml --only
  lock,design,bench,coverage,mutants``,
- the check of every update result of the top-level scripts against
  release 1.0 (``make check-results``),
- the unit benches on the patched RTL (``make unit``),
- the proofs that a surviving mutant changes no port and that write data
  bit 15 holds still in the patched ``axi_regs`` while a core-side write is
  in flight (``make formal``),
- synthesis with the check that no register repeats another (``make
  check-registers``),
- the layout flow through global placement with its checks (no
  unconstrained endpoint, no constraint that matches nothing, legal macros,
  every supply pin connected, every spare cell in place with its ties, and
  that check failing on a doctored copy),
- the equivalence proof of that netlist against the RTL, ``signoff run
  --early`` on the placed DEF, and the floorplan and scan check
  (``scripts/check_floorplan.py``). The proof takes most of CI's time: 36
  of the 61 minutes of CI on commit 64e3873 and 72 of the 95 on c041721,
  each alone on the machine, on 8 threads within a two-hour budget (tools
  page).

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

``make signoff`` first clears the three levels' build folders (``make
clean-flow taps2-clean fast-clean``). It then builds their layouts to GDS
side by side, each with its bump map and hand-off views, as three separate
make runs on 5 threads each, because the flow's own makefile does not take
parallel jobs:

- ``make final bumps views`` for ``titmouse_dpd``,
- ``make taps2-final taps2-bumps taps2-views`` for the derivative,
- ``make fast-final fast-bumps fast-views`` for the grade.

Next the sign-off command runs on ``titmouse_dpd`` and
``titmouse_dpd_fast`` side by side on 4 threads each. Beside them, each of
the three layouts is compared with the digest recorded in ``runs/`` from its
release 1.7 build (``make release-digest``, ``taps2-release-digest`` and
``fast-release-digest``, each with a doctored copy that must fail), and
``titmouse_dpd``'s own checks run. Last, the derivative's sign-off runs on
4 threads beside the own checks of the grade and the derivative, with the
derivative's detector on its unit bench, its mutants and its alignment loop
(``make taps2-unit taps2-detector-mutants taps2-converge``). Every step
runs, and the target fails if any of them failed.

``titmouse_dpd``'s own checks are those of the final layout (``make
layout-checks``: timing, clock skew, port-register skew and port hold at SS
and FF, the predistorter's slack and wirelength apart from the rest,
global-route overflow, SLVT share, utilization, the spare cells, the RF
receive window and clock-pin slew at SS, TT and FF in both modes),
four-state reset simulation on the patched RTL and on the synthesized and
final netlists (``make release-fourstate``), scan shift through every chain
(``make scan-shift``), the hand-off views (``make views-check``) and the
spare reach (``make spare-reach``). For the derivative they are run by
``make taps2-checks``, and for the grade by ``make fast-checks``, with the
port-register distance rule of its plan.

``make views`` writes the hand-off views of ``titmouse_dpd``'s final layout
into ``build/handoff``, and ``make taps2-views`` and ``make fast-views``
those of the other two levels into ``build/taps2/handoff`` and
``build/fast/handoff``. ``make views-check`` times the views in a small
chip-level top against the block's own timing, port by port, and checks the
abstract against the GDS and the netlist.

Release 1.3's own layout and the metal-only ECO level of release 1.3.1 are
not built here. Release 1.3 is signed off from commit ea9b4c5 and also runs
at commit 8d20f55, as do the ECO level and its checks. The ECO's scripts
(``eco/eco.mk``, ``flow/eco.tcl`` and the plan) stay in the tree, outside
the build and CI, and release 1.7's layouts carry its change in their RTL.

Repository layout
-----------------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog of release 1.3, one module per file, frozen
   * - ``sim/``
     - simulation model of the SRAM macro and of the kit's clock gate
   * - ``model/``
     - bit-exact Python reference model, unit by unit and for the chain
   * - ``tb/``, ``tests/``
     - top-level testbench (frozen), unit benches, generated vectors in
       ``tests/cases/``, four-state and scan checks
   * - ``release/``
     - release 1.7's RTL patch: the P update and REVISION
   * - ``eco/``
     - release 1.3.1's RTL patch, which every level applies, and testbench
       patch, which the derivative applies. Also the metal-only ECO's plan,
       unit-bench patch, design file and make rules, which run at commit
       8d20f55
   * - ``taps2/``
     - the two-tap derivative: RTL and testbench patches, design file and
       make rules (its flow settings are in ``flow/taps2``)
   * - ``fast/``
     - the 1.152 GHz speed grade: RTL and testbench patches, design file and
       make rules (its flow settings are in ``flow/fast`` and its
       constraints in ``constraints/fast``)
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
   * - ``doc/``
     - specification, interface, integration notes, design review,
       verification plan, levels, release notes
   * - ``runs/``
     - run table, records and the layout digests

The build folder holds:

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``build/src``
     - ``titmouse_dpd``'s patched RTL
   * - ``build/flow``
     - ``titmouse_dpd``'s synthesis, layout, reports, equivalence proofs
       and early sign-off
   * - ``build/handoff``, ``build/handoff_check``
     - ``titmouse_dpd``'s hand-off views and their checks
   * - ``build/taps2``, ``build/fast``
     - the same for the derivative and the grade, each in one folder with
       its patched sources
   * - ``build/unit``, ``build/formal``, ``build/fourstate``
     - unit benches, proofs and four-state runs
   * - ``build/so_full``, ``build/so_fast``, ``build/so_taps2``
     - the sign-off runs of ``make signoff``, each with its log beside it
