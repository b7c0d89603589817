Four-state and scan shift checks
--------------------------------

Two short simulations of our own cover what the sign-off command does not
run. The four-state check shows that no control output of ``titmouse_dpd``
is unknown after a reset, on the RTL and on the netlists. The scan shift
check traces every chain of the stitched netlist and shifts a pattern
through all of them at once. Both run in the team's simulator, whose command
lines stand in ``tools/fourstate.mk`` and ``tools/scan.mk``.

Netlist runs use the kit's behavioural cell models with timing checks and
path delays off, so every register of the netlist starts unknown. The kit
ships models under the RVT names only, and the LVT and SLVT cells have the
same function and pins, so ``tests/scan/cell_models.py`` writes each model
once for every flavour into ``build/cells/``. The SRAM runs on the kit's
``fakeram_256x128`` model, whose read data is unknown while ``ce_in`` is
low. That affects data outputs only.

Four-state check
~~~~~~~~~~~~~~~~

The bench (``tests/fourstate/fourstate_tb.sv``) drives ``core_clk`` at
976.5625 ps and ``axi_clk`` at twice that period from one process, so their
rising edges fall in the same time step. Every input has a known value from
time zero, and all stimulus changes on the falling edge of ``core_clk``.
Each reset is held for its minimum length from the interface description
(section Minimum reset lengths), which is 16 rising edges of ``core_clk``
and 8 of ``axi_clk`` with the pin low.

The run has three windows, and the check samples the control outputs in
the middle of every ``core_clk`` cycle from the first release to the end.

.. list-table::
   :header-rows: 1

   * - Window
     - Start
     - Length in core cycles
     - Traffic
   * - 1
     - both resets released together
     - 8,192 after the accesses
     - symbol bytes offered every cycle, so that a packet starts after the
       flush and ``rf_tx_valid`` rises, and feedback samples every other
       cycle
   * - 2
     - ``core_rst_n`` alone, in the middle of the packet
     - 400 after the accesses
     - as in window 1
   * - 3
     - ``axi_rst_n`` alone
     - 400 after the accesses
     - as in window 1

Each window begins with four AXI accesses: a write of IRQ_ENABLE with every
bit set, reads of ID and STATUS, and a write to STATUS. They exercise the
local registers and the request path to the core side. An access that gets
no response within 200 ``axi_clk`` cycles also fails the run.

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
   * - ``sym_ready``, ``rf_tx_valid``
     - every cycle
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``, ``irq``
     - every cycle
   * - ``scan_out``
     - every cycle on the RTL and the synthesized netlist, where it is tied
       low. In the stitched netlist each bit comes from the last flop of a
       chain, which may be a datapath register without a reset, so the bench
       leaves it out there (``SCAN_OUT_TIED = 0``)
   * - data outputs
     - not checked

The run ends with ``fourstate: PASS`` and exit status 0, or with
``fourstate: FAIL`` through ``$fatal``. The bench also builds and passes in
Verilator, where the check holds trivially because every value is known.

