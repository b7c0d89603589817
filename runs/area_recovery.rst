Area and power recovery of the update engine
============================================

Release 1.0 placed 71,249 cells against the customer's estimate of 52,000,
and the update engine alone had 32,038 of them. Its two complex MAC lanes
(about 9,500 cells each) were busy for 30 of 40 cycles a fit, and an update
took 20,513 cycles of the 45,000 allowed. The block's synthesis names every
cell after its unit and submodule, so the report of the engine by submodule
came from the release 1.0 netlist itself (update engine section of the
specification, Size and timing).

Trial synthesis
---------------

Each step was first synthesized as a whole block (``make synth``, six
seconds) and read by submodule before its RTL was written or merged.

.. list-table::
   :header-rows: 1

   * - Step
     - Engine cells (flops)
     - Block cells (flops)
     - Synthesis WNS
     - Update cycles
   * - release 1.0
     - 32,078 (4,497)
     - 67,893 (12,480)
     - -138 ps
     - 20,513
   * - one lane at one tap (trial, lane count only)
     - 21,021 (3,369)
     - 56,966 (11,352)
     - -99 ps
     - 24,609
   * - and the reciprocal on one 18 by 9-bit multiplier
     - 19,163 (3,036)
     - 55,243 (11,019)
     - -51 ps
     - 24,609
   * - and the repeated registers removed (RTL freeze, 250a557)
     - 18,860 (2,872)
     - 54,428 (10,683)
     -
     - 24,609

The reciprocal alone went from 3,034 cells and 435 flops to 973 and 101 at
the same 11-cycle latency, which leaves the schedule unchanged. We predicted
19,100 engine cells for the two changes and reached 19,163. Synthesis WNS is
before placement and repair, with the sign-off's 30 ps of uncertainty.

Registers that repeat another one
---------------------------------

A report of the synthesized netlist grouped the flops by data input and
clock. 287 flops (110 groups) always held the same value as another flop or
a constant: the basis unit's detector and energy products loaded from the
same multiplier, bits 14 to 0 of the lane's preload that are always zero,
sign copies at the top of the half products and preloads, the engine's tag
pipeline repeating the lane's operation register, the feedback alignment's
copy of x0, and constant or sign-copy bits in the predistorter's sum trees,
the CFR multiplier, hb5 and the RRC. They came from registers written at the
full width of an expression rather than the width of its values. The RTL
now keeps only the bits that can differ, and every change was proved by the
paired equivalence proof with no freed bit (336 flops went, since some
narrowings made further bits redundant). ``make check-registers`` keeps it
so: it fails on a repeated register that ``tests/equiv/repeated_registers.txt``
does not list with its reason, and found 39 with an empty list. The list
keeps the east-edge port registers, whose copies feed the capture unit, and
twelve sum-tree bits that are zero only because partial products share
operand bits.

Hold buffers
------------

The final netlist of release 1.0 had 3,992 hold buffers, and release 1.1 has
4,034. Traced to their loads in the release 1.1 netlist, 1,839 buffers
(281 chains) pad the capture unit's word and address registers into the
SRAMs, whose model asks 50 ps of hold at every corner. 1,296 buffers
(1,053 chains) pad scan inputs in shift mode, and 480 pad functional data
inputs, including the input ports' 20 ps target. None of them pads a path
that sign-off does not check, so none was taken back. The SRAM share could
only fall with the SRAM clock arriving earlier than its capture registers,
which would take the same time from the read paths into the engine.

Layout on the new outline
-------------------------

The outline was derived from the frozen netlist at 46% (``make
freeze-outline``): 189.216 by 166.320 um, 11.4% less die area. The floorplan
scripts place the SRAM row, the predistorter's region under the denser
straps, the soft blockage between the SRAM pairs and the pins relative to the
core, so the plan carried over unchanged: the engine lies west of the
predistorter around the transmit pair, and 100% of the predistorter stands in
its region (``doc/layout.png``). The bump map was written again for the new
outline; the first sign-off run on the new layout stopped on a bump of the
old map beyond the new die's edge.

Three layouts were run to GDS, each in under two minutes from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - One lane (trial)
     - 223b670
     - 250a557 (release 1.1)
   * - placed cells
     - 71,249
     - 
     - 
     - 56,972
   * - final cells / hold buffers
     - 75,938 / 3,992
     - 65,181 / 4,768
     - 62,029 / 3,795
     - 61,549 / 4,034
   * - setup at SS (layout report)
     - +17.8 ps
     - +17.5 ps
     - +14.0 ps
     - +38.9 ps
   * - hold at FF (layout report)
     - +9.5 ps
     - +9.6 ps
     - +9.0 ps
     - +9.3 ps
   * - input-port hold at FF (layout report)
     - +21.2 ps
     - +29.3 ps
     - +25.0 ps
     - +32.2 ps
   * - overflow / SLVT / final utilization
     - 0 / 7.5% / 51.1%
     - 0 / 7.6% / 50.9%
     - 0 / 8.6% / 50.5%
     - 0 / 6.6% / 50.7%

The run at 223b670 also went through the whole sign-off command. It failed
only on the bump map named above and on the record, whose figures had all
moved. With the map rewritten the drop passed, and the run at 250a557 gave
SIGNOFF PASS and renewed the record (``--record``).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (f3c52cd)
     - Release 1.1 (19eead2)
   * - synthesized cells (sign-off count)
     - 67,889
     - 54,424
   * - placed cells / final cells
     - 71,249 / 75,934
     - 56,972 / 61,549
   * - update engine, placed cells
     - 32,038
     - 18,785
   * - die area
     - 35,503 um2
     - 31,470 um2
   * - setup at SS
     - +19.6 ps
     - +38.5 ps (``rf_rx_data[22]`` into ``u_fb``)
   * - hold at SS / TT / FF
     - +24.4 / +15.3 / +9.3 ps
     - +26.8 / +16.0 / +8.9 ps
   * - IR drop, VDD / VSS
     - 0.41% / 0.83%
     - 0.75% / 0.71%
   * - routed wire
     - 422,521 um
     - 317,246 um
   * - one update
     - 20,513 cycles
     - 24,609 cycles

Power at TT on the workload
---------------------------

From the sign-off power run's instance table (``scripts/power_by_unit.py``).
The sign-off's total adds the 2 mW of each SRAM that the limits set, which
the instance table leaves out.

.. list-table::
   :header-rows: 1

   * - Power at TT
     - Release 1.0
     - Release 1.1
   * - block, sign-off total
     - 27.15 mW
     - 26.06 mW
   * - block leakage
     - 0.617 mW
     - 0.585 mW
   * - update engine
     - 2.065 mW
     - 1.547 mW
   * - update engine leakage
     - 58.3 uW
     - 31.1 uW

The engine's clock gate is closed between updates, so its dynamic power
follows the workload's single update, and it fell by a quarter. Its leakage
halved. Four fifths of what remains comes from its 2,548 SLVT cells in the
lane's product paths, which a swap by slack could reduce further.

Not done or left open
---------------------

- The basis unit's two multipliers were not moved onto the lane (about
  1,500 cells), since the lane's rounding stage holds the engine's slowest
  paths.
- Hold inside the block at FF stays at 8.9 ps, as in release 1.0.
- The equivalence proofs of the duplicate-register changes ran on the
  synthesized netlist; the placed netlist's proof runs in CI and in the
  sign-off's equiv check.
