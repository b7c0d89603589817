Hand-off views, checked as the chip uses them
=============================================

The chip sees ``titmouse_dpd`` only through its hand-off views, so we timed
those views the way the chip will and compared every port with the block's
own sign-off timing. The layout is the current routed one of the frozen RTL,
on which ``signoff run --only slack`` gives +24.5 ps of setup at SS and
+4.6 ps of hold at FF.

``make views`` writes every view into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
   * - layout
     - ``titmouse_dpd.gds``
     - 98 MB
   * - abstract
     - ``titmouse_dpd.lef``
     - 34 kB
   * - netlist
     - ``titmouse_dpd.v``
     - 15 MB
   * - parasitics, both corners
     - ``titmouse_dpd.spef``
     - 106 MB
   * - timing models, functional mode
     - ``titmouse_dpd_slow.lib``, ``titmouse_dpd_fast.lib``
     - 532 kB, 523 kB
   * - timing models, shift mode
     - ``titmouse_dpd_shift_slow.lib``, ``titmouse_dpd_shift_fast.lib``
     - 530 kB, 521 kB
   * - constraints as signed off
     - ``titmouse_dpd_{func,shift}_{slow,fast}.sdc``
     - 87 to 99 kB
   * - reference registers of the port budgets
     - ``titmouse_dpd_{func,shift}_{slow,fast}_reference.tsv``
     - under 1 kB

The kit has one set of extraction rules. The flow extracts once, and
sign-off extracts SS, FF and TT from the same rules into three identical
files, so one SPEF serves both corners. The fast model carries the fast
clock-to-output time (``rf_tx_valid`` 199.0 ps at the smallest load, against
364.5 ps in the slow model).

``make views-check`` times each mode and corner twice. The chip side
(``scripts/chip_timing.tcl``) reads the abstract and one Liberty model into a
top with one instance, applies the hand-off SDC and writes the slack through
every port. The block side (``scripts/block_port_timing.tcl``) reads the flat
layout with the hand-off SPEF the way sign-off does. Its worst slacks equal
sign-off's (24.52 ps at SS, 4.64 ps at FF), and at both corners of both modes
its output ports agree with sign-off's own report to 0.01 ps.
``scripts/compare_port_slacks.py`` then fails any port on which the model
reads more than 0.5 ps better than the block. On 4 threads, ``make views``
took 7 minutes from an empty folder and ``make views-check`` 9.


What the first views got wrong
------------------------------

We timed the views as the first landing wrote them on this layout and found
five faults. Each is fixed in ``flow/write_handoff.tcl`` or in the
``views`` target.

*Parasitics from the flow's extraction.* The models were written on the
flow's ``6_final.spef``, whose total capacitance is 66.34 pF against 59.70 pF
in sign-off's SPEF. Through those models the core outputs' hold read up to
8.0 ps better than the block at SS, 1.8 ps of it from the clock pin wire
below. The views now extract with the open
timer and the cut resistances that sign-off uses, which gives sign-off's SPEF
exactly. The tools page, section Hand-off views, says why the team's tool
does not do this step.

*Reference register picked before the parasitics.* The SDC picks the register
nearest the mean clock arrival as the port budgets' reference when it is
read, and the first script read it before the SPEF. At SS it picked
``u_cap.fb_word[0]`` where sign-off picks ``u_cfr.sample[6][10]``. The models
do not depend on it, but the hand-off SDC did. The parasitics now come first,
as in sign-off, and each hand-off SDC equals sign-off's effective constraints
of that mode and corner, apart from the time unit.

*Reset pins.* ``core_rst_n`` and ``axi_rst_n`` are bounded by a maximum delay
of 488 ps from the pin that ignores clock latency. The model turns that path
into a setup arc against the clock pin, which subtracts the synchronizer
flop's clock latency, so through the model the resets read 248 ps better than
in the block at SS and 143 ps better at FF. The model session now gives the
synchronizers' first flops zero clock latency, so the arc holds the pin to
flop delay plus setup and the two sides agree to 0.1 ps.

*Port wires counted twice.* The chip drives each pin into the pin's whole
wire as one lumped load and then adds the wire delay that the model holds
behind the pin. On ``s_axi_wdata[13]`` at FF the chip's driver takes 9.6 ps
and the model adds 8.8 ps of wire, where the block's driver and wire
together take 14.5 ps. Input data therefore read late, which made hold look
up to 5.1 ps better than in the block (``s_axi_wdata``). The ``core_clk`` pin
has the same problem on a 9 fF wire. Its clock read late by about 2 ps, so
core output hold looked up to 1.8 ps better. The model session now leaves the
pin wires out of the early side. Early checks take the wire at a derate of
zero, and since the clock-to-output arcs take no derate, their early tables
lose the clock pin wire's delay (4.2 ps at SS, 4.5 ps at FF) after writing.

