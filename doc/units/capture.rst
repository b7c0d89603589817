capture
-------

The capture unit ``u_cap`` records 2,048 transmit samples from the
predistorter (``pd_*``) and 2,048 aligned feedback samples from ``u_fb``
(``fb_*``) into the four SRAMs, and serves reads of them to the update engine
and to firmware. A capture starts with a ``cap_start`` pulse from the
core-side registers while the unit is idle. The transmit window opens at the
first cycle after the pulse in which ``pd_stb`` and ``pd_tag`` are both high,
and the feedback window opens exactly D cycles later, where D is
``cfg_delay_d`` as it was in the cycle of the pulse. Each window then runs for
2,048 consecutive core clocks. Every sample inside a window must be valid,
with the tag high in the transmit window and ``fb_valid`` high in the
feedback window. A single gap ends the capture with a ``cap_abort`` pulse and
no done, so no update runs on it. When both windows are complete,
``cap_done`` pulses. ``capturing`` is high from the cycle after the start up
to the cycle before the done or abort pulse. A ``cap_cancel`` from the
core-side registers ends a waiting or running capture with neither pulse.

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
     - test enable of the clock gate
   * - ``pd_stb``, ``pd_data``, ``pd_tag``
     - in
     - 1, 24, 1
     - predistorter output copy, {Q, I} 12-bit codes
   * - ``fb_valid``, ``fb_data``
     - in
     - 1, 32
     - aligned feedback, {Q, I} Q0.15
   * - ``cfg_delay_d``
     - in
     - 10
     - integer delay D, 0 to 1023 (``FB_DELAY.D``)
   * - ``cap_start``
     - in
     - 1
     - start pulse, accepted only while ``capturing`` is low
   * - ``cap_cancel``
     - in
     - 1
     - cancel, acting only while ``capturing`` is high
   * - ``updating``
     - in
     - 1
     - the update engine owns the read port
   * - ``capturing``, ``cap_done``, ``cap_abort``
     - out
     - 1, 1, 1
     - busy level and one-cycle end pulses, registered
   * - ``fw_rd_en``, ``fw_rd_stream``, ``fw_rd_word``
     - in
     - 1, 1, 9
     - firmware read request (stream 0 transmit, 1 feedback; word 0 to 511)
   * - ``fw_rd_data``
     - out
     - 128
     - firmware read data in cycle t + 2
   * - ``upd_rd_en``, ``upd_rd_stream``, ``upd_rd_word``
     - in
     - 1, 1, 9
     - update-engine read request
   * - ``upd_rd_data``
     - out
     - 128
     - update-engine read data in cycle t + 2
   * - ``ram_ce``, ``ram_we``
     - out
     - 4, 4
     - SRAM enables, registered; index 0 tx0, 1 tx1, 2 fb0, 3 fb1
   * - ``ram_addr``, ``ram_wdata``
     - out
     - 4 x 8, 4 x 128
     - SRAM address and write word, registered
   * - ``ram_rdata``
     - in
     - 4 x 128
     - SRAM read words

Window timing
~~~~~~~~~~~~~

All cycles below are those in which a signal is at the unit's ports. With
``cap_start`` in cycle s, T0 the first cycle from s + 1 on with a tagged
transmit sample, and D the latched delay:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
     - Model constant
   * - ``capturing`` rises
     - s + 1
     - ``START_LATENCY``
   * - transmit sample j (0 to 2047)
     - T0 + j
     -
   * - feedback sample j (0 to 2047)
     - T0 + D + j
     -
   * - write of word w of a stream
     - the cycle after its sample 4w + 3
     -
   * - ``cap_done``
     - T0 + D + 2048
     - ``END_LATENCY`` after the last sample
   * - ``cap_abort``
     - the cycle after the first missing sample
     - ``END_LATENCY``

A sample is missing in the transmit window when ``pd_stb`` or ``pd_tag`` is
low, and in the feedback window when ``fb_valid`` is low. Samples outside the
windows are not looked at, so the tag may drop right after the transmit
window and ``fb_valid`` may be low up to the cycle before the feedback window.
If the last transmit and the last feedback sample fall in one cycle (D = 0),
both must be present for a done. The cycle that aborts writes no word, and the
words written before it stay in the SRAMs. Until a tagged sample arrives, a
started capture waits, and only a cancel or a core reset ends that wait. A
core reset during a capture ends it with neither pulse.

The transmit sample j leaves on ``rf_tx_data`` in cycle T0 + j, since
``pd_*`` has the timing of ``rf_tx_*``. If a sample driven on ``rf_tx_data``
in cycle c returns on ``rf_rx_data`` at c + R (R may be fractional), the
feedback sample j is that of transmit sample j when

    D + mu/64 = R + 9

where 9 is the latency of ``fb_align`` (its ``LATENCY``). The integer delay
thus costs a counter and no delay line, and D up to 1023 covers a loop delay R
of up to 1014 cycles.

Cancel
~~~~~~

The cancel was added after RTL freeze for the review finding "a capture that
never ends". Before it, a capture started while no packet came waited for a
tagged sample until a core reset. ``cap_cancel`` comes straight from the
execute cycle of a CONTROL write with CANCEL, not from a register, so that
it meets the capture in the cycle whose state decided the write's refusal.
With ``cap_cancel`` high in cycle c while ``capturing`` is high:

