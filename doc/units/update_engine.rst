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
One complex multiply-accumulate lane (two at ``MEM_TAPS`` = 2, four at 3)
does every product of a fit on a fixed schedule, so each fit takes the same
number of cycles whatever the data. Beside it, a small basis unit fetches and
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
bits, before the rounding. The P update then divides the whole difference
X = P_ij 2^15 - k_i conj(pi_j) by lambda = 1 - 2^-K as
X + (X >> K) + (X >> 2K), with floor shifts, which is 1/lambda within
2^-3K, and rounds the result. The imaginary part of a diagonal entry is never
stored and counts as zero. gamma and a diagonal entry saturate on their real
part alone, every other result on both parts.

A fit needs 4N + N^2 + N(N+1)/2 complex MACs (27 at N = 3, 81 at N = 6,
162 at N = 9), counting the real gain products as MACs, and one reciprocal.
The delay detector's error of the active coefficients (section Delay
detector) takes N more in the fits of its window.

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
     - rounded from the exact 32-bit sum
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
   * - e_a (delay detector)
     - 27, then 19
     - Q2.24, then Q2.16
     - the active coefficients' error, rounded like e, then by 8 more bits, saturating
   * - tx(n + 64) - tx(n - 64)
     - 17
     - Q1.15
     - exact
   * - C
     - 45
     - integer sum of codes
     - signed, no window can overflow it
   * - E, F
     - 40 and 27, unsigned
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
whole range of gamma.

The reciprocal forms every product on one unsigned 18 by 9-bit multiplier
with an adder behind it. A product with an 18-bit second operand takes two
cycles: the low half goes unrounded into a register, and the high half is
added to it with the rounding constant, since the low half's bits 0 to 8
meet nothing they could carry with. The engine starts a run in the cycle
after gamma's write, when the new gamma is first on the unit's input, and
the run takes these cycles, counted from that one.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - clamp and normalize gamma, keep m, the scale 2^(8 - s) and the clamp flag
   * - 1
     - seed T from the five bits after the leading one
   * - 2
     - m T, rounded at bit 8, complemented: 2 - m x for x = T
   * - 3
     - x (2 - m x) rounded at bit 8: the first step's x
   * - 4, 5
     - m x, low half, then high half with the rounding, complemented
   * - 6, 7
     - x (2 - m x), split on x, low half, then high half with the rounding: the
       second step's x
   * - 8, 9
     - idle
   * - 10
     - x 2^(8 - s) rounded at bit 8, which is round(x / 2^s), then the
       saturation check, into the output register

Splitting the last product of the second step on x instead of on 2 - m x
gives the same rounded value. r and its saturation flag are on the output
from cycle 11 and hold until the next run's result replaces them, so the
schedule is the same as with the freely running pipeline of four
multipliers that release 1.0 used. The sequencer is a shift register of the
start, which a reset clears. gamma is written once a fit, 48 or more cycles
apart, and a run needs 11, so runs never overlap. The engine reads the
saturation flag into the update's invalid flag in the cycle that issues the
first gain product, which is cycle 11 of the run, so a flag of the previous
fit can never count twice. The unit bench of the reciprocal compares it with
release 1.0's pipeline for every 18-bit mantissa at every leading-one
position, and at the clamp and the largest gamma (1,183,751 results).

Schedule
~~~~~~~~

