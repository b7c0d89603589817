Integration notes
=================

``titmouse_dpd`` is delivered as a hard macro for the chip's top level. These
notes give what the chip integration needs to place it, feed it, clock it and
time it. ``make views`` rebuilds every view below from this repository into
``build/handoff``, and ``make views-check`` checks them as the chip uses them.
Figures come from the release run named in the README.

Views
-----

Every view is written by ``make views`` (``flow/write_handoff.tcl``, one
session for each corner) from the final layout that ``make final`` builds in
``build/flow`` from release 1.7's RTL, and ``make signoff`` runs both.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff``
     - Format
     - Corner or mode
     - Rests on
   * - layout
     - ``titmouse_dpd.gds``
     - GDS
     - all
     - the routed block with fill, merged with the kit's cell layouts and the
       SRAMs' abstract layouts
   * - abstract
     - ``titmouse_dpd.lef``
     - LEF 5.8
     - all
     - pins and obstructions of the routed block
   * - gate-level netlist
     - ``titmouse_dpd.v``
     - Verilog
     - all
     - the final netlist with scan, without taps, fill and decap cells
   * - parasitics
     - ``titmouse_dpd.spef``
     - SPEF
     - SS, TT and FF alike
     - the kit's single set of extraction rules, as the sign-off extracts
   * - timing model, functional mode
     - ``titmouse_dpd_slow.lib``, ``titmouse_dpd_fast.lib``
     - Liberty
     - SS and FF
     - the routed block with its SPEF; the SRAM arcs from a typical-only
       view, derated by 10%, so they are estimates
   * - timing model, shift mode
     - ``titmouse_dpd_shift_slow.lib``, ``titmouse_dpd_shift_fast.lib``
     - Liberty
     - SS and FF
     - as above, with ``scan_en`` high
   * - constraints as signed off
     - ``titmouse_dpd_{func,shift}_{slow,fast}.sdc``
     - SDC
     - each mode and corner
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - reference registers of the port budgets
     - ``titmouse_dpd_{func,shift}_{slow,fast}_reference.tsv``
     - text
     - each mode and corner
     - the clock arrival at the register that each budget counts from
   * - spare cells
     - ``titmouse_dpd_spares.tsv``
     - text
     - all
     - name, master, cluster and location of every spare cell and metal
       revision tie on the final layout, and whether a metal-only change
       has taken it, with the function that it then serves (none is taken
       on release 1.7's layout)

Outline and pins
----------------

The block is a rectangle of 189.864 by 166.320 um (31,578 um2). Its core lies
2.16 um inside each edge, and no cell of the block stands in that margin.
The four SRAMs form a row along the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - west, whole edge
     - ``sym_*``, ``s_axi_*``, ``irq``
     - M4
   * - east, below the SRAM row
     - ``rf_tx_*`` in the upper half, ``rf_rx_*`` in the lower half
     - M4
   * - south, middle third
     - ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``, ``scan_*``
     - M5
   * - north
     - none
     - none
   * - top
     - ``VDD`` and ``VSS`` straps
     - M9

The abstract obstructs M1 to M9 over the whole outline apart from the pins,
so the chip routes no signal over the block. The chip's own rows may abut
the outline, and each pin needs an access from outside on its own layer.

Clocks
------

``core_clk`` (1.024 GHz) and ``axi_clk`` (512 MHz) enter on two pins near the
middle of the south edge. The block times them as synchronous clocks with
aligned rising edges, and every path between them is a single ``core_clk``
period. The chip must deliver both pins from the divider with matched source
latency. The block's own constraints allow 20 ps of skew between the two pins
at every corner, which is added to the inter-clock setup and hold
uncertainty, so the chip-level clock tree must hold the arrival difference
between the ``core_clk`` and ``axi_clk`` pins within 20 ps at SS and at FF.
This is a checked chip-level constraint: the top-level timing must report the
difference of the two pin arrivals, because the block's timing models
describe only the ports and cannot show a register-to-register miss inside the
block. No port path crosses between the two clocks either, so the skew shows
on no arc of the models.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion delay at SS (mean, spread)
     - Insertion delay at FF (mean, spread)
   * - ``core_clk``
     - 10,341
     - 246.1 ps, 235.0 to 254.9 ps
     - 135.9 ps, 126.5 to 147.1 ps
   * - ``axi_clk``
     - 180
     - 261.5 ps, 260.0 to 262.5 ps
     - 149.5 ps, 147.6 to 151.2 ps

The ``axi_clk`` tree is balanced to the ``core_clk`` tree's insertion delay
(15.4 ps apart at SS and 13.6 ps at FF, against the
25 ps allowed). The chip's tree should balance the two pins to each other,
and treat the insertion delays above as the block's clock latency.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous, active low, and each is
synchronized in its own domain. The two are independent, and either may come
alone at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - During the reset
     - After the reset
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - ``sym_ready`` and ``rf_tx_valid`` are low. A capture, an update and a
       pending commit are dropped. Core-side register accesses get SLVERR,
       and a STATUS read returns 0x0000_0008
     - the core-side registers and both coefficient banks are at reset. The
       chain flushes its filters before it takes the first symbol
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - the AXI4-Lite ready outputs are low, and ``irq`` is low
     - the axi-side registers are at reset, and the ``cfg_*`` settings follow
       at once. The core domain keeps running with the reset settings
   * - both
     - both of the above
     - as both of the above
     - the whole block is at reset

The interface description, section Resets, gives the outcome of an access in
flight when a reset starts.

Port timing
-----------

The port budgets count from the mean clock arrival at the registers inside
the block, and are met at SS with 5% OCV. The budget outside the block is
what the chip may spend.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget outside the block
   * - east
     - ``rf_tx_valid``, ``rf_tx_data``
     - ``core_clk``
     - 635 ps (65%)
   * - east
     - ``rf_rx_valid``, ``rf_rx_data``
     - ``core_clk``
     - 635 ps (65%)
   * - west
     - ``sym_*``
     - ``core_clk``
     - 440 ps (45%)
   * - west
     - ``s_axi_*``, ``irq``
     - ``axi_clk``
     - 975 ps (50%)
   * - south
     - ``scan_*``
     - shift mode, 100 MHz
     - 4 ns of the 10 ns period

Every input is characterized with a ``BUFx4_ASAP7_75t_L`` driver and every
output with a 10 fF load. Hold at the block rests on a minimum input delay
of 0 and a minimum output delay of 0, both counted from the same reference.
The layout pads the input paths for hold to at least 20 ps beyond that at SS
and FF, so the chip's inputs may arrive up to 20 ps before the edge before
the block's hold is at risk. The outputs keep more than 20 ps of hold at FF.

Timing models
-------------

Load each model in a session or scene of its own, the SS model with the SS
libraries and the FF model with the FF ones. The functional models are the
main ones. The shift models time the scan ports at the 100 MHz shift clock,
with ``scan_en`` high and both resets held inactive.

The models' setup and hold checks already carry the block's 5% on-chip
variation. Their clock-to-output arcs do not, so the chip applies the same
early and late derates to the block's instance as to its own cells. The
hand-off SDC's global ``set_timing_derate`` lines do exactly that.

The port budgets above count from a register inside the block, which the
hand-off SDC names with ``-reference_pin``. The chip sees only the clock pin,
so it moves each port delay by that register's arrival, which the
``_reference.tsv`` file of the mode and corner gives. A maximum delay takes
the late arrival and a minimum delay the early one, for inputs and outputs
alike. An input delay is increased by the arrival and an output delay
decreased by it. For example, at SS in functional mode ``core_clk`` reaches
its reference register at 226.5 ps early and 264.6 ps late, so the
``rf_rx_data`` inputs arrive at most 635 + 264.6 ps and at least 226.5 ps
after the edge at the ``core_clk`` pin. ``scripts/chip_timing.tcl`` applies the SDC this way.

The reset pins' arcs hold the delay from the pin to the first synchronizer
flop plus its setup, with no clock latency. They must be timed against the
SDC's maximum delay of 488 ps from the pin, which ignores clock latency, and
not as a synchronous setup check.

On the signed-off layout the models read no port better than the block's
own timing. The run record "Hand-off views, checked as the chip uses them"
gives the measured differences and their causes.

Scan
----

Sixteen chains are stitched by location after the first global placement.
Each chain begins at ``scan_in[i]`` and ends at ``scan_out[i]``, and no chain
mixes clocks, so none needs a lockup latch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 14
     - ``core_clk``
     - 689 or 690 flops each, 20 spare flops among them
   * - 15
     - ``axi_clk``
     - 178 flops, with the 2 spare flops of ``u_regs`` and the 4 metal revision flops

Shift mode runs both clocks at 100 MHz with ``scan_en`` high and both resets
inactive. ``scan_en`` must be low in functional mode, and it must be static
while either clock runs at speed, because the block times it only in shift
mode. With ``scan_en`` high the clock gates of the SRAMs and of the gated
register groups are open, so every flop shifts.

Power
-----

The block's ``VDD`` and ``VSS`` pins are its M9 straps. The static IR-drop
analysis assumes the chip's bump map: each rail fed at bumps on a 50 um
pitch, the VSS grid half a pitch off the VDD grid, and each bump a 16 um pad
whose footprint gives the feed points on the M9 straps beneath it
(``signoff/bumps.toml``, written by ``scripts/bumps.py``). The chip's bump
plan must confirm that assumption.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - static drop inside the block from the bumps, VDD
     - 0.75%
   * - static drop inside the block from the bumps, VSS
     - 0.73%
   * - share of the 3% per-rail limit left for the chip's grid and package
     - 2.25% on VDD, 2.27% on VSS
   * - power on the workload at TT
     - 25.90 mW, 0.60 mW of it leakage

The drops of the chip's own grid and package add to the block's, so the chip
must keep its share of each rail within what the table leaves.

Changes for the chip since release 1.0
--------------------------------------

Release 1.1 takes back area in the update engine and removes registers that
repeated another one. The ports, the pin sides and layers, the clocks, the
resets, the port budgets and every result at the ports are as in release 1.0,
except the length of an update.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.0
   * - outline
     - 189.216 by 166.320 um (31,470 um2)
     - 200.448 by 177.120 um (35,503 um2)
   * - pin positions
     - the same order and sides, spread over the shorter edges
     - as placed on the larger outline
   * - one update, start to ``done``
     - 24,609 cycles
     - 20,513 cycles
   * - ``core_clk`` insertion delay at SS / FF
     - 244.9 / 135.2 ps
     - 269.1 / 150.6 ps
   * - scan chains
     - 15 of 700 or 701 flops on ``core_clk``, 1 of 172 on ``axi_clk``
     - 15 of 820 or 821, 1 of 172
   * - power on the workload at TT
     - 26.1 mW
     - 27.2 mW
   * - static drop, VDD / VSS
     - 0.75% / 0.71%
     - 0.41% / 0.83%

The chip must place the block again on its new outline, take the new LEF,
timing models and pin positions, and balance its trees to the new insertion
delays. Firmware that waits for an update by a fixed time must allow the
longer update, and firmware that polls UPDATE_DONE or takes the interrupt
needs no change.

Changes for firmware and the chip in release 1.2
------------------------------------------------

Release 1.2 is a functional ECO on the routed layout of release 1.1. CANCEL
(CONTROL bit 3) is now accepted in every state outside core reset: it ends a
capture as before, and also stops a running update, including a result
that waits for a pending swap, and disarms a pending swap, whoever armed it.
The active bank and FB_DELAY stay as they were (interface description,
Registers and Where requests meet).

For firmware this changes three things:

- a CANCEL that release 1.1 refused with SLVERR while UPDATING now gets OKAY
  and stops the update;
- a CANCEL written to end a stuck capture also drops a swap that firmware
  had committed. Write CANCEL with COMMIT to keep it, which is safe while no
  update runs, because nothing can change the staged bank then;
- after a cancel that stopped an update (UPDATE_DONE still clear), the staged
  bank is unknown, since the engine may have written part of its result.
  Write the whole staged bank before the next COMMIT. STATUS after the
  cancel tells the outcomes apart, as the interface description's table
  shows.

No register, field or address is new, and the ID register still reads
0x5444_5044, so firmware cannot read which release it runs on; the chip's
own version register has to tell.

For the chip the ports, pins, outline, clocks and port budgets are those of
release 1.1, and so is the placement of every cell but the 32 that the ECO
added (and 8 that it removed). One register, ``u_csr.upd_cancel``, joins the
``core_clk`` tree on an existing leaf net and stays out of the scan chains,
so the chains keep their lengths (seven of 701, eight of 700 and 172 on
``axi_clk``). The chip takes the new GDS, LEF, netlist, SPEF and timing
models. Slack and insertion delays moved by under 1 ps (the ECO's run
record).

Changes for firmware and the chip in release 1.3
------------------------------------------------

Release 1.3 is a new layout from the RTL, with release 1.2's cancel taken
into it. Three things are new for firmware.

- REVISION (0x028, read-only) reads 0x0103_0100: release 1.3, one memory
  tap, metal revision 0. Releases 1.2 and earlier answer this address with
  SLVERR, so firmware that reads REVISION first can tell them apart. ID
  still reads 0x5444_5044.
- STATUS bit 4, STAGED_PARTIAL, is set when a cancel stops an update after
  its first staged write, so the staged bank may hold words of two fits.
  While it is set, a COMMIT is refused with SLVERR, and beside CANCEL in
  one write it is dropped with OKAY. Firmware clears the bit by writing
  every STAGED_COEF[i] (i < 3 at one tap) and STAGED_DELAYS, and a valid
  update clears it too. The firmware rule of release 1.2, to rewrite the
  whole staged bank after a stopped update, is now enforced: firmware that
  follows it sees no change, and firmware that did not gets SLVERR on its
  COMMIT instead of a mixed bank.
- Writes of 1 to STATUS bit 4 are accepted and ignored, as for the other
  live bits. Release 1.2 answered them with SLVERR.

For the chip the block has a new outline, pin positions, timing models and
insertion delays, and the hand-off views carry ``titmouse_dpd_spares.tsv``,
the list of spare cells with name, master and location.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.2
   * - outline
     - 189.864 by 166.320 um (31,578 um2)
     - 189.216 by 166.320 um (31,470 um2)
   * - pin positions
     - the same order and sides, spread over the wider edges
     - as in release 1.1
   * - ``core_clk`` insertion delay at SS / FF
     - 246.9 / 137.0 ps
     - 244.9 / 135.2 ps
   * - scan chains
     - 15 of 702 or 703 flops on ``core_clk``, 1 of 178 on ``axi_clk``
     - 15 of 700 or 701, 1 of 172
   * - power on the workload at TT
     - 26.3 mW
     - 26.1 mW
   * - static drop, VDD / VSS
     - 0.79% / 0.75%
     - 0.75% / 0.71%

Every register is now on a scan chain but the four flops of the reset
synchronizers, and the chains are longer by the spare flops and the
registers of release 1.2's change.

A later fix on the metal layers alone takes its gates from the spare
clusters (specification, section Spare cells) and may change signal wiring
on M1 to M7 only. Such a change sets a bit of REVISION's METAL field by
moving that bit's wire from its tie-low cell to the tie-high cell beside it
(``u_regs.revision_metal_lo_<b>`` and ``u_regs.revision_metal_hi_<b>``), so
firmware can tell the metal revisions apart.

Changes for firmware and the chip in release 1.3.1
--------------------------------------------------

Release 1.3.1 added COMMIT_DROPPED to release 1.3 as a change on the metal
layers alone. That level and its checks run at commit 8d20f55, and its
scripts stay in ``eco/``. Release 1.7's layouts carry the change in their
RTL. For firmware it brings the following:

- STATUS bit 15, COMMIT_DROPPED, is set when a CONTROL write with CANCEL and
  COMMIT gets OKAY but its COMMIT is dropped by the staged-bank interlock.
  Firmware that commits beside a cancel and then waits for SWAPPED should
  wait for SWAPPED or COMMIT_DROPPED. The bit is cleared by writing 1 to it,
  and STATUS writes with bit 15 set are now accepted (release 1.3 answered
  them with SLVERR).
- IRQ_ENABLE[14] enables the interrupt of COMMIT_DROPPED as well as that of
  SWAPPED. Firmware reads STATUS to tell which one came, and its handler
  must clear bit 15 with bit 14 (write back the value read, or a mask with
  0x8000): a W1C of 0x7F00 or 0x4000 leaves ``irq`` high. This is the one
  change that firmware written for release 1.3 can see. IRQ_ENABLE[15]
  stays reserved, and a write that sets it is refused.
- A COMMIT without CANCEL while STAGED_PARTIAL is set is still refused with
  SLVERR and sets no bit, since a refused write has no effect and its
  response already tells firmware. Where the bus does not report write
  errors (posted writes), firmware reads COMMIT_PENDING after a COMMIT.
- REVISION read 0x0103_0101 (metal revision 1) on that level.

Changes for firmware and the chip in release 1.7
------------------------------------------------

Release 1.7 corrects the update engine's P update, which now divides the
whole of P_ij 2^15 - k_i conj(pi_j) by lambda, as the update engine section
gives. A datapath change cannot be made on the metal layers from spare
cells, so every level is laid out anew from its RTL, which carries release
1.3.1's change. For firmware:

- REVISION reads 0x0107_0100 (release 1.7, one memory tap, METAL 0).
- For the same capture and settings the fit can round differently, so a
  staged coefficient can differ from release 1.3.1's by a few LSBs (by one
  or two in the bench's scripts). An update still takes 24,609 cycles, and
  every register, COMMIT_DROPPED and its interrupt behave as in release
  1.3.1.

For the chip every view is new and must be taken again, the LEF with its
pin positions included, and no spare cell is taken. The outline, the pin
sides, order and layers and the M9 supply straps are those of release 1.3.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.7
     - Release 1.3.1
   * - outline
     - 189.864 by 166.320 um (31,578 um2)
     - the same
   * - ``core_clk`` insertion delay at SS / FF
     - 246.1 / 135.9 ps
     - 246.9 / 137.0 ps
   * - worst slack, setup at SS / hold at FF
     - +27.6 / +8.8 ps
     - +19.2 / +9.0 ps
   * - scan chains
     - 15 of 689 or 690 flops on ``core_clk``, 1 of 178 on ``axi_clk``
     - 15 of 702 or 703 flops on ``core_clk``, 1 of 178 on ``axi_clk``
   * - power on the workload at TT
     - 25.90 mW
     - 26.35 mW
   * - static drop, VDD / VSS
     - 0.75% / 0.73%
     - 0.79% / 0.75%
   * - spare cells
     - 418 free, and the four METAL tie-high cells
     - 407 free, and the tie-high cells of METAL bits 1 to 3

The two-tap derivative
----------------------

``titmouse_dpd_taps2`` is a second macro, not a change of ``titmouse_dpd``:
the same function at ``MEM_TAPS`` = 2 on base layers of its own. It has the
same ports with the same names, clocks, modes, port budgets, pin sides and
pin order, and the same supply straps on M9, so a chip takes it in place of
``titmouse_dpd`` with a larger footprint. ``make taps2-views`` writes its
views into ``build/taps2/handoff`` under the names of the table in section
Views with ``titmouse_dpd_taps2`` for ``titmouse_dpd`` (for example
``titmouse_dpd_taps2_slow.lib``, whose cell is ``titmouse_dpd_taps2``), and
``make taps2-views-check`` checks them as for the release. For firmware:

- REVISION reads 0x0107_0200 (release 1.7, TAPS field 2, METAL 0), so
  firmware tells the derivative from ``titmouse_dpd``, and release 1.7's
  derivative from those of releases 1.5 (0x0105_0200) and 1.4
  (0x0104_0200), by REVISION alone.
- The delay detector of release 1.5 aligns the main tap, the tap with the
  smallest delay, so FB_DELAY settles that tap's delay above the loop's
  delay. Release 1.4's derivative aligned tap 0 (specification, Delay
  detector of release 1.5).
