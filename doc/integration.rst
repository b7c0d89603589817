Integration notes
=================

These notes are for the chip integration of ``titmouse_dpd``. The block is
delivered as a hard macro, and ``make views`` rebuilds all of its views from
this repository into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - ``titmouse_dpd.gds``
   * - abstract
     - ``titmouse_dpd.lef``
   * - gate-level netlist
     - ``titmouse_dpd.v``
   * - parasitics of the routed block
     - ``titmouse_dpd.spef``
   * - timing models, functional mode
     - ``titmouse_dpd_slow.lib`` (SS), ``titmouse_dpd_fast.lib`` (FF)
   * - timing models, scan shift mode
     - ``titmouse_dpd_shift_slow.lib``, ``titmouse_dpd_shift_fast.lib``
   * - constraints of each mode and corner, as signed off
     - ``titmouse_dpd_func_slow.sdc`` and so on
   * - reference register of the port budgets
     - ``titmouse_dpd_func_slow_reference.tsv`` and so on

The kit has a single set of extraction rules, so one SPEF serves both
corners. ``make views-check`` times the views as described under Timing
models and checks the abstract against the GDS and the netlist.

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
its reference register at 239.6 ps early and 284.8 ps late, so the
``rf_rx_data`` inputs arrive at most 635 + 284.8 ps and at least 239.6 ps
after the edge at the ``core_clk`` pin. ``scripts/chip_timing.tcl`` applies
the SDC this way.

The reset pins' arcs hold the delay from the pin to the first synchronizer
flop plus its setup, with no clock latency. They must be timed against the
SDC's maximum delay of 488 ps from the pin, which ignores clock latency, and
not as a synchronous setup check.

On the signed-off layout the models read no port more than 0.12 ps better
than the block's own timing. They read most ports 0 to 3 ps worse,
``s_axi_rready`` hold up to 16 ps worse and ``sym_valid`` setup up to 8 ps
worse. The run record "Hand-off views, checked as the chip uses them" gives
the measured differences and their causes.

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
