predistorter
------------

The predistorter ``u_pd`` applies a memory polynomial to the 1024 MS/s
stream from ``u_hb6``:

    y(n) = sum over m in 0 .. MEM_TAPS-1 and k in {1, 3, 5} of c(k,m) b_k(n - d_m)

with the basis b1 = x, b3 = x abs(x)^2 and b5 = x abs(x)^4. The basis is
computed once per sample and shifted into a 16-entry basis delay line, and
each tap reads its entry through a 16-to-1 multiplexer at its delay d_m
(0 to 15). Each output component is the sum of 6 ``MEM_TAPS`` real products.
The partial products of all of them go into one carry-save tree, so no
product is resolved on its own, and a single adder gives the sum, which is
rounded half up and saturated to 12 bits. The active coefficients are
registered again next to the trees, together with the negated Q parts that
the I sum needs.

The line shifts only on ``in_stb``, so a slot without a strobe leaves the
basis history as it was. Every other stage runs on every clock, and a strobe
and tag pipeline qualifies its contents. Nothing in the datapath has a reset,
so the chain's flush must fill the line with zeros before the first packet.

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
     - ``hb6_*`` stream, {Q, I} Q0.11
   * - ``bank_we``, ``bank_addr``, ``bank_wdata``
     - in
     - 1, 4, 32
     - staged-bank write
   * - ``commit_set``
     - in
     - 1
     - arm the swap
   * - ``commit_pending``, ``swap_done``
     - out
     - 1, 1
     - swap armed, one-cycle pulse at the swap (registered)
   * - ``bank_raddr``, ``bank_sel``
     - in
     - 4, 1
     - read address, 0 staged or 1 active
   * - ``bank_rdata``
     - out
     - 32
     - the addressed entry in the write layout, combinational
   * - ``active_coefs``
     - out
     - 84 ``MEM_TAPS``
     - active coefficient i in [28i+27:28i] as {Q, I}
   * - ``active_delays``
     - out
     - 4 ``MEM_TAPS``
     - active d_m in [4m+3:4m]
   * - ``rf_tx_valid``, ``rf_tx_data``
     - out
     - 1, 24
     - east-edge output, valid = strobe and tag, {Q, I} Q0.11
   * - ``pd_stb``, ``pd_data``, ``pd_tag``
     - out
     - 1, 24, 1
     - copy for ``u_cap``, same values and timing as ``rf_tx_*``

Formats
~~~~~~~

Each code is an integer, and its value is the code divided by 2 to the power
of its fraction bits. Every requantization rounds half up, adding half an LSB
before an arithmetic shift right. The rounding constant enters the carry-save
tree as one more row, so each adder already gives the rounded result. The
basis formats hold every input, the corners (-2048, -2048) and (2047, -2048)
included, so only the output saturation can be reached. The others are
listed with the range that they hold.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Fraction bits
     - Computed as
     - Code range
   * - x, b1
     - 12 signed
     - 11
     - input
     - -2048 .. 2047
   * - p = abs(x)^2
     - 16 unsigned
     - 14
     - (I^2 + Q^2 + 2^7) >> 8
     - 0 .. 32768
   * - q = abs(x)^4
     - 16 unsigned
     - 13
     - (p^2 + 2^14) >> 15
     - 0 .. 32768
   * - b3 = x p
     - 16 signed
     - 14
     - (x p + 2^10) >> 11
     - -32768 .. 32736
   * - b5 = x q
     - 16 signed
     - 13
     - (x q + 2^10) >> 11
     - -32768 .. 32720
   * - c(k,m)
     - 14 signed
     - 12
     - bank
     - -8192 .. 8191
   * - -c_Q (local copy)
     - 15 signed
     - 12
     - negated at the local register
     - -8191 .. 8192
   * - sum s
     - 32 + clog2(``MEM_TAPS``) signed
     - 26
     - products of b1 shifted left 3, of b5 left 1, plus 2^14
     - abs(s) < 28 ``MEM_TAPS`` 2^26
   * - y
     - 12 signed
     - 11
     - s >> 15, saturated
     - -2048 .. 2047

