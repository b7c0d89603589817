cfr
---

The crest-factor reduction unit ``u_cfr`` lowers the peaks of the 128 MS/s
stream by clipping and noise filtering. For each sample it forms the
clipping noise

    e(n) = x(n) - clip(x(n)) = x(n) (1 - min(1, L / abs(x(n))))

where L is ``cfg_level`` in codes, filters e by a short lowpass h and sends

    y(n) = x(n - 4) - (h * e)(n)

rounded half up and saturated to 12 bits. Four samples is the center of h,
so the subtraction removes the clipping noise inside the filter's band and
leaves the rest of the spectrum of x as it was. A sample's magnitude is at
most 2048 times the square root of two (2896 codes), so the reset value
``12'hFFF`` never clips, and y is then x delayed by four samples.

The gain L/abs(x) comes from a reciprocal square root. We normalize the
squared magnitude by an even shift, look up a seed on its six leading bits
and refine it by one Newton step. Two multipliers do all the products on a
fixed schedule of eight slots, the time of one sample, and two samples are
in flight at once. The noise filter and the final subtraction are a small
pipeline of adders.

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
   * - ``cfg_level``
     - in
     - 12
     - clipping magnitude L in codes (unsigned, value L/2048)
   * - ``in_stb``, ``in_data``, ``in_tag``
     - in
     - 1, 24, 1
     - ``hb3_*``, one sample every 8 cycles
   * - ``out_stb``, ``out_data``, ``out_tag``
     - out
     - 1, 24, 1
     - ``cfr_*``, one sample every 8 cycles, 22 cycles after its input

All outputs are registers, and ``out_data`` holds its value until the next
``out_stb``.

Gain and noise
~~~~~~~~~~~~~~

The chain below is the model's definition, and the RTL computes the same
integers. All shifts are arithmetic, and every requantization adds half an
LSB before the shift. Each component x of the sample (I or Q) gets its own
noise from the common factor.

.. list-table::
   :header-rows: 1

   * - Step
     - Integer rule
     - Format
     - Range
   * - squared magnitude
     - p = I^2 + Q^2
     - 24 bits unsigned
     - 0 to 2^23
   * - normalization
     - s = index of the highest nonzero bit pair of p, m = p << (22 - 2s)
     - m 24 bits (f = m / 2^22), s 4 bits
     - f in [1, 4), p = f 4^s
   * - seed
     - r0 = table[m >> 18]
     - 10 fraction bits
     - 514 to 1008
   * - mantissa
     - -fm = (1023 - m) >> 11, which is -round(m / 2^11)
     - 14 bits signed, 11 fraction bits
     - -8192 to -2048
   * - seed squared
     - q = (r0^2 + 2^7) >> 8
     - 12 fraction bits
     - 1032 to 3969
   * - Newton term 3 - f r0^2
     - t = (25166848 - fm q) >> 11
     - 12 fraction bits
     - 8071 to 8319
   * - reciprocal root r1 = r0 (3 - f r0^2) / 2
     - r = (r0 t + 2^9) >> 10
     - 13 fraction bits
     - 4096 to 8189
   * - gain L / abs(x)
     - g = (L r + 2^s) >> (s + 1)
     - 12 fraction bits
     - from 0, clipped at 4096
   * - factor 4096 (1 - min(1, gain)) - 1
     - c = -1 if g >= 4096, else 4095 - g
     - 13 bits signed
     - -1 to 4095
   * - noise
     - e = ((c + 1) x + 2^7) >> 8
     - 17 bits signed, 4 fraction bits
     - -32768 to 32752
   * - output
     - y = sat(((x(n-4) << 10) - sum h(k) e(n-k) + 2^9) >> 10)
     - 12 bits signed
     - -2048 to 2047

The constant 25166848 is 3 times 2^23 plus half an LSB of t. The seed table
holds round(8192 / (sqrt(k) + sqrt(k + 1))) for k = 16 to 63, the value of
1/sqrt(f) that halves the largest relative error over f in
[k/16, (k+1)/16). Entries 0 to 15 are zero and are reached only by a zero
sample, whose noise is zero whatever the factor. Over every mantissa the
Newton step leaves r1 within 4.94e-4 of 1/sqrt(f), relative, so the clipped
magnitude follows L to about 0.05% plus the rounding of g and e. The ranges in the table hold for every
mantissa, and ``make formats`` in the unit bench checks them against the
word widths of the RTL.

Level 0 gives g = 0 and c = 4095, so e = x and the unit sends x(n-4) - (h *
x)(n).

Noise filter
~~~~~~~~~~~~

h = [1 4 8 12 14 12 8 4 1] / 64 has unity DC gain. The RTL adds the
symmetric pairs first and writes 12 as 16 - 4 and 14 as 16 - 2.

.. list-table::
   :header-rows: 1

   * - Frequency at 128 MS/s
     - Response of h
   * - 2.5 MHz (signal edge)
     - -0.2 dB
   * - 9.6 MHz
     - -3 dB
   * - 13.4 MHz
     - -6 dB
   * - 32 MHz and 64 MHz
     - zeros
   * - 32 to 64 MHz
     - at most -36.1 dB

Schedule
~~~~~~~~

