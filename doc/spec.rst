Titmouse-DPD specification
==========================

Titmouse-DPD is the HDT transmit chain of the Bluetooth combo chip, with
closed-loop digital predistortion, hardened as one flat ASAP7 block named
``titmouse_dpd``. Symbols enter on the west edge as bytes, are mapped to
Gray-coded QPSK or 16-QAM, shaped by a root-raised-cosine filter,
interpolated to 1.024 GS/s, clipped, predistorted and sent to the RF-DAC on
the east edge at one complex sample per core clock. The observation
receiver's samples come back on the east edge, are aligned to the transmitted
samples and captured into four SRAMs, and an update engine fits new
predistorter coefficients from each capture. Firmware controls the block
over AXI4-Lite.

This document is the plan that the RTL, the reference model and the
testbench are written from. The ports and registers are specified in
:doc:`interface`, and each unit's arithmetic in the unit sections below.

.. contents::
   :local:
   :depth: 1

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 976.5625 ps (1.024 GHz, 32 times the 32 MHz reference)
     - every unit except the register file
   * - ``axi_clk``
     - 1953.125 ps (512 MHz)
     - AXI4-Lite port and register file (``u_regs``)

``axi_clk`` is ``core_clk`` divided by two in the chip's clock controller,
so the rising edges of ``axi_clk`` coincide with every second rising edge of
``core_clk``. The two are timed together as synchronous clocks. There is no
synchronizer between them, and every path between the domains is timed in
one ``core_clk`` period.

Each reset pin enters a two-flop synchronizer (``reset_sync``) clocked by its
own domain. The synchronizer asserts and releases on that clock, so a domain
is in reset exactly when its synchronized reset is high at a clock edge.
Every register with a reset uses it synchronously. Datapath registers carry
no reset, and a tag bit qualifies every sample.

Sample streams
--------------

Units pass samples as strobed streams. A stream has three signals:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``*_stb``
     - 1
     - a sample slot: high for one cycle per sample, at the stage's rate
   * - ``*_data``
     - 24
     - {Q[11:0], I[11:0]}, 12-bit two's complement, value = code / 2048
   * - ``*_tag``
     - 1
     - the sample belongs to a packet (data or tail symbols)

The strobes run at every stage's rate at all times after reset, whether or
not a packet is in flight. Idle slots carry zeros with the tag low. A stage
at rate R has 1024/R clocks per output sample:

.. list-table::
   :header-rows: 1

   * - Stage
     - Output rate
     - Clocks per output
   * - ``u_map``
     - 4 MS/s (symbols)
     - 256
   * - ``u_rrc``
     - 16 MS/s
     - 64
   * - ``u_hb1``
     - 32 MS/s
     - 32
   * - ``u_hb2``
     - 64 MS/s
     - 16
   * - ``u_hb3``
     - 128 MS/s
     - 8
   * - ``u_cfr``
     - 128 MS/s
     - 8
   * - ``u_hb4``
     - 256 MS/s
     - 4
   * - ``u_hb5``
     - 512 MS/s
     - 2
   * - ``u_hb6``, ``u_pd``
     - 1024 MS/s
     - 1

A filter passes the tag along at its group delay, so an output sample's tag is
the tag of the input sample that sits at the filter's center tap. Every
requantization rounds half up (add half an LSB, then shift right
arithmetically) and saturates to the target width.

Packets and the symbol phase
----------------------------

The mapper keeps a free-running symbol phase counter of 256 cycles, reset to
zero. A packet starts when the first byte is accepted, and ``sym_ready`` is
raised for a packet's first byte only in the cycle in which the phase
counter is zero and the mapper is idle. The delay from that handshake to the
first ``rf_tx_valid`` is therefore a fixed number of cycles,
``TX_LATENCY``, given in the section Chain timing. Within a packet a byte
holds four QPSK or two 16-QAM symbols, first in the least significant bits,
and the next byte is accepted while the current one is being sent. After the
byte with ``sym_last`` the mapper sends ``TAIL_SYMBOLS`` = 4 zero symbols
with the tag high, so that the filter tails belong to the packet, and then
``GAP_SYMBOLS`` = 4 zero symbols with the tag low before it can accept the
next first byte. If the next byte of a packet is not present when its first
symbol is due, the mapper sends zero symbols with the tag high until it
comes, and sets the sticky status bit ``UNDERRUN``.

Post-reset flush
----------------

Because the filter histories carry no reset, the chain is flushed after the
core reset ends. The mapper holds ``sym_ready`` low for ``FLUSH_SYMBOLS`` = 16
symbol periods (4,096 cycles) and sends zero symbols with the tag low. This is
longer than the chain's total filter span (the RRC's eight symbols plus the
halfband, noise-filter and basis-line histories, less than 3,000 cycles), so
every history holds zeros when the first packet arrives, and the first packet
starts from the model's zero state.

Predistorter coefficients
-------------------------

Coefficients are 14-bit two's complement with 12 fraction bits (1.0 is
4096, the range is -2 to just under 2). A complex coefficient is packed as
{Q[13:0], I[13:0]} in bits [29:16] and [13:0] of a 32-bit word. The
coefficient of order k (1, 3, 5) and tap m (0 .. ``MEM_TAPS``-1) has index
i = 3m + (k-1)/2. The staged and active banks each hold the ``3*MEM_TAPS``
coefficients and the ``MEM_TAPS`` tap delays (4 bits each). After a core
reset both banks hold the identity: c(1,0) = 1.0, every other coefficient 0,
and tap delays d_m = m.

The memory-tap count is the top-level parameter ``MEM_TAPS`` (1 to 3). It sets
the taps, coefficients, products and RLS unknowns together. Two were planned,
and the block is built with one (section Size and the memory-tap count). The
derivative ``titmouse_dpd_taps2`` is built with two (section Two-tap derivative).

Unit interfaces
---------------

Every unit in the ``core_clk`` domain takes ``clk`` and ``rst`` (the
synchronized core reset, active high). Bank and register interfaces between
units are listed here, and the arithmetic inside each unit is specified in its
own section.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Input stream
     - Output stream
   * - ``u_map``
     - ``symbol_mapper``
     - ``sym_*`` port
     - ``map_*`` (symbols, 256 cycles)
   * - ``u_rrc``
     - ``rrc_interp``
     - ``map_*``
     - ``rrc_*``
   * - ``u_hb1`` .. ``u_hb4``
     - ``halfband_serial``
     - previous stage
     - ``hb1_*`` .. ``hb4_*``
   * - ``u_cfr``
     - ``cfr``
     - ``hb3_*``
     - ``cfr_*``
   * - ``u_hb5``, ``u_hb6``
     - ``halfband_parallel``
     - ``hb4_*``, ``hb5_*``
     - ``hb5_*``, ``hb6_*``
   * - ``u_pd``
     - ``predistorter``
     - ``hb6_*``
     - ``rf_tx_*`` port and ``pd_*`` to capture
   * - ``u_fb``
     - ``fb_align``
     - ``rf_rx_*`` port
     - ``fb_*`` (16-bit I and Q)
   * - ``u_cap``
     - ``capture``
     - ``pd_*`` and ``fb_*``
     - four SRAM ports
   * - ``u_upd``
     - ``update_engine``
     - reads through ``u_cap``
     - staged-bank writes into ``u_pd``
   * - ``u_csr``
     - ``core_csr``
     - requests from ``u_regs``
     - core-side registers and status
   * - ``u_regs``
     - ``axi_regs``
     - AXI4-Lite port
     - configuration, requests to ``u_csr``, ``irq``

Staged-bank write port of ``u_pd`` (from ``u_csr`` and ``u_upd``, which never
write in the same cycle, see :doc:`interface`):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bank_we``
     - 1
     - write one staged entry
   * - ``bank_addr``
     - 4
     - 0 .. 3*MEM_TAPS-1 a coefficient, 15 the tap delays
   * - ``bank_wdata``
     - 32
     - coefficient {Q, I} in [29:16], [13:0]; delays d0, d1, d2 in [3:0], [11:8], [19:16]
   * - ``commit_set``
     - 1
     - arm the swap
   * - ``commit_pending``
     - 1 (out)
     - the swap is armed and has not happened yet
   * - ``swap_done``
     - 1 (out)
     - one-cycle pulse at the swap
   * - ``bank_raddr``, ``bank_sel``
     - 4, 1
     - read address, 0 staged or 1 active
   * - ``bank_rdata``
     - 32 (out)
     - the addressed entry, combinational