- ``capturing`` falls in cycle c + 1, and neither ``cap_done`` nor
  ``cap_abort`` pulses, even when the last sample or a gap falls in cycle c.
- The cycle c writes no word, as an aborting cycle does, and the words
  written before it stay in the SRAMs. For a transmit window opened at T0,
  word w of a stream is written when its sample 4w + 3 came before cycle c,
  that is, at T0 + 4w + 3 < c for the transmit stream and
  T0 + D + 4w + 3 < c for the feedback stream.
- A ``cap_start`` in cycle c + 1 starts a new capture, which is how a CONTROL
  write with CANCEL and CAPTURE restarts a capture.

While ``capturing`` is low the cancel is ignored, and a ``cap_start`` in the
same cycle starts a capture. The clock gate needs no term for the cancel,
because it acts only while ``capturing`` holds the gate open. The capture
unit knows nothing of updates. The core-side registers refuse a cancel from
the cycle of ``cap_done`` of a capture with UPDATE on (see Ports and
registers, section Where requests meet).

Words and memories
~~~~~~~~~~~~~~~~~~

Each stream packs four consecutive samples into a 128-bit word, sample k of
the word in bits [32k+31:32k] with I in the low half. Transmit codes are
stored shifted left by four, so that both streams are Q0.15. The four lane
registers of a stream load in turn, and the word is written in the cycle after
its fourth sample, while the first lane already takes the next word's sample.

.. list-table::
   :header-rows: 1

   * - Stream
     - Words 0 to 255
     - Words 256 to 511
     - Sample format
   * - transmit
     - ``u_ram_tx0`` (index 0)
     - ``u_ram_tx1`` (index 1)
     - {Q code, 4'b0, I code, 4'b0}
   * - feedback
     - ``u_ram_fb0`` (index 2)
     - ``u_ram_fb1`` (index 3)
     - ``fb_data`` as it is

The two SRAMs of a pair share the address and the write word, and each
SRAM's own ``ram_ce`` bit picks the one that is accessed. ``ram_ce`` is high
only in the cycle of an access.

Read port
~~~~~~~~~

A request in cycle t enables the addressed SRAM in cycle t + 1, and its word
is on both ``fw_rd_data`` and ``upd_rd_data`` in cycle t + 2. Requests may
come in every cycle. While ``updating`` is high the ``upd_rd_*`` request is
served, and otherwise the ``fw_rd_*`` request. A request while ``capturing``
is high is ignored. The core-side registers refuse firmware reads while
capturing or updating, and the update engine reads only while updating, so
neither meets a capture write. The read data comes straight from the SRAM's
output register through a 4-to-1 multiplexer with a registered select, so the
requester registers it in cycle t + 2, and it is not defined in other cycles.

Clock gate
~~~~~~~~~~

Every register of the unit is clocked through one ``icg``. Its enable covers
every request that reaches them, so a read after an update opens the gate
without a capture:

.. list-table::
   :header-rows: 1

   * - Enable term
     - Why
   * - ``rst``
     - the synchronous reset takes
   * - ``cap_start``
     - the start is registered
   * - ``capturing``
     - window counting, packing and writes
   * - ``cap_done``, ``cap_abort``
     - the pulse ends, and the last write's enable drops
   * - ``fw_rd_en``, ``upd_rd_en``
     - a read request is registered
   * - a read in flight
     - the request's enable drops and its select moves on

The gate's test enable is ``scan_en``. Each SRAM wrapper gates its macro's
clock by its own ``ram_ce`` bit.

Model and verification
~~~~~~~~~~~~~~~~~~~~~~

``model/capture.py`` gives the window rule (``windows``), the word packing
(``tx_sample``, ``pack_word``), the words that a cancelled capture wrote
(``words_before``) and a port-level cycle model (``run``) that also tracks the
SRAM contents, the read data and the cycles in which the gate is open. The
unit bench (``tests/unit/fb_capture``) runs ``capture`` with the four SRAM
wrappers, the SRAM model and the clock gate model, and compares
``capturing``, both pulses, ``ram_ce``, the gated clock's edges and every
read word in every cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``d0``
     - D = 0 with the start before the packet, a firmware read while capturing
       (ignored), then all 1,024 words read, sparse reads first so that the
       gate closes between them
   * - ``d1``
     - D = 1 with the start inside a packet, a second start while capturing
       (ignored), ``fb_valid`` low just before and just after the feedback
       window, all words read in random order back to back
   * - ``d1023``
     - D = 1023, the tag dropping right after the transmit window, update-engine
       reads in every cycle while updating with firmware requests beside them,
       then firmware reads
   * - ``abort_tag``
     - a packet that ends 1,000 samples into the window, the words written
       before the abort read back, then a new capture that completes
   * - ``abort_fb``
     - a feedback gap at the last and at the first feedback sample, and a tag
       gap at the last transmit sample
   * - ``reset``
     - a core reset in the middle of a capture, then a capture that completes
   * - ``cancel``
     - cancels while waiting, while idle, in a cycle that completes a word of
       both streams (D = 4), in the cycle of a gap and in the cycle of the
       last feedback sample, each followed by reads of the words on both
       sides, a start in the cycle after a cancel, and a start together with
       a cancel while idle
