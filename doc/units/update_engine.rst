update_engine
-------------

The update engine ``u_upd`` fits new predistorter coefficients from one
capture. It runs exponentially weighted recursive least squares (RLS) on a
postdistorter of the predistorter's own structure, which maps the aligned
feedback z back to the transmitted samples. The fitted weights are then used
directly as the predistorter's c(k,m). Every fourth captured sample is
fitted, n = 4j for j = 0 to 511, so one update makes 512 fits. A sample with
a negative index reads as zero.

The state lives in registers: the weights w, the upper triangle of P (only
the real part on its diagonal), P u, the gain vector, the error and gamma.
Two complex multiply-accumulate lanes (four at ``MEM_TAPS`` = 3) do every
product of a fit on a fixed schedule, so each fit takes the same number of
cycles whatever the data. Beside them, a small basis unit fetches and
expands the next fit's samples, and a table-seeded reciprocal gives 1/gamma.
All arithmetic is in fixed point, and the model ``model/update_engine.py``
follows it bit for bit, including the cycle count.

Fit
~~~

With N = 3 ``MEM_TAPS`` unknowns, the regressor of fit n is
u = [b1, b3, b5 of z(n - d_0), then of z(n - d_1), ...], with index
i = 3m + (k-1)/2 as in the coefficient bank, and the desired sample is
d = tx(n). We fit d = w^T u, the same form as y = sum c b in the
predistorter, so no conjugate appears on w. The RLS recursion then works on
the conjugated regressor, and each fit computes, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
     - Rounding (shift right, half up)
     - Result
   * - error
     - e = d - sum over j of w_j u_j
     - 15
     - e, Q2.24
   * - P u
     - pi_i = sum over j of P(i,j) conj(u_j)
     - 15
     - pi, Q6.20
   * - gamma
     - gamma = lambda + Re(sum over i of u_i pi_i)
     - 15
     - gamma, Q8.20, real
   * - reciprocal
     - r = 1/gamma
     - see below
     - r, Q1.16
   * - gain
     - k_i = pi_i r
     - 21
     - k, Q2.15
   * - weights
     - w_i = w_i + k_i e
     - 15
     - w, Q2.24
   * - P update
     - P_ij = (P_ij - k_i conj(pi_j)) / lambda, for i <= j
     - 15
     - P, Q6.20

P(i,j) for i > j reads conj(P_ji), so only the N(N+1)/2 upper entries are
stored. Each operation accumulates its products exactly and rounds once. The
weight and P updates add their products to the old value shifted up by 15
bits, before the rounding. Division by lambda = 1 - 2^-K is done on that
shifted value as X + (X >> K) + (X >> 2K), with floor shifts, which is
1/lambda within 2^-3K. The imaginary part of a diagonal entry is never
stored and counts as zero. gamma and a diagonal entry saturate on their real
part alone, every other result on both parts.

A fit needs 4N + N^2 + N(N+1)/2 complex MACs (81 at N = 6, 162 at N = 9),
counting the real gain products as MACs, and one reciprocal.

Formats
~~~~~~~

Codes are two's complement unless marked unsigned, and the value is the
code divided by 2^(fraction bits).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
     - Note
   * - z, d (capture samples)
     - 16
     - Q0.15
     - transmit samples are the 12-bit code shifted left by 4
   * - squared magnitude abs(z)^2
     - 18, unsigned
     - Q1.16
     - rounded from the exact 31-bit sum
   * - fourth power abs(z)^4
     - 19, unsigned
     - Q2.16
     - rounded from the square of the above
   * - b1, b3, b5
     - 18
     - Q2.15
     - b1 = z exactly, b3 = z abs(z)^2, b5 = z abs(z)^4, each rounded; no sample can saturate them
   * - w
     - 27
     - Q2.24
     - starts as the active coefficients shifted left by 12
   * - e
     - 27
     - Q2.24
     -
   * - e' (delay detector)
     - 19
     - Q2.16
     - e rounded by 8 bits, saturating
   * - tx(n + 64) - tx(n - 64)
     - 17
     - Q1.15
     - exact
   * - C, E
     - 45, 40 unsigned
     - integer sums of codes
     - no window can overflow them
   * - P, pi
     - 27
     - Q6.20
     - P starts as 2^(P0 - 8) on the diagonal
   * - gamma
     - 29
     - Q8.20
     - real
   * - r
     - 18
     - Q1.16
     -
   * - k
     - 18
     - Q2.15
     -
   * - lane accumulator
     - 52
     - products of a 27-bit and an 18-bit operand
     - no accumulation can overflow it
   * - coefficient out
     - 14
     - Q1.12
     - w rounded by 12 bits