Capture read port (to ``u_upd`` and ``u_csr``): a request in cycle t with
``rd_en``, ``rd_stream`` (0 transmit, 1 feedback) and ``rd_word[8:0]`` returns
the 128-bit word in ``rd_data`` in cycle t + 2.

Timing budgets
--------------

Every port budget counts from the mean clock arrival at the registers, and
the setup uncertainty is 30 ps on every clock. What is left inside the block
for each interface is as follows.

.. list-table::
   :header-rows: 1

   * - Interface
     - Period
     - Outside
     - Inside, less uncertainty
   * - ``rf_tx_*`` out, ``rf_rx_*`` in
     - 976.6 ps
     - 635 ps
     - 311.6 ps
   * - ``sym_*``
     - 976.6 ps
     - 440 ps
     - 506.6 ps
   * - ``s_axi_*``, ``irq``
     - 1953.1 ps
     - 975 ps
     - 948.1 ps

The east edge leaves about a third of a cycle, so the predistorter's output
register and the feedback input register must sit within 20 um of their pins,
with nothing but a port buffer between them. The rest of the chain is
registered at every unit boundary, so every other path is register to
register inside one unit.

Paths between ``core_clk`` and ``axi_clk`` are timed in one ``core_clk``
period. The constraints add 20 ps of pin-to-pin clock skew between the two
clock pins to the setup and hold uncertainty of those paths, and the
integration notes require the chip to hold that skew.

Chain timing
------------

Every unit runs at a fixed cadence, so the delay from the handshake of a
packet's first byte to its first ``rf_tx_valid`` is a constant,
``TX_LATENCY`` = 1,434 cycles (1.400 us). The modem times the PA ramp against
it. The predistorter's share, from the HB6 output register to the
``rf_tx_data`` register, is 13 cycles against the bound of 15.

.. list-table::
   :header-rows: 1

   * - Unit
     - Latency, input strobe to first output strobe (cycles)
   * - ``u_map`` (handshake at phase 0 to its symbol strobe)
     - 2
   * - ``u_rrc``
     - 29
   * - ``u_hb1``, ``u_hb2``, ``u_hb3``, ``u_hb4``
     - 19, 9, 9, 9
   * - ``u_cfr``
     - 22
   * - ``u_hb5``, ``u_hb6``
     - 5, 4
   * - ``u_pd``
     - 13
   * - ``u_fb`` (at mu = 0)
     - 9

Most of ``TX_LATENCY`` is group delay: the tag of each filter output follows
the sample at its center tap, so the RRC's four-symbol half span (1,024
cycles) dominates.

Size and the memory-tap count
-----------------------------

The plan estimated about 55,000 synthesized cells at ``MEM_TAPS`` = 2, and
the customer's 52,000 counts placed cells. The first full-size synthesis at
two taps gave 81,983 cells and its placement 86,601 (runs, first full-size
placement), mainly because the update engine's complex MAC lanes and the
predistorter's product trees are larger than estimated.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells (two taps)
     - Synthesized alone, two taps
     - Synthesized alone, one tap
   * - predistorter
     - 22,000
     - 27,749
     - 17,194
   * - update engine
     - 14,000
     - 35,407
     - 29,535
   * - front end (mapper to HB6, CFR)
     - 12,000
     - 9,350
     - 9,350
   * - feedback and capture
     - 4,500
     - 5,080
     - 5,080
   * - register file, resets, clock gates
     - 3,000
     - about 2,500
     - about 2,500

One tap brings the placed count nearest 52,000 while the update takes 20,513
cycles, well inside 45,000, so ``MEM_TAPS`` is 1. Release 1.1 takes back the
update engine's area at one tap with one MAC lane in place of two and a
reciprocal on one time-shared multiplier (update engine section, Size and
timing): the engine has 18,860 synthesized cells instead of 32,078, the
block 54,428 instead of 67,893, and an update takes 24,609 cycles, 55% of
the bound. The same release removed 336 registers that only repeated
another register or a constant (section RTL freeze). The block is still larger
than the customer's estimate, and the planned size is corrected here rather
than padded or cut: the placed count at one tap is given in the README with
the run that measured it. With one tap the predistorter is a memoryless
polynomial of orders 1, 3 and 5 at a programmable delay, and the rules that
concern two or more taps (equal tap delays) are inactive.

RTL freeze
----------

The RTL of release 1.3 is frozen at commit 417777e, and later releases change it
only through patches: release 1.3.1's ``eco/rtl.patch`` (section Metal-only change of release 1.3.1) and
release 1.7's ``release/rtl.patch``, which corrects the P update (update engine section, Fit) and sets
REVISION to release 1.7 with METAL 0. Each needs a reason from a report, a review or a failing test. At freeze, 46% starting
utilization over the synthesized netlist with its spare cells (54,456 cells
and 418 spare cells, 8,024.8 um2 of cells of which 45.2 um2 are spares,
5,624.0 um2 of SRAMs and about 175 um2 of taps), at release 1.1's aspect
ratio and grid, gave the outline below, which is committed in the flow's
settings. It is one step of the grid wider than release 1.1's, so the
die-area goal of the sign-off limits, which is release 1.1's outline, is
listed as open with this figure.

.. list-table::
   :header-rows: 1

   * - Outline
     - Release 1.3
     - Release 1.1 and 1.2
     - Release 1.0
   * - die
     - 189.864 by 166.320 um (31,578 um2)
     - 189.216 by 166.320 um (31,470 um2)
     - 200.448 by 177.120 um (35,503 um2)
   * - core
     - 185.544 by 162.000 um, 2.16 um inside the die (30,058 um2)
     - 184.896 by 162.000 um (29,953 um2)
     - 196.128 by 172.800 um (33,891 um2)

Release 1.1's RTL was frozen at commit 250a557 with 54,428 synthesized cells.

Release 1.0's RTL was frozen at commit 0920232 with the outline in the
right-hand column, which is also the die-area goal of the sign-off limits
until release 1.1 has landed. The review of its first signed-off commit
(design review, section Review after the first sign-off) gave the reasons
for the changes after that freeze, and the area recovery gave the last.

.. list-table::
   :header-rows: 1

   * - Change
     - Units
     - Reason
   * - delay detector in place of the early-late correlator
     - ``u_upd``
     - R3-1, delay steering with a loop phase or compression
   * - CONTROL[3] CANCEL
     - ``u_regs``, ``u_csr``, ``u_cap``
     - R3-4, a capture that never ends
   * - register bits that nothing read removed
     - ``u_cfr``, ``u_rrc``, ``u_pd``, ``u_upd``, ``u_regs``, ``u_csr``
     - R3-3, dead register bits
   * - one MAC lane at one tap, the reciprocal on one multiplier (release
       1.1)
     - ``u_upd``
     - the engine's size (update engine section, Size and timing), reviewed
       before the RTL (design review, Review of the one-lane update engine)
   * - registers that repeat another register or a constant removed
       (release 1.1, 336 flops)
     - ``u_upd``, ``u_pd``, ``u_fb``, ``u_cfr``, ``u_hb5``, ``u_rrc``
     - a report of the synthesized netlist (flops with the same data input
       and clock), now ``make check-registers``
   * - CANCEL ends an update and disarms a pending swap (release 1.2,
       functional ECO on the release 1.1 layout)
     - ``u_csr``, ``u_upd``, ``u_pd``
     - L-1 of the review of the one-lane engine, firmware has to drop a fit
   * - release 1.2's patch taken into the RTL, staged-bank interlock
       (STAGED_PARTIAL), REVISION register, spare cells (release 1.3)
     - ``u_csr``, ``u_regs``, ``u_upd``, ``u_pd``, layout
     - C-1 and C-6 of the review of the cancel, and fixes on the metal
       layers alone after tape-out
   * - COMMIT_DROPPED and REVISION METAL 1 (release 1.3.1, metal-only
       change on release 1.3's layout, ``eco/rtl.patch``)
     - ``u_csr``, ``u_regs``
     - firmware that waits for SWAPPED after a dropped COMMIT waits for ever
   * - the P update divides X = P_ij 2^15 - k_i conj(pi_j) by lambda, and
       REVISION 1.7 with METAL 0 (release 1.7, new layouts,
       ``release/rtl.patch``)
     - ``u_upd`` (``upd_cmac``), ``u_regs``
     - the staged coefficients differed from the specified recursion by an
       LSB in about a quarter of updates

Floorplan
---------

The outline is a rectangle at 46% starting utilization (standard cells, taps
and macros over the core area, from the synthesized netlist at RTL freeze),
with a width about 1.15 times its height. The flow computes it from the
netlist, and it is fixed at RTL freeze. The floorplan scripts place every
macro, region and pin relative to the core, so the smaller outline of
release 1.1 keeps the plan below with every distance scaled, and the SRAM
row, which does not scale, takes a larger share of the core's height (86 of
162 um).

