Release 1.3
===========

Release 1.3 is laid out again from the RTL, with release 1.2's cancel merged
in, the staged-bank interlock, REVISION, 22 clusters of spare cells and full
scan. These runs took it from the merged RTL to the signed-off layout.

Merge
-----

Release 1.2's ``eco/rtl.patch`` and ``eco/tb.patch`` applied cleanly to
``rtl/`` and the testbench, and the generator with release 1.2's cancel wrote
vectors equal, word for word, to those in ``eco/cases/top``. The sign-off
bench then passed 16 of 16 items and ``make check-results`` still found the
12 cases' results of release 1.0, once the results check took the first
script of a chained run (``regs +then=cancel``) as the case.

Synthesis of the metal revision bits
------------------------------------

The first REVISION RTL drove each METAL bit from a one-bit module that
synthesis kept with its port, so that each bit kept a tie cell of its own.
That synthesis gave 63,437 cells with 5,100 buffers, against 54,142 for
release 1.2's RTL::

    cells 63437 (flops 10690, buffers 5100, macros 4)
    u_pd 26250 3789.8        (release 1.2: u_pd 18502 2823.1)

Keeping one module with its ports turned off optimization across every unit
border, not only that module's, and the 938 cells of glue logic that the
borders hold went into the units. Synthesis without the keep gave 54,456
cells, and neither a dont_touch on the nets nor an attribute on the
instances kept the constant from being folded into the read logic. The
METAL bits are therefore four flops with a constant D input (commit
417777e), which synthesis keeps as every register. Before the floorplan's
tie repair, ``flow/revision_ties.tcl`` gives each flop its own tie-low cell
and a spare tie-high cell beside it. In its first layout run the floorplan
stopped, because the bit's net was already dont_touch when the
scan swap rebuilt the flop on it. The net now becomes dont_touch when the
spares are placed.

Spare cells and the outline
---------------------------

The spare cells were brought up on a branch through global routing with
the first kit (12 gates a cluster, 308 cells), then with the reviewed kit
(16 gates and two tie cells a cluster, 418 cells, 45.2 um2). Each is created
FIRM right after the first global placement, and the check of the spare
list found every one in place, with its master, location and orientation,
after placement, the tree, global routing and on the final layout. Its
doctored run (one spare moved by one site, one input put on ``scan_en``)
failed with both faults. The 22 spare flops joined the chains by location
(702 or 703 flops on each ``core_clk`` chain, 178 on ``axi_clk``).

At RTL freeze the outline was derived again by release 1.1's rule from the
netlist with the spare kit: 54,456 cells, 8,024.8 um2 of cells of which
45.2 um2 are spares, 46.0% starting utilization. The core came out one grid
step wider, 185.544 by 162.000 um, so the die is 189.864 by 166.320 um
(31,578 um2) against release 1.1's 31,470 um2 and the sign-off goal of
31,470.5. The goal is listed as pending with that figure.

Routing congestion
------------------

At the flow's placement density of 0.55 the first complete layout of release
1.3 routed with no router violation and met timing (project report: setup
+16.7 ps at SS, hold +9.2 ps at FF), but its global route ended 2 gcell
edges over the adjusted capacity, one track each, on M2 near ``u_pd.u_bank``
(x 94 um, y 76 to 79 um)::

    route_overflow gcell edges over capacity: 2
    violation type: Horizontal congestion ... capacity:17 usage:18 ... bbox = (94.0500, 76.3800) - (94.6200, 76.9500)
    violation type: Horizontal congestion ... capacity:20 usage:21 ... bbox = (94.0500, 78.0900) - (94.6200, 78.6600)

Release 1.1 had routed there with none. The spare clusters of ``u_csr``
and ``u_pd.u_bank`` stand as fixed cells at the centres of those units,
which the placer must fill around, and the interlock added cells to
``u_csr``. Two density settings were then tried, once each:

.. list-table::
   :header-rows: 1

   * - Placement density
     - Overflow (gcell edges)
     - Setup at SS (report)
     - Hold at FF (report)
   * - 0.55
     - 2
     - +16.7 ps
     - +9.2 ps
   * - 0.54
     - 0
     - +11.9 ps
     - +8.9 ps
   * - 0.53
     - 1
     - not read
     - not read

A second run at 0.54 gave the same figures. The figures do not fall
steadily with the density, so at this size overflow of one or two edges is
within what the placer moves from one setting to the next. The release
takes 0.54, the setting closest to release 1.1's that routes without
overflow.

Cost against release 1.2
------------------------

Figures of release 1.2 come from its release run, those of release 1.3 from
the release run below (commit 4c15a2c), whose layout equals the one built
at commit a29ee8c, on which the sign-off ran with ``--record``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - synthesized cells
     - 54,142
     - 54,456
   * - ``u_csr`` (interlock), synthesized
     - 730 cells, 107.5 um2
     - 735 cells, 109.9 um2
   * - ``u_regs`` (REVISION), synthesized
     - 624 cells, 92.1 um2
     - 635 cells, 94.1 um2
   * - spare cells and metal revision ties
     - none
     - 426 cells, 45.6 um2 (22 flops, 52 tie cells)
   * - final cells (design), sign-off's placed cells
     - 61,569
     - 62,250 (+426 spare), 62,672
   * - die
     - 189.216 by 166.320 um
     - 189.864 by 166.320 um
   * - final utilization
     - 50.7%
     - 50.8%
   * - setup at SS, func
     - +35.3 ps
     - +19.2 ps
   * - hold at FF, func
     - +8.895 ps
     - +8.954 ps
   * - power at TT on the workload
     - 26.06 mW
     - 26.35 mW
   * - static drop VDD / VSS
     - 0.75% / 0.71%
     - 0.79% / 0.75%

