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