With c = c_I + j c_Q and b = b_I + j b_Q, the I sum collects c_I b_I and
(-c_Q) b_Q and the Q sum collects c_I b_Q and c_Q b_I. The sum is exact, so
the model forms it with plain integers.

Pipeline
~~~~~~~~

Cycle 0 is the cycle in which a sample stands in the ``in_data`` register
(the output register of ``u_hb6``). The cycle given for a stage is the one in
which its register holds the sample's result.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Logic before it
   * - 1
     - p, carry-save rows
     - partial products of I^2 and Q^2, five compressor levels
   * - 2
     - p
     - two compressor levels, adder
   * - 3
     - q and b3, carry-save rows
     - partial products of p^2 and x p, compressor levels
   * - 4
     - q, b3
     - two compressor levels, adder
   * - 5
     - b5, carry-save rows
     - partial products of x q, compressor levels
   * - 6
     - basis line entry 0
     - two compressor levels, adder, shift enable
   * - 7
     - tap registers
     - 16-to-1 multiplexer at d_m
   * - 8, 9, 10
     - product-tree rows
     - partial products and compressor levels, split evenly, the last
       stage three levels down to two rows
   * - 11
     - sum s
     - adder
   * - 12
     - y
     - saturation
   * - 13
     - ``rf_tx_data``, ``pd_data``
     - none (a second register, placed by the east edge)

``PD_LATENCY`` = 13 cycles from the ``in_data`` register to the
``rf_tx_data`` register. With a strobe in every cycle a tagged sample in
``in_data`` in cycle n gives ``rf_tx_valid`` high in cycle n + 13.

Banks
~~~~~

The staged bank takes the writes, and the active bank drives the taps and
the products. Both hold the 3 ``MEM_TAPS`` coefficients and the
``MEM_TAPS`` tap delays, and both reset to the identity: c(1,0) = 4096,
every other coefficient 0, and d_m = m. A write to an address that the table
doesn't list has no effect, and reading it gives 0.

.. list-table::
   :header-rows: 1

   * - ``bank_addr``
     - Entry
     - ``bank_wdata`` and ``bank_rdata`` layout
   * - 0 .. 3 ``MEM_TAPS`` - 1
     - coefficient i = 3m + (k-1)/2
     - Q in [29:16], I in [13:0], other bits 0
   * - 15
     - tap delays
     - d0 in [3:0], d1 in [11:8], d2 in [19:16], other bits 0

Swap
~~~~

``commit_set`` sets ``commit_pending`` in the next cycle. The swap copies
the whole staged bank, coefficients and delays together, into the active
bank at the first clock edge at which ``commit_pending`` is high and the
last ``SWAP_GAP`` = 21 strobed samples that have left ``in_data`` all had
the tag low. These are every sample that the unit's registers hold: up to
five in cycles 1 to 5 and the sixteen in the basis line, which also covers
those between the line and the output. At that edge ``commit_pending``
clears and ``swap_done`` rises for one cycle. A write in the cycle before
the edge goes to the staged bank after the copy is taken, and a
``commit_set`` in that cycle arms the next swap. A ``commit_set`` while a
commit is pending changes nothing. A core reset restarts the count of
untagged samples, so the first swap after a reset waits for 21 strobes. It
takes the edge that ends cycle 129 after the reset at the earliest (cycle 0
is the first cycle after it).

A sample that stands in ``in_data`` in cycle n takes the bank that is active
in cycle n + 6. The tap multiplexers read the active delays in that cycle,
and the products read the local coefficient copy, which follows the active
bank one cycle later, so no sample mixes two banks. The rule on writes while
a commit is pending belongs to the register file, and this unit takes every
write that it is given.

Verification
~~~~~~~~~~~~

The reference model gives ``basis``, ``predistort`` over whole sequences and
``run``, which follows the bank writes, commits and swaps cycle by cycle on a
tagged stream. The unit bench compares every output in every cycle with
vectors from the model for ``MEM_TAPS`` = 1, 2 and 3: random and full-scale
samples with the corners on both I and Q, saturating coefficient sets,
slots without a strobe, a commit pending across a packet, an untagged run
of 20 samples that must not swap, the swap in the following gap, and a write
and a new commit at the swap edge. Output data is compared from cycle 40 on,
after the flush, and the bench passes from a zero and from a random start.
