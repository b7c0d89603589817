Flow bring-up with stand-in units
=================================

Before the units landed, the flow was run on the top module with stand-in
units in the build folder only: each held a register per output bit, and the
SRAM wrapper held the real ``fakeram_256x128``. The netlist had 2,899 cells,
and a full-size outline (180.5 by 157.7 um) was set by hand in the build
folder, since the derived one (128.9 by 114.5 um) left no room for the
update engine between the SRAM pairs.

What failed and what followed:

.. list-table::
   :header-rows: 1

   * - Step
     - Failure
     - Fix
   * - scan swap
     - ``swapMaster`` refused the scan flop (ODB-0045, the pin counts differ)
     - each flop is rebuilt under its own name with its D, CLK and QN nets
   * - macros
     - on the derived outline the feedback pair overlapped the transmit pair,
       and the grid then failed (PDN-0233)
     - ``flow/macros.tcl`` stops when the core is too narrow for the pairs and
       the update engine between them
   * - pins
     - the RF transmit region ran from the die's middle up into the SRAM row
     - both RF regions now split the east edge below the SRAM row
   * - constraints
     - the timer called the synchronizers' first stages unconstrained, since
       the reset pins had no input delay
     - each reset pin has a zero input delay on its own clock, with the
       maximum delay and the hold false path as before
   * - floorplan check
     - chains looked broken where repair had put an inverter pair between a
       flop and the next scan input
     - the chain trace passes buffers and inverters

Each check was then seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Reported
   * - flow check, constraints
     - ``rf_rx_dat[*]`` in a copy of the SDC
     - ``get_ports rf_rx_dat[*] matches nothing``, 24 unconstrained endpoints
   * - flow check, constraints
     - the ``rf_tx_*`` output delay removed
     - 25 output ports missing set_output_delay
   * - flow check, macros
     - ``u_ram_tx1`` moved 5 um onto ``u_ram_tx0`` and unfixed
     - not fixed, overlaps ``u_ram_tx0``, placement check failed
   * - flow check, supplies
     - one inverter's VDD pin disconnected
     - supply pin is not on VDD or VSS
   * - floorplan check
     - ``u_ram_tx0`` turned to R0, one ``rf_tx_`` pin moved to the west edge,
       one scan link cut, MAX_ROUTING_LAYER set to M8 in a copy of the config
     - each of the four, and the chain's flops on no chain
   * - floorplan check
     - one inverter moved into the 2 um halo of ``u_ram_tx0``
     - the cell lies within 2 um of ``u_ram_tx0``
   * - floorplan check
     - the stand-in netlist at 24% of the hand-set outline
     - placed utilization outside 46% to 66%
   * - equivalence
     - a netlist synthesized from the RTL of a few minutes earlier, proved
       against the RTL as it then stood
     - NOT-EQUIVALENT, 802 registers without a partner
