Metal-only ECO of release 1.3.1
===============================

Release 1.3.1 adds COMMIT_DROPPED and sets REVISION's METAL field to 1 on
release 1.3's routed layout, from the spare cells and the metal revision
ties that release 1.3 placed. These runs took the change from the patched
RTL to the signed-off ECO layout.

Finding the nets
----------------

The change had to be built from nets that the release layout already has,
so we simulated the release netlist from random register states with the
kit's cell functions (512 states at once, with the request address, the
core state machine and the AXI address registers biased towards the
addresses in question) and matched each net's signature against the RTL's
terms. Six terms were found exactly: ``cap_cancel`` (``_2439_``), the
interlock's ``staged_partial | stale_set`` (``u_csr._0559_``), the STATUS
W1C enable (``u_csr._0521_``, inverted), the STATUS read select in the
execute cycle (``net94`` AND ``u_csr._0092_``), the released core reset
(``net2569``, one of 18 copies, chosen for its fanout of 11 and a driver 3 um
from the cluster) and ``u_regs``' STATUS decode (``u_regs._0216_``). The
release's own sticky bits showed the form to follow: synthesis built
SWAPPED's next state as one OA331 with an inverter.

The plan (``eco/plan.tsv``, specification section Metal-only change of
release 1.3.1) moves 39 pins on 29 nets, 11 of them new.

Spares against the plan
-----------------------

.. list-table::
   :header-rows: 1

   * - Function
     - Planned
     - Taken
   * - COMMIT_DROPPED register and next state
     - SDFHx1, NAND2x1, NOR2x1, two INVx2, OAI22x1, AO22x1
     - the same, all from ``csr0``
   * - STATUS[15] read data
     - NAND2x1, OAI21x1
     - the same, from ``csr0``
   * - interrupt term
     - NAND2x1
     - the same, from ``csr0``
   * - STATUS write accepts bit 15
     - NOR2x1
     - the same, from ``regs1``
   * - METAL bit 0
     - tie-high cell of bit 0
     - the same

That is 10 gates, one flop and one tie cell, 12 cells in all, and every one
was taken as planned. Synthesis of the patched RTL built the same next
state of the new bit from six cells (two AO32, an AND2, an OA211, an OR2 and
an inverter), where the kit's fixed cells took six gates as well. The spare
reach report of release 1.3 counted one kit cell for each gate of release
1.2's change, and warned that wide AND-OR gates would take more. In this
change the widest term is the three-input AND of the set, which took two
kit gates (a NAND2 and a NOR2), and the register's next state, which an
OA331 would have held alone, took four.

The ECO stage
-------------

``make eco-layout`` on the release's ``6_final.odb`` (8 threads, dev build of
d89c4b6) moved the 39 pins, removed the wires of the 29 nets and routed them
again. The detailed router finished in under a second with no violation, and
the antenna check found none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    eco: 39 pins moved, 11 nets created, 29 nets routed again, 12 dont_touch cells changed, 0 cells added, removed, moved or resized

The 29 nets' wire grew from 226 to 385 um. The longest new wires are write
data bit 15 from ``u_regs`` to ``csr0`` (35 um) and the METAL bit 0 tie
(33 um). Two nets kept only their driver: ``u_csr._0333_`` (the inverter
``remap3981``, whose read data now comes through the OAI21) and
``u_regs.revision_metal_0`` (the tie-low of METAL bit 0).

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.3.1
   * - setup, func, SS (sign-off)
     - +19.2 ps
     - +19.2 ps
   * - hold, SS / TT / FF (sign-off)
     - +18.9 / +14.7 / +9.0 ps
     - +18.9 / +14.8 / +9.0 ps
   * - worst setup through a moved pin, SS (report)
     - +344.9 ps (``remap4018``/B2, read data into ``cack_rdata[15]``)
     - +315.4 ps (the same endpoint, through the OAI21)
   * - worst hold through a moved pin, FF (report)
     - +46.1 ps (``u_regs._0751_``/B2 into ``irq_q``)
     - +36.5 ps (write data bit 15 into the new flop)
   * - wire length (sign-off)
     - 327,766 um
     - 327,924 um
   * - power on the workload, TT (sign-off)
     - 26.347 mW
     - 26.348 mW