*Clock gates in shift mode.* With ``scan_en`` held at 1, the kit's clock gate
has no enabled CLK to GCLK arc in the open timer, so the registers behind the
gates lose their clock. Chains 0 to 14 then read as untimed in the block, and
the shift-mode SDC picked another reference register than sign-off's.
Sign-off reads the libraries without that arc condition, and the views and
their check now read run-time copies changed the same way.

We also tried the open timer's own ``write_timing_model``. Its checks carry
no derate and its clock-to-output times only the late edge, so inputs read 9
to 14 ps better than the block at FF and ``sym_ready`` hold 98 ps better. The
models stay with the team's tool.


Where the "4 to 6 ps worse" came from
-------------------------------------

The README said that chip-level timing read hold 4 to 6 ps worse than the
block alone. No run in the repository measured that for this block. Through
the first views, hold at SS read worse on the core inputs (``rf_rx_data``
4.6 ps, ``scan_in`` 4.2 ps, ``sym_data`` 3.6 ps) and on ``s_axi_wvalid``
(4.5 ps), but ``s_axi_rready`` read 12.6 ps worse and the AXI write data 5.0
ps better. Two causes make up the core inputs' figure. About 2 ps is the
``core_clk`` pin wire, which makes the capture clock read late through the
model. The rest is the flow extraction's extra load, since with sign-off's
SPEF the same ports read 2.1 to 2.9 ps worse. The AXI inputs' spread comes
from the port wires above and from the delay calculation below. The 4 to 6 ps
was never the whole picture, and the dangerous part was the hold that read
better, not worse.


Comparison
----------

Functional mode, worst slack of each interface in ps, block / model. The
last column gives the largest difference within the interface, model minus
block, with its port and corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - FF
     - Largest difference
   * - RF in
     - setup
     - 72.2 / 70.1
     - 196.7 / 193.0
     - -4.3 (``rf_rx_data[9]``, FF)
   * - RF in
     - hold
     - 48.0 / 43.0
     - 24.1 / 19.4
     - -5.0 (``rf_rx_valid``, SS)
   * - RF out
     - setup
     - 128.1 / 125.6
     - 211.4 / 209.1
     - -2.6 (``rf_tx_data[13]``, SS)
   * - RF out
     - hold
     - 106.7 / 104.5
     - 53.0 / 50.3
     - -2.8 (``rf_tx_data[11]``, FF)
   * - symbol in
     - setup
     - 95.5 / 87.3
     - 298.5 / 293.3
     - -8.2 (``sym_valid``, SS)
   * - symbol in
     - hold
     - 69.3 / 66.9
     - 27.0 / 24.7
     - -3.0 (``sym_data[4]``, SS)
   * - symbol out
     - setup
     - 214.8 / 212.0
     - 335.4 / 332.7
     - -2.8 (``sym_ready``, SS)
   * - symbol out
     - hold
     - 102.7 / 100.5
     - 47.8 / 45.0
     - -2.8 (``sym_ready``, FF)
   * - AXI in
     - setup
     - 652.8 / 650.9
     - 791.0 / 789.2
     - -5.9 (``s_axi_wdata[13]``, SS)
   * - AXI in
     - hold
     - 25.1 / 23.2
     - 4.6 / 2.5
     - -15.8 (``s_axi_rready``, SS)
   * - AXI out
     - setup
     - 716.3 / 716.2
     - 828.1 / 827.9
     - -0.2 (``s_axi_arready``, SS)
   * - AXI out
     - hold
     - 110.3 / 110.1
     - 59.2 / 58.9
     - -0.5 (``s_axi_rdata[8]``, SS)
   * - scan in
     - setup
     - 336.0 / 334.0
     - 448.0 / 445.6
     - -2.6 (``scan_in[14]``, FF)
   * - scan in
     - hold
     - 43.9 / 43.5
     - 12.6 / 12.0
     - -2.4 (``scan_in[6]``, SS)
   * - scan out
     - setup
     - 356.8 / 354.4
     - 454.5 / 452.3
     - -2.8 (``scan_out[3]``, SS)
   * - scan out
     - hold
     - 91.2 / 88.9
     - 44.5 / 41.9
     - -2.8 (``scan_out[12]``, FF)
   * - resets
     - setup
     - 427.1 / 427.0
     - 460.3 / 460.3
     - -0.1 (``core_rst_n``, SS)