- An update whose result is invalid no longer steps FB_DELAY. Its ``done``,
  ``invalid`` and interrupt are as before.
- Coefficient indices 0 to 5 and two tap delays (STAGED_DELAYS and
  ACTIVE_DELAYS bits [3:0] and [11:8]) are in use, as the register map gives
  for two taps. Index 6 and up and the third delay field get SLVERR.
- An update takes 31,786 cycles (31 us) in place of 24,609.
- COMMIT_DROPPED, its interrupt through IRQ_ENABLE[14] and every other
  register behave as in ``titmouse_dpd``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``titmouse_dpd_taps2``
     - ``titmouse_dpd``
   * - outline
     - 211.734 by 187.920 um (39,789 um2)
     - 189.864 by 166.320 um (31,578 um2)
   * - pin positions
     - the same sides and order, spread over the longer edges
     - 
   * - ``core_clk`` insertion delay at SS / FF
     - 277.8 / 153.6 ps
     - 246.1 / 135.9 ps
   * - worst slack, setup at SS / hold at FF
     - +26.0 / +3.7 ps
     - +27.6 / +8.8 ps
   * - worst port slack, setup at SS / hold at FF
     - outputs +101.8 ps (``rf_tx_data[15]``) / +48.8 ps (``scan_out[6]``)
     - 
   * - scan chains
     - 15 of 894 or 895 flops on ``core_clk``, 1 of 178 on ``axi_clk``
     - 15 of 689 or 690 flops on ``core_clk``, 1 of 178 on ``axi_clk``
   * - power on the workload at TT
     - 31.35 mW
     - 25.90 mW
   * - spare cells
     - 418 free, and the four METAL tie-high cells
     - the same

