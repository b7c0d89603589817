Synthesis and placement at one memory tap
=========================================

The block was synthesized and placed again at ``MEM_TAPS`` = 1 (RTL of commit
9431c51), with the flow of the first full-size placement. The outline was
derived again from the new netlist at 46% starting utilization. These are the
counts on which the tap count is judged, since the customer's 52,000 counts
placed cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two taps, synthesis
     - Two taps, placement
     - One tap, synthesis
     - One tap, placement
   * - cells
     - 81,983
     - 86,601
     - 66,730
     - 70,216
   * - flops
     - 14,418
     - 14,418
     - 12,329
     - 12,329
   * - buffers
     - 93
     - 2,168
     - 69
     - 1,489
   * - cell area, SRAMs included
     - 17,510 um2
     - 18,888 um2
     - 15,375 um2
     - 16,514 um2
   * - outline
     - 214.3 by 187.9 um
     -
     - 200.1 by 177.1 um
     -
   * - utilization
     - 46.0%
     - 49.4%
     - 46.0%
     - 49.2%
   * - SLVT share
     - 10.7%
     - 11.6%
     - 10.7%
     - 11.2%
   * - setup WNS at SS
     - -17 ps (estimate)
     - +17.5 ps
     - -35 ps (estimate)
     - +19.3 ps

Placement figures are at SS with placement parasitics and ideal clocks. The
synthesis figure for WNS is its own layout estimate.

The single tap takes 15,900 cells off the placed count, most of them in the
update engine (31,117 cells at placement, against 36,523) and the predistorter
(18,605, against 28,379). One tap is still 35% over the planned 52,000 placed
cells. Two taps were 67% over and three would be further off, so one tap is
the setting nearest the plan, and the planned size is to be corrected in the
specification rather than the design cut.
