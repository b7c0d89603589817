Ports and registers
===================

``titmouse_dpd`` takes symbol bytes on its west edge and sends predistorted
samples to the RF-DAC on its east edge, where the observation receiver's
samples also come back. Firmware controls it through an AXI4-Lite slave on
``axi_clk``. The register file has two halves. The configuration and
interrupt registers sit in the ``axi_clk`` domain (``u_regs``), next to the
port. The registers that read or change the state of the core sit in the
``core_clk`` domain (``u_csr``), and ``u_regs`` reaches them through a
request handshake. This page gives what is seen at the ports and registers.
The sample path itself (formats, tags, packet framing and the post-reset
flush) is specified in :doc:`spec`, and each unit in its own section.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.024 GHz core clock
   * - ``axi_clk``
     - in
     - 1
     -
     - 512 MHz, ``core_clk`` divided by two with rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, synchronized on ``core_clk``
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     - AXI reset, active low, synchronized on ``axi_clk``
   * - ``sym_valid``, ``sym_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - byte handshake, a byte moves in a cycle with both high
   * - ``sym_data``
     - in
     - 8
     - ``core_clk``
     - four QPSK or two 16-QAM symbols, the first in the least significant bits
   * - ``sym_last``
     - in
     - 1
     - ``core_clk``
     - the byte is the last of its packet
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - write address channel, byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - write response channel, OKAY (0) or SLVERR (2)
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - read address channel, byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - read data channel, OKAY (0) or SLVERR (2)
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - interrupt, active high, level
   * - ``rf_tx_valid``, ``rf_tx_data``
     - out, out
     - 1, 24
     - ``core_clk``
     - transmit sample {Q[11:0], I[11:0]}, valid for the samples of a packet
   * - ``rf_rx_valid``, ``rf_rx_data``
     - in, in
     - 1, 24
     - ``core_clk``
     - observation sample {Q[11:0], I[11:0]} and its valid bit
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - shift mode
     - scan chains 0 to 15, outputs low until the chains are stitched