The 1.152 GHz speed grade
-------------------------

``titmouse_dpd_fast`` is a third macro: ``titmouse_dpd``'s function at
``MEM_TAPS`` = 1, clocked at 1.152 GHz with ``axi_clk`` at 576 MHz (half the
core clock, edges aligned, as before), on base layers of its own. It has the
same ports with the same names, modes, pin sides and pin order, and the same
supply straps on M9. ``make fast-views`` writes its views into
``build/fast/handoff`` under the names of the table in section Views with
``titmouse_dpd_fast`` for ``titmouse_dpd`` (for example
``titmouse_dpd_fast_fast.lib``, the FF model of the functional mode), and
``make fast-views-check`` checks them as for the release. What the chip sees
change:

- The port budgets keep their shares of the period: 565 ps outside the block
  on the ``rf_`` ports (65%), 391 ps on ``sym_`` (45%), 869 ps on AXI and
  ``irq`` (50% of ``axi_clk``), and 40% of each clock's period on the scan
  ports in functional mode. Scan shift stays at 100 MHz.
- Every rate scales with the clock. The block takes 4.5 Msym/s, one
  FB_DELAY step of 1/64 sample is 13.6 ps, a capture of 2,048 samples spans
  1.78 us, ``TX_LATENCY`` of 1,434 cycles is 1.245 us and an update of
  24,609 cycles 21.4 us.
