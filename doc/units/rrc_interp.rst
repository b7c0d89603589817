rrc_interp
----------

The RRC interpolator shapes the 4 MS/s symbols with a root-raised-cosine
pulse (roll-off 0.25, eight-symbol span) and gives four samples a symbol at
16 MS/s. Output sample y(4m + p) is the sum over k of h(4k + p) x(m - k), so
phase 0 uses nine taps and phases 1 to 3 use eight. We compute the four
phases in turn with one multiplier. A symbol starts a 256-cycle frame, whose
64-cycle windows each compute one phase, first for I and then for Q.

The multiplier is split at coefficient bit 6 into a 12 by 7 product (the six
low bits, unsigned) and a 12 by 6 product (the six high bits, signed). Each
half fits a cycle, and the accumulator adds both. The Q result is rounded and
goes straight into the output register, beside the I result rounded 16 cycles
earlier.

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
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``in_stb``, ``in_data``, ``in_tag``
     - in
     - 1, 24, 1
     - symbols ``map_*``, one every 256 cycles
   * - ``out_stb``, ``out_data``, ``out_tag``
     - out
     - 1, 24, 1
     - samples ``rrc_*``, one every 64 cycles

Coefficients
~~~~~~~~~~~~

The model's generator computes the pulse in floating point, scales it so that
the 33 taps sum to 4 (unity gain for the average output phase) and rounds it
to 10 fraction bits. The RTL holds the results as constants, and the
generator of the unit vectors checks that they still agree with the model.

.. list-table::
   :header-rows: 1

   * - Taps
     - Values (scale 1024)
   * - h(0) to h(7)
     - 22, 10, -19, -44, -38, 6, 67, 96
   * - h(8) to h(15)
     - 54, -56, -174, -204, -66, 244, 637, 966
   * - h(16)
     - 1094
   * - h(17) to h(32)
     - h(15) down to h(0), mirrored

The phase sums are 1038, 1018, 1022 and 1018 (out of 1024). The response is
-22.6 dB at 2.5 MHz, at most -36.0 dB from 3 MHz and at most -40.6 dB from
4 MHz up, which is what the eight-symbol truncation allows. The quantization
adds nothing visible to it.

Formats and schedule
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - input, output
     - 12-bit two's complement, value = code / 2048
   * - coefficient
     - 12-bit signed, 10 fraction bits
   * - accumulator
     - 23-bit signed, 10 fraction bits, no overflow (at most 2048 x 1794)
   * - output rounding
     - add 512, shift right by 10, saturate to -2048 .. 2047

The frame counter is 0 in the cycle after ``in_stb``. Its bits 7:6 give the
phase, bit 4 the component, and bits 3:0 the tap.

.. list-table::
   :header-rows: 1

   * - Counter bits 5:0
     - Step
   * - 0 to 8
     - read tap k of I and its coefficient
   * - 16 to 24
     - read tap k of Q and its coefficient
   * - 11
     - round I into the holding register
   * - 27
     - round Q, load ``out_data`` with {Q, I}
   * - 28
     - ``out_stb`` high

The latency from ``in_stb`` of x(m) to ``out_stb`` of y(4m) is 29 cycles, and
y(4m + p) follows 64 p cycles later. All four outputs of x(m) carry the tag
of x(m - 4), the symbol at the center tap of y(4m).

Clock gates
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Open
   * - ``u_icg_hist``
     - symbol history (216 flops)
     - ``rst | in_stb``
     - 1 cycle in 256
   * - ``u_icg``
     - tap, product, accumulator and output registers
     - ``rst | (counter bits 5:0 <= 27)``
     - 28 cycles in 64

The history has no load enable and shifts on every edge of its gate. The
test enable of both gates is ``scan_en``. The counter, tags and strobes run on
the ungated clock.

Verification
~~~~~~~~~~~~

The filter bench (``make rrc``) feeds five vector sets from the model through
the unit with a strobe every 256 cycles, after a reset and a nine-symbol zero
prefix that flushes the history. It checks every output strobe against the
model's cycle and every output word and tag after the prefix.

.. list-table::
   :header-rows: 1

   * - Set
     - Inputs
     - Outputs checked
   * - uniform
     - random 12-bit I and Q
     - 1200
   * - full_scale
     - random +2047 or -2048 (saturates)
     - 800
   * - impulses
     - single full-scale samples
     - 400
   * - symbols
     - mapper symbols, both modulations
     - 1200
   * - small
     - random within plus or minus 40
     - 400

457 of the checked outputs saturate. The bench failed as expected on one
altered expected word.
