halfband_serial
---------------

The serial halfband interpolates by two with one shift-and-add datapath,
time-shared over the input period. The halfband's odd-phase coefficients are
constants in CSD form, and the datapath handles one nonzero digit a cycle. It
adds the symmetric pair of history samples that the digit's coefficient
multiplies, shifts the sum by the digit's weight and adds or subtracts it in
the accumulator. The digits of I come first and those of Q follow. Each input
x(n) gives two outputs, half an input period apart. y(2n) interpolates
between x(n - K) and x(n - K + 1), and y(2n + 1) is x(n - K + 1) itself, where
K is the number of odd-phase coefficient pairs. ``u_hb1`` to ``u_hb4`` are
instances with ``IN_PERIOD`` 64, 32, 16 and 8 and ``STAGE`` 1 to 4, and their
ports are those of the RRC interpolator.

Filters
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Taps
     - Odd-phase coefficients
     - CSD digits
     - Passband deviation (0 to 2.5 MHz)
     - Image level
   * - 1
     - 11
     - (608, -113, 17) / 1024
     - 512 + 128 - 32, -128 + 16 - 1, 16 + 1
     - 0.0023 dB
     - -73.3 dB
   * - 2
     - 7
     - (9, -1) / 16
     - 8 + 1, -1
     - 0.0058 dB
     - -63.5 dB
   * - 3
     - 7
     - (9, -1) / 16
     - 8 + 1, -1
     - 0.0004 dB
     - -87.5 dB
   * - 4
     - 7
     - (9, -1) / 16
     - 8 + 1, -1
     - below 0.0001 dB
     - -111.5 dB

The coefficients are listed from the center outwards, and the center tap is
1. The image level is the worst response over the image of the 2.5 MHz band.
The stage 1 set is an equiripple design over that band found by a search over
11-bit integers. It beats the maximally flat set (3, -25, 150) / 256 by 19 dB
with one digit fewer. The 7-tap set is maximally flat. At stage 4 it still
gives -63.5 dB over the image of a 10 MHz band, which covers the clipper's
noise.

Formats and schedule
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Stage 1
     - Stages 2 to 4
   * - pair sum
     - 13-bit signed
     - 13-bit signed
   * - accumulator
     - 23-bit signed, 10 fraction bits
     - 17-bit signed, 4 fraction bits
   * - digits a component (D)
     - 8
     - 3
   * - output rounding
     - add 512, shift right by 10, saturate
     - add 8, shift right by 4, saturate

The digit magnitudes sum to 834 at stage 1 and to 10 at the later stages, so
no partial sum leaves the accumulator's range. The period counter is 0 in the
cycle after ``in_stb``.

.. list-table::
   :header-rows: 1

   * - Counter value
     - Step
   * - 0 to D - 1
     - read the digit's pair of I and add it
   * - D to 2D - 1
     - read the digit's pair of Q and add it
   * - D + 1
     - round I into the holding register
   * - 2D + 1
     - round Q, load ``out_data`` with y(2n)
   * - 2D + 1 + IN_PERIOD / 2, modulo IN_PERIOD
     - load ``out_data`` with x(n - K + 1)

The latency from ``in_stb`` of x(n) to ``out_stb`` of y(2n) is 2D + 3 cycles,
and y(2n + 1) follows ``IN_PERIOD`` / 2 cycles later.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``IN_PERIOD``
     - Latency (cycles)
     - y(2n + 1) loaded at counter value
     - History position read
   * - 1
     - 64
     - 19
     - 49
     - 2
   * - 2
     - 32
     - 9
     - 23
     - 1
   * - 3
     - 16
     - 9
     - 15
     - 1
   * - 4
     - 8
     - 9
     - 3
     - 2

At stage 4 the center sample is loaded after the next ``in_stb``, when the
history has moved on by one place, so it is read one position further on. The
first center slot after reset is skipped there, because the interpolated
sample before it was never computed. y(2n) carries the tag of x(n - K), and
y(2n + 1) that of x(n - K + 1).

Clock gates
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Open (stages 1, 2, 3)
   * - ``u_icg_hist``
     - sample history (144 or 96 flops)
     - ``rst | in_stb``
     - 1 cycle a period
   * - ``u_icg``
     - pair sum, digit, accumulator and output registers
     - ``rst`` or counter at most 2D + 1 or at the center load
     - 19 of 64, 9 of 32, 9 of 16

At stage 4 the digit steps and the two loads fill all eight cycles of the
period, so its ``u_icg`` only waits for the first input (``rst | live``). The
test enable is ``scan_en`` everywhere, and the counter, tags and strobes run
on the ungated clock.

Verification
~~~~~~~~~~~~

The filter bench (``make hb1`` to ``make hb4``) feeds four vector sets from the
model through each stage with a strobe every ``IN_PERIOD`` cycles, after a
reset and a zero prefix of 2K inputs. It checks every output strobe against
the model's cycle, and every output word and tag after the prefix.

.. list-table::
   :header-rows: 1

   * - Set
     - Inputs
     - Outputs checked a stage
   * - uniform
     - random 12-bit I and Q
     - 1200
   * - full_scale
     - random +2047 or -2048 (saturates)
     - 800
   * - impulses
     - single full-scale samples
     - 400
   * - small
     - random within plus or minus 40
     - 400

Between 601 and 632 checked outputs saturate at each stage. The chain bench
(``make chain``) wires the mapper, the RRC and hb1 to hb4 as in the block, with
hb4 fed by hb3, and compares 6016 hb4 outputs and their cycles with the model
from reset. It measures 1345 cycles from the first handshake to the first
tagged hb4 output. Every bench failed as expected on one altered expected
word.
