Predistorter region
===================

The power grid puts extra M5 and M6 straps over a fixed rectangle where the
predistorter is meant to be: the eastern half of the datapath band, from 15%
of the core height (21.6 um into the core) up to the SRAM row (86.4 um), so
x 99.4 to 198.3 um and y 23.8 to 88.6 um on the die. Nothing held the
predistorter there. The placer put it in the north-west, around the transmit
SRAMs, and the update engine filled the rectangle. Of the predistorter's
18,391 cells, 1.1% stood inside it, and the denser straps fed the update
engine instead. A picture of the placed block shows this at once.

The fix is a placement region. ``flow/regions.tcl`` now computes the
rectangle once, for the grid and for placement, and the grid comes out
unchanged (the special nets of the DEF are identical). A hook before global
placement (``flow/place_regions.tcl``) makes an inclusive region over the
rectangle and puts every ``u_pd`` cell into its group.

First try: region kept to the end
---------------------------------

All predistorter cells landed inside, but the placer kept every other cell
out of the region too, and so did the legalizer. The tree's buffers, which
join no group, could not go among the predistorter's 4,066 registers::

    [INFO CTS-0901]  Latency 287.3 - 362.8 ps, skew 75.5 ps, largest slew at a register 89.9 ps, wire 19646 um

The repair after the tree then resized 13,387 cells, the layout report failed
on a ``core_clk`` skew of 58.5 ps (limit 40 ps), and 12 gcell edges were over
capacity. The region is now released in ``cts_pre.tcl`` once the cells are
placed. The tree came back to 16.4 ps of skew and 37.6 ps of slew, and the
hold buffers fell from 5,089 to 4,162.

Second step: the gap between the SRAM pairs
-------------------------------------------

Overflow stayed (14 edges after repair), all at the south-east corner of
``u_ram_tx1``::

    [INFO GRT-9011] Tightest area (102.6, 87.8) (104.9, 90.1) um: 102% of what detailed routing can fill

With the predistorter below the eastern SRAMs, the placer still put part of
the update engine into the 40 um gap between the transmit and the feedback
pair. Those cells reach the rest of the engine, in the west, only by
horizontal wires under the transmit pair's corner, since the SRAMs block M2
and M4 and the SRAM row's extra M6 straps thin out M6. Two changes were tried
at global route. Stopping the region one strap pitch below the SRAM row, so
that a band under the SRAMs stays free, still left 17 edges over capacity. A
soft placement blockage over the gap between the pairs (the widest gap in
the SRAM row, less the halos) left none, and the tightest area fell to 86%.
Buffers may still be placed in the gap. The update engine now lies entirely
west of the predistorter, around the transmit pair.

Lowering the placement density to 0.50, with the region released, still left
10 edges over capacity. A skew bound on the tree (``-max_skew 30``) did not
help while the buffers were kept out of the region (85 ps of skew).

Results
-------

Before is the layout of the input-port hold change (commit adf0639). Sign-off
figures come from ``signoff run --only slack,electrical`` and ``--only
power,ir``, the others from ``make layout-checks`` on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Region kept
     - Region released
     - With blockage
   * - predistorter cells inside the rectangle
     - 1.1%
     - 100%
     - 100%
     - 100%
   * - gcell edges over capacity after repair
     - 0
     - 12
     - 14
     - 0
   * - tightest area at global route
     - 89%
     - not kept
     - 102%
     - 86%
   * - setup WNS at SS (sign-off)
     - +21.4 ps
     - +3.1 ps
     - not run
     - +18.9 ps
   * - setup WNS at SS (layout report)
     - +16.8 ps
     - -2.3 ps
     - +17.0 ps
     - +15.6 ps
   * - predistorter setup WNS at SS (sign-off)
     - +30.2 ps
     - +12.4 ps
     - not run
     - +31.0 ps
   * - hold WNS at FF (sign-off), input ports
     - +8.9 ps, +23.0 ps
     - +7.4 ps, +23.3 ps
     - not run
     - +9.0 ps, +25.2 ps
   * - ``core_clk`` skew at SS (layout report)
     - 18.4 ps
     - 58.5 ps
     - 24.6 ps
     - 17.9 ps
   * - hold buffers
     - 5,089
     - 4,897
     - 4,162
     - 3,584
   * - cells, area
     - 75,897, 17,076 um2
     - 75,611, 17,098 um2
     - 74,882, 17,008 um2
     - 74,395, 17,010 um2
   * - SLVT share
     - 11.4%
     - 8.9%
     - 11.5%
     - 7.3%
   * - routed wire, predistorter and the rest
     - 58,482 and 347,904 um
     - 56,637 and 364,271 um
     - 57,118 and 360,393 um
     - 56,937 and 344,232 um
   * - static drop, VDD and VSS (sign-off)
     - 0.73%, 0.45%
     - not run
     - not run
     - 0.35%, 0.79%
   * - power at TT on the workload (sign-off)
     - 27.42 mW
     - not run
     - not run
     - 27.04 mW

The worst VDD drop was at a clock buffer at (32.3, 161.2) um, among the
predistorter's registers in the north-west, where the grid has only its
regular straps. It now falls to 0.35%. The worst VSS drop moves to a clock
buffer at the south edge under the front end, (182.7, 5.9) um, and rises from
0.45% to 0.79%, still far under the 3% limit::

    drop/VDD 0.35329 % (at most 3), 2.47 mV at clkbuf_leaf_14_core_clk (97.47, 9.99)
    drop/VSS 0.78829 % (at most 3), 5.52 mV at clkbuf_leaf_160_core_clk (182.682, 5.94)

The setup WNS at SS stays on the RF receive inputs (``rf_rx_data[14]`` to
``u_fb.in_data[14]``, +18.9 ps), which carry the hold padding of the input
ports. The predistorter's own paths gained a little. The router finished
with no violations and no antenna violations.

The checks of the placed design and the proof of the placed netlist pass,
as do the early sign-off and, on the final netlist, the scan shift and the
four-state run::

    check_floorplan: chains of 810 to 811 core_clk flops, 172 axi_clk flops
    Verdict: EQUIVALENT (exit 0)
    scan_shift: PASS, 16 chains, 1067 shift cycles
    fourstate: PASS, 9149 core cycles checked

Not checked: the whole sign-off (only ``slack``, ``electrical``, ``power``
and ``ir`` ran, and the early run on the placed DEF) and the hand-off views.
The predistorter's output registers lie 33 to 95 um from the ``rf_tx_``
pins, not within 20 um as the floorplan section of the specification asks.
That was so before as well, and the output budget is met by 119 ps at SS.
