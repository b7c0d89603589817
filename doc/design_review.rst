Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second set of cases was worked through the
plan later. A review of the first signed-off commit and a review of the
delay detector's specification came after the RTL freeze. Each row gives the failing case, its severity, the fix now in the
specification, and the run or check that covers it. Runs are the testbench's
plusargs entries (``test=NAME``), and checks are sign-off checks or the
project's own scripts.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Filter histories carry no reset, so after ``core_rst_n`` ends the first
       packet mixes with power-up values and is X in four-state simulation.
     - high
     - After the core reset the mapper holds ``sym_ready`` low for 16 symbol
       periods and runs zero symbols through every history (specification,
       Post-reset flush).
     - ``test=reset_core``, ``test=reset_both``, the sign-off gate-level runs
       from random starts, the four-state simulation
   * - DR-2
     - Gated units sit behind closed clock gates during reset and scan shift,
       so their resets never take and their chains do not shift.
     - high
     - Gate enable is the unit's activity OR the synchronized reset, and the
       test enable is ``scan_en``.
     - the four-state simulation, ``test=reset_core``, the scan shift
       simulation
   * - DR-3
     - At three memory taps a fit needs 162 complex MACs and the update takes
       about 60,700 cycles against 45,000.
     - medium
     - The lane count follows ``MEM_TAPS`` (two lanes at one or two taps, four
       at three), and the schedule of each value is in the update engine's
       section. Since release 1.1 one tap has one lane (Review of the
       one-lane update engine).
     - ``FIGURE update_cycles`` of ``test=workload``
   * - DR-4
     - Equal tap delays, an all-zero capture and extreme K values drive the RLS
       out of its formats, and the bad result still swaps in.
     - medium
     - K is bounded, equal delays and out-of-range K get SLVERR, any saturation
       marks the result invalid and blocks its commit, and the delay carry
       saturates with a status bit.
     - ``test=regs`` (refusals), ``test=updates`` (K at both ends, zero
       capture), ``test=carry`` (saturation)
   * - DR-5
     - Firmware writes the bank in six transfers and a gap swaps in a
       half-old bank, and a firmware write can meet the engine's final write.
     - medium
     - A commit flag arms the swap at the next idle gap, and staged writes or
       commits while an update runs or a commit is pending get SLVERR.
     - ``test=bank``
   * - DR-6
     - An asynchronously asserted reset reaches the logic and the ready flops
       at different times, so a transfer is acknowledged and lost.
     - medium
     - Two-flop synchronizers that assert and release on their own clock, ready
       outputs ANDed with the inverted synchronized reset, and the register
       file reads the core reset synchronously.
     - ``test=reset_sweep``
   * - DR-7
     - With one feed point a bump, the predistorter and the SRAM row reach 4
       to 5% of static drop.
     - medium
     - Bumps are modelled as 16 um pads, SRAM clocks are gated by access, and
       the predistorter and SRAM row get M7 straps and a tighter M5 and M6
       pitch.
     - sign-off check ``ir`` with the bump sources
   * - DR-8
     - A 16 um SRAM channel less its halos leaves untapped 12 um rows.
     - medium
     - 20 um channels, giving 16 um tapped rows.
     - sign-off check ``placement``, the CI floorplan script
   * - DR-9
     - After an update the capture path's gate is closed, and a firmware read
       of the capture window returns stale data.
     - medium
     - Every gate's enable covers every request that reaches its registers.
     - ``test=capture``
   * - DR-10
     - The customer's 52,000 counts placed cells, so sizing on synthesized
       cells picks the wrong ``MEM_TAPS``.
     - low
     - Cells are counted at the first synthesis and at the first placement,
       and ``MEM_TAPS`` is chosen on the placed count.
     - the run records of the first full-size placement (two taps) and of
       the placement at one tap

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The Farrow filter delayed the feedback while the integer delay advanced
       the window, so a borrow moved the alignment two samples the wrong way.
     - high
     - The Farrow filter advances the feedback by mu/64, so the alignment is
       D + mu/64 and the carry and saturation follow it.
     - ``test=carry``, which walks the alignment across a carry and a
       borrow on the compressing PA turned by 0.7 rad, and the update
       engine's convergence check over five phases (update engine
       section, Delay detector)
   * - R2-2
     - A second update could overwrite the staged bank while an earlier
       commit was pending, so an invalid or mixed bank could swap in.
     - high
     - The engine holds its result until no commit is pending, and never
       writes an invalid result.
     - ``test=pending``
   * - R2-3
     - A gap in either stream during a capture paired unrelated samples or
       never ended.
     - medium
     - Both windows are counted in core clocks, and an invalid sample in
       either ends the capture with ``CAPTURE_ABORTED`` and no update.
     - ``test=capture``
   * - R2-4
     - Tap delays changed at once while coefficients waited for the swap.
     - medium
     - The delays are part of the staged and active banks and swap with the
       coefficients. The engine latches the active delays at its start and
       stages them with its result.
     - ``test=bank``
   * - R2-5
     - The delay from the first symbol byte to the RF output depended on the
       free-running symbol phase.
     - medium
     - A packet's first byte is accepted only at symbol phase zero, so the
       chain delay is the fixed ``TX_LATENCY``.
     - every run checks ``TX_LATENCY`` on every packet
   * - R2-6
     - Paths between ``core_clk`` and ``axi_clk`` had no allowance for skew
       between the two clock pins.
     - medium
     - 20 ps of pin-to-pin skew is added to the inter-clock uncertainty, and
       the integration notes make it a chip-level constraint.
     - sign-off check ``slack`` in both modes