- REVISION reads 0x0107_0100, the value of ``titmouse_dpd``, so firmware
  cannot tell the two apart by REVISION and the chip's own version register
  has to tell. Every register and COMMIT_DROPPED behave as in
  ``titmouse_dpd``.
- The SRAM budget is 2.25 mW each while capturing, the 2 mW of release 1.3
  scaled with the clock.

.. list-table::
   :header-rows: 1

   * - Item
     - ``titmouse_dpd_fast``
     - ``titmouse_dpd``
   * - outline
     - 189.378 by 168.480 um (31,906 um2)
     - 189.864 by 166.320 um (31,578 um2)
   * - ``core_clk`` period
     - 868.06 ps
     - 976.56 ps
   * - ``core_clk`` insertion delay at SS / FF
     - 251.3 / 138.3 ps
     - 246.1 / 135.9 ps
   * - worst slack, setup at SS / hold at FF
     - +23.2 / +7.0 ps
     - +27.6 / +8.8 ps
   * - worst port slack, setup at SS / hold at FF
     - outputs +72.6 ps (``rf_tx_data[9]``) / +42.1 ps (``scan_out[8]``)
     - 
   * - scan chains
     - 15 of 689 or 690 flops on ``core_clk``, 1 of 178 on ``axi_clk``
     - 15 of 689 or 690 flops on ``core_clk``, 1 of 178 on ``axi_clk``
   * - power on the workload at TT
     - 29.61 mW
     - 25.90 mW
   * - spare cells
     - 418 free, and the four METAL tie-high cells
     - the same