Settings and their range
~~~~~~~~~~~~~~~~~~~~~~~~

K and P0 are taken from ``cfg_k`` and ``cfg_p0`` when the update starts.

.. list-table::
   :header-rows: 1

   * - Setting
     - Meaning
     - Legal range
     - Suggested reset value
   * - K (RLS_CONFIG[3:0])
     - lambda = 1 - 2^-K
     - 8 to 15
     - 10
   * - P0_EXP (RLS_CONFIG[11:8])
     - P starts as 2^(P0_EXP - 8) I, from 1/256 to 2
     - 0 to 9
     - 8 (P starts as I)

The register file refuses writes outside these ranges. They come from the
growth of P. In exact arithmetic P(n) <= lambda^-n P(0), whatever the data,
with equality along directions that no regressor excites (an all-zero
capture, or collinear taps from equal delays). Over 512 fits at K = 8 this
is a factor of 7.4, so P stays below 2 x 7.4 = 14.8. With feedback of
magnitude at most 1 (so abs(b) <= 1 and abs(u)^2 <= N <= 9), pi stays
below 3 x 14.8 = 45 (format limit 64), gamma below 1 + 9 x 14.8 = 135
(limit 256) and the gain below sqrt(14.8)/2 = 1.9 (limit 4). K = 7 would
let P reach 2 x 55 = 110 and leave its format. A larger P0 trades a weaker
pull towards the starting coefficients for less headroom, and a small P0
keeps the fit close to the active coefficients along weakly excited
directions. The weights themselves are bounded only by the data, and feedback
much louder than full scale can still saturate gamma, so saturation is
checked everywhere.

Reciprocal
~~~~~~~~~~

gamma is first clamped to at least 1/2 (a smaller or negative gamma marks
the result invalid). Its leading one at bit 19 + s gives the 18-bit
mantissa m (m / 2^17 in [1, 2)) and the shift s (0 to 8). The five bits
after the leading one select a seed T[i] = round(2^14 / (65 + 2i)), an 8-bit
value near 256/m, and x starts as T << 9 (Q1.17). Two Newton steps follow:

    t = round(m x / 2^17),  x = round(x (2^18 - 1 - t) / 2^17)

where 2^18 - 1 - t, the ones' complement of t, stands for 2 - m x at no
cost, one LSB low. The result r = round(x / 2^s) (no rounding at s = 0)
saturates at 2 - 2^-16. The error of r is within a few LSBs of Q1.16 over the
whole range of gamma. The pipeline has 11 stages and runs freely on the
gamma register.

Schedule
~~~~~~~~

