First full-size synthesis and placement
=======================================

The RTL of commit f946c84, with every unit in place, was synthesized, the
outline derived from it, and the flow run through global and detailed
placement. Timing is at SS with placement parasitics and ideal clocks, in the
flow's constraints (functional, ``scan_en`` free). The synthesis figure for
WNS is its own layout estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - cells
     - 81,983
     - 86,601
   * - flops
     - 14,418
     - 14,418 (all but the 4 synchronizer flops are scan flops)
   * - buffers
     - 93
     - 2,168
   * - cell area, SRAMs included
     - 17,510 um2
     - 18,888 um2
   * - utilization
     - 46.0% (outline)
     - 49.4%
   * - SLVT share
     - 10.7%
     - 11.6%
   * - setup WNS, TNS
     - -17 ps (estimate)
     - +17.5 ps, 0
   * - hold WNS
     -
     - +3.5 ps (ideal clocks)

The outline is 214.272 by 187.920 um (core 209.952 by 183.600 um, aspect
1.14). The scan chains came out at 949 to 950 ``core_clk`` flops each and 169
``axi_clk`` flops in chain 15, and the floorplan check passed.

Cells by unit at placement: update engine 36,523, predistorter 28,379, CFR
4,178, feedback alignment 3,665, the front end's filters 5,800 together, and
about 5,500 at the top (port and repair buffers, ties). The plan's estimate
was about 55,000 synthesized cells with 14,000 in the update engine and
22,000 in the predistorter, so the block is about 50% over it, most of that
in the update engine.

The worst setup paths are register to register inside one unit::

    u_upd.g_lane[0].u_cmac.total_im3[50]$_DFF_P_/D   17.55 ps
    u_fb.g_rail[1].q_e[13]$_DFF_P_/D                 22.85 ps
    u_upd.g_lane[0].u_cmac.total_re3[50]$_DFF_P_/D   26.33 ps
    u_cfr.u_mult_q.high[20]$_DFF_P_/D                28.72 ps

The predistorter's worst slack is +43.3 ps, and the rest of the block's
+17.5 ps. The paths from ``scan_en`` reach the scan flops through a tree that
repair built (SLVT inverters and buffers), with 264 ps to spare.

Not checked here: clock tree, hold at the fast corner, global routing and
overflow, and DRC, since the flow stops at placement.

The same flow then ran from a clean checkout of commit 0caafcb with an empty
home folder: the bench (16 of 16 runs), synthesis (66,730 cells after the
update engine shrank), placement and both placement checks passed in 1 min
19 s. The early sign-off run on the placement of f946c84 passed lock, placement
(taps), exceptions and constrained, and failed sdc only on the scan ports in
functional mode, which no port entry of the configuration names yet; with
the two entries added to a copy of the configuration it passed all 21 sdc
items.