The four SRAMs (16.72 by 84 um) stand along the north edge, flush with the
core edge, in two pairs. The macro's pins are all on its left edge, so the
left SRAM of each pair is mirrored (MY) and the pins of the pair face a 20 um
channel between them. The channel, less the 2 um halos, leaves 16 um rows
that get taps and hold the word registers, address logic and hold buffers of
the pair. The feedback pair (``u_ram_fb0``, ``u_ram_fb1``) sits at the
north-east corner and the transmit pair (``u_ram_tx0``, ``u_ram_tx1``) a
quarter of the core width from the west edge. The register file takes the
north-west corner.

The datapath runs west to east below the SRAMs. The symbol and AXI pins are
on the west edge, next to the mapper and the register file. The predistorter
is centered between the front end and the east edge, with its last adder
stage, rounding and output registers within 20 um of the ``rf_tx_`` pins in
the upper half of the east edge. The ``rf_rx_`` pins, the feedback input
registers and the Farrow filter sit in the lower half of the east edge. The
clock, reset and scan pins are near the middle of the south edge.

The predistorter is held by a placement region to the eastern half of the
datapath band, from 15% of the core height up to the SRAM row, which is where
the power grid has its denser straps. The placer keeps other cells out of the
region, so it is released before the clock tree is built, and clock and
repair buffers can then go among the predistorter's registers. The gap
between the two SRAM pairs carries a soft placement blockage. With the
predistorter below it, cells placed there reach the rest of their unit only
under the corner of the transmit pair, and global routing overflowed at that
corner. The update engine therefore lies west of the predistorter and around
the transmit pair.

Power grid
----------

Signals route on M1 to M7, and power on M8 and M9. The grid has the kit's M1
and M2 rails, straps on M5 and M6, and a mesh on M8 and M9 that carries the
block's supply pins on M9. The predistorter and the SRAM row have about twice
the block's average power density, so they get M7 straps and a tighter M5 and
M6 pitch. The SRAMs' M4 supply pins are joined by a macro grid on M5.

The static drop must stay within 3% of the supply on each rail at the typical
corner, with the workload's activity and 2 mW added for each SRAM. The
analysis feeds each rail only at its bumps, on a 50 um pitch for each rail,
each bump a 16 um pad whose footprint gives the feed points on the M9 straps
beneath it.

Clock tree
----------

The ``core_clk`` tree is rooted at its south pin and built with clock wires
modelled on M5. The SRAM clock pins hang on the register tree, behind their
wrappers' clock gates, rather than on a separate macro tree. The targets at
SS are a skew of at most 40 ps and port registers within 30 ps of the mean
arrival, and the clock-pin slew is at most 60 ps at the typical corner. The
``axi_clk`` tree is balanced to the ``core_clk`` tree's insertion delay within
25 ps at SS.

Clock gates
-----------

Every clock gate is an ``icg`` wrapper around the kit's ICG cell. Its enable
is the unit's activity OR the domain's synchronized reset, so every gate is
open while its domain is in reset, and its test enable is ``scan_en``. The
enable covers every request that reaches the gated registers, so a firmware
read of the capture window opens the capture path and its SRAM.

Scan
----

Scan replaces every flop except the reset synchronizers' with a scan flop
after the floorplan, and stitches 16 chains by location after global
placement. Every register of the RTL and every spare flop is on a chain,
with one exception: the four flops of the two reset synchronizers
(``u_rst_core``, ``u_rst_axi``). They are the crossings of the asynchronous
reset pins, and a scan multiplexer in front of the first stage would put
logic into a two-flop synchronizer, which that scheme forbids. Shift mode
holds both reset pins inactive, so these flops hold 0 through shift and
capture. The scan shift check lists them as the only registers off the
chains and fails on any other. Chains 0 to 14 hold the ``core_clk`` flops, balanced within one
flop, and chain 15 holds the ``axi_clk`` flops. No chain mixes clocks, so no
lockup latch is needed, and no chain ends on a synchronizer stage. The flow
leaves ``scan_en`` free so that shift paths get hold repair, and the sign-off
modes hold it by case analysis (``func`` at 0, ``shift`` at 1). Shift mode
runs both clock pins at 100 MHz with the resets inactive.

Spare cells
-----------

Once the base layers of the chip are committed, a logic fix must be made on
the metal layers alone, from cells that are already placed. The block
carries spare cells for that, in clusters spread over the core, with more of
them in the units where changes have come so far.

The mix of a cluster follows release 1.2's change, which added 32 gates and
one register (runs, functional ECO of release 1.2): 10 inverters and 2
buffers for fanout and polarity, 11 AND and AND-OR gates, 6 OR-AND gates,
one NAND, a tie-low and a tie-high cell, and a flop. Built again from fixed
cells, its AND-OR and OR-AND gates of three and more inputs each become an
AOI or OAI with a NAND or an inverter, so the same change needs about 64
gates, of which at most 17 are AOI, OAI or mux cells and the other 47 or
more are inverters, buffers, NANDs and NORs. The kit has no multiplexer, so
an AO22 serves as one with an inverter for the select.

.. list-table:: One cluster
   :header-rows: 1

   * - Cell
     - Count
     - Serves as
   * - INVx2
     - 4
     - inverter, select of the mux, buffer in pairs
   * - BUFx4
     - 1
     - buffer for a long or heavy net
   * - NAND2x1
     - 3
     - NAND, AND with an inverter
   * - NOR2x1
     - 2
     - NOR, OR with an inverter
   * - AOI21x1, OAI21x1
     - 1 each
     - AND-OR and OR-AND of three inputs
   * - AOI22x1, OAI22x1
     - 1 each
     - AND-OR and OR-AND of four inputs
   * - AO22x1
     - 1
     - two-input multiplexer
   * - XOR2x1
     - 1
     - comparison, parity
   * - SDFHx1
     - 1
     - register
   * - TIELOx1, TIEHIx1
     - 1 each
     - hold the cluster's inputs low, and give a change a constant 1