A lane takes one complex product per cycle. Its pipeline has an operand
register, a stage of half products (the 18-bit operand is split in two
9-bit halves), a stage that sums them with the conjugation signs into the
accumulator, a combine stage that adds the preload (and on lane 0 the other
lanes' accumulators, for the error and gamma dot products), and a rounding
stage that writes the destination register directly. A result can be used by
an operation issued 5 cycles after the one that produced it. Lane l takes
elements l, l + L, l + 2L and so on (L lanes), rows of P u likewise, and P
entries in upper-triangle order, so every element has one writing lane.

Offsets in cycles from the start of a fit:

.. list-table::
   :header-rows: 1

   * - Step
     - MEM_TAPS = 1 (2 lanes)
     - MEM_TAPS = 2 (2 lanes)
     - MEM_TAPS = 3 (4 lanes)
   * - error, issue cycles
     - 0 to 1
     - 0 to 2
     - 0 to 2
   * - P u
     - 2 to 7
     - 3 to 20
     - 3 to 29
   * - gamma
     - 11 to 12
     - 23 to 25
     - 32 to 34
   * - gamma ready, then 1/gamma ready
     - 17, 28
     - 30, 41
     - 39, 50
   * - gain
     - 28 to 29
     - 41 to 43
     - 50 to 52
   * - weights
     - 33 to 34
     - 46 to 48
     - 55 to 57
   * - P update
     - 35 to 37
     - 49 to 59
     - 58 to 69
   * - delay detector product, then abs(tx(n))^2
     - 7, 8
     - 8, 9
     - 8, 9
   * - next fit's reads, then its basis
     - 2 to 7, 14 to 23
     - 2 to 8, 27 to 38
     - 2 to 9, 36 to 49
   * - fit period
     - 40
     - 61
     - 71

The period is the larger of the lanes' busy time and the time until the
last P entry can be read again by the next fit's P u, which starts after the
next error. The detector's product is issued on the basis unit's
multipliers in the first cycle after this fit's error is written, and
abs(tx(n))^2 in the next. Before the first fit a prologue of 3 ``MEM_TAPS``
+ 15 cycles fetches and expands fit 0. After the last fit, 2 cycles drain the lanes,
N + 2 cycles round and check the weights, and a valid result takes one cycle
to see that no commit is pending and N + 3 more to write the bank.

.. list-table::
   :header-rows: 1

   * - MEM_TAPS
     - Cycles, valid result
     - Cycles, invalid result
     - Share of the 45,000-cycle bound
   * - 1
     - 20,513
     - 20,506
     - 46%
   * - 2
     - 31,274
     - 31,264
     - 69%
   * - 3
     - 36,403
     - 36,390
     - 81%

``cycles`` counts from the start pulse to the done pulse, so a valid result
that waits for a pending commit adds the cycles of the wait. It saturates at
65,535.

Basis and fetch
~~~~~~~~~~~~~~~

A fetch reads ``MEM_TAPS`` + 3 capture words, one a cycle, and keeps one
sample of each: z(n - d_m) for every tap, tx(n), tx(n + 64) and
tx(n - 64). A read whose sample index is negative is not issued and gives
zero, and so are the two detector reads of a fit outside the detector's
window. The basis unit then computes the squares, cubes, fourth powers and
fifth powers of every tap on a pair of 19 by 20-bit multipliers. It writes u
after the current fit's last gamma issue, and its last write lands well
before the next fit's first issue. The run also keeps tx(n) and the
difference tx(n + 64) - tx(n - 64) for the next fit. Once that fit's error
is written, the same multipliers form Re{conj(e') (tx(n + 64) -
tx(n - 64))} and abs(tx(n))^2 in two cycles in which they are idle.

Delay detector
~~~~~~~~~~~~~~

The delay detector steers the feedback alignment D + MU/64 by one step of
1/64 sample per update (``mu_step``, applied by ``core_csr``). It replaced
the early-late correlator after RTL freeze. That change to frozen RTL was
made for the review's finding on delay steering, because the correlator
stepped at random on a loop that turns the phase or compresses.

The detector correlates the fit's own a-priori error e(n), which the error
step computes anyway, with the central difference of the transmitted signal
over S = 64 samples (a quarter symbol):

    C = sum over j of Re{conj(e'(n)) (tx(n + 64) - tx(n - 64))},  E = sum over j of abs(tx(n))^2

with n = 4j for the fits j = 64 to 495. e' is e rounded by 8 bits to 19
bits (Q2.16), and C and E are exact integer sums of the codes, 45 bits
signed and 40 bits unsigned.

The postdistorter absorbs the loop's phase and its memoryless AM/AM and
AM/PM into w, so what is left in e is the fit's residual plus, for feedback
that lags by tau samples, about tau tx'(n). The central difference picks out
the second part, and C grows with tau (about 1.8 x 10^-4 E a step on a
linear loop). The residual of a memoryless loop is a function of tx(n)
alone. For a time-symmetric signal such as root-raised-cosine-shaped
symbols, it correlates equally with tx(n + 64) and tx(n - 64) in
expectation, so it adds nothing to C on average for any phase or memoryless
compression. Because e is measured in transmit units, C/E does not depend
on the loop gain either. The detector costs two transmit reads and one
complex product a fit, on the basis unit's multipliers (see Basis and
fetch).

We did not keep a detector that compares z with tx directly. Any such form,
the old early-late sum or abs(R(+s))^2 - abs(R(-s))^2 of z against tx
among them, sees the compression's distortion as noise, and over the eight
symbols of one capture its spread is about a whole sample with the bench
amplifier's compression. The fit removes that distortion from e before the
correlation.

Fits 16 to 495 keep both n - 64 and n + 64 inside the capture, so the
window has no edge terms. We start it at fit 64, one symbol in, because the
RLS gain is largest in the first fits and the error there follows the
weights' settling more than the delay. On the model, starting at 64 instead
of 16 halves the spread of C/E at an update from the identity on a linear
loop and leaves converged loops unchanged.

.. list-table::
   :header-rows: 1

   * - Condition
     - mu_step
     - Meaning for core_csr
   * - abs(C) 2^11 <= E
     - 2'b00
     - no step (dead zone)
   * - C > 0
     - 2'b01 (+1)
     - feedback lags, D + MU/64 grows by 1/64
   * - C < 0
     - 2'b11 (-1)
     - feedback leads, D + MU/64 shrinks by 1/64

Required accuracy
^^^^^^^^^^^^^^^^^

The accuracy the fit needs follows from its residual against the alignment
error. The table gives the residual of the fitted weights over the capture,
relative to the transmit power, from the model's convergence loop (16-QAM,
loop phase 0.7 rad, eight captures at each error, each fit after five
updates at the same alignment). The compressing loop has the bench
amplifier's compression.

.. list-table::
   :header-rows: 1

   * - Error (1/64 sample)
     - 0
     - 4
     - 8
     - 16
     - 32
     - 64
   * - linear loop
     - -61.9 dB
     - -60.9 dB
     - -58.8 dB
     - -54.8 dB
     - -49.6 dB
     - -43.8 dB
   * - compressing loop
     - -30.1 dB
     - -30.1 dB
     - -30.1 dB
     - -30.1 dB
     - -30.1 dB
     - -29.9 dB

On the linear loop the floor is the 12-bit quantization, and the delay
error's own residual grows by 6 dB for each doubling of the error, to about
-55 dB at 16 steps. An error of 4 steps raises the residual by 1 dB, so we
require 4 steps there. With compression the fit's own residual is far
larger than what any of these errors adds. Even an ideal least-squares fit of b1, b3 and b5
reaches only -38 to -40 dB, where 16 steps cost under 1 dB and 64 steps
about 3 dB, so we require 16 steps (a quarter sample) with compression.

Dead zone
^^^^^^^^^

The dead zone holds a linear loop still instead of dithering it by a step.
With abs(C) 2^11 <= E it ends at abs(C)/E = 4.9 x 10^-4, which is 2.7 steps on the
linear loop, where the spread of C/E from capture to capture at zero error is
1.3 x 10^-4 (0.7 step). A linear loop therefore settles within 3 steps and
stays there. The dead zone in samples shrinks with the square of the
signal's bandwidth and does not depend on the loop gain or phase. With
compression the spread of C/E is about 2.2 x 10^-3 (12 steps), so the dead
zone hardly acts there and the loop averages over updates instead.

Limits
^^^^^^

The a-priori error has been fitted to the past samples of the capture but
not yet to the future ones, so it correlates less with tx(n - 64) than with
tx(n + 64). This adds a positive bias to C in proportion to the fit's
residual power. It is negligible on a linear loop. With compression it is
about 16 steps after five updates from the identity coefficients and about
4 steps after thirty, as the weights converge, so a compressing loop settles
late by that much. A PA with memory leaves a residual that is not a
function of tx(n) alone and can shift the zero of C in either direction.
With two or three taps the fit can model part of a fractional delay
through the taps, so e keeps only the rest of it and C's gain shrinks. AM/PM
widens the spread, to about 35 steps from capture to capture with 0.5 rad at
full scale, and walks from reset then take about 80 updates instead of 40
to stay within 16 steps. One step per update means that a whole-sample
error takes 64 updates to walk off, so firmware must set D close to the
loop's delay first. ``mu_step_valid`` pulses with every ``done``, valid or
invalid. An invalid update still steps, because its usual cause, a
coefficient beyond the bank's range at a low loop gain, leaves e and C
intact.

Result and commit
~~~~~~~~~~~~~~~~~

After the last fit each weight is rounded by 12 bits to a 14-bit coefficient
and checked. Any saturation during the update (any written result, the
reciprocal's clamp or its output, or a coefficient) marks the result invalid.
An invalid result is never written: the engine pulses ``done`` and
``invalid`` together and leaves the staged bank alone. A valid result waits
while ``commit_pending`` is high, so that a swap armed earlier never mixes
with it. The engine then writes addresses 0 to N - 1 ({Q[29:16], I[13:0]}) and
address 15 (the tap delays latched at the start, d0 in [3:0], d1 in [11:8],
d2 in [19:16]) on consecutive cycles, with ``commit_set`` on the last write,
and pulses ``done`` in the following cycle.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     - core clock, synchronized core reset, scan enable (the clock gate's test enable)
   * - ``start``
     - in
     - 1
     - pulse, starts an update when idle; latches K, P0, the active coefficients and delays
   * - ``cfg_k``, ``cfg_p0``
     - in
     - 4, 4
     - K and P0_EXP
   * - ``active_coefs``
     - in
     - 28 x 3 MEM_TAPS
     - coefficient i as {Q, I} in [28i +: 28]
   * - ``active_delays``
     - in
     - 4 x MEM_TAPS
     - d_m in [4m +: 4]
   * - ``commit_pending``
     - in
     - 1
     - an armed swap has not yet happened
   * - ``rd_en``, ``rd_stream``, ``rd_word``
     - out
     - 1, 1, 9
     - capture read request (stream 0 transmit, 1 feedback)
   * - ``rd_data``
     - in
     - 128
     - the requested word, two cycles after the request
   * - ``bank_we``, ``bank_addr``, ``bank_wdata``, ``commit_set``
     - out
     - 1, 4, 32, 1
     - staged-bank writes and the commit
   * - ``updating``
     - out
     - 1
     - high from the cycle after ``start`` to the ``done`` cycle
   * - ``done``, ``invalid``
     - out
     - 1, 1
     - pulses at the end of an update
   * - ``cycles``
     - out
     - 16
     - cycles of the last update, start to done, saturating
   * - ``mu_step_valid``, ``mu_step``
     - out
     - 1, 2
     - the delay detector's step, with ``done``

Every output is a register. The engine's registers sit behind one clock gate
whose enable is ``updating`` OR ``rst`` OR ``start``, so the gate is open for
the start request, during reset and for the whole update including the
cycle that ends the ``done`` pulse. Only the sequencer's state, the valid
bits of its pipelines and the output pulses are reset.

Size and timing
~~~~~~~~~~~~~~~

A trial synthesis of the engine alone, with LVT cells at the SS corner and the
976 ps clock, gave these counts. The lanes' 27 by 9-bit half products
dominate, at about 9,000 cells a lane. The plan's 14,000 cells at
``MEM_TAPS`` = 2 is therefore too low by about 21,000 cells, and the block's
planned size has to be corrected with it. These counts predate the delay
detector.

.. list-table::
   :header-rows: 1

   * - MEM_TAPS
     - Cells
     - Registers
     - Lanes
     - Reciprocal
     - Basis and fetch
     - State, operand selection and the rest
     - Estimated slack
   * - 1
     - 29,535
     - 4,046
     - 2 x 9,000
     - 2,900
     - 3,450
     - 5,100
     - +2 ps
   * - 2
     - 35,407
     - 5,409
     - 2 x 9,200
     - 2,950
     - 4,030
     - 10,100
     - +8 ps
   * - 3
     - 69,288
     - 9,295
     - 4 x 9,400
     - 2,970
     - 4,580
     - 24,250
     - -3 ps

Verification
~~~~~~~~~~~~

The unit bench in ``tests/unit/update_engine`` (``make test``, under plain
Verilator) drives the engine from a behavioural capture memory with two
cycles of read latency and checks every staged write, ``commit_set``,
``invalid``, ``mu_step``, ``cycles`` and the measured start-to-done time
against vectors from the model, and the delay detector's sums C and E at
``done``. Each case runs twice in a row. The vectors
are written by ``make_cases.py`` from band-limited noise through a mildly
compressing amplifier model (gain 0.9, phase 0.4 rad, 12% cubic
compression, a 4% echo one sample late).

.. list-table::
   :header-rows: 1

   * - Case
     - MEM_TAPS
     - What it covers
   * - ``pa``
     - 1, 2, 3
     - nominal fit from the identity, K = 10, P0 = 8
   * - ``zero``
     - 1, 2, 3
     - all-zero feedback, P grows in every direction, weights unchanged, no step
   * - ``late``, ``early``
     - 1, 2, 3 and 2
     - feedback delayed by +0.4 and -0.4 samples, steps +1 and -1
   * - ``equal``
     - 2, 3
     - equal tap delays, collinear regressors
   * - ``k_min``, ``k_max``
     - 2
     - K = 8 with P0 = 9, and K = 15 with P0 = 0 from non-identity coefficients
   * - ``low_gain``
     - 2
     - feedback at 0.3 of the transmit level, coefficients beyond 2, invalid and no writes
   * - ``noise``
     - 2
     - unrelated random capture words
   * - ``hold``
     - 2
     - ``commit_pending`` high until 31,400 cycles after the start, no write before it falls

``converge.py`` in the same directory closes the alignment loop on the
model at ``MEM_TAPS`` = 1, and ``make test`` runs it after the bench (under a
minute on four workers). It captures 16-QAM at 256 samples a symbol, delayed
by a known fraction and advanced by the cubic Lagrange filter of fb_align,
and applies each mu_step as core_csr does. It runs ten loops, the phases 0,
pi/2, pi, 3pi/2 and 0.7 rad, each linear and with the bench amplifier's
compression. Each update starts from the coefficients of the last valid
one, as the engine starts from the active bank, and the first from the
identity. In every loop, two walks of 40 updates start 20 steps from the
truth, one below a carry and one above a borrow. Each must cross it and
stay within the required accuracy (4 steps linear, 16 compressing) for its
last 16 updates. Single updates at whole-sample errors from -10 to +10,
each after three updates at the same alignment, must all step towards the
truth. ``--ampm`` adds AM/PM to the compressing loops, ``--updates``
lengthens the walks, and ``--flip`` inverts every step, which fails every
walk and sweep.

.. list-table::
   :header-rows: 1

   * - Loops
     - Walks, error over the last 16 updates
     - Sweep
   * - linear, five phases
     - within 2 steps
     - 100 of 100
   * - compressing, five phases
     - -4 to +10 steps
     - 100 of 100
   * - compressing with 0.5 rad AM/PM, 80 updates
     - -14 to +15 steps
     - 50 of 50