The symbol handshake, the packet framing and the delay from a packet's first
byte to its first ``rf_tx_valid`` are given in the specification, sections
Packets and the symbol phase and Post-reset flush. A capture needs
``rf_rx_valid`` high in every cycle of its feedback window (see the capture
unit's section).

Clocks and skew
---------------

The two clocks are timed as synchronous clocks, and every path between them
is a single ``core_clk`` period. These signals cross:

.. list-table::
   :header-rows: 1

   * - From ``axi_clk`` to ``core_clk``
     - From ``core_clk`` to ``axi_clk``
   * - ``creq``, ``creq_we``, ``creq_addr``, ``creq_wdata``
     - ``cack``, ``cack_err``, ``cack_rdata``
   * - ``cfg_mod16``, ``cfg_cfr_level``, ``cfg_rls_k``, ``cfg_rls_p0``
     - ``sticky_status``, the synchronized core reset

Every one of them leaves a flop. Since release 1.3.1, bit 15 of
``creq_wdata`` is ``u_regs``'s write data register itself, not a request
register. It loads only while the write channel is open, which it is not
from the write's acceptance to its response, and an AXI reset cannot open it
before the edge after the core's execute cycle, so it holds still for one
``axi_clk`` cycle beyond that cycle (``make formal`` proves that it holds
still while a core-side write is in flight). In the layout, the interrupt
term of COMMIT_DROPPED crosses as a gate that two ``core_clk`` flops
drive (SWAPPED and COMMIT_DROPPED). Because the launching and the capturing
edges coincide every second ``core_clk`` cycle, the hold checks of these
paths depend on the skew between the two clock pins. The block's timing
allows a pin-to-pin skew of at most 20 ps between ``core_clk`` and
``axi_clk`` at every corner (SS, TT and FF). The constraints add these 20 ps
to the setup and hold uncertainty of every path between the two clocks
(50 ps for setup and 28 ps for hold), and the integration notes make the
chip hold the skew.

Register map
------------

Addresses are byte addresses. Bits not listed read 0, and a write that sets
one of them gets SLVERR, so that every bit of ``s_axi_wdata`` has a defined
effect.
``MEM_TAPS`` (1 to 3, set to 1 in the block) sets how many coefficients and tap delays
exist. The ``axi`` registers are held in ``u_regs`` and the ``core``
registers in ``u_csr``, or in ``u_pd`` for the banks.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - axi
     - RO
     - [31:0] 0x5444_5044
     - 0x5444_5044
   * - 0x004
     - CONFIG
     - axi
     - RW
     - [0] MOD16 (0 QPSK, 1 16-QAM)
     - 0
   * - 0x008
     - CFR_LEVEL
     - axi
     - RW
     - [11:0] clip magnitude in sample codes (code/2048)
     - 0xFFF
   * - 0x00C
     - RLS_CONFIG
     - axi
     - RW
     - [3:0] K, forgetting factor 1 - 2^-K, legal 8 to 15. [11:8] P0_EXP, P starts as 2^(P0_EXP - 8) I, legal 0 to 9
     - K = 10, P0_EXP = 8 (0x0000_080A)
   * - 0x010
     - CONTROL
     - core
     - WO
     - [0] CAPTURE, [1] UPDATE, [2] COMMIT, [3] CANCEL
     - reads 0
   * - 0x014
     - STATUS
     - core
     - RO, W1C
     - live [4:0], sticky [15:8], see below
     - 0
   * - 0x018
     - IRQ_ENABLE
     - axi
     - RW
     - [14:8] one enable for each sticky STATUS bit. [14] also enables COMMIT_DROPPED (STATUS[15])
     - 0
   * - 0x01C
     - FB_DELAY
     - core
     - RW
     - [9:0] D, integer delay in samples. [21:16] MU, fractional delay in 1/64
     - 0
   * - 0x020
     - UPDATE_CYCLES
     - core
     - RO
     - [15:0] cycles of the last update, from its start to its done (saturates)
     - 0
   * - 0x024
     - CAPTURE_ADDR
     - core
     - RW
     - [8:0] word 0 to 511, [12] stream (0 transmit, 1 feedback)
     - 0
   * - 0x028
     - REVISION
     - axi
     - RO
     - [3:0] METAL, [9:8] ``MEM_TAPS``, [23:16] MINOR, [31:24] MAJOR
     - 0x0107_0100 in release 1.7 at ``MEM_TAPS`` = 1, ``titmouse_dpd_fast`` included, and 0x0107_0200 in ``titmouse_dpd_taps2`` (earlier: 0x0103_0100 in release 1.3, 0x0103_0101 in release 1.3.1, 0x0104_0200 and 0x0105_0200 in the derivative of releases 1.4 and 1.5, 0x0106_0100 in the grade of release 1.6; see Revision)
   * - 0x030 + 4k
     - CAPTURE_DATA0 to 3
     - core
     - RO
     - lane k (bits [32k+31:32k]) of the addressed 128-bit capture word
     - memory contents
   * - 0x040
     - STAGED_DELAYS
     - core
     - RW
     - [3:0] d0, [11:8] d1, [19:16] d2, only the ``MEM_TAPS`` existing ones
     - d_m = m (0 at ``MEM_TAPS`` = 1, 0x0000_0100 at 2, 0x0002_0100 at 3)
   * - 0x044
     - ACTIVE_DELAYS
     - core
     - RO
     - as STAGED_DELAYS
     - as STAGED_DELAYS
   * - 0x080 + 4i
     - STAGED_COEF[i]
     - core
     - RW
     - i = 3m + (k-1)/2 < 3 ``MEM_TAPS``. [13:0] I, [29:16] Q
     - 0x0000_1000 for i = 0, else 0
   * - 0x0C0 + 4i
     - ACTIVE_COEF[i]
     - core
     - RO
     - as STAGED_COEF[i]
     - as STAGED_COEF[i]

Every other address is unmapped, including 0x02C, 0x048 to 0x07C
and the coefficient addresses from i = 3 ``MEM_TAPS`` up (0x08C to 0x0BC and
0x0CC to 0x0FC at ``MEM_TAPS`` = 1). Coefficients are 14-bit two's
complement with 12 fraction bits, as in the specification, section
Predistorter coefficients. The feedback delay is the 16-bit number
D + MU/64, from 0 to 1023 + 63/64.

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Meaning
   * - 0
     - CAPTURING
     - live
     - a capture waits for its first tagged sample or runs
   * - 1
     - UPDATING
     - live
     - an update runs or is about to start (from the cycle of the ``cap_done`` that starts it)
   * - 2
     - COMMIT_PENDING
     - live
     - a swap is armed (from the cycle after the commit) and has not happened yet
   * - 3
     - CORE_IN_RESET
     - live
     - the core domain is in reset, seen only by a read during that reset
   * - 4
     - STAGED_PARTIAL
     - live
     - the staged bank may hold words of two fits, so no COMMIT is taken (see Staged-bank interlock)
   * - 8
     - CAPTURE_DONE
     - sticky
     - a capture completed
   * - 9
     - CAPTURE_ABORTED
     - sticky
     - a capture ended on a gap in one of its windows
   * - 10
     - UPDATE_DONE
     - sticky
     - an update finished, valid or invalid
   * - 11
     - UPDATE_INVALID
     - sticky
     - an update saturated, so its result was neither written nor committed
   * - 12
     - DELAY_SATURATED
     - sticky
     - a delay step would have gone below 0 or above 1023 + 63/64
   * - 13
     - UNDERRUN
     - sticky
     - a packet's next byte came late (see the mapper's section)
   * - 14
     - SWAPPED
     - sticky
     - the staged bank became active
   * - 15
     - COMMIT_DROPPED
     - sticky
     - the staged-bank interlock dropped the COMMIT of a CONTROL write with CANCEL, so that write armed no swap. A later SWAPPED comes only from a later commit, such as that of an update which the same write started (since release 1.3.1, see Dropped commits)

A sticky bit reads 1 from the cycle after its event's pulse (``cap_done``,
``cap_abort``, the engine's ``done``, ``underrun``, ``swap_done``). A STATUS
read in the cycle of ``swap_done`` therefore shows neither COMMIT_PENDING
nor SWAPPED, and one in the cycle of ``cap_abort``, or of the ``cap_done`` of
a capture without UPDATE, shows neither CAPTURING nor the event's sticky bit
(CAPTURE_ABORTED or CAPTURE_DONE). Firmware waits for the sticky bit, not
for a live bit to fall.

Writing 1 to a sticky bit clears it, and writing 0 leaves it. The live bits
[4:0] accept any value on a write and ignore it, so a value read from STATUS
can be written back to clear the bits that it shows. When an event
sets a bit in the cycle in which a write clears it, the bit stays set, so no
event is lost.