Review after the first sign-off
-------------------------------

A review of the first signed-off commit, reading the specification, model,
tests, flow and run records, found the faults below. Each RTL change after
the freeze takes its reason from this review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The early-late correlator stepped the feedback alignment at random
       when the loop turned the phase or compressed.
     - high
     - A delay detector correlates the error of the active coefficients with
       tx(n + 64) - tx(n - 64), and steps only with enough feedback energy
       and an unsaturated error (update engine section, Delay detector).
     - the update engine's convergence check over five phases with and
       without compression, and ``test=carry`` on the compressing PA turned
       by 0.7 rad
   * - R3-2
     - Sign-off hold at FF was 4.6 ps on the AXI write-data inputs, less than
       chip-level timing may lose.
     - medium
     - The layout flow times the clocked inputs with a minimum delay of
       -20 ps, so input paths keep 20 ps of hold at SS and FF.
     - ``make layout-checks`` (input and output hold at each corner), run
       records "Hold target at the input ports" and "Hand-off views,
       checked as the chip uses them"
   * - R3-3
     - 162 register bits were read to no effect and freed in the proofs.
     - medium
     - The bits are gone from the RTL, and the proofs stop on a freed bit.
     - ``make equiv``, run record "Removal of the dead register bits"
   * - R3-4
     - A capture armed with no packet, or with ``rf_rx_valid`` low, waited
       for a core reset.
     - medium
     - CONTROL[3] CANCEL ends a waiting or running capture and drops its
       update request (interface description, Registers).
     - ``test=capture``, ``test=regs``, ``test=updates``, ``test=pending``
       and the unit benches of the capture and the register file
   * - R3-5
     - Four mutants survived with arguments only.
     - low
     - The hb4 mutant is caught by a post-reset hold check, the ``upd_ctrl``
       one is proved equivalent, the SRAM clock-gate one is caught by the
       wrapper's unit bench, and the rest stay listed (verification plan,
       Coverage and mutants).
     - sign-off check ``mutants``, ``make formal``, ``make unit``
   * - R3-6
     - The README's picture showed only routing, and the predistorter did
       not lie under the denser straps the grid put over its assumed place.
     - low
     - A placement region holds the predistorter in the grid's rectangle,
       and the picture shows the placed units by colour.
     - run record "Predistorter region", ``make doc/layout.png``

Review of the delay detector
----------------------------

The delay detector's specification was reviewed before its RTL was written,
against the requirements and the changed sections alone, by working cases
through them. The verdict was to accept with changes, with ten findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - Id
     - Finding
     - Severity
     - Outcome
   * - D-1
     - The a-priori error of the RLS has adapted to the capture's past
       samples, which biases the detector's zero under compression by about
       the whole 16-step accuracy.
     - high
     - Fixed. The detector uses the error of the active coefficients, which
       are held through the update. The bias fell to about 2 steps after
       three updates and 1 after ten on the model. A second pass with the
       final weights would have taken three taps past 45,000 cycles.
   * - D-2
     - With two or three memory taps the zero moves on a linear loop.
     - medium
     - Listed. The block ships one tap, and the Limits give the measured
       walks at two and three taps.
   * - D-3
     - Zero feedback still stepped.
     - medium
     - Fixed. No step while the feedback energy is below 1/32 of the
       transmit energy; ``test=carry`` has an update without feedback.
   * - D-4
     - The spacing of 64 samples was not justified.
     - medium
     - Fixed. The section gives the gain against the spacing and the window
       it costs.
   * - D-5
     - A first update from the identity coefficients steps at random.
     - low
     - Listed in the Limits.
   * - D-6
     - The sign of the error and the direction of D + MU/64 were not
       defined.
     - low
     - Fixed in the text.
   * - D-7
     - The accuracy figure at 64 steps and the units of C/E were wrong or
       unstated.
     - low
     - Fixed in the text.
   * - D-8
     - An invalid update stepped even when the error itself saturated.
     - low
     - Fixed. A saturated error suppresses the step.
   * - D-9
     - Figures and widths disagreed between subsections.
     - low
     - Fixed in the text.
   * - D-10
     - The size and timing figures predated the detector.
     - low
     - Fixed. The release run gives the cells and slack with the detector.

Review of the one-lane update engine
------------------------------------