A cluster thus has 16 gates (10 simple, 6 AOI, OAI, mux or XOR), one flop
and two tie cells, 19 cells in 7.61 um of one row (2.06 um2). The units that
changed in release 1.2 or that a later register change would touch first
are ``u_csr``, ``u_regs``, ``u_upd.u_ctrl``, ``u_pd.u_bank`` and ``u_cap``.
Each of them gets two clusters. Release 1.2's change lay in three of them,
whose six clusters hold 60 simple and 36 other gates, enough for the 47 and
17 that it would need. Twelve more clusters stand on a grid of four columns
and three rows over the core, so that no cell is far from a spare. That
makes 22 clusters, 352 gates, 22 flops and 44 tie cells (418 cells,
45.2 um2, 0.57% of release 1.1's cell area).

A unit's two clusters stand at the centres of the western and the eastern
half of its cells after the first global placement, and a grid cluster at
the centre of its grid field. Each is moved to the nearest free run of
sites in a row outside the macros, their halos and the soft blockage. The
layout names every cell ``spare_<cluster>_<cell>_<n>`` (``spare_csr0_nand2_1``,
``spare_grid_r1c2_sdfh_0``), and the flow writes the list of spare cells with
their master and location into the hand-off views.

Every input of a spare gate is tied low by its cluster's tie-low cell, and
every output is left open, as is the tie-high cell's. A spare flop takes its clock from the root of its
unit's clock, ahead of any clock gate (``axi_clk`` for ``u_regs``,
``core_clk`` for the others), so the tree builder balances it as any other
register and it is clocked in every mode. Its D input is tied low and its
SE pin is on ``scan_en``, and the chains take it by location like every other
flop (chain 15 for the ``axi_clk`` ones). The scan flop has no reset pin, as
every flop of the design, whose resets are synchronous: a change that needs
a reset builds it in front of D from spare gates.

Synthesis never sees the spare cells. The layout creates them right after
the first global placement, before the chains are stitched, at legal sites
and with the placement status FIRM, so that global and detailed placement,
the repairs, the tree builder's legalization and fill place around them and
never move them. The spare gates, their tie cells and the tie nets are
dont_touch from the start, so that no buffer removal, resizing or repair
takes them. The spare flops become dont_touch only once the tree is built,
because the tree builder cannot take a dont_touch sink. The flow checks at
placement and on the final layout that every spare cell of the list is
present with its master, location and orientation, and that each spare gate
has its inputs tied and its output open, and each spare flop its D tied,
its clock on a clock net of its unit's clock, its SE on ``scan_en`` and its SI
and QN on a chain.

A metal-only change may change signal wiring on M1 to M7 and the vias V1
to V6 between them. It adds, removes, moves, flips or resizes no cell,
fill, taps and antenna diodes included, so the cells' own shapes and every
layer below M1 stay as they are, and it leaves every shape and via of the
power grid (M1 and M2 rails, straps on M5 to M9) as it is. Antenna faults
on rerouted nets are fixed by moving a wire to a higher layer, never by a
diode. Checks compare the layout before and after such a change: every
component with its master, location and orientation, the power nets'
shapes and vias on M1 to M7, and the GDS layers below M1 cell by cell and
placement by placement. The static drop is then checked again.

The REVISION register's METAL field is held in four flops
(``u_regs.metal_revision``) whose D inputs are constant. A constant alone would
be folded into the read logic by synthesis, and a flop keeps a net for each
bit that a metal-only change can drive with another cell. Synthesis ties the
four D inputs together. Before the floorplan's tie repair, the flow gives
each bit its own tie-low cell, ``u_regs.revision_metal_lo_<b>``, of the RVT
flavour, which the tie repair leaves alone, and beside it
``u_regs.revision_metal_hi_<b>``, a tie-high cell with its output open. Both
are placed FIRM next to the ``u_regs`` clusters and are dont_touch. A
metal-only change sets bit b by moving the flop's D wire from the first
cell's output to the second's. The four flops are on scan chain 15 like any
other ``axi_clk`` flop.

Metal-only change of release 1.3.1
----------------------------------

Release 1.7 lays every level out again with this change in its RTL, so the
ECO stage and its checks below run at commit 8d20f55 and no longer in the
build.

Release 1.3.1 adds COMMIT_DROPPED (interface, section Dropped commits) and
sets REVISION's METAL field to 1 on release 1.3's layout, with the spare
cells and the metal revision ties that it placed. No cell is added,
removed, moved, flipped or resized, and only signal wiring on M1 to M7
changes. The patched RTL (``eco/rtl.patch``) is the reference: synthesis of
it is the netlist against which sign-off proves the changed layout.

The new logic, in terms of nets that the release layout already has:

.. list-table::
   :header-rows: 1

   * - Function
     - Release 1.3 nets that it reads
     - Gates from the kit
   * - set of COMMIT_DROPPED: cancel and COMMIT in the request, with a
       stale bank
     - ``_2439_`` (``cap_cancel``), ``u_csr._0559_`` (STAGED_PARTIAL or the
       cancel sets it), ``_0606_`` (COMMIT bit of the request, inverted)
     - set = NOR2(NAND2(cancel, stale), COMMIT inverted)
   * - hold of COMMIT_DROPPED unless a STATUS write clears bit 15
     - ``u_csr._0521_`` (no STATUS write executes), ``u_regs._0027_``
       (write data bit 15, inverted), the spare flop's QN
     - kept = INV(OAI22(no write, bit 15 inverted, bit, bit)), bit = INV(QN)
   * - next COMMIT_DROPPED, zero in core reset
     - ``net2569`` (core reset released)
     - AO22(released, set, released, kept) into the spare flop's D
   * - STATUS[15] in the read data
     - ``net94`` and ``u_csr._0092_`` (a STATUS read executes),
       ``net3843`` (bit 15 of the other registers' read data, inverted)
     - OAI21(NAND2(read, STATUS), QN, other data inverted) into the load
       gate of ``cack_rdata[15]`` (``remap4018``/B2)
   * - interrupt term of IRQ_ENABLE[14]
     - ``_0308_`` (SWAPPED, inverted), the spare flop's QN
     - NAND2 into ``u_regs._0751_``/B2, in place of SWAPPED
   * - STATUS accepts write data bit 15
     - ``u_regs._0027_``, ``u_regs._0216_`` (the access is to STATUS)
     - NOR2 into ``u_regs._0725_``/D, the unmapped data bits of the
       static error, in place of bit 15
   * - METAL bit 0
     - none
     - the D wire of ``u_regs.metal_revision[0]`` moves from
       ``u_regs.revision_metal_lo_0`` to ``u_regs.revision_metal_hi_0``

Each net was found in the release netlist by simulating its logic from
random register states with the kit's cell functions and matching the
signatures against the RTL's terms. The sign-off's equivalence check of the
changed layout against the patched RTL's synthesis is what proves the
result.

The cells come from the two clusters nearest to the logic that they join.
``csr0`` (76.6, 86.1 um) gives 9 of its 16 gates and its flop, ``regs1``
(70.5, 78.0 um) one NOR2, and the revision ties their bit 0 tie-high cell:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells taken
     - Left free
   * - ``csr0``
     - NAND2x1 three, NOR2x1, INVx2 two, OAI22x1, AO22x1, OAI21x1, SDFHx1
     - INVx2 two, BUFx4, NOR2x1, AOI21x1, AOI22x1, XOR2x1, the tie cells
   * - ``regs1``
     - NOR2x1
     - the other 15 gates, the flop and the tie cells
   * - revision ties
     - ``u_regs.revision_metal_hi_0``
     - the ties of bits 1 to 3

The spare flop keeps its clock (a ``core_clk`` leaf of the ``u_csr``
registers), its SE on ``scan_en`` and its place on its chain. Its QN goes on
driving the next flop's SI and now also three gates, so the chain and the
scan shift are unchanged. ``eco/plan.tsv`` lists every pin that moves, the
net that it leaves and the net that it joins: 39 pins on 29 nets, 11 of
them new. Three cells of the release lose a load and keep their inputs: the
inverter ``remap3981`` (the old bit 15 read data), the tie-low of METAL bit
0 and, of the spare tie cells, ``csr0``'s and ``regs1``'s, which hold
fewer inputs. Every spare that the change does not take keeps its ties.

The 29 nets are routed again, and no other, so the sign-off's
``nets_rerouted`` goal is set at 60, twice the plan's count, to leave room
for the router taking up neighbours. Their wire grows from 226 to 385 um.
The longest new wires are the write data bit 15 from ``u_regs`` to ``csr0``
(35 um) and the METAL bit 0 tie (33 um, as the revision ties stand beside
``regs0``).

All new paths are short. On the routed layout, the worst setup slack
through a moved pin is 315 ps at the slow corner (the STATUS read data into
``cack_rdata[15]``), and the worst hold slack 36.5 ps at the fast corner
(write data bit 15 into the new flop across from ``axi_clk``). The block's
worst slacks stay where they were (run record Metal-only ECO of release
1.3.1).

Left unchecked: the new flop's state at power-up is random until the first
core reset, as every register's; the change is not simulated at gate level
with SPEF delays, only timed; no ATPG pattern was made for the new logic,
whose faults the scan chains reach only through the flop's D and the gates'
fan-out; and the nets were found by signature matching, which only the
sign-off's equivalence check (with ``scan_en`` at 0) proves. No formal
property restates the new bit's next state beside that equivalence.

Two-tap derivative
------------------

``titmouse_dpd_taps2`` is the block with the two memory taps that the
customer planned. Its RTL is release 1.3's frozen RTL with release 1.3.1's
change (``eco/rtl.patch``), release 1.7's (``release/rtl.patch``) and a patch
of its own (``taps2/rtl.patch``), which sets ``MEM_TAPS`` = 2 and names the
top module ``titmouse_dpd_taps2``, and from release 1.5 a second patch with
the delay detector (section Delay detector of release 1.5). REVISION reads
0x0107_0200 (RELEASE_MINOR 7, the ``MEM_TAPS`` field 2 from the parameter,
METAL 0). Release 1.4's derivative read 0x0104_0200 and release 1.5's
0x0105_0200. METAL is 0 because a new set of base layers starts its count
again, and the metal revision flops
keep their own tie cells as in release 1.3 (section Spare cells). Clocks,
modes and every port name are those of ``titmouse_dpd``, and releases 1.3 and
1.3.1 stay as they are. The derivative has its own outline and is laid out
by the release's flow with its own settings (``flow/taps2/config.mk``,
``flow/taps2/outline.mk``) in ``build/taps2``, through ``make taps2-synth``,
``make taps2-place`` and the other ``taps2-`` targets.

