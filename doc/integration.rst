Integration notes
=================

These notes are for the chip integration of ``titmouse_dpd``. The block is
delivered as a hard macro with a GDS, a LEF abstract, a gate-level netlist,
SS and FF Liberty timing models, the SPEF of the routed block and the SDC of
each mode that the models were written with. ``make views`` rebuilds every
one of them from this repository.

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
block.

Inside the block the ``axi_clk`` tree is balanced to the ``core_clk`` tree's
insertion delay within 25 ps at SS.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous, active low, and each is
synchronized in its own domain. Each must be held low for at least the
minimum length given in :doc:`interface`. The resets are independent, and a
reset of one domain alone is allowed at any time.

Port timing
-----------

The port budgets below count from the mean clock arrival at the registers
inside the block, and are met at SS with 5% OCV.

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
output with a 10 fF load.

Power
-----

The block's supply pins are on M9. The static IR-drop analysis assumes the
chip's bump map: each rail fed at bumps on a 50 um pitch, each bump a 16 um
pad whose footprint gives the feed points on the M9 straps beneath it. The
chip's bump plan must confirm that assumption, because the drop budget of 3%
per rail rests on it.

SRAM models
-----------

The four ``fakeram_256x128`` macros ship with a single typical Liberty view.
The block's SRAM timing is therefore derated by 10% at every corner, and every
figure that depends on the SRAM arcs is an estimate until corner views of the
memories exist.