For release 1.1 the update engine's specification was changed before its
RTL: one MAC lane at one tap, the reciprocal on one time-shared multiplier
and the area plan. The review read the requirements and the changed
sections (the engine's introduction, Reciprocal, Schedule with its cycle
counts, and Size and timing), with the unchanged sections Fit and Result and
commit that they refer to, and worked cases through them: the hazards of a
fit on the new schedule, the longest update at each tap count, a commit
pending at the end of an update, and a cancel or a reset in each phase of
one. It found no data hazard. Every operand on the one-lane schedule is
written at least one cycle before it is read (the closest are pi(2) for
gamma, 1/gamma for the gain and the gain for the weights, with no cycle to
spare), and the cycle table agreed with the text at every tap count (margins
of 20,391, 13,214 and 8,085 cycles). The verdict was to accept with changes,
with ten findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - Id
     - Finding and case
     - Severity
     - Outcome
   * - L-1
     - A valid result waits without limit while a swap is armed, so the
       update's length, ``cycles`` (saturating after a wait of 40,926
       cycles at one tap) and the bound were not defined for that case, and
       CANCEL cannot end the wait.
     - medium
     - Fixed in the text. ``cycles`` is defined cycle by cycle, and the
       45,000-cycle bound excludes the wait, which firmware sets by when it
       arms a swap. CANCEL stays refused during the wait, as in release 1.0,
       since release 1.1 changes no behaviour but the cycle count. Listed as
       a limit.
   * - L-2
     - The time-shared reciprocal was described too loosely to build or
       verify, and the 11 cycles were not shown. Four dependent products on
       one 18 by 9-bit multiplier take 10 to 14 cycles depending on what
       each cycle holds, and the start and the sampling of the saturation
       flag were unstated.
     - medium
     - Fixed. The Reciprocal section has a cycle-by-cycle table, the start
       (the cycle after gamma's write), the hold of the result and the flag
       until the next result, and the sampling of the flag when the gain is
       issued.
   * - L-3
     - A reset left the basis unit's reads and products and the detector's
       products in flight, which the text did not cover, and the reciprocal
       now has a step sequencer rather than valid bits.
     - medium
     - Fixed in the text. Every valid bit and step bit is reset, and the
       next start loads or clears every register a fit reads before it is
       written. The reset length and an AXI-only reset stay in the register
       interface.
   * - L-4
     - One more lane stage adds a cycle to each of three dependent steps,
       1,536 cycles an update, not 512.
     - low
     - Fixed in the text, with three taps at 38,451 cycles for that case.
   * - L-5
     - The listed phases added up to one cycle less than the table, and the
       write's N + 3 cycles were not itemized.
     - low
     - Fixed. The count runs from the cycle after the start to the cycle
       that raises ``done``, with every phase listed (18 + 512 x 48 + 2 + 5
       + 1 + 6 + 1 = 24,609).
   * - L-6
     - The accumulation bounds allowed a total above the 52-bit format, and
       the real preloads were not used.
     - low
     - Fixed. The argument is modular (two's-complement sums do not depend
       on the order) with the actual bounds: products below 2^44, preloads
       below 2^41, totals below 2^48.
   * - L-7
     - The active coefficients' error was not in the MAC count, and the
       detector's cycle (20) was one after the first cycle in which e_a can
       be read.
     - low
     - Fixed in the text. e_a is defined in the Delay detector section,
       which the review did not receive.
   * - L-8
     - Where the next fit's fetched samples wait before the basis run was
       not stated.
     - low
     - Fixed by a reference to the Basis and fetch section, and the last
       fit fetches nothing.
   * - L-9
     - The drain of two cycles leaves the last P entry's rounding in the
       first check cycle.
     - low
     - Fixed in the text. Saturation counts until the end of the check, so
       the decision sees it; the RTL already did so.
   * - L-10
     - ``commit_set`` comes 4,096 cycles later, so a swap can land in a
       later packet gap.
     - low
     - Fixed. Noted in the Schedule section, and the top-level scripts are
       regenerated for it.

Review of the cancel of release 1.2
-----------------------------------

Release 1.2 lets CANCEL end an update and disarm a pending swap (L-1 above),
as a functional ECO on the release 1.1 layout. The review read the
requirements and the changed sections only: Registers (CONTROL and CANCEL),
the refusals of Error responses, the timing of a write's effects in
Core-side accesses, the cancel's table in Where requests meet, and the reset
and cancel paragraph of the update engine's Size and timing. It worked a
cancel through the engine's first and last staged write, ``commit_set``,
``done``, the swap and a core reset, each also with CAPTURE, UPDATE or COMMIT
in the same write, and the staged bank, sticky bits, counters and FB_DELAY
after it. The capture cases, the engine's start, a result waiting for a
swap, the swap cycle, UPDATE_CYCLES and SWAPPED were found complete. The
verdict was to accept with changes, with nine findings. The draft that it
read had been written beside a first RTL patch, so findings that asked for
hardware were weighed against a change on a signed-off layout.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - Id
     - Finding and case
     - Severity
     - Outcome
   * - C-1
     - A cancel in the cycle of the engine's write of word k leaves a mix
       of two fits in the staged bank, which CANCEL with COMMIT, or a later
       COMMIT, can make active, and nothing in STATUS shows it. The review
       proposed a STAGED_PARTIAL bit that refuses COMMIT until firmware has
       written every word.
     - high
     - Fixed in the text, without hardware: after a cancel with UPDATE_DONE
       still clear the staged bank is unknown and firmware writes all of it
       before its next COMMIT, and CANCEL with COMMIT is never written while
       an update runs. The status bit is not taken, since it adds registers
       and a refusal to a signed-off layout; it stays listed as open. Test:
       ``cancel`` (CANCEL with COMMIT during an update, which swaps the mix
       in the next gap, as specified). Settled in release 1.3 by the
       staged-bank interlock (STAGED_PARTIAL), see the review below.
   * - C-2
     - The Registers text said a cancelled update sets no UPDATE_DONE and
       no step, while the table let an update whose ``done`` meets the
       cancel finish.
     - medium
     - Fixed in the text: an update whose ``done`` is high in the cancel's
       cycle has finished, and only its swap is dropped. Test: ``cancel``
       (cancel at done and at done + 1).
   * - C-3
     - An invalid result's ``done`` against a cancel had no row, and
       DELAY_SATURATED was missing from the last write's row.
     - medium
     - Fixed in the text, with a row for an invalid result. Not covered by
       the top-level case of release 1.2, which had no invalid update and
       no saturating step. Since release 1.3 the interlock case meets both
       (verification plan, Release 1.3 bench).
   * - C-4
     - Firmware cannot tell the outcomes apart from the write's response.
     - medium
     - Fixed in the text: a table of STATUS after the cancel, with
       UPDATE_DONE and SWAPPED cleared before the update, and firmware's
       next step for each. Test: ``cancel`` reads STATUS after every cancel.
   * - C-5
     - The core-reset row said the response is lost, as for an AXI reset,
       although a core reset alone leaves the AXI port answering.
     - high
     - Fixed in the text: a cancel executed before ``u_regs`` sees the core
       reset gets OKAY and the reset then drops all that it started,
       otherwise SLVERR and no effect. The refusal table says "never
       (outside core reset)". Test: ``cancel`` (CANCEL with CAPTURE and
       COMMIT two cycles before a core reset). The response of that write is
       not checked by the case.
   * - C-6
     - Firmware written for release 1.1 that cancels a stuck capture now
       also drops a swap it committed, without an error, and cannot tell
       the releases apart.
     - medium
     - Fixed in the integration notes, with CANCEL with COMMIT as the way
       to keep a committed swap. No ID or feature bit was added: the ID
       register is fixed by the specification, and a new register is not
       worth an ECO. Listed as open. Settled in release 1.3 by the
       REVISION register.
   * - C-7
     - "The next access finds the core idle" is wrong after CANCEL with
       CAPTURE or COMMIT, the serialization of reads and writes was not
       stated, and the cycle of COMMIT_PENDING and the gap of a re-armed
       swap were loose.
     - low
     - Fixed in the text.
   * - C-8
     - The text read as if the staged-bank write in the cancel's cycle
       were blocked, while the table keeps it.
     - low
     - Fixed in the text: the write that ``u_csr`` drives in that cycle is
       performed, the one that the engine hands over is dropped. Test:
       ``cancel`` (cancels at each staged write).
   * - C-9
     - The cycles that the top-level case must meet were not fixed.
     - low
     - The verification plan lists them with the cycle mapping of the
       model and the meetings left out.