The report is ``make eco-paths``, which times every moved pin on both
layouts at both corners with the flow's extraction. The block's worst paths
do not pass the change.

Sign-off of the ECO level
-------------------------

The first whole run of ``signoff/titmouse_dpd_eco.toml`` on the dev build
passed every check of logic, timing, layout and decks: equivalence against
the patched RTL's synthesis, the frozen check (ports, pins, pin order,
outline, base layers, clock tree and M8, V8 and M9 with 0 changes), DRC,
LVS, IR drop and the slack at every corner. It failed the bench, because
the ECO's vectors were not yet written, and the goal ``cells_added`` read 1.

Every component of the two layouts is the same (``make eco-cells`` and the
frozen check's own base_layers item). Three edits of the release DEF, each
moving one pin and run through the frozen check alone, found the cause:

.. list-table::
   :header-rows: 1

   * - Edit of the release DEF
     - cells_added
   * - spare flop ``spare_csr0_sdfh_0``/D from its tie net to ``net2569``
     - 0
   * - spare gate ``spare_csr0_nand2_1``/A from its tie net to ``net2569``
     - 0
   * - METAL bit 0's flop D onto a new net driven by ``u_regs.revision_metal_hi_0``
     - 1

The tie-high cell had no net before the change, and the frozen check counts
a cell whose output gains its first net as added. The change needs that
cell, as the specification's metal revision scheme says, so the goal stands
open as a ``tool:`` row of the pending list, and ``make eco-cells`` (every
component's master, place and orientation against the release, seen to
fail on a flipped spare, a swapped filler and a dropped tap) stands in.

Own checks
----------

Every own check of release 1.3 ran on the ECO layout (``make eco-checks``):
the layout report at SS and FF, global-route overflow 0, SLVT share 7.0%,
utilization 50.8%, four-state reset simulation of the layout's netlist, and
scan shift through all 16 chains, the spare flop still on its chain. New for
a metal-only change: the power nets' 115,549 shapes and vias on M1 to V7
against the release, every component, the GDS layers below M1 cell by cell
and placement by placement, and the spare cells against the plan (the
taken ones held to the plan's nets, the free ones to their ties). Each of
these was seen to fail on a doctored copy. ``make formal`` proves that write
data bit 15 holds still while a core-side write is in flight, and fails on a
copy whose write channel never closes.

Release run
-----------

``make signoff`` on a clean clone of 4ad415f (``build/`` an empty folder, 8
threads) exited 0 in 50 minutes. It built release 1.3's layout, the patched
RTL's synthesis and the ECO layout, and gave::

    SIGNOFF PASS titmouse_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN titmouse_dpd_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The only open item is ``cells_added`` (above). The ECO level's figures equal
those of the dev build: 29 nets rerouted, setup +19.2 ps at SS, hold +18.9,
+14.8 and +9.0 ps at SS, TT and FF, IR drop 0.79%, 26.35 mW. Every own
check passed, the doctored inputs failed, and the spare reach on the ECO
layout's free spares is at most 28.7 um, mean 8.2 um. A first clean run on
f65eb97 had left the patched RTL unsynthesized, so the ECO level's size,
equivalence and gate-level checks failed there for a missing netlist; 4ad415f
adds that step to ``make signoff``. CI passed on 4ad415f in 37 minutes,
run beside the release run.

What failed or stays unchecked
------------------------------

- ``make -n signoff``, meant as a dry run of the new target, ran both
  sign-off commands for real, since make runs recipe lines that call
  ``$(MAKE)``. That run gave the first ECO-level result above, and SIGNOFF
  PASS at the release level with the new limits.
- The sign-off's ``cells_added`` is open as a ``tool:`` row (above).
- The nets were identified by signature matching, which the sign-off's
  equivalence check proves only with ``scan_en`` at 0.