Known limits and estimates
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - SRAM timing and power from a typical-only view, derated by 10%
     - every SRAM arc and the SRAMs' share of power
     - release run
   * - bump map assumed for the static drop
     - 50 um pitch, 16 um pads. On the derivative's outline it leaves the
       south-east corner 60 to 75 um from a VSS bump, so its VSS drop is
       1.16% against 0.74% on VDD, and a VSS bump near that corner would even them
     - release run
   * - size against the customer's estimate of 52,000 cells
     - 61,812 design cells and 426 spare cells in the final netlist, 55,099
       synthesized (derivative 92,935 and 83,644, grade 65,258 and 57,538)
     - release run
   * - internal hold margin at FF, which chip-level timing cannot see through
       the models
     - ``titmouse_dpd`` +8.8 ps inside, +23.1 ps at the input ports;
       ``titmouse_dpd_taps2`` +3.7 ps inside (a spare flop's scan path into
       the update engine's lane 1), +27.8 ps at the inputs;
       ``titmouse_dpd_fast`` +7.0 ps inside, +27.3 ps at the inputs
     - release run
   * - feedback alignment steered by one step of 1/64 sample an update, within
       16 steps on a compressing loop at one memory tap. Firmware sets
       FB_DELAY near the loop's delay first
     - 64 updates to walk off a whole sample
     - update engine section, Delay detector
   * - the four reset-synchronizer flops are not on a scan chain
     - 4 flops
     - specification, section Scan