Review of release 1.3
---------------------

Release 1.3 takes release 1.2's patch into the RTL and adds the staged-bank
interlock, the REVISION register, spare cells and full scan. The review read
the requirements and the changed sections only: the register and STATUS
tables, the CANCEL text and its tables, Staged-bank interlock, Revision, the
refusals and Where requests meet, and the specification's Scan and Spare
cells. It worked a cancel through the first and last staged write, the
cycle after ``done`` and HOLD, CANCEL with COMMIT, a COMMIT six cycles after
the last stale word, both resets, the cluster widths and the REVISION value,
and found the interlock to hold in these. The verdict was to accept with
changes, with eight findings. All were taken into the specification before
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - Id
     - Finding and case
     - Severity
     - Outcome
   * - R13-1
     - The metal-only rule froze M1 and XORed every layer below V1, while
       signal pins and some router wires lie on M1. Freeing a spare NAND's
       input from its tie net needs an M1 edit that the check would fail.
     - high
     - Fixed in the text: a metal-only change may change signal wiring on
       M1 to M7 and V1 to V6, and the XOR covers the layers below M1 only.
   * - R13-2
     - The power grid's M2 rails and M5 to M7 straps were neither frozen nor
       checked, and an antenna fault on a rerouted net had no fix without a
       diode.
     - medium
     - Fixed in the text: every power shape and via is compared, the static
       drop is checked again, and antennas are fixed by a layer change only.
   * - R13-3
     - A valid update after a cancel in the write phase clears the last
       flag at the edge of its own ``commit_set``, so the text that said
       neither COMMIT path arms a swap with the flags set would drop it.
     - medium
     - Fixed in the text: the engine's commit is not gated, and a row gives
       this case. Test: ``cancel`` (an update after the interlock is set).
   * - R13-4
     - The set condition could be read as true for a cancel one cycle after
       ``done``, which would refuse the next COMMIT of a complete fit.
     - medium
     - Fixed in the text: a written bit, cleared by ``done``, ``upd_start``
       and a cancel, decides, and a row gives the cancel after ``done``.
       Test: ``cancel`` (cancel at done + 1).
   * - R13-5
     - The cluster had 12 gates, not 13, with fewer inverters and NANDs
       than release 1.2's change had and no tie-high cell, and six unit
       clusters gave 36 simple gates where such a change needs 47.
     - medium
     - Fixed in the text: 4 inverters, 3 NANDs, 2 NORs and a tie-high cell
       a cluster, 16 gates. Six clusters give 60 simple and 36 other gates.
       22 clusters hold 418 cells and 45.2 um2. Test: the spare-cell reach
       report on the layout.
   * - R13-6
     - The spare check asked every spare for tied inputs and open outputs,
       which the flops' clock, scan enable and chain pins break.
     - low
     - Fixed in the text: the flops have a rule of their own. Test: the
       spare check and its doctored run.
   * - R13-7
     - The reason given for the reset synchronizers off the chains (an
       asynchronous reset pin) is false, since they are plain flops.
     - low
     - Fixed in the text: they are the reset crossings' synchronizers, into
       which a scan multiplexer would put logic. Test: the scan shift check
       lists exactly these four.
   * - R13-8
     - Unchanged text still said a commit is pending after CANCEL with
       COMMIT, the COMMIT row of Where requests meet left out the
       interlock, and the change table missed ``u_upd`` and ``u_pd``.
     - low
     - Fixed in the text.