No port reads better through the model by more than 0.12 ps
(``s_axi_rdata[0]`` setup at SS), within the 0.5 ps that the check allows
for rounding. Shift mode gives the same picture and passes too. Its worst
hold figures equal the functional ones, and its setups lie between 5.5 and
5.8 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - First views
     - Sign-off SPEF only
     - Now
   * - most optimistic data port, SS
     - +8.0 (``rf_tx_valid`` hold)
     - +5.1 (``s_axi_wdata[13]`` hold)
     - +0.1
   * - most optimistic data port, FF
     - +4.2 (``s_axi_wdata[6]`` hold)
     - +4.0 (``s_axi_wdata[13]`` hold)
     - +0.0
   * - reset pins, SS / FF
     - +247.5 / +143.0
     - +247.8 / +143.3
     - -0.1 / -0.1
   * - most pessimistic port, SS / FF
     - -12.6 / -6.3
     - -13.9 / -6.8
     - -15.8 / -8.7
   * - worst port hold at FF (block 4.64)
     - 6.38
     - 6.58
     - 2.54
   * - worst port setup at SS (block 72.16)
     - 72.14
     - 73.61
     - 70.08

The first views were timed with the present chip-side script, since the
reference arrivals it needs did not exist then.


Pessimism that stays
--------------------

Most ports read 0 to 3 ps worse through the model, and these are the larger
differences.

- ``s_axi_rready`` hold, 15.8 ps at SS and 8.7 ps at FF. The team's tool
  times ``u_regs._0937_`` (AO32x1) from A2 at 20.86 ps, sign-off at 36.14 ps,
  so the model's shortest path from this pin is shorter than sign-off's. This
  was 13.9 ps before the fixes, and leaving the pin wire out of the early side
  adds 1.9 ps.
- ``sym_valid`` setup, 8.2 ps at SS. The team's tool times ``u_map._383_``
  (OA332x1) at 69.61 ps, sign-off at 63.60 ps, and the capture clock loses
  the ``core_clk`` pin wire on its early side.
- Input hold on long pin wires, 3 to 8 ps (``s_axi_wvalid`` 8.1 ps,
  ``s_axi_bready`` 6.8 ps, ``rf_rx_valid`` 5.0 ps at SS). Leaving the pin
  wire out of early checks costs up to 8.1 ps on a port, which is the price
  of never reading hold better than the block.
- AXI input setup, up to 5.9 ps. Here the pin wire is still counted twice, on
  the late side, which errs to the safe side.
- Core ports, about 2.5 ps each way, from the ``core_clk`` pin wire.

The model is optimistic nowhere on this layout, but it rests on the team's
tool's delay calculation, which differs from sign-off's by up to 15 ps on
single cells. A layout where such a cell sits on a port's hold path in the
other direction would fail ``make views-check``, which is the point of
running it after every layout.


The abstract
------------

``scripts/check_abstract.py`` reads the LEF, the GDS (with the platform's
layer map) and the netlist. It passes on the hand-off views::

    check_abstract outline 200.448 x 177.12 um, 207 pins (205 signal), 205 netlist ports, 207 GDS labels
    check_abstract east M4: rf_rx_data rf_rx_valid rf_tx_data rf_tx_valid
    check_abstract south M5: axi_clk axi_rst_n core_clk core_rst_n scan_en scan_in scan_out
    check_abstract routing layers drawn: M1 M2 M3 M4 M5 M6 M7 M8 M9; obstructed: M1 M2 M3 M4 M5 M6 M7 M8 M9
    check_abstract PASS

The west edge holds ``irq``, the AXI and the symbol ports on M4. On a copy of
the LEF with ``sym_valid`` moved to M2, ``irq`` renamed and the M3
obstruction removed, it fails as it should::

    check_abstract FAIL port irq of the netlist has no pin in the LEF
    check_abstract FAIL pin irq_n of the LEF is no port of the netlist
    check_abstract FAIL pin irq_n of the LEF has no label in the GDS
    check_abstract FAIL label irq of the GDS has no pin in the LEF
    check_abstract FAIL pin sym_valid on M2 at (0.0, 27.792, 0.084, 27.816) overlaps no pin shape of the GDS on that layer
    check_abstract FAIL pin sym_valid has its GDS label elsewhere (M4 at (0.042, 27.804))
    check_abstract FAIL the layout draws on M3, and the LEF has no obstruction there
    check_abstract FAIL

The timing comparison fails the same way on a slack list with one port made
1 ps better than the block, and on the first views it failed on 171 port
checks at SS and 145 at FF. ``make views-check`` runs both doctored cases every time
(``views-doctored``), and the producing step of the SDC stops when the
constraints pick no reference register (seen on a clocks-only SDC).


Not checked
-----------

- The chip's own clock tree. Both clock pins are driven from ideal sources
  through the characterization driver, and no port path crosses between
  ``core_clk`` and ``axi_clk`` in the models, so the 20 ps pin skew, which
  the hand-off SDC carries as inter-clock uncertainty, shows on no port. The
  chip must still check it, as the integration notes say.
- The SRAM timing is as estimated as in sign-off, since the models are built
  on its typical-only view.
- Power, antenna and noise views are not part of the hand-off.