Each figure below is marked as measured (from the derivative's first
synthesis or first placement), derived (computed from the RTL or from the
flow's scripts) or predicted (to be confirmed by a later run).

Size
~~~~

Measured on the derivative's first synthesis and first placement. The plan's
column is the estimate of section Size and the memory-tap count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan, two taps
     - Synthesized
     - Placed
   * - predistorter (``u_pd``)
     - 22,000
     - 27,710
     - 27,678
   * - update engine (``u_upd``)
     - 14,000
     - 35,649
     - 35,488
   * - front end (``u_map`` to ``u_hb6``, ``u_cfr``)
     - 12,000
     - 10,224
     - 10,220
   * - feedback and capture (``u_fb``, ``u_cap``)
     - 4,500
     - 4,537
     - 4,513
   * - register file, resets and top-level logic
     - 3,000
     - 2,599
     - 7,013
   * - SRAM wrappers, with the macros
     - none
     - 16
     - 80
   * - block
     - 55,500
     - 80,735
     - 84,992 and 426 spare cells

The top-level logic takes the port, repair and tie cells that placement adds
(1,108 cells synthesized, 5,532 placed). The customer's estimate of about
52,000 placed cells was given for the planned two taps, and the derivative
is far above it: 84,992 placed cells are 63% more, and 80,735 synthesized
cells are 45% more than the plan's 55,500. The final layout will add the
clock tree and hold buffers to the placed count. Release 1.3 at one tap is
compared below (section RTL freeze, and run record Release 1.3, Cost against
release 1.2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, one tap
     - Derivative, two taps
   * - synthesized cells
     - 54,456
     - 80,735 (+48%)
   * - cells without spares
     - 62,250 on the final layout
     - 84,992 at the first placement
   * - spare cells and metal revision ties
     - 426
     - 426
   * - standard-cell area at synthesis, with the spares
     - 8,024.8 um2
     - 11,672.6 um2 (+45%)
   * - die
     - 189.864 by 166.320 um (31,578 um2)
     - 211.734 by 187.920 um (39,789 um2)
   * - one update
     - 24,609 cycles, measured by the testbench
     - 31,786 cycles, predicted
   * - predistorter latency
     - 13 cycles
     - 13 cycles, derived

Nearly all of the 26,279 added cells are in two units. The update engine
has about twice its one-tap size (about 18,800 placed cells in release 1.3,
README, Status), because two taps need its second MAC lane (Update engine
at two taps, below) and six unknowns in place of three. Its two lanes take
20,843 cells, the state registers, operand selection and rounding 8,068, and
the basis unit 4,256. The predistorter grows from about 18,400 placed cells
to 27,710 synthesized, of which its two product trees, with twice the rows
of one tap, hold 16,217. Its basis (3,744 cells) does not depend on the tap
count, and its delay line (5,934) only through the second tap's
multiplexer and register. These figures are the derivative's planned size from now
on. They correct the plan's estimate, and no logic is added or removed to
bring the block nearer to 52,000 cells.

Predistorter at two taps
~~~~~~~~~~~~~~~~~~~~~~~~

Derived from the RTL (``predistorter.sv``, ``pd_product_tree.sv``,
``pd_partial.sv``, ``pd_sum.sv``) at ``MEM_TAPS`` = 2.

Each output component is the sum of 12 real products. For each of the six
coefficients c(k,m), the I component takes c_I b_I and (-c_Q) b_Q of the
basis b_k at tap m, and the Q component takes c_I b_Q and c_Q b_I. The
partial-product rows of all 12 products go into one carry-save tree per
component, with the rounding constant and the sign corrections as one more
row, so no product is summed on its own. The I tree has 175 rows, since
-c_Q has 15 bits, and the Q tree 169.

The active bank (``u_pd.u_bank``) feeds a local copy of the coefficients in
``u_pd``, 42 flops for each coefficient (c_I, c_Q without bit 0, and -c_Q)
and 252 in all. Each bit of the copy selects one partial-product row, so it
drives one gate at every bit of the basis component in its products: a c_I
bit drives 24 gates across both trees for order 1 and 32 for orders 3 and 5,
and a -c_Q or c_Q bit 12 or 16. In the other direction each bit of a tap
register drives 28 or 29 gates. The copy changes only in the cycle after a
swap, but its paths are timed in one cycle like all others, so the
broadcast is a matter of placement and buffering and needs no timing
exception.

.. list-table::
   :header-rows: 1

   * - Product trees
     - One tap
     - Two taps
   * - real products per output component
     - 6
     - 12
   * - rows of the I and Q trees
     - 88 and 85
     - 175 and 169
   * - 3:2 compressor levels
     - 10
     - 12
   * - levels in the three compressor stages
     - 4, 3, 3
     - 5, 4, 3
   * - sum width
     - 32 bits
     - 33 bits
   * - local coefficient copy
     - 126 flops
     - 252 flops
   * - HB6 output register to ``rf_tx_data`` register
     - 13 cycles
     - 13 cycles

The tree keeps its four register stages at two taps: three stages of
compressors and the adder into the sum register. The two added levels go to
the first two stages, so the first stage holds the partial products and five
levels, one more than at one tap. Counted in the RTL at ``MEM_TAPS`` = 2, a
sample in the HB6 output register in cycle 0 is in the basis registers in
cycles 1 to 5, the line's entry 0 in cycle 6, the tap registers in 7, the
three tree stages in 8 to 10, the sum in 11, y in 12 and ``rf_tx_data`` in
13 (predistorter section, Pipeline). The latency stays 13 cycles, two inside
the bound of 15. One more tree stage, should timing need it, would give 14.
The strobe and tag pipeline has a fixed length (``LAST_STAGE`` in
``predistorter.sv``), so such a stage must lengthen it as well.

Update engine at two taps
~~~~~~~~~~~~~~~~~~~~~~~~~

Derived from the schedule (``update_engine.sv``, ``upd_ctrl.sv``) at
``MEM_TAPS`` = 2, with N = 6 unknowns and ``LANES`` = 2.

A fit takes 4N + N^2 + N(N+1)/2 = 24 + 36 + 21 = 81 complex MACs: N each
for the error, gamma, the gain and the weights, N^2 for P u and 21 for the
upper triangle of P. A fit in the delay detector's window (fits 16 to 495)
adds N more for the active coefficients' error. With two lanes a step over N
elements takes 3 issue cycles, P u takes 18 and the P update 11.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles of a fit
   * - error
     - 0 to 2
   * - P u
     - 3 to 20
   * - active coefficients' error
     - 21 to 23
   * - gamma
     - 24 to 26
   * - gamma ready, then 1/gamma ready
     - 31, 42
   * - gain
     - 42 to 44
   * - weights
     - 47 to 49
   * - P update
     - 50 to 60
   * - fit period
     - 62

The last P entry, issued in cycle 60, can be read 5 cycles later, in cycle
65, which is cycle 3 of the next fit, where its P u starts. That sets the
period at 62 cycles. The lanes issue in 44 of them, with 87 MACs in 88 lane
slots inside the detector's window and 81 outside it, and wait for gamma's
rounding and the reciprocal (cycles 27 to 41), for the gain (45 and 46) and
in cycle 61.

An update then takes a prologue of 3 ``MEM_TAPS`` + 15 = 21 cycles, 512 fits
of 62 cycles (31,744), 2 drain cycles, N + 2 = 8 check cycles, at least one
cycle to see that no commit is pending, N + 3 = 9 write cycles and the cycle
that raises ``done``:

    21 + 31,744 + 2 + 8 + 1 + 9 + 1 = 31,786 cycles

This confirms the prediction of the update engine section (Schedule). It is
70.6% of the 45,000-cycle bound, with 13,214 cycles to spare. An invalid
result ends after the check, at 31,776 cycles, and a pending commit adds its
wait as at one tap. The top-level testbench measures ``update_cycles`` on the
derivative, and its figure is the result. One lane at two taps would take
102 cycles a fit and 52,266 an update, 16% over the bound, which is why the
RTL takes two lanes at two taps.

Delay detector of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's detector did not hold its accuracy at two taps, because the
fit absorbs part of an alignment error through tap 1. Release 1.5's
derivative correlates the error of the active coefficients collapsed onto
the main tap, the tap with the smallest delay, whose weights keep the
loop's gain, phase and compression but no delay (update engine section,
Collapsed weights). It also takes no step on an invalid result. A second
patch, ``taps2/detector.patch``, makes the change in ``update_engine.sv``
after ``taps2/rtl.patch``. Release 1.3's RTL is not touched, and at one
tap the two detectors differ only in the step after an invalid result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5, predicted
   * - cycles of an update
     - 31,786
     - 31,786, the schedule is unchanged
   * - added logic
     - none
     - a 1-bit main-tap register, the main tap's basis selection on each
       of the two lanes, and the step's gate on ``invalid``
   * - convergence, walks over the last 16 updates (0 and 1, 0 and 4, 0 and 15)
     - -6 to +20, -9 to +38, -18 to +31 steps (fail)
     - within -2 to +2 steps linear and -5 to +6 compressing
   * - convergence, sweep points towards the truth
     - 199, 191 and 182 of 200 (fail)
     - 200 of 200 at each pair

The model's figures are in the update engine section (Collapsed weights).
Synthesis measured the cost: 81,080 cells for the derivative, 345 more than
release 1.4's first synthesis, of which the update engine took 257 cells
(35,649 to 35,906, +22.9 um2) and one flop, the main-tap register. At the
frozen outline the starting utilization rises from 46.0% to 46.05%. The
update took 31,786 cycles in the top-level testbench, as predicted. The run
record Delay detector and second layout of the two-tap derivative holds the
figures of the routed layout.

Outline
~~~~~~~

Derived by ``scripts/outline.py`` from the derivative's first synthesis with
the spare kit, and frozen in ``flow/taps2/outline.mk``. The rule is release
1.3's (section RTL freeze): 46% starting utilization at a width of 1.15
times the height, the core height a whole number of 8-row steps (2.16 um)
and the width a whole number of sites (0.054 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - standard cells, spares included
     - 11,672.6 um2 (45.2 um2 of spares)
   * - macros
     - 5,625.4 um2 (the four SRAMs and 17 buffers wider than five rows)
   * - taps
     - about 216 um2
   * - core at 46%
     - 17,514.2 / 0.46 = 38,074 um2
   * - core height at 1.15
     - 182.0 um, rounded up to 85 steps, 183.600 um
   * - core width
     - 207.414 um (3,841 sites)
   * - core
     - 207.414 by 183.600 um (38,081 um2), 1.13 times as wide as high
   * - die, with 2.16 um margins
     - 211.734 by 187.920 um (39,789 um2)
   * - starting utilization
     - 46.0%

The die is 26% larger than release 1.3's, and its area is the die-area goal
of the derivative's sign-off level (39,789.1 um2).

Floorplan
~~~~~~~~~

Derived from the flow's scripts at this outline. Every script places its
objects relative to the core, so the plan of section Floorplan carries over
with its distances scaled, and the coordinates below are in um from the
core's lower-left corner unless marked.

The SRAM row stands along the north edge as in release 1.3
(``flow/macros.tcl``), flush with the core edge from y = 99.6 to 183.6 um.
Each pair faces its pin edges across a 20 um channel, the transmit pair a
quarter of the core width from the west edge and the feedback pair in the
north-east corner:

.. list-table::
   :header-rows: 1

   * - SRAM
     - x
     - Orientation
   * - ``u_ram_tx0``
     - 51.840 to 68.560
     - MY
   * - ``u_ram_tx1``
     - 88.560 to 105.280
     - R0
   * - ``u_ram_fb0``
     - 153.974 to 170.694
     - MY
   * - ``u_ram_fb1``
     - 190.694 to 207.414
     - R0

The gap between the pairs is 48.7 um wide (32.4 um in release 1.3), and a
soft blockage covers it from 107.28 to 151.97 um, inside the halos.

The predistorter's region runs from 50% of the core width to the east edge
and from 10% of the core height up to the SRAM row's bottom, less its halo,
with each edge moved down to the 5.4 um strap pitch: 102.6 to 207.4 by 16.2
to 97.2 um (8,489.9 um2). At two taps ``u_pd`` has 4,109.0 um2 of
synthesized cells, which fill it to 48.4%. Release 1.4 started the region at
15% of the core height (27.0 um, 7,357.9 um2), which the synthesized cells
filled to 55.8% as release 1.3's region (91.8 to 185.5 by 21.6 to 75.6 um,
5,062.2 um2) is filled to 55.7%. That region was 63% full once routed, and
with release 1.5's update engine one gcell edge in it overflowed at global
route, so release 1.5 made it 15% taller (``flow/taps2/config.mk``, run
record Delay detector and second layout of the two-tap derivative). The
update engine lies west of the region and around the transmit pair, as in
release 1.3.

Pins by side (``flow/pins.tcl``, in um along the die edge):

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
   * - west
     - ``sym_*``, ``s_axi_*``, ``irq`` (118)
     - whole edge
   * - east, upper
     - ``rf_tx_*`` (25)
     - 51.88 to 97.76, from the middle of the datapath band to the SRAM row
   * - east, lower
     - ``rf_rx_*`` (25)
     - 4.00 to 49.88
   * - south
     - clocks, resets, ``scan_en``, ``scan_in``, ``scan_out`` (37)
     - middle third, 70.58 to 141.16

On the RF ports the budget leaves 341.6 ps of the ``core_clk`` period inside
the block, 311.6 ps less uncertainty (section Timing budgets). The tree's
output, the ``rf_tx_data`` and ``rf_tx_valid`` registers, therefore belongs
at the region's east end beside the ``rf_tx_`` pins, with the sum and
saturation stages next to it. The alignment input, the ``u_fb`` registers
behind ``rf_rx_*`` (``in_data``, ``in_valid``), belongs by the lower east
edge. The ``rf_rx_`` pins above 29.16 um of the die face the predistorter's
region, which other cells cannot enter until the clock tree is built, so
those registers must stand just below the region's south-east corner.

The power grid is release 1.3's (``flow/pdn.tcl``, section Power grid). M5
and M6 straps are doubled over the predistorter's region, M6 straps over the
SRAM row, M7 straps at the M5 pitch cover the whole core, and the M8 and M9
mesh carries the supply pins on M9. The bumps stand on a 50 um pitch for
each rail, VSS half a pitch off VDD, which gives 12 bumps per rail on this
die (4 by 3) against 9 on release 1.3's. The static drop is checked on the
final layout.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The spare plan is release 1.3's (``flow/spare_kit.txt``, section Spare
cells): the same cluster of 16 gates, one flop and two tie cells, two
clusters each for ``u_csr``, ``u_regs``, ``u_upd.u_ctrl``, ``u_pd.u_bank``
and ``u_cap`` at the centres of the western and eastern halves of the unit's
cells, and 12 on a grid of four columns and three rows. They are created
FIRM right after the first global placement: 418 spare cells (45.2 um2) and
the 8 metal revision ties beside the ``u_regs`` clusters. The kit does not
grow with the block, so the spares are 0.39% of the cell area, against
0.57% in release 1.3.

