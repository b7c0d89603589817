Wrappers
--------

Reset synchronizers, clock gates and SRAMs are reached only through three
small wrappers, so that the kit's cells and macros appear in one place each.

reset_sync
~~~~~~~~~~

Each reset pin goes through a ``reset_sync`` in its own domain
(``u_rst_core``, ``u_rst_axi``). Two flops, ``sync[0]`` and ``sync[1]``, take
the inverted pin on every rising edge, and ``rst`` is ``sync[1]`` itself. The
reset therefore asserts and releases on the domain's clock, and the domain is
in reset exactly in the cycles in which the second flop holds it. The flops
have no reset of their own, and the scan flow leaves them out by the name
``sync``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``
     - in
     - the domain's clock
   * - ``rst_n_in``
     - in
     - reset pin, active low, asynchronous
   * - ``rst``
     - out
     - synchronized reset, active high, registered

When the pin falls between two rising edges, ``rst`` rises at the second
rising edge after it, and when the pin rises, ``rst`` falls at the second
rising edge after that. ``rst`` is thus high for as many cycles as the pin
was low at a rising edge, and a pulse that spans no rising edge is not seen.

icg
~~~

The clock gate wrapper instantiates the kit's ``ICGx1_ASAP7_75t_L``. The cell
holds ENA or SE in a latch that is open while the clock is low, and ANDs the
latch with the clock, so an enable from a register on the same clock takes
effect at the next rising edge and cannot glitch the gated clock. The x1
strength is enough, because the tree builder buffers the gated net. The kit's
LVT library has the strengths x1, x2, x2p67DC, x3, x4, x4DC, x5, x5p33DC,
x6p67DC and x8DC.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Meaning
   * - ``clk``
     - CLK
     - the free-running clock
   * - ``en``
     - ENA
     - the unit's activity OR the domain's synchronized reset
   * - ``test_en``
     - SE
     - ``scan_en``, which opens the gate for scan shift
   * - ``gclk``
     - GCLK
     - gated clock

sram_256x128
~~~~~~~~~~~~

The SRAM wrapper holds one ``fakeram_256x128`` macro (``u_macro``) and an
``icg`` (``u_gate``) in front of its clock. The gate's enable is
``ce | rst``, so the macro is clocked only in the cycle of an access and
during reset, and its test enable is ``scan_en``. The macro's ``ce_in`` is
``ce`` AND NOT ``scan_en``, so the clocks of scan shift make no access.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     - core clock, synchronized core reset, scan enable
   * - ``ce``, ``we``
     - in
     - 1, 1
     - access and write in this cycle
   * - ``addr``, ``wdata``
     - in
     - 8, 128
     - word address and write word
   * - ``rdata``
     - out
     - 128
     - the word read by an access, from the cycle after it

An access in cycle t takes effect at the edge that ends it. A write replaces
the word. A read, also that of a write, returns the word as it was before the
edge, on ``rdata`` in cycle t + 1. The kit's own model drives ``rdata``
unknown whenever the macro is clocked without ``ce_in``, so users take
``rdata`` only in the cycle after their access.

Simulation models
~~~~~~~~~~~~~~~~~

Synthesis reads the RTL alone. The kit's Liberty gives the ICG cell, and the
macro's Liberty and LEF give ``fakeram_256x128``. Simulation needs models of
both.

.. list-table::
   :header-rows: 1

   * - Model
     - Stands for
     - Behaviour
     - Used by
   * - ``sim/fakeram_256x128.sv``
     - ``fakeram_256x128``
     - a write replaces the word, a read is on ``rd_out`` after the edge,
       ``rd_out`` holds while ``ce_in`` is low
     - the block bench and gate-level runs, as the macro's model in the
       sign-off configuration, and the unit benches
   * - ``sim/ICGx1_ASAP7_75t_L.sv``
     - ``ICGx1_ASAP7_75t_L``
     - a latch open while CLK is low, ANDed with CLK
     - unit benches under plain Verilator only

The kit's own SRAM model ORs each write into the old word, which is why the
project has its own. The block bench needs no model of the ICG cell, because
the sign-off bench builds kit cells from their Liberty functions. A unit bench
run under plain Verilator lists ``sim/ICGx1_ASAP7_75t_L.sv``, and no file
list for synthesis names either model.

.. list-table::
   :header-rows: 1

   * - Use
     - Files
   * - synthesis
     - ``rtl/reset_sync.sv``, ``rtl/icg.sv``, ``rtl/sram_256x128.sv`` with the
       rest of the RTL; the macro as a black box from its Liberty and LEF
   * - block bench
     - the design's RTL list, with ``sim/fakeram_256x128.sv`` as the macro's
       model
   * - unit bench
     - the units' RTL, ``sim/fakeram_256x128.sv`` and
       ``sim/ICGx1_ASAP7_75t_L.sv``

The unit bench ``tests/unit/fb_capture/tb_wrappers.sv`` checks the
synchronizer's assert and release at three points of the cycle, that a
register on the gated clock takes the value from before the shared edge, that
an enable raised while the clock is high makes no gated edge, and that the
SRAM wrapper replaces words, returns the old word on a write, holds ``rdata``,
makes no access in scan shift or in reset, and keeps its contents through
both. It also counts the edges on the macro's clock pin, which must be none
over four idle cycles and exactly one for an access. The top-level bench
cannot see that pin, so this is the only check of the gate's test enable.
