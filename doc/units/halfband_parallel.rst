halfband_parallel
-----------------

The last two interpolators, ``u_hb5`` and ``u_hb6``, double the rate with a
maximally flat halfband filter in polyphase form. Each input x(n) gives two
outputs. The even output y(2n) is a symmetric FIR over the input history, and
the odd output y(2n+1) is the center tap, an input sample passed through
unchanged. The coefficients are written as shifts and adds, so the unit has
no multiplier. The input history loads on ``in_stb``, while the pre-adds and
adder tree run on every clock. The output register takes the FIR result in
the first output slot and the center tap ``IN_PERIOD``/2 cycles later.

.. list-table::
   :header-rows: 1

   * - Instance
     - ``STAGE``
     - ``IN_PERIOD``
     - Rates
     - Prototype taps
     - Output slots
   * - ``u_hb5``
     - 5
     - 4
     - 256 to 512 MS/s
     - 11
     - every 2 cycles
   * - ``u_hb6``
     - 6
     - 2
     - 512 to 1024 MS/s
     - 7
     - every cycle

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - core clock, synchronized core reset
   * - ``in_stb``, ``in_data``, ``in_tag``
     - in
     - 1, 24, 1
     - input stream, one sample every ``IN_PERIOD`` cycles
   * - ``out_stb``, ``out_data``, ``out_tag``
     - out
     - 1, 24, 1
     - output stream, two samples every ``IN_PERIOD`` cycles

All outputs are registers. ``out_data`` is valid in the cycle of ``out_stb``.
Between the slots of ``u_hb5`` it holds other values, which ``u_hb6`` never
reads because it loads only on its ``in_stb``. The output register of
``u_hb6`` drives the predistorter input directly.

Coefficients
~~~~~~~~~~~~

Both filters are the maximally flat halfbands of their length. The center
coefficient is one half and the interpolation gain is two, so the odd branch
is the center sample itself. I and Q are filtered alike.

.. list-table::
   :header-rows: 1

   * - Stage
     - Even output y(2n), rounded half up and saturated to 12 bits
     - Odd output y(2n+1)
     - Shift-and-add terms
   * - 5
     - (3 a - 25 b + 150 c + 128) >> 8, with a = x(n) + x(n-5),
       b = x(n-1) + x(n-4), c = x(n-2) + x(n-3)
     - x(n-2)
     - 3 = 4 - 1, 25 = 16 + 8 + 1, 150 = 128 + 16 + 4 + 2
   * - 6
     - (9 b - a + 8) >> 4, with a = x(n) + x(n-3), b = x(n-1) + x(n-2)
     - x(n-1)
     - 9 = 8 + 1

The prototypes are [3 0 -25 0 150 256 150 0 -25 0 3]/512 and
[-1 0 9 16 9 0 -1]/32 at unity DC gain. The signal occupies 2.5 MHz either
side of the carrier, and we leave room for the clipping noise that the CFR
keeps up to about 20 MHz.

.. list-table::
   :header-rows: 1

   * - Stage
     - Droop at 2.5 MHz
     - Droop at 20 MHz
     - Image rejection, 20 MHz band
     - Image rejection, 2.5 MHz band
   * - 5
     - below 0.0001 dB
     - 0.0003 dB
     - 89.7 dB (236 to 276 MHz)
     - more than 150 dB
   * - 6
     - below 0.0001 dB
     - 0.0004 dB
     - 87.5 dB (492 to 532 MHz)
     - more than 150 dB

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Cycle t is the ``in_stb`` cycle of x(n). Each adder stage is one carry-save
reduction of at most six terms and one carry chain of at most 21 bits, and
the output stage holds only the saturation and the slot multiplexer.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage 5
     - Stage 6
   * - t
     - history loads x(n)
     - history loads x(n)
   * - t + 1
     - pair sums a, b, c (13 bits)
     - pair sums a, b (13 bits)
   * - t + 2
     - 3 a - 25 b + 128 and 150 c from bit 1 up (17 and 20 bits), since
       bit 0 of their sum never carries
     - 9 b - a + 8, shifted right by 4 (13 bits)
   * - t + 3
     - sum shifted right by 8 (13 bits)
     - saturation, output register takes y(2n)
   * - t + 4
     - saturation, output register takes y(2n)
     - ``out_stb`` with y(2n), output register takes y(2n+1)
   * - t + 5
     - ``out_stb`` with y(2n)
     - ``out_stb`` with y(2n+1)
   * - t + 6
     - output register takes y(2n+1)
     -
   * - t + 7
     - ``out_stb`` with y(2n+1)
     -

.. list-table::
   :header-rows: 1

   * - Constant of the model
     - Stage 5
     - Stage 6
   * - ``LATENCY``, ``in_stb`` of x(n) to ``out_stb`` of y(2n)
     - 5 cycles
     - 4 cycles
   * - ``in_stb`` of x(n) to ``out_stb`` of y(2n+1)
     - 7 cycles
     - 5 cycles
   * - group delay
     - 5 output samples
     - 3 output samples

The unit counts on strobes exactly ``IN_PERIOD`` cycles apart, as the
specification's Sample streams section requires. The center tap and the tags
are read from history positions that allow for the strobes that arrive
between x(n) and its output slots, so an irregular strobe would pick the
wrong sample.

Tags
~~~~

An input tag covers the two output samples that its zero-stuffed position
and the zero after it would take, delayed by the group delay. With K = 3 for
stage 5 and K = 2 for stage 6, y(2n) carries the tag of x(n-K) and y(2n+1)
the tag of x(n-K+1). This is the rule of the serial halfbands too. Tag and
strobe registers are reset, and the data history is not.

Verification
~~~~~~~~~~~~

The unit bench runs the RTL under Verilator for both stages with random
start values in every register, and compares each output slot with the
model (data and tag) and the cycle of each ``out_stb`` with the model's
latency. Every case begins with eight zero inputs, and the data of the first
outputs, which still see the unreset history, is not compared. After the
vectors the strobes keep running with zeros, as they do in the chain. The
generator writes the vectors and the case list from the model.

.. list-table::
   :header-rows: 1

   * - Case
     - Inputs
     - Content
   * - ``uniform``
     - 1,208
     - uniform codes over the full range
   * - ``full_scale``
     - 608
     - the pattern 2047, 2047, -2048, -2048, then random full-scale codes, which saturate the even output
   * - ``impulses``
     - 308
     - isolated impulses of several heights, which show each coefficient
   * - ``small``
     - 608
     - codes from -8 to 8, where rounding decides most outputs

``make -C tests/unit/halfband_parallel`` builds both benches and runs the
eight cases, and all eight pass. ``make flip`` changes one expected word of
each case and requires each run to fail, and all eight fail.

Size
~~~~

A synthesis of the unit alone at the SS corner with LVT cells gives 1,078
cells (358 flip-flops) for stage 5 and 529 cells (208 flip-flops) for stage
6, both meeting the 976.5625 ps clock by the synthesis estimate.