A lane takes one complex product per cycle. Its pipeline has an operand
register, a stage of half products (the 18-bit operand is split in two
9-bit halves), a stage that sums them with the conjugation signs into the
accumulator, a combine stage that adds the preload (and on lane 0 the other
lanes' accumulators, for the error and gamma dot products), and a rounding
stage that writes the destination register directly. A P update is one
product, which the accumulator stage subtracts from the entry shifted up by
15 bits, and the combine stage divides that difference by lambda. A result can be used by
an operation issued 5 cycles after the one that produced it.

Lane l takes elements l, l + L, l + 2L and so on (L lanes), rows of P u
likewise, and P entries in upper-triangle order, so every element has one
writing lane. With one lane every element, row and entry is issued on lane 0
in index order.

Offsets in cycles from the start of a fit:

.. list-table::
   :header-rows: 1

   * - Step
     - MEM_TAPS = 1 (1 lane)
     - MEM_TAPS = 2 (2 lanes)
     - MEM_TAPS = 3 (4 lanes)
   * - error, issue cycles
     - 0 to 2
     - 0 to 2
     - 0 to 2
   * - P u
     - 3 to 11
     - 3 to 20
     - 3 to 29
   * - active coefficients' error
     - 12 to 14
     - 21 to 23
     - 30 to 32
   * - gamma
     - 15 to 17
     - 24 to 26
     - 33 to 35
   * - gamma ready, then 1/gamma ready
     - 22, 33
     - 31, 42
     - 40, 51
   * - gain
     - 33 to 35
     - 42 to 44
     - 51 to 53
   * - weights
     - 38 to 40
     - 47 to 49
     - 56 to 58
   * - P update
     - 41 to 46
     - 50 to 60
     - 59 to 70
   * - delay detector product, then abs(tx(n))^2
     - 20, 21
     - 29, 30
     - 38, 39
   * - next fit's reads, then its basis
     - 2 to 7, 22 to 31
     - 2 to 8, 31 to 42
     - 2 to 9, 40 to 53
   * - fit period
     - 48
     - 62
     - 72

The period is the larger of the lanes' busy time and the time until the
last P entry can be read again by the next fit's P u, which starts after the
next error. At one tap the lane issues in 30 of the 48 cycles. It waits in
cycles 18 to 32 for gamma's rounding and the reciprocal, and in 36 and 37
for the gain, and no other operation of the same fit can fill those cycles,
since the gain needs 1/gamma and the weights and P need the gain. The active coefficients' error follows P u in the lanes' idle
cycles before gamma, which delays gamma by one cycle at every tap count.
The detector's product takes the basis unit's multipliers in the cycle after
the one in which that error can first be read (cycle 20 at one tap),
abs(tx(n))^2 the cycle after, and the next fit's basis run starts in the
cycle after that. The next fit's samples wait in the basis unit's fetch
registers from their reads until that run (section Basis and fetch), and
the last fit fetches nothing. Before the first fit a
prologue of 3 ``MEM_TAPS`` + 15 cycles fetches and expands fit 0. After the
last fit come 2 drain cycles and N + 2 cycles that round and check the
weights. The last P entry is rounded in the first check cycle, and the
saturation of every result counts until the end of the check, so the
decision sees it. An invalid result then takes one cycle in which ``done``
and ``invalid`` are set. A valid one takes at least one cycle to see that no
commit is pending, N + 3 cycles that write addresses 0 to N - 1 and 15 with
``commit_set`` on the last, and the cycle in which ``done`` is set.

.. list-table::
   :header-rows: 1

   * - MEM_TAPS
     - Lanes
     - Cycles, valid result
     - Cycles, invalid result
     - Share of the 45,000-cycle bound
   * - 1
     - 1
     - 24,609
     - 24,602
     - 55%
   * - 2
     - 2
     - 31,786
     - 31,776
     - 71%
   * - 3
     - 4
     - 36,915
     - 36,902
     - 82%

``cycles`` counts these cycles, from the cycle after the start pulse to the
one that raises ``done``, so at one tap a valid result takes 18 + 512 x 48 +
2 + 5 + 1 + 6 + 1 = 24,609 cycles when no commit is pending. A pending
commit adds the cycles of its wait, which firmware sets by when it arms a
swap and which the 45,000-cycle bound does not include. ``cycles``
saturates at 65,535. The model computes the same count from the schedule
and the wait, and the unit bench and the top-level bench check it on every
update.

The schedule must keep a fit within 78 cycles at every tap count, which
puts a whole update at about 40,000 cycles and leaves 11% of the bound for
the prologue, the result pass and one more pipeline stage in the lane or the
reciprocal, should timing closure need one. A reciprocal stage adds one
cycle a fit (512 an update). A lane stage adds one cycle to each of the
three dependent steps gamma, gain and P update (1,536 an update), so three
taps would take 38,451 cycles, still inside the bound. One lane
at one tap uses 48 cycles a fit, so an update takes 24,609 cycles, 45%
inside the bound. Release 1.0 used two lanes at one tap, 40 cycles a fit
and 20,513 cycles an update. A second lane would take 8 cycles off each
fit, which the bound does not need, for about 9,500 cells.

A core reset in any cycle of an update returns the sequencer to idle and
clears the valid bits of the lane, the basis unit's fetch and products, the
reciprocal's steps and the result pass, so no result that was in flight
writes a register afterwards, and no ``done`` follows. The next start loads
the weights, P, the active coefficients and the settings, and clears the
detector's sums and the saturation flags, and every other register that a
fit reads is written in that fit before its first read. The reset also
returns both banks to the identity and drops a pending commit, so a write
to the staged bank that the reset cut short leaves nothing behind. The
register interface gives the reset's minimum length and what a reset of the
AXI domain alone does.

A cancel (release 1.2) ends an update in the same way, from ``upd_cancel``,
the register interface's cancel registered in ``u_csr``. It acts as the
core reset does on every register of the engine but ``cycles``, which keeps
the last finished update's count, and it leaves both banks alone. Since
``upd_cancel`` comes one cycle after the cancel's execute cycle, the engine
may deliver one more staged write, its commit or ``done`` in that cycle, and
``u_csr`` drops each of them. ``cycles`` is taken at the end of the cycle in
which ``done`` is high, unless ``upd_cancel`` is high then, so a cancel that
meets ``done`` finds the update finished and one that comes a cycle earlier
finds it cancelled, with UPDATE_CYCLES unchanged. The clock gate needs no
term for the cancel, because the engine is busy or starting whenever a
cancel has something to stop. The register interface gives the outcome of a
cancel in each cycle of the result pass.

Accumulation order
^^^^^^^^^^^^^^^^^^

With two lanes the error and gamma dot products were split between the
lanes, and lane 0 added lane 1's accumulator in its combine stage. With one
lane the same products are added in one accumulator in index order. The
accumulator adds in two's complement, so any order of the same terms gives
the same 52-bit word, and that word is the exact sum while the sum stays
inside the format. It does: each part of a product of a 27-bit and an
18-bit operand is at most 2^44 in magnitude, at most nine of them are
summed, and the preloads are at most 2^41 (a weight or a P entry shifted up
by 15 bits) or 2^39 (the desired sample shifted up by 24), so every total
stays below 2^48, well inside the 2^51 of the format. The P update's
division by lambda grows its total by less than 1%. Rounding and
saturation act only on the complete sum, so every result, every saturation
flag and with them every coefficient, ``invalid`` and ``mu_step`` are the
same as with two lanes. ``commit_set`` and ``done`` come 4,096 cycles later
than in release 1.0, so a swap can fall into a later packet gap, and the
top-level bench's scripts allow for that.

Basis and fetch
~~~~~~~~~~~~~~~

A fetch reads ``MEM_TAPS`` + 3 capture words, one a cycle, and keeps one
sample of each: z(n - d_m) for every tap, tx(n), tx(n + 64) and
tx(n - 64). A read whose sample index is negative is not issued and gives
zero, and so are the two detector reads of a fit outside the detector's
window. The basis unit then computes the squares, cubes, fourth powers and
fifth powers of every tap on a pair of 19 by 20-bit multipliers. It writes u
after the current fit's last gamma issue, and its last write lands well
before the next fit's first issue. The run copies tx(n) and the difference
tx(n + 64) - tx(n - 64) from the fetch registers into registers of their
own, since the following fetch rewrites the fetch registers in cycles 2 to
9 of the next fit, while the detector reads the copies in cycle 15 or later.
In the next fit the same multipliers form Re{conj(e_a) (tx(n + 64) -
tx(n - 64))} and abs(tx(n))^2 in two cycles in which they are idle, and the
square of tap 0 also adds to F.

Delay detector
~~~~~~~~~~~~~~

The delay detector steers the feedback alignment A = D + MU/64 by one step
of 1/64 sample per update (``mu_step``, applied by ``core_csr``). The
capture pairs tx(n) with the feedback taken A samples later, so with a loop
delay L the feedback lags by tau = L - A, and the alignment error is
A - L = -tau. The detector replaced the early-late correlator after RTL
freeze. That change to frozen RTL was made for the review's finding on delay
steering, because the correlator stepped at random on a loop that turns the
phase or compresses.

The detector correlates the error of its own fixed weights w_a, which come
from the active coefficients (the bank that the update started from and the
predistorter uses),

    e_a(n) = d(n) - w_a^T u(n),

with the central difference of the transmitted signal over S = 64 samples
(a quarter symbol):

    C = sum over j of Re{conj(e_a(n)) (tx(n + 64) - tx(n - 64))},  E = sum over j of abs(tx(n))^2

with n = 4j for the fits j = 16 to 495, the fits whose n - 64 and n + 64
both lie in the capture. Release 1.3 takes the active coefficients as they
are. From release 1.5 the derivative collapses them onto its main tap, the
tap with the smallest delay (section Collapsed weights). At one tap the two
are the same, so the rest of this section holds for both. e_a is formed on
the lanes like e and rounded by 8
more bits to 19 bits (Q2.16). C and E are exact integer sums of the codes,
so C/E below is a ratio of codes (the values' ratio is half of it).

The active coefficients hold the previous update's postdistorter, which has
absorbed the loop's phase and its memoryless AM/AM and AM/PM. What is left
in e_a is that postdistorter's residual plus, for a lag of tau samples,
about tau tx'(n), and the central difference picks out the second part. C/E
grows by about 1.8 x 10^-4 a step of lag on the convergence loop's linear
loop (a fit of C/E to errors of -16 to +16 steps, six captures each, with
``converge.py --gain``: 1.81 x 10^-4 at one tap and 1.74 x 10^-4 with the
collapsed weights at two). With fixed weights the residual of
a memoryless loop is a fixed function of the capture sample at n. For a
time-symmetric signal such as root-raised-cosine-shaped symbols, such a
function correlates equally with tx(n + 64) and tx(n - 64) in expectation,
so it adds nothing to C on average for any phase or memoryless compression.
Because e_a is in transmit units, C/E does not depend on the loop gain
either.

.. list-table::
   :header-rows: 1

   * - Condition (first match)
     - mu_step
     - Meaning for core_csr
   * - e_a saturated in a window fit
     - 2'b00
     - no step
   * - F 2^19 < E
     - 2'b00
     - no step, the feedback is below 1/32 of the transmit energy
   * - abs(C) 2^11 <= E
     - 2'b00
     - no step (dead zone)
   * - C > 0
     - 2'b01 (+1)
     - feedback lags, A grows by 1/64
   * - C < 0
     - 2'b11 (-1)
     - feedback leads, A shrinks by 1/64

F is the sum over the same fits of the basis unit's abs(z(n - d_0))^2
(Q1.16). Without feedback e_a is tx(n) itself, and C collapses to the
difference of two 16-term sums at the ends of the window, which steps at
random, so the gate holds the alignment still instead. The step does not
depend on the fit, so an invalid update steps like a valid one.

Choice of the error
^^^^^^^^^^^^^^^^^^^

We first planned to use the fit's own a-priori error e, which needs no extra
dot product. The RLS has fitted e to the capture's past samples but not yet
to its future ones, so e correlates less with tx(n - 64) than with
tx(n + 64). This biases C in proportion to the fit's residual power. On the
model's compressing loop (16 captures at zero error) the bias was +21 steps
after three updates from the identity and +8 after ten, against +2 and +1
with e_a. A second pass over the window with the final weights is unbiased
too and has a smaller spread than e_a. We estimate it at 18 to 23 cycles a
fit on the present basis unit, about 8,600 cycles at one tap and 11,000 at
three, which takes three taps past the 45,000-cycle bound. e_a costs one more error dot
product a fit in the lanes' idle cycles.

We did not keep a detector that compares z with tx directly. Any such form,
the old early-late sum or abs(R(+s))^2 - abs(R(-s))^2 of z against tx
among them, sees the compression's distortion as noise, and over the eight
symbols of one capture its spread is about a whole sample with the bench
amplifier's compression.

Collapsed weights
^^^^^^^^^^^^^^^^^

With two or three taps the fit can absorb an alignment error. The signal
changes slowly over a few samples (256 samples a symbol), so a pair of taps
acts as a fractional-delay filter. At delays 0 and 1, for example, a lag of a
quarter sample is met by about 1.25 g z(n) - 0.25 g z(n - 1), where g is the
loop's inverse gain, and the same holds for the higher basis functions. An
update that starts from such coefficients sees little delay term in the
error of the active coefficients, so C loses its gain while the fit goes on
tracking the error. In the model's convergence loop release 1.4's detector
then let the alignment drift by up to 38 steps (section Verification).

The sum of a filter's taps is its gain at zero frequency, and it does not
depend on the delay that the filter makes. The derivative's detector
therefore collapses the active coefficients onto one tap,

    e_a(n) = d(n) - sum over k of (sum over m of c(k, m)) b_k(z(n - d_main)),

where the main tap is the tap with the smallest delay (the lowest index
among equal delays, which only the unit bench can set, since the register
file refuses equal delays). The collapsed weights keep the loop's gain, phase and
memoryless AM/AM and AM/PM, which the detector must remove from the error,
and drop whatever delay the taps had absorbed. In the example above the
collapsed weight is g. The error is then a function of z(n - d_main) alone
plus the whole alignment term tau tx'(n), as at one tap, and C/E has the
one-tap gain. A delay can only be absorbed by weights on more than one tap,
and the collapsed weights sit on one.

The main tap is the one with the smallest delay because the fits before a
tap's delay read that tap as zero (section Basis and fetch). Those first fits
put the weight on the taps that do read samples, and the taps are so nearly
collinear that the later fits hardly move it back. On the tap with the
smallest delay that weight lands where the detector aligns, and the
predistorter's main path takes the shortest delay. A detector pinned to tap 0
walked a loop with delays 15 and 0 towards tap 0's delay, 15 samples away,
and missed the accuracy on the way (design review, Review of the two-tap
detector). The alignment now settles d_main samples above the loop delay.

The engine forms the collapsed error without adding coefficients. The lanes
issue the same N products of the active coefficients' error as before, each
active coefficient c(k, m) times basis function k of the main tap instead of
tap m, and the accumulator sums them exactly (section Accumulation order).
Nothing saturates at any tap count, the schedule and the 31,786 cycles of an
update at two taps stay as they are, and the active coefficients keep their
N registers. The cost is a register of the main tap's index, loaded at the
start, and on each lane a second selection of the basis for these products.
At one tap the main tap is tap 0 and the error is release 1.3's.

The derivative's detector also takes no step on an invalid result. Between
the feedback gate and a loop strong enough for a valid fit (feedback at
about 1/30 to 1/10 of the transmit energy at two taps), every result is
invalid and the active bank stays the identity, so e_a is mostly the signal
itself and the detector stepped at random for as long as such a loop ran.
It now holds the alignment, as the feedback gate does, and firmware sees
``invalid``.

Predicted accuracy, from the model's convergence check before the RTL was
changed (ten loops, two walks and 20 sweep points each, error over the last
16 updates of each walk, scored against L + d_main):

.. list-table::
   :header-rows: 1

   * - Tap delays
     - Linear walks
     - Compressing walks
     - Sweep
   * - 0 and 1
     - -2 to +2 steps
     - -5 to +5 steps
     - 200 of 200
   * - 0 and 4
     - -2 to +2 steps
     - -5 to +5 steps
     - 200 of 200
   * - 0 and 15
     - -2 to +2 steps
     - -5 to +6 steps
     - 200 of 200
   * - 1 and 0
     - -2 to +1 steps
     - -5 to +5 steps
     - 200 of 200
   * - 15 and 0
     - -2 to +1 steps
     - -5 to +5 steps
     - 200 of 200

These are the one-tap figures within a step, inside the required 4 and 16
steps. With ``--flip`` every walk and every sweep fails at each pair.

Spacing
^^^^^^^

The gain of C/E grows with S up to about half a symbol, and the window
loses S/4 fits at each end. The table gives both for a float fit of a
scalar gain on the convergence loop's signal (40 captures).

.. list-table::
   :header-rows: 1

   * - S (samples)
     - 16
     - 32
     - 64
     - 128
     - 192
   * - C/E a step of lag
     - 4.2 x 10^-5
     - 8.3 x 10^-5
     - 1.6 x 10^-4
     - 2.5 x 10^-4
     - 2.6 x 10^-4
   * - window fits
     - 504
     - 496
     - 480
     - 448
     - 416

Every spacing stepped the right way at lags of 1 to 10 samples in all 40
captures. In float experiments the spread grew with the gain, so the ratio
of spread to gain, and with it the accuracy, hardly depends on S. S = 64
gives four times the numbers of S = 16 for the fixed-point sums and the
dead zone, and keeps 480 of the 512 fits, while S = 128 gains 60% more at
the cost of 32 fits. The dead zone's threshold follows the gain, so a
different S would need a threshold scaled with it.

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
larger than what any of these errors adds. A float least-squares fit of b1,
b3 and b5 to the same compressing loop reaches -38 to -40 dB, and there an
error of 16 steps cost under 1 dB and one of 64 steps 3 to 5 dB, more than
the linear loop's delay term alone would add, because the error also
misaligns the compression. We therefore require 16 steps (a quarter sample)
with compression.

Dead zone
^^^^^^^^^

The dead zone holds a linear loop still instead of dithering it by a step.
With abs(C) 2^11 <= E it ends at abs(C)/E = 4.9 x 10^-4, which is 2.7 steps
on the linear loop, where the spread of C/E from capture to capture at zero
error is 1.3 x 10^-4 (0.7 step, ``converge.py --gain``). A linear loop
therefore settles within 3 steps. The dead zone in samples shrinks with the square of the signal's
bandwidth and does not depend on the loop gain or phase. With compression
the spread is about 1.9 x 10^-3 (8 steps), so the dead zone hardly acts
there and the loop averages over updates instead.

Limits
^^^^^^

After reset the active coefficients are the identity, and on a loop that
turns the phase e_a is then about as large as the signal. The first update
therefore steps at random, and so does every update until a valid result
has swapped in. In the derivative an invalid result takes no step, so a
loop too weak for a valid fit holds its alignment. AM/PM widens the spread, to about 31 steps from capture to
capture with 0.5 rad at full scale. Walks from reset then take about 100
updates instead of 40 to stay within 16 steps, and 2 of 100 single updates
at an error of one sample did not step towards the truth. A PA with memory
leaves a residual that is not a function of the capture sample at n and can
shift the zero of C in either direction (about 2 steps for the unit bench
amplifier's 4% echo). The detector aligns the fit's own tap-0 regressor
z(n - d_0) with tx(n) (the main tap's z(n - d_main) in the derivative), so
the alignment settles that tap's delay above the loop delay. With two or
three taps the fit absorbs part of an alignment error through a tap near
that error. With release 1.3's weights e_a then loses part of its delay
term, and the accuracy above holds at ``MEM_TAPS`` = 1 only. The collapsed
weights of release 1.5's derivative keep it at every tap count and pair of
delays that the convergence check has run (section Verification). A memory
tap that compensates a real echo of the amplifier collapses too, so the
echo's residual shifts the zero of C as it does at one tap. One step per update means that a whole-sample error takes 64
updates to walk off, so firmware must set D close to the loop's delay
first.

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

The block's synthesis names every cell after its unit, so the engine's
share can be read by submodule from the block's own netlist. In release 1.0
the engine had 32,078 of the block's 67,893 synthesized cells at
``MEM_TAPS`` = 1, and 32,038 placed.

.. list-table::
   :header-rows: 1

   * - Part of ``u_upd``
     - Release 1.0, cells (flops)
     - One lane, cells (flops)
   * - lane 0 (with the other lanes' sum)
     - 10,227 (1,055)
     - 9,496 (1,055)
   * - lane 1
     - 9,426 (1,055)
     - none
   * - state registers, operand selection, result rounding
     - 4,098 (1,038)
     - 3,194 (982)
   * - basis and fetch
     - 3,836 (680)
     - 3,848 (680)
   * - reciprocal
     - 3,074 (435)
     - 3,106 (435)
   * - delay detector sums
     - 906 (114)
     - 908 (114)
   * - sequencer
     - 510 (120)
     - 467 (103)
   * - total
     - 32,078 (4,497)
     - 21,021 (3,369)

The second column is a trial synthesis of the whole block with only the lane
count changed. Its worst path at synthesis, in the lane's half products, had
-99 ps against -138 ps for release 1.0, where layout closes both.

We judged the ways to take the area back on these figures.

.. list-table::
   :header-rows: 1

   * - Direction
     - Figures
     - Decision
   * - one lane at ``MEM_TAPS`` = 1
     - -11,057 cells, fit period 40 to 48 cycles, update 20,513 to 24,609
       cycles
     - taken, since the bound has room for it (see Schedule)
   * - the reciprocal's four multipliers on one 18 by 9-bit multiplier
     - four multipliers and 435 flops busy 11 cycles of every 48
     - taken, at the same 11-cycle latency, so the schedule does not change
   * - the reciprocal on the lane
     - four dependent products at the lane's 5-cycle latency add about 20
       cycles a fit (10,000 an update), and the lane would need a 17-bit
       rounding and an unsigned operand path
     - not taken, the reciprocal's own multiplier costs less
   * - the basis unit's two 19 by 20-bit multipliers on the lane
     - about 1,500 cells, for 10 more lane cycles a fit and three more
       rounding positions in the lane's rounding stage, which holds the
       engine's slowest paths
     - not taken in this release
   * - operand selection from registered selects
     - at one tap the selects choose among 3 vector or 6 P registers, and
       their decoding is a few tens of cells beside about 2,200 cells of
       multiplexers, which stay
     - not taken
   * - narrower products
     - every operand of the lane uses its full format, since the rounding of
       each sum depends on every product bit below it
     - not possible without changing results

The engine's floor at one tap is the lane's complex product of a 27-bit and
an 18-bit operand (about 9,500 cells), the basis unit (about 3,850), and the
state registers that the RLS recursion keeps (949 flops with P, the weights,
P u, the gain and the active coefficients).

.. list-table::
   :header-rows: 1

   * - MEM_TAPS
     - Lanes
     - Engine cells, release 1.1
     - Engine cells, release 1.0
   * - 1
     - 1
     - 19,163 in the block (19,100 predicted), 18,860 with the repeated
       registers removed
     - 29,535 alone, 32,078 in the block
   * - 2
     - 2
     - unchanged but for the reciprocal
     - 35,407 alone
   * - 3
     - 4
     - unchanged but for the reciprocal
     - 69,288 alone

The figures for two and three taps come from a synthesis of the engine alone
in release 1.0, which predates the delay detector.

Verification
~~~~~~~~~~~~

The unit bench in ``tests/unit/update_engine`` (``make test``, under plain
Verilator) drives the engine from a behavioural capture memory with two
cycles of read latency and checks every staged write, ``commit_set``,
``invalid``, ``mu_step``, ``cycles`` and the measured start-to-done time
against vectors from the model, and the delay detector's sums C, E and F at
``done``. Each case runs twice in a row. The vectors are written by
``make_cases.py`` from noise in a band of a few percent of the sample rate,
so that it changes little over the detector's spacing as the chain's signal
does, through a mildly compressing amplifier model (gain 0.9, phase 0.4 rad,
12% cubic compression, a 4% echo one sample late). A step in the table is
the model's result for that case's vectors, not a property of every
capture. From the identity with the amplifier's phase turn the step is
random.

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
     - all-zero feedback, P grows in every direction, weights unchanged, no step from the feedback gate
   * - ``p_update``
     - 1, 2, 3
     - a linear loop at gain 0.75 from the identity, K = 8, whose coefficient words change if the P update divides
       only the old entry by lambda (8 of the 21 cases fail on such a lane)
   * - ``late``, ``early``
     - 1, 2, 3 and 2
     - feedback delayed by +0.4 and -0.4 samples, from the coefficients of three updates without delay, tap
       delays 0, 1, 3 and 0, 4, steps +1 and -1
   * - ``loud``
     - 1
     - active coefficients of -2 against feedback in phase, so that the active coefficients' error leaves
       its format and suppresses the step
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
     - ``commit_pending`` high until 32,400 cycles after the start, no write before it falls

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
truth. Errors are A - L in 1/64 sample. ``--ampm`` adds AM/PM to the
compressing loops, ``--updates`` lengthens the walks, ``--taps`` and
``--delays`` set ``MEM_TAPS`` and the tap delays, and ``--flip`` inverts
every step, which fails every walk and sweep.

Release 1.3's detector (``--detector active``):

.. list-table::
   :header-rows: 1

   * - Loops
     - Walks, error over the last 16 updates
     - Sweep
   * - linear, five phases
     - -2 to +2 steps
     - 100 of 100
   * - compressing, five phases
     - -5 to +5 steps
     - 100 of 100
   * - compressing with 0.5 rad AM/PM, 100 updates
     - -11 to +12 steps
     - 98 of 100 (fail)
   * - two taps at delays 0 and 1, all ten loops
     - -6 to +20 steps (fail)
     - 199 of 200 (fail)
   * - two taps at delays 0 and 4
     - -9 to +38 steps (fail)
     - 191 of 200 (fail)
   * - two taps at delays 0 and 15
     - -18 to +31 steps (fail)
     - 182 of 200 (fail)
   * - three taps at delays 0, 1 and 15
     - -18 to +26 steps (fail)
     - 191 of 200 (fail)

Only the first two rows are part of ``make test``. The others are the
limits of release 1.3's detector, which release 1.3 ships at one tap, and
they are kept as listed misses.

The derivative's detector (``--detector collapsed``), on the model before
its RTL was written and again on the final model. The walks are scored
against L + d_main:

.. list-table::
   :header-rows: 1

   * - Loops
     - Walks, error over the last 16 updates
     - Sweep
   * - one tap, all ten loops
     - -2 to +2 linear, -5 to +5 compressing
     - 200 of 200
   * - one tap, compressing with 0.5 rad AM/PM, 100 updates
     - -11 to +12 steps
     - 98 of 100 (fail, as release 1.3)
   * - two taps at delays 0 and 1, all ten loops
     - -2 to +2 linear, -5 to +5 compressing
     - 200 of 200
   * - two taps at delays 0 and 4
     - -2 to +2 linear, -5 to +5 compressing
     - 200 of 200
   * - two taps at delays 0 and 15
     - -2 to +2 linear, -5 to +6 compressing
     - 200 of 200
   * - two taps at delays 1 and 0, and 15 and 0
     - -2 to +1 linear, -5 to +5 compressing
     - 200 of 200 each
   * - two taps at delays 0 and 1, compressing with 0.5 rad AM/PM, 100
       updates
     - -10 to +12 steps
     - 99 of 100 (fail, inside the one-tap limit)
   * - three taps at delays 0, 1 and 15
     - -2 to +2 linear, -5 to +5 compressing
     - 200 of 200
   * - each pair with ``--flip``
     - every walk fails
     - every sweep fails
   * - ``--weak``: feedback at 0.19 and 0.25 of the signal, three phases,
       12 updates from the identity
     - no update steps, every result is invalid
     -

``make taps2-unit`` runs the unit bench on the derivative's patched RTL at
``MEM_TAPS`` = 1, 2 and 3 with the cases of ``make_cases.py --detector
collapsed`` (``tests/cases/update_engine_taps2``), then the check at delays
0 and 1, and CI runs it. Besides the cases above, these vectors hold
``m2_absorbed`` (coefficients fitted 0.4 samples late, so that tap 1 holds
part of the delay), ``m2_main_tap``, ``m3_main_tap`` and ``m3_main_last``
(main tap 1 and 2), ``m3_large_sum`` (1.5 on each of three taps against
feedback at 1/4.5) and ``m2_extreme`` (every coefficient at an end of its
range). Release 1.3's detector failed 11 of the 24 cases that release 1.5 had. ``make taps2-converge`` runs
the check at delays 0 and 1, 0 and 4 and 0 and 15, each also with
``--flip --all-fail``, which passes only when every walk and sweep fails,
and ``--weak``, which release 1.3's detector fails. ``make
taps2-detector-mutants`` (``detector_mutants.py``) builds the bench with
each of 11 mutants of the detector's own logic (the main tap's search and
register, the basis selection on each part and the gate on ``invalid``)
and requires every one to fail a case and the clean copy to pass all.
``make signoff`` runs the last two.