A CONTROL write acts on each bit that is 1. CAPTURE starts a capture, and
UPDATE, written together with CAPTURE, runs an update on it when it
completes. UPDATE without CAPTURE does nothing. COMMIT arms the swap of the
staged bank, which the predistorter carries out at the next idle gap between
packets. A write of 0 is accepted and does nothing.

CANCEL drops whatever capture, update or swap is under way, so that
firmware can abandon a fit when the channel or the PA's operating point
changes. Outside core reset it is accepted in every state. After the OKAY of
a write with CANCEL alone, no capture runs, no update runs or waits for a
swap, and no swap is armed. The active bank and the active delays stay in
use, and FB_DELAY is not stepped by the cancelled update. A cancel while
nothing runs does nothing.

An update whose ``done`` is high in the cancel's execute cycle has already
finished: its UPDATE_DONE (with its interrupt), UPDATE_INVALID,
UPDATE_CYCLES, delay step and DELAY_SATURATED stand, and only the swap that
it armed is dropped. A STATUS read in that cycle still shows UPDATING. The
bullets below are about an update that has not reached ``done``.

In detail, a cancel:

- ends a capture that is waiting for its first tagged sample or running,
  with neither CAPTURE_DONE nor CAPTURE_ABORTED. The words written before
  the cancel stay in the capture memories, and the others keep their old
  contents. The UPDATE requested with that capture goes with it;
- stops a running update, also one whose valid result waits for a pending
  swap. The engine returns to idle without ``done``, so UPDATE_DONE,
  UPDATE_INVALID and DELAY_SATURATED are not set, FB_DELAY keeps its value
  and UPDATE_CYCLES keeps the count of the last update that finished;
- leaves the staged bank as the engine's writes left it. Words that the
  engine wrote up to the cancel (see the next table for the cycle) hold the
  new fit, and the others their old values, so a cancel during the engine's
  write phase leaves a mix of the two fits, new coefficients with old delays
  among them. Such a cancel sets STAGED_PARTIAL, and no COMMIT is taken
  until the whole bank has been written again (see Staged-bank interlock);
- disarms a pending swap, whether a firmware COMMIT or the engine armed it.
  A swap that would happen at the cancel's own edge does not happen, and
  SWAPPED is not set.

