symbol_mapper
-------------

The mapper turns the byte stream of the ``sym_`` port into one complex symbol
every 256 cycles. A free-running phase counter (reset to 0) divides time into
symbol periods. In each period the mapper decides one symbol in the cycle with
phase 1 (the slot) and presents it with ``out_stb`` in the cycle with phase 2.
The strobe runs in every period after reset, whether a packet is in flight or
not.

Two byte registers hold the data. The holding register takes a byte from the
port, and the current byte register holds what is left of the byte being
sent. At a slot the symbol comes from the current byte if any of it is left,
and otherwise from the holding register, whose byte then moves on to the
current byte register. ``cfg_mod16`` is sampled with a packet's first byte and
holds for the whole packet.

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
     - core clock, synchronized core reset (active high)
   * - ``sym_valid``, ``sym_data``, ``sym_last``
     - in
     - 1, 8, 1
     - byte stream from the west edge
   * - ``sym_ready``
     - out
     - 1
     - ready register ANDed with ``~rst``
   * - ``cfg_mod16``
     - in
     - 1
     - 0 QPSK, 1 16-QAM, taken with a packet's first byte
   * - ``out_stb``, ``out_data``, ``out_tag``
     - out
     - 1, 24, 1
     - symbol stream ``map_*`` at 4 MS/s, {Q, I}
   * - ``underrun``
     - out
     - 1
     - one-cycle pulse with the strobe of each missing symbol

Symbols and amplitudes
~~~~~~~~~~~~~~~~~~~~~~

The symbols of a byte are taken from the least significant bits first. QPSK
takes two bits a symbol, I from bit 0 and Q from bit 1. 16-QAM takes four
bits a symbol, I from bits 1:0 and Q from bits 3:2, each pair Gray-coded.

.. list-table::
   :header-rows: 1

   * - Modulation
     - Bits (of one axis)
     - Code
     - Value
   * - QPSK
     - 0, 1
     - -483, +483
     - -0.236, +0.236
   * - 16-QAM
     - 00, 01, 11, 10
     - -648, -216, +216, +648
     - -0.316, -0.105, +0.105, +0.316

The QPSK level is the 16-QAM RMS level (216 times the square root of 5), so
both modulations drive the chain with the same average power, 0.236 of full
scale on each axis. The 16-QAM levels are chosen for headroom. The largest
sum of coefficient magnitudes of an RRC output phase is 1794/1024, so no
16-QAM sequence can take the RRC output beyond 1135 (0.554 of full scale) on
an axis, and random data reaches that bound within a few thousand symbols.
The magnitude peaks at about 0.73 of full scale, and the halfbands add less
than 0.5% to it. A predistorter gain of 1.5 then stays inside full scale on
each axis, and the clipper bounds the magnitude.

Packets
~~~~~~~

The mapper is in one of four modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Symbols sent
     - Tag
     - ``sym_ready``
   * - gap
     - zeros, 16 after reset, 4 after a packet
     - 0
     - 0
   * - idle
     - zeros
     - 0
     - 1 in the cycle with phase 0
   * - data
     - the packet's symbols, zeros when a byte is missing
     - 1
     - 1 while the holding register is empty, until the ``sym_last`` byte
   * - tail
     - 4 zeros
     - 1
     - 0

A first byte is therefore accepted only in a cycle with phase 0, and its first
symbol goes out two cycles later. A byte accepted in or before the cycle with
phase 0 of a period is sent in that period. The next byte is taken as soon as
its predecessor leaves the holding register, which is in the slot that sends
its first symbol, so ``sym_ready`` rises in the following cycle (phase 2). If
no byte is there when a symbol is due, the mapper sends a tagged zero symbol
and pulses ``underrun``, and the register file keeps the status sticky. After
the last symbol of the ``sym_last`` byte come ``TAIL_SYMBOLS`` = 4 tagged and
``GAP_SYMBOLS`` = 4 untagged zero symbols, and the mapper is idle from the
next period on.

Reset and flush
~~~~~~~~~~~~~~~

Reset puts the mapper into the gap mode with a count of 16 symbols, which is
the post-reset flush. With cycle 0 the first cycle after reset, the symbol
strobes fall in cycles 2 + 256 k, and the first ``sym_ready`` is in cycle
4096. Because ``sym_ready`` is its register ANDed with ``~rst``, no byte is
acknowledged in a cycle in which the mapper takes reset.

Chain delay
~~~~~~~~~~~

The delay from a first-byte handshake to each stage's first tagged output is
fixed. A filter's first tagged output is centered on the first tagged input,
so each stage adds its latency and its group delay. The serial halfbands are
described in their own section.

.. list-table::
   :header-rows: 1

   * - Stage
     - Latency (cycles)
     - Added to the first tagged output (cycles)
     - From the handshake (cycles)
   * - ``u_map``
     - 2
     - 2
     - 2
   * - ``u_rrc``
     - 29
     - 4 x 256 + 29 = 1053
     - 1055
   * - ``u_hb1``
     - 19
     - 2 x 64 + 32 + 19 = 179
     - 1234
   * - ``u_hb2``
     - 9
     - 1 x 32 + 16 + 9 = 57
     - 1291
   * - ``u_hb3``
     - 9
     - 1 x 16 + 8 + 9 = 33
     - 1324
   * - ``u_cfr``
     - 22
     - 4 x 8 + 22 = 54
     - 1378
   * - ``u_hb4``
     - 9
     - 1 x 8 + 4 + 9 = 21
     - 1399

The model gives these figures as ``first_tag_delay`` (1345 cycles through hb4
without the clipper, which the unit chain bench measures).

Verification
~~~~~~~~~~~~

The unit bench (``make mapper`` in the front end's unit folder) runs eleven
reset-separated runs against ``map_timed`` and ``map_symbols`` of the model.
The source offers each byte from a given cycle and holds it until the
handshake, and the bench checks every handshake cycle, every strobe cycle and
every slot's data, tag and underrun pulse.

.. list-table::
   :header-rows: 1

   * - Runs
     - Content
   * - 0 to 2
     - mixed QPSK and 16-QAM packets of 1 to 6 bytes, first bytes offered early and late, stalls that cause 10 underruns
   * - 3
     - reset in the middle of a packet, then the next run from the flush
   * - 4 to 9
     - reset in each cycle around the first and second handshakes of a packet
   * - 10
     - ``cfg_mod16`` changing between the bytes of a packet

Besides, the bench asserts that ``sym_ready`` is low in every cycle of reset
and of the flush. It failed as expected on one altered expected slot.