Measured at the first placement, 20 clusters stand within 1.6 um of their
centres. Two centres fall in the SRAM row, ``cap1`` in the halo of
``u_ram_fb0`` and ``grid_r2c2`` under the soft blockage, and both clusters
move to the feedback pair's channel, 23.8 and 47.1 um from their centres.
The middle of the north band thus has no spare nearer than the two channels.

Scan keeps release 1.3's 16 chains (section Scan), stitched by location
after global placement. At the first placement 13,958 flops are scan flops,
the four synchronizer flops are kept off the chains, and with the 22 spare
flops chains 0 and 1 hold 921 ``core_clk`` flops, chains 2 to 14 hold 920,
and chain 15 holds the 178 ``axi_clk`` flops. At 100 MHz a load of the
longest chain takes 921 shift cycles, 9.21 us, against 7.03 us for release
1.3's chains of 703 flops.

Layout and limits
~~~~~~~~~~~~~~~~~

Release 1.7's layout has 92,935 cells and 426 spare cells, 51.1%
utilization from a start of 46%, 8.9% SLVT cells and no global-route
overflow, with the taller predistorter region, the derivative's hold repair
and a placement density of 0.53 (run record Release 1.7: the P update and
three new layouts). Sign-off gives +26.0 ps of setup at SS (``u_fb``),
+3.7 ps of hold at FF, 31.35 mW on the workload and 0.74% and 1.16% of
static drop on VDD and VSS. The RF receive inputs carry 52 to 154 ps of
hold padding at SS and meet setup there by at least +65.5 ps. The rest of this section gives release 1.4's layout and its
review.

