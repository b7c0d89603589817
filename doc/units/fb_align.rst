fb_align
--------

The feedback alignment ``u_fb`` registers the observation receiver's samples
by the east edge and advances them by a fraction mu/64 of a sample with a
cubic Lagrange interpolator in Farrow form. With r(n) the sample on the
``rf_rx_`` port in cycle n and mu the value of ``cfg_mu``, the output in cycle
k is

    z(k) = r(k - 9 + mu/64)

interpolated over the four port samples r(k - 10) to r(k - 7). A larger mu
therefore selects later feedback, just as a larger integer delay D of the
capture does, and the capture aligns the streams at D + mu/64 (see the
capture section for the fixed delays). Both rails are computed in parallel,
one sample per clock.

The output is the exact Lagrange value, rounded half up to 16 bits and
saturated. We write the window as x(-1), x(0), x(1), x(2), oldest first, and
t = mu/64. The Lagrange weights times 2 * 64^3 are integers for every mu:

.. list-table::
   :header-rows: 1

   * - Sample
     - Weight G times 2 * 64^3
   * - x(-1)
     - -mu (mu - 64) (mu - 128) / 3
   * - x(0)
     - (mu + 64) (mu - 64) (mu - 128)
   * - x(1)
     - -(mu + 64) mu (mu - 128)
   * - x(2)
     - (mu + 64) mu (mu - 64) / 3

With S the sum of G times x over the window, the output code is
(S + 2^14) >> 15, saturated to -32768 .. 32767. At mu = 0 this is x(0) shifted
left by four. The output reaches the limits only where the interpolated value
overshoots full scale, which alternating full-scale inputs do.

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
   * - ``rf_rx_valid``, ``rf_rx_data``
     - in
     - 1, 24
     - observation samples, {Q, I} 12-bit codes, value code/2048
   * - ``cfg_mu``
     - in
     - 6
     - fractional advance mu in 1/64 of a sample (``FB_DELAY.MU``)
   * - ``fb_valid``, ``fb_data``
     - out
     - 1, 32
     - aligned sample {Q, I}, Q0.15 (value code/32768), registered

``fb_valid`` is the AND of the valid bits of the four window samples, at
every mu. ``fb_data`` is not defined while ``fb_valid`` is low. Each sample
carries the mu with which its window entered the arithmetic, so a change of
``cfg_mu`` takes effect from one output to the next without mixing two steps.

Formats
~~~~~~~

The Farrow branches are six times the coefficients of the polynomial in t
(the second one over three, so that it needs no multiplier), and Horner's
rule in units of 1/64 keeps every step an exact integer. The last step holds
three times S, so the output needs a division by 3 * 2^15. Its shift is
exact, and the division by three is a multiply by the reciprocal 174763 and
a shift by 19, which gives floor(m/3) exactly for every m below 2^19. An
offset of 3 * 40960 output LSBs, carried on x(0) as 3 (x(0) + 2560) 2^19,
keeps the divided value positive, and it is taken off again before the
saturation. The ranges below are those of full-scale inputs over every mu.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Computed as
     - Range
   * - C1
     - 16 signed
     - 6 x(1) - 2 x(-1) - 3 x(0) - x(2)
     - -24570 .. 24570
   * - D2
     - 14 signed
     - x(-1) - 2 x(0) + x(1)
     - -8190 .. 8190
   * - C3
     - 15 signed
     - x(2) - x(-1) + 3 (x(0) - x(1))
     - -16380 .. 16380
   * - U
     - 22 signed
     - 192 D2 + mu C3
     - -1572480 .. 1572480
   * - V
     - 28 signed
     - 4096 C1 + mu U
     - -113218560 .. 113218560
   * - X
     - 14 unsigned
     - 3 (x(0) + 2560)
     - 1536 .. 13821
   * - W
     - 34 signed
     - mu V + X 2^19 + 3 2^14, equal to 3 S + 3 2^14 + 3 40960 2^15
     - 245760 .. 8051343360
   * - m
     - 18 unsigned
     - W >> 15
     - 7 .. 245707
   * - q
     - 17 unsigned
     - (m 174763) >> 19, equal to floor(m/3)
     - 2 .. 81902
   * - z
     - 16 signed
     - q - 40960, saturated
     - -32768 .. 32767

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Work
   * - port
     - ``in_data``, ``in_valid``
     - the port sample, by the east edge
   * - window
     - ``window_data``, ``window_valid``
     - three older samples, so the window is complete behind the port register
   * - A
     - C1, D2, C3, mu
     - the Farrow branches, with x(0) one place on in ``window_data``
   * - B
     - U, C1, x(0), mu
     - first Horner step, a 6 by 15 multiply
   * - C
     - V, X, mu
     - second Horner step, a 6 by 22 multiply
   * - D
     - m
     - last Horner step with the x(0) term and the rounding constant
   * - E
     - q
     - reciprocal multiply, 18 bits by a constant
   * - F
     - ``fb_data``, ``fb_valid``
     - offset and saturation

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Model constant
   * - port sample x(0) to ``fb_data`` at mu = 0
     - 9 cycles
     - ``LATENCY``
   * - ``cfg_mu`` to the output that uses it
     - 6 cycles
     - ``MU_LATENCY``
   * - window around x(0)
     - -1 .. 2
     - ``WINDOW``

Model and verification
~~~~~~~~~~~~~~~~~~~~~~

``model/fb_align.py`` computes the output from the integer weights above,
and its ``farrow_steps`` gives the pipeline's integers for one rail. The two
agree with each other and with the rational Lagrange value on random and
full-scale inputs. ``align`` is the cycle model of the ports after reset.

The unit bench (``tests/unit/fb_capture``, ``make test``) runs the vectors of
``tests/cases/fb_capture/fb_align.*``, which ``gen_vectors.py`` writes from
the model, and compares every cycle. They hold 48 samples at each mu from 0 to
63 (uniform random codes with gaps in the valid, and random full-scale
corners), alternating full scale that saturates, constant full scale,
impulses at seven steps, and 400 samples with a new mu in every cycle.
``make flip`` changes one expected word, and the run must then fail.