A cancel sets no sticky bit and raises no interrupt of its own. The other
bits of the same write act after the cancel, on the state that it leaves,
so a write with CANCEL is refused only during core reset: CAPTURE starts a
new capture (with the UPDATE bit of the same write), and COMMIT arms a swap
of the staged bank as it stands after the cancel. CANCEL with COMMIT is
meant for a staged bank that firmware wrote itself, for example to keep a
swap that it committed while it cancels a capture. If STAGED_PARTIAL is set
in the cancel's execute cycle, or the cancel itself sets it, the COMMIT bit
of that write is dropped while the cancel and any CAPTURE still act, and the
response is OKAY. COMMIT_PENDING then reads 0 and COMMIT_DROPPED 1.
STAGED_PARTIAL reads 1, unless the engine's last write in that same cycle
cleared the last flag (see the interlock's table).

Firmware learns the outcome from STATUS, read after the OKAY, with
UPDATE_DONE, SWAPPED and COMMIT_DROPPED cleared (W1C) before the update was
requested:

.. list-table::
   :header-rows: 1

   * - STATUS after the cancel
     - Banks and FB_DELAY
     - Firmware's next step
   * - UPDATE_DONE clear, SWAPPED clear, STAGED_PARTIAL set
     - the update was stopped in its write phase. Active bank and FB_DELAY as before it, staged bank mixed
     - write every word of the staged bank, then COMMIT if wanted
   * - UPDATE_DONE clear, SWAPPED clear, STAGED_PARTIAL clear
     - the update was stopped before its first write, or no update ran. Active bank, staged bank and FB_DELAY as before it
     - nothing, or a new CAPTURE with UPDATE
   * - UPDATE_DONE set, SWAPPED clear
     - the update finished, its result is in the staged bank (if valid) and FB_DELAY was stepped, but its swap was dropped
     - write FB_DELAY back if the step is unwanted, and COMMIT the staged bank if its fit is wanted
   * - SWAPPED set
     - the swap happened before the cancel, so the new fit is active
     - write the staged bank with the fit to return to, and COMMIT it
   * - COMMIT_DROPPED set, STAGED_PARTIAL clear, UPDATE_DONE set (a CANCEL with COMMIT in the cycle of the engine's last write, with flags from an earlier cancel)
     - the update finished and its last write made the staged bank whole, but the COMMIT was decided on the flags of the execute cycle and dropped
     - COMMIT again if the finished fit is wanted

CANCEL was added after RTL freeze of release 1.0
for the review finding "a capture that never ends", and extended to
updates and swaps in release 1.2. In release 1.1 a cancel was refused while
UPDATING, and a swap once armed could only be dropped by a core reset.
Release 1.3 adds the interlock below, which release 1.2 left to a firmware
rule.

Staged-bank interlock
---------------------

``u_csr`` keeps one stale flag for each word of the staged bank (3
``MEM_TAPS`` coefficients and the delays word, 4 flags at one tap).
STAGED_PARTIAL is the OR of the flags. Beside them, a written bit is set at
the edge of the engine's first staged write of an update and cleared at the
edge that ends a cycle in which the engine's ``done`` is high, ``upd_start``
is high or a cancel executes. The flags are set, all of them, at the edge
that ends a cancel's execute cycle x when the written bit is set in x or
``u_csr`` drives an engine write to the staged bank in x, and ``done`` is not
high in x. A cancel in the cycle of the engine's last write, with its
``done``, finds the update finished and sets nothing, and so does a cancel
in any later cycle, since ``done`` has cleared the written bit. A cancel
before the first write, at HOLD or with no update sets nothing either.

Each staged write clears the flag of its word at the edge at which it is
written, whether firmware or the engine writes it. A flag set and cleared at
the same edge ends set. STAGED_PARTIAL therefore clears at the edge at which
the last stale word is written. Firmware clears it by writing every
STAGED_COEF[i] (i < 3 ``MEM_TAPS``) and STAGED_DELAYS, in any order, each
with OKAY. An update that finishes with a valid result writes every word
and clears it too, while an invalid result writes nothing and leaves it set.
A core reset clears every flag, since it returns both banks to the
identity. An AXI reset leaves the flags as they are.

While STAGED_PARTIAL is set:

- a CONTROL write with COMMIT and without CANCEL is refused with SLVERR and
  does nothing at all, as every refused CONTROL write;
- in a CONTROL write with CANCEL and COMMIT the COMMIT bit alone is dropped,
  COMMIT_DROPPED is set and the response is OKAY (see CANCEL above and
  Dropped commits below);
- CAPTURE, UPDATE, staged-bank writes, FB_DELAY writes and reads are
  accepted as at any other time.

The engine's ``commit_set`` is not gated by the flags. It comes in the
cycle of the engine's last write, after the same update has written every
other word of the bank in the cycles before, so the last write clears the
last flag at the same edge at which the commit arms the swap. A valid
result therefore always arms its swap, and its bank holds one fit. No swap
can be pending while STAGED_PARTIAL is set, because the flags are set only
by a cancel, which disarms every pending swap, a firmware COMMIT is refused
or dropped while they are set, and the engine's commit clears them at its
own edge. In the cycle of the engine's last write, though, STATUS shows both
(see Where requests meet).

.. list-table::
   :header-rows: 1

   * - The interlock meets
     - Outcome
   * - CANCEL in the cycle of the engine's first staged write
     - the word is written and STAGED_PARTIAL reads 1 from the next cycle
   * - CANCEL in the cycle of the engine's last write, with ``done``
     - the update has finished. STAGED_PARTIAL is not set, and only the commit is dropped
   * - CANCEL one cycle after ``done`` of a valid update, with COMMIT_PENDING set
     - the swap is disarmed and STAGED_PARTIAL is not set, so a later COMMIT is accepted
   * - the last of the engine's writes of a valid update while STAGED_PARTIAL is set from an earlier cancel
     - the writes before it have cleared every other flag, and this one clears the last at the edge at which ``commit_set`` arms the swap. COMMIT_PENDING reads 1 from the cycle of this write and STAGED_PARTIAL 0 from the next
   * - CANCEL with COMMIT in the engine's write phase
     - the cancel sets STAGED_PARTIAL, and the COMMIT of the same write is dropped with OKAY and sets COMMIT_DROPPED
   * - CANCEL with COMMIT in the cycle of the engine's last write, with ``done``, while STAGED_PARTIAL is set from an earlier cancel
     - the last write clears the last flag at the cancel's edge, but the COMMIT is decided on the flags of the execute cycle, so it is dropped and COMMIT_DROPPED is set while STAGED_PARTIAL reads 0 afterwards. The engine's own commit is dropped by the cancel, so no swap is armed
   * - CANCEL while STAGED_PARTIAL is set
     - the flags stay as they are unless the cancel stops another update in its write phase, which sets them all again
   * - COMMIT while STAGED_PARTIAL is set
     - SLVERR. COMMIT_PENDING stays 0
   * - UPDATE while STAGED_PARTIAL is set
     - accepted. A valid result clears STAGED_PARTIAL and arms its swap, an invalid one leaves it set
   * - the last firmware write of a stale word
     - STAGED_PARTIAL reads 0 from the cycle after the write's pulse, and the next COMMIT is accepted
   * - the swap
     - cannot meet it, since no swap is pending while it is set
   * - a core reset
     - clears it at the first edge of the reset
   * - an AXI reset
     - none. The flags keep their value, and STATUS shows them after the reset

Dropped commits
---------------

Release 1.3.1 adds COMMIT_DROPPED (STATUS[15]) on the metal layers alone.
Before it, a COMMIT that the interlock dropped was answered with OKAY and
left COMMIT_PENDING at 0, so firmware that committed and then waited for
SWAPPED waited for ever unless it read STATUS after every COMMIT.

The bit is set at the edge that ends the execute cycle of a CONTROL write
with CANCEL and COMMIT whose COMMIT the interlock drops, that is, when
STAGED_PARTIAL is set in that cycle or the cancel of the same write sets
it. No other write sets it. A COMMIT without CANCEL while STAGED_PARTIAL is
set is refused with SLVERR and does nothing at all, as before, so the
response already tells firmware. A CANCEL with COMMIT while STAGED_PARTIAL
is clear arms the swap and leaves the bit alone.

COMMIT_DROPPED is sticky and cleared by writing 1 to STATUS[15], as the
other sticky bits. STATUS accepts bit 15 in a write from release 1.3.1 on
(fields 0x0000_FF1F), so a value read from STATUS can still be written back
to clear what it shows. A core reset clears the bit at its first edge, and
an AXI reset leaves it. The bit shares SWAPPED's interrupt enable,
IRQ_ENABLE[14] (see Interrupt).

The W1C of bit 15 has no request register of its own. ``u_csr`` reads bit
15 of the request from ``u_regs``'s write data register in the execute
cycle, which holds the write's data from its acceptance until its response,
also across an AXI reset that starts during the request.

.. list-table::
   :header-rows: 1

   * - COMMIT_DROPPED meets
     - Outcome
   * - a W1C of bit 15 in the cycle in which a drop sets it
     - cannot happen. Both come from core-side requests, and ``u_csr`` executes one request at a time. The bit's logic keeps it set, as for every sticky bit
   * - a W1C of bit 15 while the bit is clear, or of other bits while it is set
     - OKAY. The write clears only the bits that it names
   * - an event on another sticky bit in the cycle of a W1C of bit 15
     - the other bit is set and COMMIT_DROPPED is cleared
   * - a core reset high in the cancel's execute cycle
     - the reset wins at that edge, as for every sticky bit, so the bit reads 0 after it
   * - the end of a core reset
     - the bit is 0 from the reset's first edge on. A CONTROL write is refused while the core is in reset (SLVERR), so the first drop can come only from a write that executes after the reset has ended
   * - an AXI reset
     - the bit keeps its value. IRQ_ENABLE clears, so ``irq`` stays low until firmware enables it again. A cancel with COMMIT whose request reached ``u_csr`` may set the bit while its response is lost, so firmware reads STATUS after the reset
   * - a swap
     - cannot meet it. The write that sets the bit disarms every pending swap, and no swap can be armed while STAGED_PARTIAL is set

Revision
--------

REVISION tells firmware which release of the block it runs on. MAJOR and
MINOR give the release (1 and 7 here), and the ``MEM_TAPS`` field the
parameter's value. METAL counts changes made on the metal layers alone
after the base layers are committed, and is 0 in each new tape-out. Release
1.3.1, the first such change, read METAL 1 (0x0103_0101). Release 1.7 lays
every level out again, so ``titmouse_dpd`` reads 0x0107_0100, the two-tap
derivative 0x0107_0200 and the 1.152 GHz grade ``titmouse_dpd_fast``
0x0107_0100 as well, and firmware tells release 1.7's corrected update
engine from earlier releases by MINOR.

Each METAL bit is a flop on ``axi_clk`` without reset whose D input is driven by
its own tie-low cell, placed beside a spare tie-high cell, so that a
metal-only change can move that bit's D wire from one to the other (see the
specification, section Spare cells). The flops load their value at every
``axi_clk`` edge, in reset too, so REVISION reads its value from the second
edge after power-up on. Firmware that must tell release 1.2 from later
releases reads REVISION: release 1.2 and earlier
answer SLVERR and 0 at this address. ID keeps its value.

After each update the engine steps FB_DELAY by -1, 0 or +1 in units of 1/64,
carrying from MU into D and borrowing from D into MU. A step below 0 or above
1023 + 63/64 leaves the value at that end and sets DELAY_SATURATED.

AXI4-Lite behaviour
-------------------

The slave holds one write and one read at a time. ``s_axi_awready`` and
``s_axi_wready`` are high while no write is held, fall after their own
handshake, and rise again in the cycle after the write response's handshake.
The address and the data may come in either order and at any distance.
``s_axi_arready`` behaves in the same way for reads. Every ready output is
its register ANDed with the inverted synchronized AXI reset, so none is high
in reset.

A write is pending once both of its handshakes are done, and a read once its
address handshake is done. One access executes at a time. When a write and
a read are both pending in the same cycle, the write executes first and the
read after it, so a read of the address just written returns the new value.
A response stays on the port, unchanged, until its ready is high.

The latencies below count ``axi_clk`` cycles from the edge that completes the
last handshake of the request to the edge after which ``s_axi_bvalid`` or
``s_axi_rvalid`` is high, with nothing else in progress.

.. list-table::
   :header-rows: 1

   * - Access
     - Latency
   * - axi-side register, an error that ``u_regs`` decides (address, strobe, read-only register, data bits, RLS range), a core-side access during core reset
     - 1
   * - core-side register, accepted or refused by the core state, and a refused CAPTURE_DATA read
     - 3
   * - CAPTURE_DATA read that is accepted
     - 4

A read that waits behind a write is picked at the ``axi_clk`` edge after the
write's ``s_axi_bvalid`` rises, and its latency counts from there less one
cycle.

Error responses
~~~~~~~~~~~~~~~

Every SLVERR response has no effect, and an SLVERR read returns 0. The
first rule that applies gives the response.

.. list-table::
   :header-rows: 1

   * - Condition
     - Response
   * - address bits [1:0] not 0
     - SLVERR
   * - unmapped address
     - SLVERR
   * - write with ``s_axi_wstrb`` other than 4'hF
     - SLVERR
   * - write to an RO register (ID, REVISION, UPDATE_CYCLES, CAPTURE_DATA, ACTIVE_DELAYS, ACTIVE_COEF)
     - SLVERR
   * - write that sets a data bit outside the register's fields (a delay field of a tap that does not exist included)
     - SLVERR
   * - RLS_CONFIG write with K outside 8 to 15 or P0_EXP outside 0 to 9
     - SLVERR
   * - STATUS read while the core domain is in reset
     - OKAY, data 0x0000_0008
   * - any other core-side access while the core domain is in reset
     - SLVERR
   * - a core-side access refused by the core state (next table)
     - SLVERR
   * - anything else
     - OKAY

The core state decides these refusals in the cycle in which the access
executes in the core domain:

.. list-table::
   :header-rows: 1

   * - Access
     - Refused while
   * - CONTROL write with CAPTURE, without CANCEL
     - CAPTURING or UPDATING
   * - CONTROL write with COMMIT, without CANCEL
     - UPDATING, COMMIT_PENDING or STAGED_PARTIAL
   * - CONTROL write with CANCEL
     - never (outside core reset)
   * - FB_DELAY write
     - CAPTURING or UPDATING
   * - CAPTURE_DATA read
     - CAPTURING or UPDATING
   * - STAGED_COEF write
     - UPDATING or COMMIT_PENDING
   * - STAGED_DELAYS write
     - UPDATING or COMMIT_PENDING, or two of the existing delays are equal

A refused CONTROL write does nothing at all, even for a bit that alone would
have been accepted. At ``MEM_TAPS`` = 1 no delays can be equal. Reads of
every other core-side register, including the staged and active banks, are
never refused outside core reset.

Core-side accesses
------------------

``u_regs`` raises ``creq`` with ``creq_we``, ``creq_addr[11:2]`` and
``creq_wdata`` at the ``axi_clk`` edge at which it picks the request, the
first edge after the request's last handshake when nothing else is in
progress. ``u_csr`` takes the
request at the next ``core_clk`` edge, executes it in the following cycle and
raises ``cack`` with ``cack_err`` and ``cack_rdata``. ``u_regs`` drops
``creq`` at the first ``axi_clk`` edge at which it sees ``cack``, and
``u_csr`` drops ``cack`` one ``core_clk`` cycle after ``creq`` has fallen. A
new request is raised only while ``cack`` is low, and ``u_csr`` takes a
request only in a cycle in which it is idle and ``cack`` is low, so each
request executes exactly once. Successive core-side accesses execute at least
six ``core_clk`` cycles apart.

A core-side write takes effect at the ``axi_clk`` edge two cycles after its
last handshake, one cycle before ``s_axi_bvalid`` rises. The outputs of
``u_csr`` that the write drives (``fb_delay_d``, ``fb_delay_mu``,
``fw_rd_stream``, ``fw_rd_word``, the sticky bits, and the pulses
``cap_start``, ``bank_we`` and ``commit_set``) change at that edge, and each
pulse is high for the one ``core_clk`` cycle that follows, that is, four
``core_clk`` cycles after the edge of the last handshake. The one exception is
``cap_cancel``, which is high in the execute cycle itself (the ``core_clk``
cycle that ends at that edge), so that the capture unit, the engine's start
and the swap act on a cancel at the same edge and in the same state that a
STATUS read would see. An engine write that ``u_csr`` drives to the staged
bank in that cycle is performed, and one that the engine hands to ``u_csr``
in that cycle is dropped. The engine itself stops one cycle later, from
``upd_cancel`` (``cap_cancel`` registered), so that the cancel does not
reach deep into its sequencer, and ``u_csr`` drops whatever the engine
delivers in that cycle: a staged write, its commit, ``done`` and the delay
step. A core-side read
returns the state at that same edge, and a CAPTURE_DATA read performs one
capture-port read (``fw_rd_en`` for one cycle) and returns the word's lane
from cycle t + 2 of that read. The errors in the first six rows of the
table above are decided in ``u_regs``, so those accesses never reach the core
domain.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write and a read pending in the same cycle
     - the write executes first
   * - a staged-bank write from firmware against the engine's writes, its final write and the commit
     - the firmware write is refused. UPDATING covers every cycle of the engine's writes, and COMMIT_PENDING covers the cycles from its ``commit_set`` up to the swap, so no firmware write lands between the engine's final write and the swap
   * - a firmware COMMIT while an update runs, while a commit is pending, or while STAGED_PARTIAL is set
     - refused
   * - a capture or update started while a commit is pending
     - accepted. The engine holds its result until the pending swap has happened (see the update engine's section)
   * - CAPTURE_DATA reads during a capture or an update
     - refused, with no read of the capture memories
   * - CAPTURE_DATA reads at any other time
     - each performs one read of the addressed word, through the capture path's clock gate, which the request opens
   * - FB_DELAY write while capturing or updating
     - refused. The engine steps the delay only while UPDATING, so a firmware write and a step never meet
   * - a CAPTURE, FB_DELAY write or CAPTURE_DATA read that meets the end of a capture with UPDATE
     - refused, because UPDATING is set from the cycle of the capture's ``cap_done``
   * - K or P0_EXP out of range, or equal tap delays
     - refused, the register keeps its value
   * - delay fields of taps that do not exist
     - read as 0, and a write that sets one is refused
   * - a sticky event in the cycle of a W1C clear of the same bit
     - the bit stays set
   * - a STATUS write with bit 15 set (release 1.3.1)
     - accepted, and clears COMMIT_DROPPED. An IRQ_ENABLE write with bit 15 set is refused, since IRQ_ENABLE has no bit 15
   * - reads of the staged bank during an update
     - accepted, and return the entry as it stands in the cycle of the read
   * - a CONFIG, CFR_LEVEL or RLS_CONFIG write while the core runs
     - accepted at once. The mapper samples MOD16 with a packet's first byte, the CFR applies a new level from its next sample, and the engine takes K and P0_EXP when an update starts
   * - any core-side access during a core reset
     - refused, except a STATUS read, which returns 0x0000_0008
   * - an access in flight when a reset starts
     - see Resets

A cancel is decided in its execute cycle x, from the state that a STATUS
read executing in the same cycle would return, and acts at the edge that
ends x. The table gives the outcome with each event that it can meet in
cycle x. A capture's last sample, or the gap that aborts it, comes one cycle
before its ``cap_done`` or ``cap_abort``. ``upd_start`` is high in the
cycle after the ``cap_done`` of a capture with UPDATE. The engine's result
reaches the staged bank as N + 1 single-word writes on consecutive edges (N = 3
``MEM_TAPS`` coefficients, then the delays word), each in a cycle in which
``u_csr`` drives ``bank_we``. The engine's ``done`` and its ``commit_set``
are high in the cycle of the last of these writes, and COMMIT_PENDING reads
1 from that cycle (``commit_set``, then the bank's flag).

.. list-table::
   :header-rows: 1

   * - A cancel in the same cycle as
     - Outcome
   * - a capture's last sample or a gap in one of its windows
     - the capture ends with neither pulse, and the word that this sample would complete is not written
   * - ``cap_done`` of a capture without UPDATE, or ``cap_abort``
     - the capture has already ended, with CAPTURE_DONE or CAPTURE_ABORTED. The cancel does nothing more
   * - ``cap_done`` of a capture with UPDATE
     - CAPTURE_DONE is set, and the update never starts
   * - the engine's start (``upd_start``), or any cycle of the update before its first staged write
     - the update stops, and the staged bank is unchanged
   * - the engine's write of word k (k = 0 to N - 1)
     - words 0 to k hold the new fit and the others keep their old values, and STAGED_PARTIAL is set. No ``done``, no step, no commit
   * - the engine's last write, with its ``done`` and ``commit_set``
     - the update has finished: every word is written, UPDATE_DONE is set, UPDATE_CYCLES is new and FB_DELAY is stepped (DELAY_SATURATED if the step saturates). Only its commit is dropped, so COMMIT_PENDING reads 0 from the next cycle
   * - ``done`` of an invalid result
     - an invalid result writes nothing and arms nothing. UPDATE_DONE, UPDATE_INVALID, UPDATE_CYCLES and the delay step stand. A cancel one cycle earlier leaves all of them as they were
   * - a result that waits for a pending swap (HOLD)
     - the update stops before its first write and the pending swap is disarmed, so neither bank changes
   * - a pending swap, also in the cycle in which the predistorter is idle and the swap would happen
     - the swap is disarmed and does not happen. The active bank stays and SWAPPED is not set
   * - CAPTURE, with or without UPDATE, in the same write
     - everything above, then a new capture starts with ``cap_start`` in the next cycle
   * - COMMIT in the same write
     - everything above, then a swap of the staged bank as it stands is armed, unless STAGED_PARTIAL is set in x or the cancel sets it, in which case the COMMIT is dropped and COMMIT_DROPPED is set. An armed swap reads COMMIT_PENDING 1 from the next cycle (``commit_set``, then the bank's flag), and the swap takes the first cycle in which the predistorter is idle, which may lie in the gap that is running
   * - a core reset
     - a cancel whose answer ``u_regs`` has seen before it sees the core reset is answered with OKAY, and the reset then drops everything that the write started (its ``cap_start``, ``commit_set`` and ``upd_cancel`` included). Any other is answered with SLVERR, also one that executed. Either way the reset ends capture, update and swap and returns both banks to the identity (see Resets)
   * - an AXI reset
     - as any core-side write (see Resets). A cancel whose request reached ``u_csr`` takes effect and its response is lost, so firmware reads STATUS after the reset to learn what still runs

``u_regs`` executes one access at a time, reads and writes alike, so the
next core-side access executes six ``core_clk`` cycles after the cancel at
the earliest. After a write with CANCEL alone it finds the core idle: an
FB_DELAY write, a staged-bank write, a CAPTURE_DATA read and a CAPTURE are
all accepted. After CANCEL with CAPTURE the core is capturing, and after
CANCEL with COMMIT a commit is pending, with the refusals that go with
those states, unless STAGED_PARTIAL was set in the cancel's execute cycle
or set by the cancel, in which case the COMMIT was dropped, COMMIT_DROPPED
is set and no commit is pending.

The register file's unit testbench moves a cancel across the end of a capture
with UPDATE, from two cycles before ``cap_done`` to one cycle after it, and
across the engine's staged writes. The top-level cases ``cancel`` and
``interlock`` meet the rows of this table and of the interlock's at the cycles
that the verification plan lists, which also names the meetings that they
leave out.

Interrupt
---------

``irq`` is the OR of the sticky STATUS bits that IRQ_ENABLE enables,
registered on ``axi_clk``. COMMIT_DROPPED is enabled by IRQ_ENABLE[14],
SWAPPED's enable, since firmware that waits for SWAPPED by interrupt is the
one that must learn of a dropped commit, and the metal-only change has no
spare register to give it an enable of its own. IRQ_ENABLE[15] stays
reserved. Firmware that sets IRQ_ENABLE[14] must therefore clear STATUS[15]
with STATUS[14] in its handler, by writing back the value that it read or a
mask that holds 0x8000. A W1C of 0x7F00 or 0x4000 leaves ``irq`` high while
COMMIT_DROPPED is set, and so does a COMMIT_DROPPED left over from an
earlier drop when IRQ_ENABLE[14] is set. This is the one change that
firmware written for release 1.3 can see. It rises at the first ``axi_clk`` edge after the
``core_clk`` edge that sets the sticky bit. A W1C write that
clears the last enabled bit has ``irq`` low by the cycle in which its
``s_axi_bvalid`` is high, and a change of IRQ_ENABLE reaches ``irq`` one
cycle after its ``s_axi_bvalid``. A core reset clears the sticky bits and an
AXI reset clears IRQ_ENABLE, so either one takes ``irq`` low.

Resets
------

Each domain is in reset while its synchronized reset is high at its clock
edges. The two resets are independent, and either may come alone at any
time.

.. list-table::
   :header-rows: 1

   * - 
     - Core reset alone
     - AXI reset alone
   * - registers
     - every core-side register returns to its reset value (STATUS, FB_DELAY, UPDATE_CYCLES, CAPTURE_ADDR) and both banks to the identity. The axi-side registers keep their values
     - ID, CONFIG, CFR_LEVEL, RLS_CONFIG and IRQ_ENABLE return to reset, and the ``cfg_*`` outputs follow at once. The core-side registers keep their values
   * - core units
     - a capture, an update and a pending commit are dropped. The chain flushes after the reset, with ``sym_ready`` low (see the specification, section Post-reset flush)
     - keep running with the reset configuration
   * - AXI port
     - keeps working. Core-side accesses get SLVERR while the reset lasts (STATUS reads return 0x0000_0008)
     - every ready output is low. An access in progress is dropped without a response
   * - ``irq``
     - low, because the sticky bits are cleared
     - low, because IRQ_ENABLE is cleared

An access in flight when a reset starts ends as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - In flight
     - Outcome
   * - core
     - a core-side access that ``u_regs`` has not yet seen answered when it sees the core reset (an answer seen at the same edge as the core reset counts as not seen)
     - SLVERR (a STATUS read returns OKAY and 0x0000_0008). ``creq`` is dropped at once
   * - core
     - a core-side access answered before ``u_regs`` sees the core reset
     - its own response, and then the reset returns the register to its reset value
   * - core
     - a core-side access that executes after the reset has ended
     - a normal access on the reset values
   * - AXI
     - a core-side write whose request reached ``u_csr`` before the AXI reset, that is, whose ``creq`` was raised at an ``axi_clk`` edge with the AXI domain out of reset
     - takes effect in the core domain, and its response is lost with the reset. With nothing else in progress, this is the case when the AXI domain is out of reset at the ``axi_clk`` edge after the write's last handshake
   * - AXI
     - any other write, and every read
     - no effect

No port accepts a transfer in a cycle in which the logic behind it takes
reset. In the first ``axi_clk`` cycle after the AXI reset ends every ready
output is high, and an access presented then completes normally, reaching
the core domain as well. In the first cycle after the core reset ends the
core domain takes requests again, and a core-side access that ``u_regs``
decides at the first ``axi_clk`` edge at which the core reset is low
completes normally.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` must be low for at least 16 ``core_clk`` cycles and
``axi_rst_n`` for at least 8 ``axi_clk`` cycles. A synchronized reset is
high for as many cycles as its pin was low at a rising edge, so the counts
below are rising edges with the pin low. The needs behind these figures are
as follows.

.. list-table::
   :header-rows: 1

   * - Need
     - Core reset
     - AXI reset
   * - the synchronous resets take effect, behind clock gates too, since the reset opens every gate before the next edge
     - 1 cycle
     - 1 cycle
   * - ``u_regs``, which samples the core reset only at ``axi_clk`` edges, sees it at least once
     - 2 cycles
     -
   * - ``creq`` has fallen before ``u_csr`` leaves reset, so that no request executes twice
     - 2 cycles (``creq`` falls at the first ``axi_clk`` edge that sees the reset)
     -
   * - a core-side access that ``u_csr`` took before the AXI reset has raised ``cack`` before ``u_regs`` can pick a new request, so that the old answer cannot be taken for the new one
     -
     - 1 cycle (the longest access, a CAPTURE_DATA read, answers within 4 ``core_clk`` cycles of being taken, and a new request is picked two edges after the reset at the earliest)

The register file therefore needs 2 ``core_clk`` cycles and one ``axi_clk``
cycle. The block's minimums of 16 and 8 cycles leave room for the units'
own needs, which their sections give, and for a pin edge that falls close to
a clock edge. The unit testbench sweeps each reset over every cycle of a
core-side access at the minimum length and at the register file's own need,
at each ``MEM_TAPS`` from 1 to 3.

The register-level model (``model/registers.py``) gives the response and the
effect of each access from the core state, the delay step with its
saturation, the reset values, and the latencies above as named constants.