The slot counter is 1 in the cycle after ``in_stb`` and counts modulo 8, so
cycle t after the ``in_stb`` of x(n) is slot t mod 8. A multiplier takes its
operands in its issue cycle, forms the products of a with the low and high
halves of b, and one cycle later adds them with a bias and a sample and
shifts the sum right by 0, 8, 10 or 11 bits into its product register.
Multiplier q is 14 by 15 bits signed. Multiplier i is 13 by 15 bits, since
none of its a operands (I, the seed and the clipping factor) needs more.

.. list-table::
   :header-rows: 1

   * - Cycle t
     - Multiplier i
     - Multiplier q
     - Other registers
   * - 0
     -
     -
     - sample history loads x(n)
   * - 1
     - issue I times I
     - issue Q times Q
     -
   * - 3
     -
     -
     - p
   * - 4
     -
     -
     - m and s
   * - 5
     -
     -
     - r0, -fm and s held (gated, slot 5)
   * - 6
     - issue r0 times r0
     -
     -
   * - 8
     -
     - issue -fm times q
     -
   * - 10
     - issue r0 times t
     -
     -
   * - 12
     -
     - issue L times r
     -
   * - 14
     -
     -
     - gain shift, factor c
   * - 15
     - issue c times I
     - issue c times Q
     -
   * - 17
     -
     -
     - noise history loads e(n) (gated, slot 1)
   * - 18 to 20
     -
     -
     - filter pair sums, partial sums, subtraction and shift
   * - 21
     -
     -
     - output register (gated, slot 5)
   * - 22
     -
     -
     - ``out_stb`` with y(n)

Multiplier i issues in slots 1, 2, 6 and 7 and multiplier q in slots 0, 1, 4
and 7, so the two samples in flight never meet. Each product is read in the
cycle it appears, before the next product overwrites it. The level is read in
cycle 12 of each sample, so a change of ``cfg_level`` applies from the sample
whose cycle 12 follows it. The schedule counts on strobes exactly 8 cycles
apart, as the specification's Sample streams section requires.

.. list-table::
   :header-rows: 1

   * - Constant of the model
     - Value
   * - ``LATENCY``, ``in_stb`` of x(n) to ``out_stb`` of y(n)
     - 22 cycles
   * - ``DELAY``, center of h
     - 4 samples

Tags and reset
~~~~~~~~~~~~~~

y(n) carries the tag of x(n-4). The slot counter, the tag history, a
warm-up count of the first three input strobes, ``out_stb`` and ``out_tag``
are reset, and the datapath is not. ``out_stb`` first rises for the first
input after reset, 22 cycles after its ``in_stb``.

Clock gating
~~~~~~~~~~~~

The registers that load once a sample sit behind three ``icg`` instances
instead of load multiplexers. Each gate's enable is its load slot OR
``rst``, and its test enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
   * - ``u_gate_sample``
     - ``in_stb`` or ``rst``
     - sample history, 7 by 24 bits
   * - ``u_gate_hold``
     - slot 5 or ``rst``
     - r0, -fm, two copies of s, ``out_data``
   * - ``u_gate_noise``
     - slot 1 or ``rst``
     - noise history, 9 by 2 by 17 bits

The multiplier pipelines, p, m, s, the factor and the filter stages run on
the free clock. The multipliers are busy in six of the eight slots and the
others change in every sample, so a gate would save little there.

Verification
~~~~~~~~~~~~

The unit bench runs the RTL under Verilator with a behavioural clock gate and
random start values in every register. It compares every output with the
model (data and tag) and the cycle of each ``out_stb`` with the model's
latency. Every case starts with 16 zero inputs, whose outputs are not
compared, and the strobes keep running after the vectors. The generator
writes the vectors and the case list from the model, with the number of
clipped inputs and of saturated output components.

.. list-table::
   :header-rows: 1

   * - Case
     - Level
     - Inputs
     - Clipped
     - Saturated
   * - ``gaussian_l4095``
     - 4095
     - 816
     - 0
     - 0
   * - ``gaussian_l1400``
     - 1400
     - 816
     - 43
     - 0
   * - ``gaussian_l900``
     - 900
     - 816
     - 207
     - 0
   * - ``gaussian_l500``
     - 500
     - 816
     - 592
     - 0
   * - ``sweep_l1300``
     - 1300
     - 816
     - 392
     - 0
   * - ``uniform_l1800``
     - 1800
     - 816
     - 293
     - 1
   * - ``uniform_l700``
     - 700
     - 816
     - 727
     - 7
   * - ``uniform_l0``
     - 0
     - 416
     - 400
     - 11
   * - ``full_scale_l4095``
     - 4095
     - 416
     - 0
     - 0
   * - ``full_scale_l100``
     - 100
     - 816
     - 800
     - 433
   * - ``small_l3``
     - 3
     - 416
     - 325
     - 0

The Gaussian cases are smoothed noise with peaks a few samples wide, and the
sweep holds magnitudes from 700 to 1888 codes on random angles around the
level. ``make -C tests/unit/cfr`` runs the format check and the eleven
cases, and all pass. ``make flip`` changes one expected word of each case and
requires each run to fail, and all eleven fail.

Size
~~~~

A synthesis of the unit alone at the SS corner with LVT cells and the kit's
clock gate gives 3,842 cells, of which 1,020 are flip-flops and 3 are clock
gates, and meets the 976.5625 ps clock by the synthesis estimate.