Review of release 1.3.1
-----------------------

Release 1.3.1 adds COMMIT_DROPPED (STATUS[15]) with SWAPPED's interrupt
enable and sets REVISION's METAL field to 1, on release 1.3's layout from
its spare cells. The review read the requirements, the changed interface
sections (register map, STATUS, CANCEL, Staged-bank interlock, Dropped
commits, Revision, Error responses, Where requests meet, Interrupt,
Resets), the specification's Spare cells and Metal-only change of release
1.3.1, the RTL patch and the gate-level plan. It worked through the set term
with the flags preset, set by the cancel, at each engine write and at the
last write with ``done``, COMMIT without CANCEL, the W1C alone, with other
bits and in the cycle of a set, both resets at every phase, an AXI reset
during a STATUS write, the interrupt, an IRQ_ENABLE write with bit 15,
REVISION, and each gate of the plan against the RTL and the release
netlist. It found the RTL and the plan correct, and the live read of write
data bit 15 safe with one ``axi_clk`` cycle of margin. The verdict was to
accept with changes, with seven findings.

The RTL patch was written before the interface text of the change, and the
review came after both, so its findings changed the text, the tests and the
proofs, and none the RTL or the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - Id
     - Finding and case
     - Severity
     - Outcome
   * - R131-1
     - At review, the change had no model option, vectors, testbench patch
       or unit bench on the patched RTL. The ECO level's bench failed on
       release 1.3's vectors (REVISION read 0x0103_0101, and an early
       ``irq`` in the interlock case), and no vector set or read STATUS[15].
     - high
     - Fixed: the model's option for release 1.3.1, vectors in
       ``eco/cases/top`` that check bit 15 at every STATUS read, drop a
       COMMIT with the flags preset and set by the cancel, refuse COMMIT
       without CANCEL, clear the bit alone and with other bits, raise
       ``irq`` through IRQ_ENABLE[14] and meet both resets, and
       ``eco/tb.patch``. Test: the ECO level's bench, coverage and mutants,
       nine fault copies that each fail the bench (verification plan,
       Release 1.3.1 bench), and the register unit bench on the patched RTL
       (verification plan, Register unit bench of release 1.3.1).
   * - R131-2
     - With flags left by an earlier cancel, a CANCEL with COMMIT in the
       cycle of the engine's last write is dropped by the RTL, which decides
       on the flags of the execute cycle, while STAGED_PARTIAL reads 0
       afterwards. The CANCEL text and the cancel table decided on the state
       after the cancel and so predicted an armed swap.
     - medium
     - Fixed in the text: every passage decides on the flags of the execute
       cycle or those that the cancel sets, and the firmware table has a
       row for this outcome. Test: the register unit bench sweep of the
       cancel across the last write. The top-level vectors do not meet this
       cycle, and the model orders the cancel after the update's end there
       (listed open).
   * - R131-3
     - Under the shared enable, firmware that clears STATUS with a fixed
       mask of 0x7F00 or 0x4000 leaves ``irq`` high after a drop, and a bit
       left from an earlier drop raises ``irq`` as soon as IRQ_ENABLE[14] is
       set.
     - medium
     - Fixed in the text (Interrupt, integration notes, release notes):
       handlers must clear bit 15 with bit 14. An enable of its own needs a
       register that the change does not have. Test: the interlock vectors
       raise ``irq`` through IRQ_ENABLE[14] on a drop, and the register unit
       bench clears it with 0x4000 and 0x8000.
   * - R131-4
     - The change was asked for with CANCEL or without, and the text sets
       the bit only for the OKAY drop beside CANCEL.
     - low
     - Accepted as specified: a refused write has no effect, and its SLVERR
       already tells firmware. The integration notes add that firmware on a
       bus without write errors reads COMMIT_PENDING. Test: COMMIT without
       CANCEL while STAGED_PARTIAL in the interlock vectors (SLVERR, bit 15
       stays 0).
   * - R131-5
     - "No SWAPPED will come" is false when the same write starts a capture
       with UPDATE, whose valid result arms its own swap.
     - low
     - Fixed in the text of the STATUS table.
   * - R131-6
     - The list of crossing signals did not name write data bit 15, which
       reaches the core from ``u_regs``' write data register, nor the
       interrupt term, a gate of two ``core_clk`` flops.
     - low
     - Fixed in the text (Clocks and skew). Test: ``make formal`` proves
       that bit 15 holds still while a core-side write is in flight, and a
       copy whose write channel never closes fails.
   * - R131-7
     - The specification's list of what stays unchecked left out the net
       identification, which rests on the equivalence check, and the
       missing formal property of the new bit.
     - low
     - Fixed in the text.

Review of the two-tap derivative
--------------------------------