.. list-table::
   :header-rows: 1

   * - Design
     - Target
     - Result
   * - RTL (``rtl/*.sv`` with the SRAM and clock gate models in ``sim/``)
     - ``make fourstate-rtl``
     - PASS, 9,149 cycles checked, 2,701 samples sent
   * - synthesized netlist of the full RTL
     - ``make fourstate-synth``
     - PASS, 9,149 cycles checked
   * - placed netlist with stitched chains
     - ``make fourstate-stitched``
     - PASS, 9,149 cycles checked
   * - routed netlist
     - ``make fourstate-stitched``
     - not run, the flow has not routed the block yet

To see the check fail, we ran it on a copy of the RTL in which
``bvalid_q`` of ``axi_regs`` had lost its reset. ``s_axi_bvalid`` was then
unknown from the first release on, every checked cycle was reported, the
writes got no response, and the run ended with ``fourstate: FAIL`` and exit
status 1.

Scan shift check
~~~~~~~~~~~~~~~~

``tests/scan/scan_chains.py`` reads a flat netlist and the kit's Liberty
files. From Liberty it takes pin directions and functions, so it knows every
buffer and inverter, each clock gate's clock pin and every scan flop (a flop
with ``SI`` and ``SE``). It works out the flop's inversion from its next-state
and output functions. For the kit's ``SDFH`` cells, which have only ``QN``,
every flop inverts. From ``scan_in[i]`` it follows the net through buffers
and inverters to the one scan input it reaches, steps through that flop to
its output, and repeats until it reaches ``scan_out[i]``. The clock of each
flop is traced back through buffers, inverters and clock gates to its port.

A netlist fails the trace when any of these holds:

- a chain stops at a net that reaches no scan input or output, forks into
  two, returns to a flop already on a chain, or ends at another chain's
  output
- a chain holds no flop
- a chain mixes clocks or clock edges, or has a flop clocked from logic
- a chain ends on a reset synchronizer flop (``u_rst_core.*``,
  ``u_rst_axi.*``), or holds one anywhere
- chains 0 to 14 do not run on ``core_clk``, or chain 15 not on ``axi_clk``
- a scan flop is on no chain, or a flop other than a synchronizer's is not a
  scan flop

For each chain it reports the flop count, the clock, whether the output is
inverted, and the inverters and buffers on the way. When the trace passes, it
writes the lengths and inversions into ``build/scan/chains.svh`` for the
bench.

The bench (``tests/scan/scan_shift_tb.sv``) holds ``scan_en`` high, both
resets inactive and every other input low, and runs both clock pins at
100 MHz with aligned edges. It shifts one pseudo-random stream per chain
from a 32-bit LFSR for 256 cycles more than the longest chain. On the
falling edge of each cycle n it compares ``scan_out[i]`` with the bit that
entered ``scan_in[i]`` at cycle n - L(i), inverted where the trace says so,
where L(i) is the chain's flop count. An unknown output counts as a mismatch.
The run passes with ``scan_shift: PASS`` when no chain has a mismatch and
each chain has compared at least 256 bits.

The stitched netlist of the flow so far is the placed one, whose chains are
stitched after global placement. Its trace and shift gave:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Output inverted
     - Shift result
   * - 0 to 9
     - ``core_clk``
     - 950
     - no
     - 256 bits each, no mismatch
   * - 10 to 14
     - ``core_clk``
     - 949
     - yes
     - 257 bits each, no mismatch
   * - 15
     - ``axi_clk``
     - 169
     - yes
     - 1,037 bits, no mismatch

All 14,414 scan flops are on a chain, and the four synchronizer flops are
the only flops left without scan. The routed netlist has not been checked,
because the flow has not routed the block yet. ``make scan-shift`` takes the
latest of the routed, clock-tree and placed netlists under
``build/flow/results/``, or the one given as ``SCAN_NETLIST``.

We tested the tracer and the bench on a small netlist with the block's ports:
16 chains of one to four scan flops, port buffers, an inverter and a hold
buffer on the chain, one chain behind a clock gate, functional fanout from
every flop and a reset synchronizer. Trace and shift passed. Each fault was
then seen to fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - Outcome
   * - scan input of one flop tied low instead of linked
     - trace FAIL: the chain is broken after the previous flop, and the cut-off
       flop is on no chain. The shift bench, run with the good parameters,
       failed on that chain
   * - one flop of a core chain clocked by ``axi_clk``
     - trace FAIL: the chain mixes clocks
   * - last flop of a chain named as a synchronizer flop
     - trace FAIL: the chain ends on a reset synchronizer flop
   * - inversion of one chain flipped in the bench parameters
     - shift FAIL: every compared bit of that chain mismatched
   * - length of chain 0 of the placed netlist raised by one
     - shift FAIL on chain 0

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make fourstate``
     - ``fourstate-rtl`` and ``fourstate-synth``
   * - ``make fourstate-stitched``
     - the four-state bench on the latest stitched netlist
   * - ``make scan-chains``
     - the chain trace, written to ``build/scan/chains.txt``
   * - ``make scan-shift``
     - the trace, then the shift bench, logged in ``build/scan/shift.log``