Release 1.4's first floorplan routed and signed off as it was (run record Two-tap
derivative). At the first placement (SS, ideal clocks) the predistorter had
+27.8 ps of setup and the rest of the block -60.7 ps, on the ``u_csr`` read
data (``req_addr[2]`` to ``cack_rdata[18]``), which repair after the tree
closed. The routed layout has 90,003 cells and 426 spare cells, 50.7%
utilization, 7.4% SLVT cells and no global-route overflow. Sign-off gives
+8.1 ps of setup at SS, +8.8 ps of hold at FF (internal) and +26.7 ps on the
input ports, 31.14 mW on the workload, 0.37% and 1.13% of static drop on
VDD and VSS, and an update of 31,786 cycles.

The design review (Review of the two-tap derivative) found four things that
this section now states.

- The predistorter's region is filled to 62.0% once placed (63.4% routed),
  since the scan flops, repair buffers, taps and spares come on top of the
  synthesized 55.8%. The placer raises its density there from 0.54 to about
  0.62. The region's routing showed no overflow and no violation, so it
  stays.
- On the RF receive inputs the window inside the block is at least about
  55 ps at FF, for the 20 ps hold target and the flow's 20 ps lead, and at
  most 243.6 ps at SS for ``rf_rx_data[23]``. Hold padding takes 151 to
  200 ps of it at SS on every ``rf_rx_data`` bit, so these inputs are the
  block's thinnest setup margin (+8.1 ps), not the predistorter.
- The 20 um distance of section Timing budgets is not met by the port
  registers, and no flow step places them. On this layout 2 of 25
  ``rf_tx_`` and 9 of 25 ``rf_rx_`` registers are within it, and the
  distance does not decide the paths (``rf_tx_data[1]`` at 95 um keeps
  +107.3 ps). The port slacks at SS and FF, which the sign-off checks,
  stand for the rule.
- The delay detector's accuracy at two taps was a limit of release 1.4's
  derivative. At delays 0 and 1 its convergence check failed 4 of 30 walks
  and sweeps (update engine section, Verification). Release 1.5's detector
  (section Delay detector of release 1.5) meets it. As at one tap, firmware
  sets FB_DELAY near the loop's delay first.

Speed grade
-----------

``titmouse_dpd_fast`` is ``titmouse_dpd`` clocked at 1.152 GHz, 36
times the 32 MHz reference, with ``axi_clk`` at 576 MHz. Every rate of the
chain scales with the clock. At 256 samples a symbol the block takes
4.5 Msym/s instead of 4, the 1/64-sample step of FB_DELAY is 13.6 ps instead
of 15.3 ps, and a capture of 2,048 samples spans 1.78 us. Its function is
``titmouse_dpd``'s at ``MEM_TAPS`` = 1, COMMIT_DROPPED included. A patch of
its own (``fast/rtl.patch``, after ``eco/rtl.patch`` and
``release/rtl.patch``) names the top module ``titmouse_dpd_fast``, so
REVISION reads 0x0107_0100 as at ``titmouse_dpd``. Release 1.6's grade read
0x0106_0100. Nothing else in the RTL changes, so every latency, the update
and the vectors' results are ``titmouse_dpd``'s. The grade has its own
constraints (``constraints/fast``), flow settings (``flow/fast``) and
outline, and is laid out in ``build/fast`` through the ``fast-`` targets.

Budgets
~~~~~~~

The port budgets keep the specification's shares of the period, and the
SDC rounds each outside delay up to a whole picosecond. Section Timing
budgets holds but for its 20 um distance, which section Port registers at
the east edge below replaces for the grade.

.. list-table::
   :header-rows: 1

   * - Interface
     - Period
     - Outside (SDC)
     - Inside
     - Inside, less uncertainty
   * - ``rf_tx_*`` out, ``rf_rx_*`` in
     - 868.1 ps
     - 564.2 ps, 65% (565)
     - 303.8 ps
     - 273.8 ps
   * - ``sym_*``
     - 868.1 ps
     - 390.6 ps, 45% (391)
     - 477.4 ps
     - 447.4 ps
   * - ``s_axi_*``, ``irq``
     - 1736.1 ps
     - 868.1 ps, 50% (869)
     - 868.1 ps
     - 838.1 ps
   * - ``scan_in``, ``scan_out`` in functional mode
     - 868.1 ps (1736.1 ps for chain 15)
     - 40% (348, 695)
     - 520.8 ps (1041.7 ps)
     - 490.8 ps (1011.7 ps)

Paths between the two clocks stay timed in one ``core_clk`` period with
the 20 ps of pin-to-pin skew on top of the uncertainty. The reset pins keep
a maximum delay of half a period (434 ps) into their synchronizers. Scan
shift stays at 100 MHz with release 1.3's shift constraints.

Where the period binds
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1's synthesized netlist was placed as it is, on release 1.3's
outline, at the grade's clocks and budgets (SS, scan flops swapped, clock
gates in, derates and uncertainty of the constraints). The worst 400
endpoints of each path group were sorted by unit and by cause (``make
fast-measure``, run record Speed grade titmouse_dpd_fast, Measurement). The
table gives the worst slack of each cause at placement, with ideal clocks,
and after the clock tree and its repair, with the tree's latencies.