The review read the requirements and the specification's section Two-tap
derivative, with the sections that it leans on (Timing budgets, Chain
timing, Floorplan, Power grid, Clock tree, Scan and Spare cells), the
patched RTL and the flow's settings, and held its figures against the
derivative's first routed layout and that layout's sign-off timing (SS, TT
and FF with extracted parasitics and 5% OCV). It worked through the
predistorter region against the unit's synthesized and placed cells, the
east-edge paths at SS, hold at FF, the predistorter latency, the bump map,
the scan chains, the update schedule and the size. It ran the predistorter
unit bench and the delay detector's convergence check at two taps, and
timed every ``rf_rx_`` path of the routed layout again at SS and FF.

The size and outline arithmetic, the product trees and the coefficient
fan-out were found correct. The latency is 13 cycles, as the unit bench
measures at two taps. The sequencer's parameters at two taps give the fit
period of 62 cycles (set by the last P entry's read) and the update of
31,786 cycles, 13,214 inside the bound. The bump map has 12 bumps a rail,
4 by 3. The chains hold 13,802 ``core_clk`` flops in chains of 921 and 920
and 178 ``axi_clk`` flops, so a load takes 9.21 us at 100 MHz. Hold at FF
meets the 20 ps target on every input port (26.7 ps at worst, on
``s_axi_wdata``). The routed layout has 90,003 cells and 426 spare cells,
73% above the customer's estimate and inside the sign-off ceiling of
104,000. The static drop was not estimated, because its activity comes from
the derivative's workload run, which cannot run yet (T2-2). The verdict was
to accept with changes, with five findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T2-1
     - At two taps (delays 0 and 1) the delay detector's convergence check
       fails four of its 30 walks and sweeps. The linear walks at pi/2 and
       pi end 6 and 8 steps from the truth against 4, the compressing walk
       at pi ends 20 steps off against 16, and one single update (+1
       sample, pi, compressing) does not step. D-2 listed this because the
       block shipped one tap, and the derivative ships two. The section
       does not mention it.
     - high
     - Listed in release 1.4. Closed in release 1.5 by the collapsed
       detector (``taps2/detector.patch``, update engine section, Collapsed
       weights), reviewed below (Review of the two-tap detector).
     - ``make taps2-converge``, which passes at delays 0 and 1, 0 and 4
       and 0 and 15 (walks within -2 to +2 steps linear and -5 to +6
       compressing, 200 of 200 sweep points each)
   * - T2-2
     - The derivative's testbench instantiates ``titmouse_dpd``, which its
       sources do not contain (the top is ``titmouse_dpd_taps2``), so
       elaboration stops on a missing module. The vector folder that its
       design file names (``tests/cases/taps2``) does not exist. The
       31,786-cycle update, one sample per clock and the workload's
       activity for the static drop have no run at two taps.
     - medium
     - Fixed. ``taps2/tb.patch`` names the derivative's module and its
       vector folder, and ``tests/cases/taps2`` holds vectors generated at
       ``MEM_TAPS`` = 2 with the derivative's REVISION.
     - the derivative's sign-off bench, 12 runs passed, ``update_cycles``
       31,786 and ``tx_samples_per_cycle`` 1.0000, and its static drop
       (0.37% VDD, 1.13% VSS)
   * - T2-3
     - ``rf_rx_data[23]`` meets setup at SS by 8.1 ps on the routed layout.
       Of its 311.6 ps, 50.4 ps go to the clock (5% OCV on both clock
       paths and the register 13 ps ahead of the mean arrival), 41.9 ps to
       the port buffer, 17.6 ps to setup and 193.7 ps to five hold
       buffers. The section budgets a port buffer only. At FF, with the
       flow's minimum input delay of -20 ps, the path needs 48 ps of padding
       to reach the 10 ps repair margin (118 ps at SS) and got 78 ps, with
       40.4 ps of hold. Every ``rf_rx_data`` bit carries 151 to 200 ps of
       padding at SS.
     - medium
     - Listed in release 1.4. In release 1.5 the cause was found in the
       repair: FF hold sets the padding, the repair went past its margin
       after the tree and after global route, and its RVT buffers cost
       2.5 ps at SS for each ps at FF. The derivative's repair now uses
       LVT buffers and stops at the margin (run record Delay detector and
       second layout of the two-tap derivative).
     - ``make taps2-rx-window-slow`` (padding RX_PAD at SS) and the
       sign-off slack on the routed layout
   * - T2-4
     - On the routed layout 2 of the 25 ``rf_tx_`` registers and 9 of the
       25 ``rf_rx_`` registers stand within 20 um of their pins (Manhattan,
       pin to cell centre), ``rf_tx_data[2]`` at 110 um and
       ``u_fb.in_valid`` at 123 um, and no step of the flow places them.
       The distance does not decide these paths. ``rf_tx_data[1]`` at
       95 um has the worst output slack, 107.3 ps at SS, and ``in_valid``
       at 123 um meets by 77.3 ps with 33 ps of padding, while the worst
       input sits 7.5 um from its pin. A register next to its pin needs
       more hold padding, not less.
     - low
     - Fixed in the text. The section (Layout and limits) states that the
       port slacks, not the distance, stand for the rule.
     - sign-off port budgets on the routed layout, passed
   * - T2-5
     - The section fills the predistorter region to 55.8% with the
       synthesized 4,106.3 um2. After the scan swap ``u_pd`` has
       4,446.0 um2 at global placement, 60.7% of the region's free area,
       so the placer raises its target density there from 0.54 to 0.61
       and then 0.62. With repair buffers, taps and spares the region is
       filled to 62.0% at placement and 63.4% on the routed layout, so the
       wire-bound unit is packed denser than the rest of the block.
     - low
     - Fixed in the text in release 1.4. In release 1.5 one gcell edge in
       the region overflowed by a track at global route, and the region was
       made 15% taller (``PREDISTORTER_SOUTH`` 0.10).
     - global-route overflow (0 on release 1.5's layout), sign-off DRC,
       and the predistorter's worst slack and wirelength on the routed
       layout

Review of the two-tap detector
------------------------------

Release 1.5 changes the update engine's delay detector for the derivative
(update engine section, Collapsed weights), so the change was reviewed before
its RTL was written. The review read the requirements, the update engine
section, the specification's section Two-tap derivative and the interface's
text on FB_DELAY, the update, CANCEL and REVISION, and ran the model's
convergence check and its own cases on the model. The first text collapsed
the active coefficients onto tap 0 by adding them into 15-bit registers, and
saturated the sum at three taps.

It reproduced the predicted accuracy at delays 0 and 1, 0 and 4 and 0 and
15, and found the detector sound at delays 7 and 8, at three taps (0, 1 and
15) and with 0.5 rad of AM/PM at two taps (walks within -10 to +12 steps,
99 of 100 sweep points, the one-tap limit). The feedback gate held every
update at 1/49 of the transmit energy. The update takes 31,786 cycles valid
and 31,776 invalid, and nothing of a cancelled update reaches the next one
(read from the RTL, since the change was not yet written). It found nine
faults.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D2-1
     - Tap delays with d_0 > d_1 are legal. The fits before tap 0's delay
       read it as zero and put the weight on tap 1, which the later fits
       hardly move back, while the detector aligns tap 0. At delays 15 and
       0 the linear walks ended 14 and 9 steps off against 4, and the fitted
       bank's residual was -28.3 dB against -64.4 dB at delays 0 and 1. From
       an alignment at the loop delay every update stepped towards tap 0's
       delay, 15 samples away.
     - high
     - Fixed. The detector collapses onto the main tap, the tap with the
       smallest delay, where the first fits put the weight.
     - ``make taps2-converge`` at delays 0 and 1, 0 and 4 and 0 and 15, and
       the model's check at 1 and 0 and at 15 and 0 (run record of the
       detector); unit cases ``m2_main_tap`` and ``m3_main_tap``
   * - D2-2
     - The Verification table still gave release 1.4's failing two-tap rows
       beside the new predicted ones, and did not say which check runs the
       new detector.
     - medium
     - Fixed in the text. The table labels each detector's rows and names
       ``make taps2-converge``.
     - update engine section, Verification
   * - D2-3
     - REVISION of the derivative read 0x0105_0200 in the new section and
       0x0104_0200 in the specification's first paragraph, the interface,
       the integration notes and the committed vectors.
     - medium
     - Fixed. Every text gives 0x0105_0200 and the vectors are written
       again.
     - the derivative's ``regs`` run reads REVISION
   * - D2-4
     - With feedback between 1/32 and about 1/10 of the transmit energy
       every fit from the identity is invalid, the bank stays the identity
       and the detector steps at random for good (steps ``--+++-----+-``
       at 0.19 and 0.30 of the signal's amplitude, the same whatever the
       phase). Release 1.3 does the same.
     - medium
     - Fixed in the derivative. An invalid result takes no step.
     - ``converge.py --weak`` (every update of loops at 0.19 and 0.25
       holds), unit case ``m2_low_gain`` (invalid, no step)
   * - D2-5
     - At three taps a valid bank whose sum passes 4 (1.5 on each tap,
       feedback at 1/4.5) saturated the sum and stopped the detector at
       errors of 128 steps, with C/E 40 times the dead zone.
     - medium
     - Fixed. The lanes multiply each active coefficient with the main
       tap's basis and the accumulator forms the sum exactly, so nothing
       saturates at any tap count.
     - unit case ``m3_large_sum`` (steps at a sum of 4.5)
   * - D2-6
     - The text gave C/E a step as 2.2 x 10^-4. The model gives 1.81 x
       10^-4 at one tap and 1.74 x 10^-4 at two, so the dead zone is 2.7
       steps, not 2.2.
     - medium
     - Fixed in the text, with the measurement named.
     - ``converge.py --gain``
   * - D2-7
     - The cost was given as 84 flops saved where the registers shrink by
       78, and "the model predicts fewer cells" says nothing.
     - low
     - The fix for D2-5 keeps the registers. The text gives the cost that
       synthesis measures.
     - specification, Delay detector of release 1.5
   * - D2-8
     - The text argued equal tap delays, which the register file refuses,
       so only the unit bench reaches them.
     - low
     - Fixed in the text.
     - unit cases ``m2_equal``, ``m3_equal``
   * - D2-9
     - At three taps the sum saturated in the load cycle, which also clears
       the detector's flag, so an RTL that followed the text would lose the
       flag.
     - low
     - No longer applies, since nothing saturates (D2-5).
     - none needed

Review of the 1.152 GHz grade
-----------------------------

The plan for ``titmouse_dpd_fast`` (specification, section Speed grade) was
reviewed before the grade's layout was frozen, by a reader who had no part in
it. The review read the requirements, the section and the sections it leans
on, the grade's locked limits, constraints and flow settings, and the data of
the grade's first two layouts and of the measurement of release 1.3.1's
netlist, and ran its own timing and leakage scripts on them.

It found these claims sound. No path needs a register stage: the worst
internal setup at SS was +22.1 ps in ``u_upd`` and +34.9 ps in ``u_pd``, so the
predistorter keeps 13 cycles, ``TX_LATENCY`` 1,434 cycles and the update
24,609 cycles, and the sign-off bench passed at the grade's period. The
budget and outline arithmetic holds. Clock-gate enables meet setup by
+255.9 ps at SS. Between the clocks, ``core_clk`` to ``axi_clk`` paths meet by
+193.6 ps and ``axi_clk`` to ``core_clk`` paths by +30.4 ps (``cfr_level_q``
into the CFR multiplier), hold across the clocks by +28.8 ps at FF, and the
two trees' insertion delays differ by 7.9 ps. A scan load of 703 flops takes
7.03 us at 100 MHz. The ``rf_tx_`` outputs meet setup by at least +99 ps,
input hold stays positive through the hand-off models, and SLVT stays under
10% of cells (sign-off gives 0.6 mW of leakage in 29.7 mW).

.. list-table::
   :header-rows: 1

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The grade took release 1.3's repair, which the derivative's review
       had found to pad inputs past the margin (T2-3). On the first layout
       the two worst setups at SS were inputs made slow by RVT hold buffers,
       ``sym_valid`` to ``u_map.hold[0]`` at +9.5 ps (165 ps of padding)
       and ``rf_rx_data[13]`` at +9.7 ps (152 ps), each with 49 to 58 ps of
       hold at FF against a 30 ps target. The hand-off models read input
       setup up to 6.5 ps worse than the block. The plan's table had no
       ``sym_`` row and said the padding was held to its margin.
     - medium
     - Fixed. The grade's repair takes no RVT buffers and stops at the
       margin (the tools' settings), and after global route a hook of plain
       commands (``flow/grt_repair.tcl``) replaces the stage's repair,
       repairs with the same options and pads ends inside the block in a
       second pass that keeps the ``rf_rx_`` and ``sym_`` paths. The flow's
       own repair procedure is not redefined. On the grade's layout
       sign-off setup at SS is +21.0 ps (``rf_rx_data[22]``), and
       ``rf_rx_`` padding at SS 61 to 147 ps. The table has its ``sym_``
       row. Two inputs still overshoot to 49 ps of hold at FF (listed in
       section Port registers at the east edge).
     - ``make fast-rx-window-slow``, ``fast-rx-window-fast``, sign-off
       setup/func/SS, the grade's views check
   * - G-2
     - The port-register rule was derived from wrong parts. It left out
       about 50 ps of clock share, took the port buffer's fixed delay for a
       cost per um, left the clock-to-output out of the outputs, and did not
       keep the half in hand that it claimed. Budgets said the 20 um rule
       still held. The check's output slack read 35 to 42 ps below
       sign-off's.
     - low
     - Fixed in the text. The rule is derived again from parts measured on
       the layout at SS and FF, which show that the distance decides
       neither path, and it now comes from the floorplan (100 um for every
       ``rf_`` register). The 20 um rule is stated not to apply, and the
       check no longer prints a slack.
     - ``make fast-port-registers`` and its doctored run, sign-off port
       budgets at SS and FF
   * - G-3
     - Hold inside the block at FF was +9.1 ps, under the flow's 10 ps
       margin, on a scan-in path, and the derivative's second hold pass was
       absent.
     - low
     - The second pass to 14 ps is in the grade's hook (G-1). Detailed
       routing takes the margin back, and sign-off reads +9.0 ps at FF on
       the grade's layout, so the figure is listed, not fixed. Nothing
       misses.
     - sign-off hold/func/FF and hold/shift/FF
   * - G-4
     - The flow times ``scan_en`` at the functional period (348 ps outside,
       the 40% share of the scan ports), so repair builds its tree to reach
       about 10,700 scan-enable pins in one 868 ps cycle, while sign-off
       holds ``scan_en`` constant in both modes. It was the worst group
       after the tree in the measurement (+7.0 ps).
     - low
     - Not changed. The flow leaves ``scan_en`` free so that repair pads
       the shift paths, as in release 1.3, and the budget costs buffers but
       no miss. Listed.
     - the flow's stage reports, ``make fast-scan-shift``
   * - G-5
     - The table of section Speed grade came from one run, and a second run
       of the measurement differed (worst placed slack -87.0 against
       -142.0 ps, clock-gate enables +177.7 against +244.9 ps).
     - low
     - Fixed. The table gives the committed ``make fast-measure`` run, and
       the run record gives both with the cause of the difference.
     - ``make fast-measure``
   * - G-6
     - Section Threshold voltages calls LVT the main flavor, while the
       grade's first layout had about 73% RVT cells, with most scan flops
       and clock buffers RVT (release 1.3: 67% RVT).
     - low
     - Fixed in the grade's section Threshold flavors, which gives the mix
       and the one flavor rule that is checked.
     - ``make fast-slvt-share``
   * - G-7
     - The plan did not state that every rate scales with the clock:
       4.5 Msym/s, a 13.6 ps step of FB_DELAY and a capture of 1.78 us.
     - low
     - Fixed in the section and the integration notes.
     - specification, section Speed grade
