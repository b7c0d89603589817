Hold target at the input ports
==============================

The signed-off layout (commit f459e6a, rebuilt here with the same 75,713
cells) had +4.6 ps of hold at FF, on ``s_axi_wdata[5]`` into
``u_regs.wdata_q[5]``. Chip-level timing through the block's timing models
has read hold 4 to 6 ps worse than the block alone, so an integrated chip
would be at or below zero on these paths. The AXI inputs were the worst group
because the port has no logic between it and the register, only the input
buffer and the enable mux, and the flow's repair stops at its 10 ps margin
on its own parasitic estimate. Routing then took about 5 ps of that away. A
margin of 20 ps over the whole block was tried earlier and doubled the hold
buffers (see the record of the placement density change).

The layout flow now gives the input ports their own target. ``flow.sdc``
sets a minimum input delay of -20 ps on every clocked input (RF receive,
symbol stream, AXI4-Lite and the scan inputs), so repair sees those paths 20 ps
tighter than sign-off does and pads them to about 30 ps, while internal paths
keep the 10 ps margin. The reset pins keep their dropped hold check, and
``scan_en`` is held by case analysis in both sign-off modes. Sign-off's
``func.sdc`` is unchanged.

The outputs need nothing. Their minimum output delay of 0 counts from the
mean clock arrival, so output hold is the clock-to-output time less the
launching register's offset from the mean. The worst was +44.5 ps at FF
(``scan_out[11]``) before and +45.2 ps after, and the data outputs start at
+47.8 ps (``sym_ready``). The layout report reads them lower (+27.4 ps at
fast), because its timer takes the late arrival of the reference pin.

The layout report now prints the worst input and output port hold at each
corner and fails below 20 ps. On the layout before the change, with
sign-off's FF parasitics, it failed as it should::

    layout_report fast input_hold_wns 4.6 ps
    layout_report fast FAIL input port hold 4.6 ps under 20.0 ps

and on the new layout it passes::

    layout_report fast hold_wns 9.1 ps
    layout_report fast input_hold_wns 22.7 ps
    layout_report fast output_hold_wns 27.4 ps
    layout_report fast PASS

The sign-off timing (``--only slack,electrical``) passed on both layouts::

    before: figures: period_ns=0.97656 setup_slack_ns=0.024522 hold_slack_ns=0.004637
    after:  figures: period_ns=0.97656 setup_slack_ns=0.02145 hold_slack_ns=0.008887

Worst input-port hold by port group, from sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - FF before
     - FF after
     - SS before
     - SS after
   * - ``s_axi_wdata``
     - +4.6
     - +23.0
     - +25.1
     - +65.3
   * - ``s_axi_wstrb``
     - +7.5
     - +29.0
     - +30.6
     - +77.0
   * - ``s_axi_awvalid``
     - +8.3
     - +44.0
     - +30.9
     - +109.0
   * - ``s_axi_araddr``
     - +9.8
     - +34.1
     - +38.8
     - +91.2
   * - ``s_axi_awaddr``
     - +10.3
     - +33.5
     - +39.8
     - +90.1
   * - ``s_axi_arvalid``
     - +10.6
     - +34.2
     - +33.8
     - +86.4
   * - ``scan_in``
     - +12.6
     - +29.9
     - +43.9
     - +78.1
   * - ``rf_rx_valid``, ``rf_rx_data``
     - +24.1
     - +45.1
     - +48.0
     - +114.5
   * - ``sym_valid``, ``sym_data``, ``sym_last``
     - +27.0
     - +42.7
     - +69.3
     - +107.5

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - input-port hold, FF / TT / SS (sign-off)
     - +4.6 / +11.0 / +25.1 ps
     - +23.0 / +37.3 / +65.3 ps
   * - output-port hold, FF / SS (sign-off)
     - +44.5 / +91.2 ps
     - +45.2 / +89.1 ps
   * - internal hold, FF / SS (sign-off)
     - +8.8 / +17.8 ps
     - +8.9 / +17.4 ps
   * - setup WNS at SS (sign-off)
     - +24.5 ps (``u_fb`` Farrow register to register)
     - +21.4 ps (``rf_rx_data[4]`` to ``u_fb.in_data[4]``)
   * - input-port setup at SS (sign-off)
     - +72.2 ps
     - +21.4 ps
   * - hold buffers, count and area
     - 4,904, 391.4 um2
     - 5,089, 405.3 um2
   * - cells, area, utilization
     - 75,713, 17,061.6 um2, 50.7%
     - 75,897, 17,075.8 um2, 50.8%
   * - global-route overflow, SLVT share
     - 0, 11.4%
     - 0, 11.4%

The target costs 185 hold buffers (13.9 um2), where the 20 ps margin over
the whole block added about 7,000 at the tree stage alone. Its price is setup
on the RF receive inputs, whose budget is the tightest of the block (635 ps
of the period is spent outside). The padding that FF asks for takes about
51 ps of their setup slack at SS, so they now set the block's setup WNS,
though still met by 21 ps.

Not checked here: the whole sign-off (only ``slack`` and ``electrical`` ran),
the four-state and scan-shift runs, and chip-level timing through new
hand-off views. The 4 to 6 ps gap at the chip level was taken as given, and
this change only leaves room for it on the input paths. Internal paths still
have +8.9 ps at FF.

Where the gap came from
-----------------------

The run record of the hand-off views traced it. Through the first views, hold
at SS read 3.6 to 4.6 ps worse on the core inputs. About 2 ps of that was the
``core_clk`` pin wire, counted once in the model's clock-to-pin arcs and once
more by the chip's own wire to the pin, and the rest was the flow's
extraction, which gave 11% more capacitance than the sign-off's. The same
views read the AXI write data 5.0 ps better than the block, which is the
dangerous direction. The views are now written from the sign-off's
extraction with the pin wires counted once, and read no port better than the
block. On the re-closed layout the input ports keep 21.2 ps of hold at FF
(run record Re-closure after the review of the first sign-off).