.. list-table::
   :header-rows: 1

   * - Cause
     - Where
     - Placed (failing endpoints, worst)
     - After the tree
     - Closes by
   * - logic depth
     - ``u_fb`` Farrow filter, ``u_hb5``, ``u_cfr``, ``u_upd``, ``u_rrc``
       and the predistorter's basis, delay line and sum trees (21 to 29
       stages)
     - 134, -87.0 ps (``u_fb``), -71.8 (``u_hb5``), -66.3 (``u_cfr``),
       -61.8 (``u_upd``), -51.1 (predistorter basis)
     - +10.9 ps (``u_fb``), every unit +10 or more
     - cell choice and sizing
   * - wire and fan-out
     - ``u_fb``, ``u_cfr``, ``u_upd``, ``u_rrc`` (loads of 12 fF or more,
       or over 30% of the path in wire)
     - 88, -66.1 ps (``u_fb``), -59.7 (``u_cfr``)
     - +11.7 ps (``u_fb``)
     - cell choice and sizing
   * - port budgets
     - ``rf_rx_``, ``rf_tx_``, ``sym_``, AXI, scan
     - none, ``rf_tx`` +33.2 ps, scan in +52.4, ``sym`` +96.2, ``rf_rx``
       +151.8
     - scan in +7.0, ``rf_tx`` +33.0, ``sym`` +50.6, ``rf_rx`` +50.2
       (before hold padding)
     - hold padding from repair that uses no RVT buffers and stops at its
       margin (design review, G-1)
   * - SRAM access
     - the four SRAMs' read and write pins
     - none, write +110.3 ps, read +126.9
     - write +29.9, read +123.8
     - nothing further
   * - clock gating and skew
     - ICG enables, register tree
     - none, enables +292.0 ps
     - enables +177.7, register skew 21.9 ps on the grade's layout
     - nothing further

No path needs a register stage. The predistorter's broadcast and sum trees
are deep rather than long, with under 7 ps of wire on their worst paths,
and its region keeps them together. Synthesized at the grade's period, the
RTL gives 55,399 cells (release 1.3.1's netlist has 54,281), and its first
placement leaves 11 endpoints short by at most 47.7 ps, 5.5% of the
period, 6 of them in ``u_fb``. There the input registers stand by the
``rf_rx_`` pins and the Farrow filter 58 um away, so 37 ps of the worst
path is wire behind one small inverter. The repair after the tree sizes
that driver and the rest of the path and closes every endpoint, as it did
for release 1.3.1's netlist. A register stage in ``u_fb`` would have moved
the loop delay that the delay detector steers, and every update result
with it, for a path that sizing closes.

Without a stage, the predistorter keeps its 13 cycles against the bound of
15, ``TX_LATENCY`` stays 1,434 cycles (1.245 us at 1.152 GHz, against
1.400 us in release 1.3), and an update keeps its 24,609 cycles (21.4 us)
against 45,000.

Port registers at the east edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``rf_`` ports leave 273.8 ps inside the block once the uncertainty is
taken off. About 50 ps of it goes to the clock, since the port budget counts
from the mean arrival and OCV takes 5% of both clock paths. The rest was
split on the grade's layout (``make fast-port-registers`` at SS and FF, each
path's delay less its hold padding, fitted over the 25 ports of each side).

.. list-table::
   :header-rows: 1

   * - Path
     - Fixed part at SS
     - Distance, SS / FF
     - Left for padding and wire
   * - ``rf_rx_`` pin to register
     - 24 ps input buffer, 13 ps setup
     - 0.22 / 0.15 ps per um
     - 186 ps
   * - register to ``rf_tx_`` pin
     - 89 ps clock-to-output, inverter and port buffer
     - 0.01 / 0.18 ps per um
     - 135 ps

An input path carries hold padding so that it keeps the flow's 30 ps of
hold at FF, which takes 28 to 67 ps of padding at FF on the grade's layout.
Wire delays the path at FF too, so each um of it lets the repair pad about
0.15 ps less at FF, about 0.38 ps less at SS, for the 0.22 ps that the wire
itself costs at SS. Over the whole core a longer input path therefore leaves
the window wider, not narrower (``rf_rx_data[21]`` at 3.8 um carries 120.5 ps
of padding at SS, ``rf_rx_data[10]`` at 88.7 um 61.1 ps). An output needs no
padding (36.6 ps of hold at FF before any wire), and its distance costs
almost nothing at SS. The distance therefore decides neither path, and the
rule comes from the floorplan. The port registers belong to the
predistorter's last stage and the feedback aligner's first, which stand in
the eastern half of the core (92.5 um wide on the grade's outline).

The rule is that every ``rf_`` port register stands within 100 um of its pin
(Manhattan, pin to cell centre). ``make fast-port-registers`` checks it on
the routed layout, and the port slacks at SS and FF, which sign-off checks,
stay the binding figures. The 20 um distance of section Timing budgets does
not apply to the grade, and a register next to its pin needs more hold
padding, not less (design review, T2-4). On the grade's layout the inputs
stand 4 to 90 um from their pins and the outputs 40 to 95 um. The thinnest
inputs are ``rf_rx_data[22]`` and ``rf_rx_data[23]``, whose repair overshot
to 49 ps of hold at FF with 146 ps of padding at SS.

Floorplan and outline
~~~~~~~~~~~~~~~~~~~~~

The plan of section Floorplan holds unchanged, scaled to the grade's
outline by the scripts, with the predistorter region at release 1.3's
fractions (0.5 of the core from the west, 0.15 from the south), 418 spare
cells in release 1.3's clusters, the metal revision ties and 16 scan
chains. ``scripts/outline.py`` derived the outline from the grade's
synthesis at 46% starting utilization with the spare kit, and it is
frozen in ``flow/fast/outline.mk``. The grade's locked limits hold it as a
die-area goal of at most 31,906.5 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - standard cells, spares included
     - 8,174.9 um2 (45.2 um2 of spares)
   * - macros
     - 5,623.6 um2
   * - taps
     - about 175.5 um2
   * - core
     - 185.058 by 164.160 um
   * - die, with 2.16 um margins
     - 189.378 by 168.480 um (31,906 um2), 1.0% above release 1.3's
   * - starting utilization
     - 46.0%

Threshold flavors
~~~~~~~~~~~~~~~~~

The grade uses the release's flavors and repair. Synthesis starts from LVT
flops and mixes LVT, SLVT and RVT logic, and repair and leakage recovery
then leave most cells RVT, so release 1.7's routed layout has 64% RVT, 26%
LVT and 10.5% SLVT cells, with most scan flops and clock buffers RVT, as at
1.024 GHz (77%, 15% and 8.0%). SLVT is spent only where repair finds a path short, never by a
global swap, and its share of at most 32% of cells is the only flavor rule
that is checked. The grade's leakage is 0.63 mW of its 29.61 mW at the
typical corner.

Layout and limits
~~~~~~~~~~~~~~~~~

Release 1.7's layout of the grade has 65,258 cells and 426 spare cells,
51.3% utilization from a start of 46.0%, 10.5% SLVT cells and no
global-route overflow (run record Release 1.7: the P update and three new
layouts). Sign-off gives +23.2 ps of setup at SS (``u_pd.u_basis``),
+7.0 ps of hold at FF, 29.61 mW on the workload and 0.88% and 0.79% of
static drop on VDD and VSS. The predistorter has +17.8 ps of setup at SS and
51,464 um of routed wire. The ``core_clk`` tree has 251.3 ps of insertion
delay at SS and 138.3 ps at FF, with 29.0 ps of skew at SS, and the
clock-pin slew is at most 25.8 ps at TT. The
``rf_rx_data`` inputs carry 59 to 138 ps of hold padding at SS and meet
setup there by at least +37.6 ps.

Two limits of the grade stay thin. Hold inside the block at FF is +7.0 ps,
under the flow's 10 ps margin, since detailed routing takes back what the
second hold pass added. The flow times ``scan_en`` at the functional
period, which costs buffers but no path (design review, G-4).

Threshold voltages
------------------

LVT is the main flavor, for flops, clock buffers and most logic. SLVT is used
only on critical paths, at most 32% of cells, and RVT may serve hold buffers
and leakage recovery.

Unit sections
-------------

.. toctree::
   :maxdepth: 1
   :glob:

   units/*