The interlock and REVISION cost 16 cells and 4.4 um2 at synthesis, and the
spare cells 0.57% of the cell area. The other 298 synthesized cells are in
``u_upd`` (+278) and the glue logic, whose RTL did not change; synthesis of
the whole block moves by that much with any change. The setup margin fell
by 16 ps with the new placement. Its worst path now runs inside
``u_cfr`` (``u_cfr.g_part[0].pair[3][1]`` to ``u_cfr.g_part[0].side[21]``),
and the predistorter and the rest each keep more than the block's worst.

Spare-cell reach
----------------

``make spare-reach`` places each cell that release 1.2's ECO added at the
centre of the registers that it joined (up to six gates away, by name on the
new layout) and serves it, in list order, from the nearest spare of a
fitting type not yet taken. On the release layout the 32 cells are served
from the ``u_upd.u_ctrl``, ``u_csr``, ``u_pd.u_bank``, ``u_regs`` and grid
clusters, 28 of them within 12 um. The farthest, 28.7 um, is an AO32 of
``u_upd.u_ctrl`` whose AOI22 spares nearby were taken by the cells before
it::

    spare_reach: 32 ECO cells placed at the centre of their registers on this layout, 426 spare cells
    spare_reach: nearest fitting spare at most 28.674 um, mean 8.096 um (Manhattan, cell origins)

The report maps each gate to one kit cell of its family, while a metal-only
form of the AO32, AO33, OA331 and AND5 gates takes an AOI or OAI and a
NAND or an inverter each, so the count of spares that the change takes is
larger than 32.

Release run
-----------

``make signoff`` ran on a clean clone of commit 4c15a2c, with ``build/`` a
link to an empty folder, the limits of the lock in place and 8 threads. It
synthesized the RTL, built the layout to GDS, wrote the bump map and the
hand-off views, ran the whole sign-off command, then the project's own
checks and the views' checks. It exited 0 in 28 minutes (1,696 s). Its
figures equal those of the sign-off run with ``--record`` on the same
commit's layout, line for line.

::

    PASS  lock, placement, size, structure, grid, design, equiv, macros, parasitics,
          electrical, slack, corners, crossings, lvs, bench, exceptions, constrained,
          clocks, sdc, coverage, power, routing, rtl, ir, gatesim, drc, mutants, record
    fail  goals die_area_um2: 31578 (at most 31470) [open: ...]
    SIGNOFF OPEN titmouse_dpd (not signed off): 28 passed; open: goals; not applicable:
          frozen, antenna, rebuilt, levels, faults

Items worth quoting::

    slack setup/func/SS    0.019157 ns, u_cfr.g_part[0].pair[3][1] to u_cfr.g_part[0].side[21]
    slack hold/func/FF     0.008954 ns, u_pd.rf_tx_data[23] to u_pd.u_line.taps[10]/SI
    ir drop/VDD            0.789 %, drop/VSS 0.745 %
    coverage               97.918 % lines (1740 of 1777), 94.695 % branches (714 of 754)
    mutants all            26 of 30 caught (1 other proved equivalent); control 20 of 20
    rtl                    955 of 32723 compare points on 20000 random cycles
    drc                    the deck ran on 65 of the die's 323 windows

Own checks on the same build::

    layout_report slow setup_wns 11.9 ps, hold_wns 18.2 ps, input_hold_wns 65.7 ps
    layout_report slow predistorter_setup_wns 11.9 ps, rest 14.5 ps, wire 51158 / 277056 um
    layout_report slow core_clk_skew 19.0 ps, axi_to_core_insertion 8.6 ps
    layout_report fast hold_wns 8.9 ps, input_hold_wns 29.0 ps
    route_overflow gcell edges over capacity: 0
    slvt_share 7.0% (at most 32%) PASS
    utilization outline 46.0% (specified 46.0%), layout 50.8% PASS
    check_spares: 426 spare cells in 23 clusters on the list, 426 in 6_final.def, 0 failures
    fourstate: PASS, 9149 core cycles checked (RTL, netlist, stitched netlist)
    scan_shift: PASS, 16 chains, 959 shift cycles
    compare_port_slacks func/shift slow/fast PASS; check_abstract PASS; doctored inputs FAIL

The spare reach report was not part of ``make signoff`` at that commit.
``make spare-reach`` ran on the release build afterwards and gave the lines
quoted above; a later commit adds it to ``make signoff``. CI (``.ci/run``)
on a clean clone with an empty ``HOME`` first failed on commit 4c15a2c in
``make formal``: the miter of the surviving ``upd_ctrl`` mutant left open
the cancel input that release 1.2 added to ``upd_ctrl``, so each copy saw
its own free value. Commit 940dfc4 connects it, and the proof passes at all
three tap counts with its control mutant still failing. CI then passed on a
clean clone of 940dfc4 with an empty ``HOME`` in 30 minutes, of which the
equivalence proof of the placed netlist took 11. The commits after it change
documents, records, the tools page and the ``signoff`` target (the reach
report), none of which CI runs. CI passed again on a clean clone of f14a4af
in 9 minutes with nothing else running on the machine.

What was not run
----------------

No metal-only change was made on this layout, so the check that such a
change alters only signal wiring on M1 to M7 (specification, section Spare
cells) is specified but not built. The ECO stage (``make eco``) was not run
on release 1.3's layout.
