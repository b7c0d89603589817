First routed layout
===================

The one-tap netlist of commit 9431c51 was taken from placement through the
clock tree, global and detailed routing, fill and the GDS merge, with the flow
of commit c8981ae. Repair sees the slow and the fast corner together, with a
hold margin of 10 ps.

Clock tree
----------

The SRAM clock pins were taken off their gates' nets while the tree was built
and put back afterwards, so each SRAM hangs behind its clock gate on the
register tree. The tree builder balanced each clock on its own, which left
``axi_clk`` far ahead of ``core_clk``::

    Clock net "core_clk"  Latency 276.3 - 289.0 ps, skew 12.6 ps
    Clock net "axi_clk"   Latency 113.3 - 116.1 ps, skew 2.8 ps

Every path from an ``axi_clk`` register to a ``core_clk`` register then had
about 160 ps of hold to make up. The flow now inserts buffers after the
``axi_clk`` pin until its mean arrival at SS is within 10 ps of
``core_clk``'s, before the constraints are read again and timing is repaired.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trees balanced alone
     - ``axi_clk`` delayed
   * - ``axi_clk`` ahead of ``core_clk`` at SS
     - 161.4 ps
     - -0.3 ps (seven buffers)
   * - endpoints missing hold before repair
     - 1,659
     - 1,618
   * - hold buffers inserted after the tree
     - 4,949
     - 4,540
   * - setup WNS after repair
     - +14.6 ps
     - +16.9 ps

Most hold buffers stay: 1,020 end at scan inputs of the chains and several
hundred at SRAM inputs, whose worst hold miss before repair was 140 ps
(``u_ram_tx1.u_macro/wd_in[118]``), since the SRAM clock arrives behind its gate.

Routing
-------

Global routing started with 2,375 tracks of overflow on 1,772 gcell edges
and ended with none, at 51% utilization (46% at the outline). Detailed
routing on M2 to M7 reached zero violations in its fifth round, with 380,669 um
of wire.

Static drop
-----------

The first run of the sign-off drop check, with the generated bump map, failed
on VDD::

    FAIL  ir           1 of 2 items passed, 509 s
            fail drop/VDD: 3.141 % (at most 3), 22 mV at clkbuf_5_0__f_core_clk (20.52, 55.89)

VSS passed at 2.98%. The drop, taken as the worst in each 20 um tile, was
2.4 to 3.1% over the whole western half and 0.1 to 0.3% in the east, where the
predistorter had M7 straps. Without M7, the M8 straps reached the M6 straps
only through stacked vias. M7 straps at the M5 pitch now run over the whole
core, at the cost of 15% of M7's tracks, of which signals use about 10%.

.. list-table::
   :header-rows: 1

   * - Figure
     - M7 over the predistorter
     - M7 over the core
   * - drop on VDD, VSS
     - 3.14%, 2.98%
     - 0.88%, 0.58%
   * - setup WNS at SS (sign-off)
     - +28.8 ps
     - +27.2 ps
   * - hold WNS (sign-off, FF)
     - +3.4 ps
     - +2.1 ps
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - cells, SLVT share
     - 76,298, 8.5%
     - 76,165, 10.7%

Figures of the routed layout
----------------------------

The project's layout report reads the final DEF with the flow's extraction,
one corner a session.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS, TNS
     - +18.7 ps, 0
     - +181.5 ps, 0
   * - hold WNS, TNS
     - +12.5 ps, 0
     - +2.2 ps, 0
   * - predistorter setup WNS
     - +20.4 ps
     - +444.6 ps
   * - ``core_clk`` insertion, skew
     - 252 to 270 ps, 17.2 ps
     - 134 to 151 ps, 16.8 ps
   * - ``axi_clk`` insertion, skew
     - 266 to 271 ps, 5.2 ps
     - 151 to 155 ps, 3.6 ps
   * - ``axi_clk`` mean less ``core_clk`` mean
     - 7.4 ps
     - 10.2 ps
   * - port registers from their mean (``core_clk``, ``axi_clk``)
     - 5.7 ps, 2.1 ps
     - 5.6 ps, 2.2 ps

The predistorter's nets have 55,529 um of routed wire and the rest of the
block 325,707 um. The sign-off command's timing, clock and electrical checks
passed on both layouts (its slack at SS is the one in the table above).

Each new check was seen to fail once on a bad input: the overflow script with
a layer adjustment of 0.9 on the stored routes (20,000 gcell edges), the
SLVT share with a limit of 5%, and the utilization with a starting figure
of 50%.
