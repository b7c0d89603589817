Verification
============

The top-level testbench ``titmouse_dpd_tb`` (``tb/titmouse_dpd_tb.sv``) drives ``titmouse_dpd`` at its ports
with default parameters (``MEM_TAPS`` = 1) and checks every output against the reference model ``model/titmouse_dpd.py``. The
model chains the unit models (front end, CFR, parallel halfbands, predistorter, feedback alignment, capture,
update engine and register file) cycle by cycle from the first cycle after the core reset. The generator
``tests/cases/top/generate.py`` runs the model for each run and writes the run's vectors and script into
``tests/cases/top``.

The testbench and ``rtl/`` are frozen. ``make src`` applies release 1.3.1's change (``eco/rtl.patch``) and
release 1.7's (``release/rtl.patch``) to a copy of ``rtl/`` in ``build/src/rtl``, which ``design.json`` lists,
and the testbench runs on that copy as it is. After ``make src``, ``python3 tests/run_bench.py`` builds the
bench with Verilator on that copy and runs every entry of ``tb/runs.json``.

Testbench
---------

``core_clk`` takes its period from ``+period_ns``, and ``axi_clk`` toggles on every ``core_clk`` rising edge,
so the two rise together. Every input is driven and every output sampled at the falling edge of
``core_clk``. A cycle number counts rising edges, and an event "in cycle t" is seen at the falling edge that
follows rising edge t. Both resets start low for 16 core cycles. Outputs are judged only once the
synchronized resets have taken, since gate-level runs start registers and memories at random.

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - symbol source
     - plays the run's bytes, each packet's first byte offered back to back or, where a byte carries a hold,
       that many cycles after its packet's first handshake
   * - PA loop
     - ``rf_rx`` in cycle t is the PA applied to ``rf_tx`` of cycle t - L, with ``rf_rx_valid`` the delayed
       ``rf_tx_valid``. The compressing PA lags by f/64 sample, ((64 - f) x(n) + f x(n-1) + 32) >> 6 with
       f = 16 unless a run sets it, and compresses with gain (3900 - (|x|^2 >> 11)) / 4096 (``pa_sample`` in
       the model). The linear PA delays by f/64 sample and has the real gain g/4096, (g ((64 - f) x(n) +
       f x(n-1)) + 2^17) >> 18 (``linear_sample``). A run may turn either PA's output by a phase,
       ((c + j s) y + 2048) >> 12 with c and s from the run's settings (``turn_sample``). All round half up
       and saturate, and a script line may change L, the PA, f and g
   * - AXI4-Lite master
     - one access at a time, presented on an ``axi_clk`` edge, with a 400-cycle answer timeout
   * - transmit checker
     - compares ``rf_tx_data`` sample by sample from the first valid sample of each packet, checks each
       packet's length, and checks ``TX_LATENCY`` for every packet
   * - reset checker
     - no byte is accepted and no AXI ready is high while the logic behind the port is in reset, and the first
       byte after a core reset is accepted exactly 4,096 cycles after the synchronized reset falls
   * - hold checker
     - ``rf_tx_data`` holds still after every core reset, from the cycle after ``core_rst_n`` rises until
       hb4's first sample after the reset can move the chain behind it. Its value is not checked, because the
       histories carry no reset
   * - script
     - the run's accesses, polls, waits, capture readbacks, resets and sweeps, with the expected values and
       responses from the model
   * - watchdog
     - ends a run that passes its cycle limit with ``BENCH FAIL``

A run prints ``BENCH PASS`` as its last line only when every check passed. The bench writes no file, uses no
DPI and reads nothing inside the DUT.

Timing that the model relies on
-------------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - ``TX_LATENCY``, first-byte handshake to the first ``rf_tx_valid``
     - 1,434 cycles
     - unit latencies of the front end, CFR, halfbands and predistorter
   * - first byte after the core reset
     - 4,096 cycles after the synchronized reset falls, which is 2 cycles after ``core_rst_n`` rises
     - post-reset flush
   * - hb4's first output strobe after the core reset
     - 99 cycles after the synchronized reset falls
     - stage timing of the model's front end, from the mapper's first flush symbol
   * - capture start, from the write handshake of ``CONTROL`` to ``cap_start``
     - 5 cycles
     - measured by the bench (``capfind``), since no document gives it yet
   * - a core-side access's execute cycle, and ``cap_cancel``, from the write handshake
     - 4 cycles, one before ``cap_start``
     - the register file's execute cycle (Ports and registers, section Core-side accesses)
   * - transmit and feedback pairing
     - ``pd_data`` of cycle c with ``fb_data`` of cycle c + D
     - capture unit
   * - update
     - 24,609 cycles at ``MEM_TAPS`` = 1 (one tap, three coefficients, one MAC lane)
     - update engine schedule
   * - loop delay seen by the alignment
     - D + MU/64 = L + 9 + f/64 for either PA
     - feedback alignment latency of 9 cycles

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Run
     - What it checks
     - Covers
   * - ``+test=workload``
     - Five back-to-back QPSK packets with clipping, a capture and one complete update in packet 0, the
       staged bank and delay step against the model, the engine's commit, the swap in the gap before packet
       3, and packets 3 and 4 with the new coefficients. Prints ``FIGURE update_cycles`` and ``FIGURE
       tx_samples_per_cycle`` (valid samples over the cycles from each packet's first to last valid sample).
       Serves as the power workload.
     - DR-3, one sample a clock, case 5
   * - ``+test=capture``
     - Capture readback of both streams against the model, SLVERR on capture reads, ``FB_DELAY`` writes and
       a second capture while capturing, an abort when the transmit window runs past a packet's end, an
       abort on a three-cycle gap in ``rf_rx_valid``, no update after an abort, a STATUS read that executes
       in the cycle of ``cap_done`` of a capture with UPDATE and sees UPDATING without CAPTURING, and the
       capture window read again after an update. Then the cancels: a capture armed in the post-reset flush
       and cancelled before the first packet, a wait in place of the two cancels that met an update in
       release 1.1 (the update checked against the model), a cancel in the middle of a capture with UPDATE (no status bit, no update, the words on both sides of
       the last one written), a restart by CANCEL with CAPTURE, a cancel in the cycle of ``cap_done`` without
       UPDATE (too late, the capture is whole), and at D = 17 a cancel one cycle before ``cap_done`` (no done,
       the last feedback word keeps its old value).
     - case 3, DR-9, capture cancel
   * - ``+test=regs +then=cancel``
     - Reset values, REVISION (0x0107_0100, SLVERR on writes), field masks, SLVERR on unmapped and
       misaligned addresses, partial ``wstrb`` and read-only registers, STATUS writes of the live bits
       taken and ignored, both ends of K and P0 and one step outside each, every d0 from 0 to 15 that it
       writes taken and the fields of the missing taps refused, W1C, ``irq`` against its enable, a commit
       with no traffic, a capture that waits for a packet, its cancel, cancels while idle, restarts and
       CANCEL with COMMIT. Then the cancel case (below).
     - register map, DR-4 (K range), capture cancel, cancel, interlock
   * - ``+test=bank +then=interlock``
     - Two of the three staged coefficients written in packet 0 and the third with the tap delay 15 in
       packet 1, the active bank unchanged across the gap between, the commit, SLVERR on a second commit
       and on staged writes while it is pending, and packets 2 and 3 with the new coefficients and delay.
       ``CFR_LEVEL`` is 0x300, so that most samples are clipped. Then the interlock case (below).
     - DR-5, case 4, interlock, cancel
   * - ``+test=qam16``
     - 16-QAM packets with clipping, an underrun inside a packet with ``UNDERRUN`` and ``irq``, and a change
       back to QPSK that takes effect at the next packet.
     - 16-QAM, underrun
   * - ``+test=updates``
     - Updates at K = 8 with P0 = 9 and at K = 15 with P0 = 0, and on an all-zero capture after all-zero
       coefficients have swapped in, each with status, staged bank and delay step against the model. The
       script waits where release 1.1 had a CANCEL at the first update's start.
     - DR-4, capture cancel
   * - ``+test=carry``
     - Twelve updates in twelve packets with the compressing PA turned by 0.7 rad (c = 3133, s = 2639).
       Four start at 15 + 61/64 with the loop at 16 + 14/64 (L = 7, f = 14) and walk up across the carry.
       Four start at 16 + 1/64 with the loop at 15 + 48/64 (L = 6, f = 48) and walk down across the
       borrow. Each capture, update, staged and active bank and ``FB_DELAY`` is checked against the model,
       and after each walk update the bench checks the alignment error itself: never more than one step
       beyond the walk's start of 17 steps, and within the required 16 steps once there. Then the linear
       PA with g = 0 gives feedback without energy, and the detector's gate must hold the alignment, and
       with g = -1200 the fit leaves the coefficient range, so that update is invalid and the next one
       must clear ``UPDATE_INVALID``. One update at 1023 + 63/64 with the loop at 1025 + 16/64
       (L = 1016) saturates at the top with ``DELAY_SATURATED``. One at 0 with the same loop pairs
       samples four symbols apart, where the detector steps at random, and the run takes the first
       capture offset at which the model steps down, so that it saturates at the bottom.
     - DR-4, case 1, the review's finding on delay steering
   * - ``+test=pending``
     - Update B finishes while the commit of update A is pending in one long packet. B's result stays out of
       the staged bank until A swaps, a commit meanwhile gets SLVERR (the script waits where release 1.1 had
       a cancel), and the packet after the gap uses B.
     - case 2, DR-5, capture cancel
   * - ``+test=reset_core``
     - A core reset at the minimum length in mid-packet, then a 64-cycle one with ``CORE_IN_RESET`` and
       SLVERR on core-side accesses during it, a misaligned STATUS read among them. The first reset comes
       while a second capture writes the first feedback memory, and the words of the second feedback
       memory around the address being written still hold the first capture afterwards. Core-side registers return to reset, axi-side ones keep their
       values, an access is presented in the first cycle after each reset, and the next packet is bit-exact
       from the zero state.
     - DR-1, DR-2, DR-6
   * - ``+test=reset_axi``
     - An axi reset at the minimum length and a longer one in mid-packet. Traffic continues unchanged,
       axi-side registers return to reset, core-side ones keep their values, and an access is presented in
       the first cycle after each reset.
     - DR-6
   * - ``+test=reset_both``
     - Both resets together at the minimum length in mid-packet, twice, with the same checks.
     - DR-1, DR-6
   * - ``+test=reset_sweep``
     - A core reset and an axi reset asserted in each of 24 cycles after a write and after a read of a
       core-side register is presented: every transfer is answered or cut, an answered write has taken
       effect, and the next transfers get their own answers. Then a core reset in each of the eight cycles
       from 4 before to 3 after a first-byte handshake, and one packet bit-exact after the last.
     - DR-6, DR-1

Review case 6 (skew between the two clock pins) is a timing constraint of the integration notes, which no
simulation shows, and DR-7, DR-8 and DR-10 are covered by sign-off checks and run records, not by the bench.

Checks seen to fail
-------------------

Each kind of check was run once on a corrupted input, and the run failed with ``BENCH FAIL``: one flipped
bit in an expected transmit sample (``workload``, packet 3 sample 7776), one in an expected capture word
(``capture``, word 2 lane 2), one in an expected register value (``regs``, the ID read), and a loop delay
20 steps off in the first alignment check of ``carry``, which reported an error of 36 steps against the
18 allowed. The run also failed with its phase turn switched off in the settings, at the first staged
coefficient read. Missing vectors stop a run with ``BENCH FAIL``. The checks added against mutants were each
run once on a copy of the RTL carrying that mutant, and each failed: the misaligned STATUS read
(``reset_core``), the STATUS read at ``cap_done`` (``capture``), the feedback words after the reset
(``reset_core``, word 504 of the feedback stream), and the deeply clipped and tap-delayed packets
(``bank``).

The cancel checks were run once on copies of the RTL with one fault each, and every fault failed a run:
a cancel that the capture unit ignores (``capture``, ``regs`` and the capture unit's ``cancel`` case), a
cancel that reaches the capture one cycle late through a register (``capture``, at the restart), a cancel
accepted in the cycle of ``cap_done`` of a capture with UPDATE (``capture``, at that cycle, and the register
file's sweep), a cancel that lets the word of its own cycle be written (``capture``, feedback word 511, and
the unit case), CANCEL with CAPTURE refused while capturing (``capture`` and ``regs``), and a cancel accepted
while updating (``updates``, ``pending`` and ``capture``).

With ``paired`` loaded on an inverted ``load_interp`` in hb4 only, the hold checker failed ``reset_core``,
``reset_both`` and ``reset_sweep`` from the zero start (in ``reset_core``, ``rf_tx_data`` moved from d9ce54 to
d85e90 28 cycles after the release) and all twelve runs from the all-ones start (from ffffff to 000fff, 46
cycles after the power-up release). With the test enable inverted in the SRAM wrapper, the wrapper's unit
bench counted 4 macro clock edges over the four idle cycles and 3 for one access, and failed. A unit bench
that fails makes ``make unit`` fail. A mutant that is not equivalent, put in place of the ``upd_ctrl``
survivor (the flag collecting in every state but IDLE and CHECK), made ``make formal`` fail at its first
proof, and ``tests/gain_margin.py`` exits with 1 when its limit is set to 0.5.

Coverage and mutants
--------------------

The sign-off's coverage and mutant checks (``signoff run signoff/titmouse_dpd.toml --only
lock,design,bench,coverage,mutants``, which CI runs) gave these results on release 1.7's RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - line coverage
     - 97.9% (1,741 of 1,778)
     - 90%
   * - branch coverage
     - 94.7% (712 of 752)
     - 90%
   * - mutants over all modules
     - 26 of 30, and 1 more proved equivalent
     - 26
   * - mutants in control logic
     - 20 of 20
     - 14

Release 1.3's draw left four mutants alive in the sign-off's count, the same four as in release 1.1 and
release 1.2's ECO level, and the draws of release 1.3.1, of the speed grade and of release 1.7 left the
same four. Release 1.7's draw took one mutant in ``upd_cmac``, in the preload's operation decode, which the
workload caught, and none in the P update's new logic. Five mutants of that logic, made by hand (the 2K
term dropped, 2K taken as K, the product added instead of subtracted, K for 2K in the imaginary part, and
the P result taken from the G path), each fail the update engine's unit bench (run record "Release 1.7:
the P update and three new layouts"). We proved one of the four equivalent ourselves, unit benches that the
sign-off does not run catch two, and one stays open. The draw of release 1.3 holds no mutant in its new
logic, so two review draws of the same run (``--only mutants --seed 2`` and ``--seed 3``) were run for it
(Release 1.3 bench, below). The draw changed with the RTL of release 1.1: the mutant of ``upd_cmac`` lane 1
of release 1.0 no longer exists, since one tap has one lane, and the mutant of ``is_diagonal`` is new. The table also keeps the hb4 mutant, a survivor of the first landing
that the hold checker now catches.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``upd_ctrl``, the state condition of ``invalid_sticky`` stuck at 1
     - proved equivalent at the module's ports (below). The flag then also collects in IDLE and FINISH, but
       the start clears it and only CHECK reads it
   * - ``update_engine``, ``is_diagonal`` true for every P entry in the saturation check (new in 1.1)
     - open. The check then ignores the imaginary part of the off-diagonal P entries. At one tap the three
       regressors are one sample scaled by real factors, up to their roundings, so P stays real but for
       rounding. ``python3 tests/p_margin.py`` records that imaginary part before saturation: at most 99
       codes over the bench's updates and 134 in a search at K = 8, P0 = 9, against the limit of 2^26, so no
       legal input shows this mutant at the ports
   * - ``u_hb4``, ``load_interp`` inverted in the load of ``paired``
     - caught by the hold checker (``regs`` from the all-ones start)
   * - ``upd_correlator``, bit 12 of the energy sum E inverted while it holds
     - E then toggles by 4,096 in every cycle without a product, which moves it by about a part in 10^6
       of a capture's E. Only a capture whose abs(C) 2^11 or F 2^19 lies that close to E would step
       differently. Caught by the update engine's unit bench, which reads C, E and F at ``done`` and fails
       on it in every case (run again on the release 1.1 RTL: 0 of 18 cases pass)
   * - the test enable of the transmit memory's clock gate inverted
     - caught by the wrapper's unit bench, not by the top-level bench (below)

``tests/p_margin.py`` exits with 1 when its limit is set to 10^-4. Release 1.0's lane-1 gain mutant needed
a gain of 4, and ``python3 tests/gain_margin.py`` still shows that no legal setting comes near it (below).

The hb4 mutant makes hb4 send center strobes from the first cycles after a reset, before its first input. They
carry whatever the history held, tagged low, so no valid sample changes and the transmit checker saw nothing.
They do move ``rf_tx_data`` before hb4's first real sample could, which the hold checker catches. From the
zero start the histories hold zeros at power-up, but a reset in mid-packet leaves data in them, so
``reset_core``, ``reset_both`` and ``reset_sweep`` catch it from either start. With the hold checker, all
twelve runs pass on the synthesized netlist from three random starts and from all ones (the sign-off's
gate-level check), and the sign-off runs them on the final netlist as well.

Release 1.0's gain mutant needed a gain of 4 or more on lane 1. ``python3 tests/gain_margin.py`` runs the model with
every gain recorded before saturation. Over the 21 updates of the twelve runs, the largest gain is 0.43 in the
real part and 0.31 in the imaginary part. At K = 8 and P0 = 9, the settings that let P grow most, a capture
that is zero except for one feedback sample in the last fit gives at most 1.92 over amplitudes from 1 to
32,767 codes, next to the bound of 1.9 that the update engine's section derives in exact arithmetic. The
register file refuses the settings that could go further (K below 8, P0 above 9), so we found no input that
shows this mutant at the ports.

The clock-gate mutant clocks the macro in every cycle while ``scan_en`` is low. The macro acts only on
``ce_in``, so only its clock pin shows the change. A checker bound into ``fakeram_256x128`` from the bench
side caught it in a trial sign-off run (``regs``, at the first edge after the reset released the gate), but
the sign-off's design check refuses a bench that reaches inside the design (``bench/inside``), so the bench
does not carry it. The wrapper's unit bench (``tests/unit/fb_capture/tb_wrappers.sv``) counts the macro
clock's edges instead. It expects none over four idle cycles and one for an access, and it runs in CI through
``make unit``.

The first run with the delay detector also left the feedback sum's valid stuck at 1 and the invalid pulse
held past ``done`` in control logic. The carry run's update without feedback and its invalid low-gain
update now catch both. The first run at one tap caught 22 of 30 over all modules and 19 of 20 in control logic. The misaligned
STATUS read during a core reset, the STATUS read at ``cap_done``, the tap delay of 15, the deep clipping and
the feedback readback after a reset then caught five more, and the hold checker caught the hb4 mutant.

Proof of the upd_ctrl mutant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make formal`` writes a copy of ``rtl/upd_ctrl.sv`` with the mutant, named ``upd_ctrl_mutant``
(``tests/formal/mutate.py``), and proves the miter ``tests/formal/upd_ctrl_miter.sv`` with SymbiYosys
(``tests/formal/upd_ctrl_sticky.sby``). The miter drives both copies from the same inputs and starts them
in one common, otherwise unconstrained state. It asserts that every output is equal in every cycle. Two
helper assertions make that inductive: all other registers pair up, and the two flags agree except in
IDLE and FINISH. k-induction at depth 4 proves all three at ``MEM_TAPS`` = 1, 2 and 3. The sign-off's own
proof of this mutant did not finish, and neither did 10 minutes of PDR on the miter without the helpers.
Without them, an induction would have to span the 24,608 cycles of an update. Since release 1.1 the
one-tap proof and the control run with one lane, as the RTL has at one tap.

.. code-block:: text

   $ make formal
   SBY [build/formal/upd_ctrl_taps1] DONE (PASS, rc=0)
   SBY [build/formal/upd_ctrl_taps2] DONE (PASS, rc=0)
   SBY [build/formal/upd_ctrl_taps3] DONE (PASS, rc=0)
   SBY [build/formal/upd_ctrl_control] DONE (FAIL, rc=2)

Each proof takes under 10 seconds. The last task is a control: the flag stuck at 0, with the helpers left
out, must give a counterexample to the output equality, and it does in step 2. The target fails if any
proof does not pass or if the control does not fail.

Unit benches
------------

``make unit`` runs ``make test`` in every folder under ``tests/unit`` with its build folder under
``build/unit``, and fails if any bench failed. It passes ``build/src/rtl`` as ``RTL_DIR``, from which the
register and update engine benches take the patched modules. The other benches read their modules from
``rtl/``, which no patch changes. CI runs the target after the update results checks, followed by ``make
taps2-unit`` and ``make formal``. A bench's builds run three at a time, on one thread each where the bench
takes a ``JOBS`` setting, and most of the time goes into those builds. From a clean build folder the whole
target took 7 min 47 s in CI's run on commit 437eca4, beside the release run, and each bench the time
below.

.. list-table::
   :header-rows: 1

   * - Bench
     - Time from a clean build
   * - ``cfr``
     - 6 s
   * - ``fb_capture``
     - 11 s
   * - ``frontend``
     - 25 s
   * - ``halfband_parallel``
     - 9 s
   * - ``predistorter``
     - 65 s
   * - ``registers``
     - 240 s
   * - ``recip``
     - 17 s
   * - ``update_engine``
     - 94 s, the convergence check included

The register bench reads REVISION (MINOR 7, METAL 0), moves a cancel across the engine's staged writes
(Release 1.3 bench) and checks COMMIT_DROPPED (Register unit bench of release 1.3.1). The update engine's
21 cases (``tests/cases/update_engine``) include ``p_update`` at one, two and three taps, a linear loop at
gain 0.75 from the identity with K = 8. The P update of earlier releases, which divided only the old entry
by lambda, gives other coefficient words on these cases (update engine section), and the bench built from
release 1.3's ``upd_cmac`` fails 8 of the 21.

Results against release 1.0
---------------------------

Release 1.1 rebuilt the update engine with one MAC lane at one tap and a reciprocal on one time-shared
multiplier. Its results must be bit-identical to release 1.0 for the same capture and settings, and only
``cycles`` and the timing of ``done`` may change. Three checks show it, and CI runs all three.

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
     - Seen to fail on
   * - ``make check-results`` (``tests/cases/top/update_results.py --check``)
     - every result that an update decides in the twelve top-level scripts (bank reads, delay words,
       ``FB_DELAY``, the update's status and interrupt bits, 367 results) against the listing of release
       1.0's vectors, ``tests/cases/top/results_1_0.txt``
     - one changed coefficient in an expected read, a missing case or file, an unparsed word, a case with
       no results
   * - the same check, moved updates
     - an update whose capture had to move because the longer update occupies its old place (``pending``'s
       second update), replayed through the present model from release 1.0's capture
       (``tests/cases/top/captures_1_0.txt``), must give release 1.0's coefficients, delays, flags and step
     - a flipped bit in the replayed capture, and a moved update whose results equal release 1.0's
   * - ``tests/unit/recip`` (``make unit``)
     - the reciprocal against release 1.0's pipeline, kept as the bench's reference, for every 18-bit
       mantissa at every leading-one position, at the clamp, for the largest gamma and for random codes,
       with loads 12 to 60 cycles apart (1,183,751 results)
     - a changed seed entry, a rounding moved by one bit, a lowered ones' complement, a result one cycle
       early

The generator keeps every capture of release 1.0 in the other eleven runs. Where an update's ``done``
now comes too close to the next swap for the script to read the staged bank first, it lengthens the
packet before the swap instead of moving the capture (``capture``, ``carry``). Release 1.1 changed the
update engine's unit vectors only in their cycle count.

Release 1.7 corrects the P update (update engine section), and the top-level update results still equal
release 1.0's: ``make check-results`` passes on ``titmouse_dpd``'s vectors with all 367 results, and ``make
check-results-fast`` on the grade's. Against release 1.3.1's vectors, which regenerate at commit 8d20f55,
``titmouse_dpd``'s differ in the header line, in the four REVISION reads (0x0103_0101 to 0x0107_0100, three
in ``regs`` and one in ``interlock``) and in two STAGED_COEF reads of ``interlock``, where one part of each
word moves by one LSB (0x00403c9c to 0x00413c9c and 0x3a4003c5 to 0x3a4003c4). ``interlock`` is the second
script of its entry, which the check does not list. Six of the update engine's 18 earlier unit cases
changed with the correction, and the three ``p_update`` cases are new.

Limits
------

The top-level bench walks the alignment on one loop, the compressing PA with a phase turn, and only for a
few updates near the truth. The update engine's convergence check covers the other phases, the linear
loop, AM/PM and the long walks from reset, on the model alone (see the update engine's section, Delay
detector). Under compression the spread from capture to capture is about 8 steps, so the bench allows the
required accuracy of 16 steps rather than the 3 steps that a linear loop reaches. The detector's first
steps after reset come from the identity coefficients and are random on a loop that turns the phase,
which the bench's walk allows for. No top-level run has a PA with memory beyond the compressing PA's
quarter-sample lag, and the unit bench amplifier's 4% echo, which moves the detector's zero by about 2
steps, is checked against the model only.

Long runs keep the first 6,000 to 48,000 samples of each packet in their vectors and check the rest of
each packet for its length only, to keep every vector file under 1 MB. The capture start of 5 cycles is
measured and must be confirmed by the interface description. A packet's last 111 valid samples depend on the
next packet's first symbol, which reaches them through the interpolators' look-ahead, so the model always
runs whole sequences of packets rather than packets alone.

Release 1.3 bench
-----------------

Release 1.3 adds STAGED_PARTIAL with the staged-bank interlock and the REVISION register (Ports and
registers, sections Staged-bank interlock and Revision). Release 1.2's cancel is part of the release RTL
since then, and its case runs from ``tests/cases/top`` like every other script. Two runs chain a second
script after a power-up reset of both domains: ``+test=regs +then=cancel`` and ``+test=bank
+then=interlock``. The update results check lists the first script of each run, so neither second script
changes it, and ``make check-results`` still finds all 367 results of release 1.0.

The generator keeps the register model's stale flags in step with the chain. Wherever a cancel stops an
update, ``Loop.cancel`` hands the words that landed at or before the cancel's edge to
``RegisterFile.update_stopped()`` before the model takes the CANCEL write, so that a COMMIT in the same
write is dropped as in the RTL. Every bank check of the two scripts also compares the register model's
staged bank with the chain's. Every STATUS read of every script includes bit 4 in its mask, and the
testbench fails the run when any STATUS read returns COMMIT_PENDING and STAGED_PARTIAL both set, whatever
the script expects.

The testbench gained two things. A run's settings may release the core reset one cycle after the axi reset
(word 13 of ``_par.hex``), which the interlock case uses. Core-side accesses then execute in odd model
cycles, so the case meets the events that the even cycles of the other scripts cannot. The write-with-reset
line takes either reset (bit 16 of its address word selects the axi reset), and its pin may fall before
the write is presented.

Cycles of an update's end
~~~~~~~~~~~~~~~~~~~~~~~~~

All cycles are model cycles, and ``done`` is the cycle of the engine's done pulse.

.. list-table::
   :header-rows: 1

   * - Event
     - Valid result
     - Invalid result
   * - ``upd_start``
     - last + 2, where last is the cycle of the window's last sample
     - last + 2
   * - DRAINING
     - done - 14 and done - 13
     - done - 7 and done - 6
   * - CHECK
     - done - 12 to done - 8
     - done - 5 to done - 1
   * - HOLD
     - from done - 7, one cycle with no pending commit
     -
   * - engine hands word n to ``u_csr`` (WRITE)
     - done - 4 + n
     -
   * - ``u_csr`` ``bank_we`` of word n (coefficients 0 to 2, then the delays word)
     - done - 3 + n
     -
   * - done (FINISH), ``UPDATE_DONE``, the ``FB_DELAY`` step, ``u_csr`` ``commit_set``
     - done = ``upd_start`` + 24,609
     - done = ``upd_start`` + 24,602
   * - swap, when the commit finds the predistorter idle
     - at the edge that ends the first idle cycle from done + 1
     -

A capture requested by an access that executes in cycle x in the middle of a packet has its done in
x + D + 2,051 + ``UPDATE_CYCLES``. A cancel in cycle x' executes at the same parity as x, so it meets
done + k when D + k is even for a valid update and odd for an invalid one. The top end of ``FB_DELAY``
(D = 1023) therefore meets a valid done only through a capture that waits for its packet, and such a
capture aborts, because the feedback of the long loop starts two cycles after the feedback window. The
case meets the top at done - 1 and the bottom (D = 0) at done. A swap in a gap between packets takes the
parity of the packet timing, so the cancel case meets the edge of the swap and the interlock case the
cycles on either side of it.

An axi reset pin that falls as a write is presented still lets the write's handshake and ``u_regs``'s pick
of the request through, so the request reaches ``u_csr``, executes 4 cycles after the write was presented
and loses its response. A pin that falls two cycles earlier lets the handshake through, but ``u_regs`` is
in reset at the edge that would pick the request, so nothing reaches the core.

A probe (a copy of the testbench outside the repository that prints the engine's state, ``u_csr``'s bank
write, ``upd_done``, the pending swap and the stale flags at every ``cap_cancel``) showed each cancel of both
cases in the state and cycle that this section gives: FINISH with the delays word's ``bank_we`` at done,
WRITE with ``bank_we`` of words 0, 1 and 2 at done - 3, done - 2 and done - 1, WRITE with only the
engine's hand-over at done - 4, CHECK at done - 8 and at the invalid done - 1, DRAINING at done - 14, HOLD,
FIT, PROLOGUE, a swap at the edge of bench cycle 381,815 with the cancel in 381,816, and the request of the
first axi-reset write in ``u_csr`` one cycle before its cancel executed.

The cancel case
~~~~~~~~~~~~~~~

``+test=cancel`` keeps release 1.2's meetings in seven packets of 92, 32, 60, 44, 10, 64 and 30 bytes with
the compressing PA (L = 5) and ``FB_DELAY`` at 15 + 16/64 or 16 + 16/64, then a four-byte packet after a
core reset (about 346,000 cycles). Before each update that a cancel cuts in its write phase, firmware fills the
staged bank with marker words, and the generator checks that every word the engine writes differs from its
marker. After each step the script reads STATUS, ``UPDATE_CYCLES``, ``FB_DELAY`` and both banks, then
clears the sticky bits. The transmit checker compares every packet's first 8,000 samples, so a swap that
should not happen, or one that should, shows in the samples after the gap. The outcomes that release 1.3
changes are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cancel
     - Expected outcome in release 1.3
   * - done - 3, the first staged write (D = 15)
     - word 0 written, STAGED_PARTIAL 1. A staged write presented back to back is taken, and STAGED_PARTIAL
       stays 1 until firmware has written words 1, 2 and 3 and then word 0
   * - done - 1, the last coefficient's write (D = 15)
     - words 0 to 2 written, STAGED_PARTIAL 1. The next update runs with the flags set, and a STATUS read
       executing at its done + 1 shows COMMIT_PENDING 1 and STAGED_PARTIAL 0. Its swap comes in the next gap
   * - done - 2 with COMMIT (D = 16)
     - OKAY, words 0 and 1 written, COMMIT_PENDING 0, STAGED_PARTIAL 1, no swap. COMMIT alone gets SLVERR,
       CANCEL with COMMIT is taken with its COMMIT dropped, CANCEL alone and a STATUS write of 0x7F1F leave
       the flags. Firmware writes words 0, 2, 3 and then 1, STAGED_PARTIAL reads 0, and its COMMIT swaps the
       bank that it wrote in the next gap (``SWAPPED``, both banks, transmit samples)
   * - done, the last write (D = 16)
     - as in release 1.2, with STAGED_PARTIAL 0
   * - done + 1 (D = 15)
     - the commit is disarmed and STAGED_PARTIAL reads 0. No swap in the next gap, and after it a COMMIT gets
       OKAY and COMMIT_PENDING 1, which a cancel disarms again
   * - every other meeting
     - as in release 1.2, with STAGED_PARTIAL 0 in every STATUS read

Release 1.2's vectors of the case fail on the release 1.3 RTL, which drops the COMMIT of the cancel at
the second write: first at packet 1's samples, which expect the mixed bank, then at the SWAPPED interrupt,
which never comes, and at the STATUS read after it (0x10 read, 0x4000 expected).

The interlock case
~~~~~~~~~~~~~~~~~~

``+test=interlock`` releases the core reset one cycle after the axi reset and runs seven packets of 84, 84,
44, 92, 8, 8 and 36 bytes, then a four-byte packet after a core reset (about 384,000 cycles). Packet 0 runs on the
long loop of the carry run (L = 1016, f = 16), packet 1 on the linear loop with g = -1200 (L = 6, f = 48),
whose fits leave the coefficient range, and the rest on the cancel case's loop (L = 5, f = 16). Its steps
are checked as in the cancel case.

.. list-table:: Rows of the interlock's table
   :header-rows: 1
   :widths: 28 22 50

   * - Row
     - Script
     - Meeting and check
   * - CANCEL at the engine's first staged write
     - cancel, interlock
     - done - 3 at D = 15 and at D = 1023: STAGED_PARTIAL 1 in the next STATUS read, word 0 stale although
       it was written at the cancel's edge (firmware writes it last in the cancel case)
   * - CANCEL at the last write, with ``done``
     - cancel, interlock
     - done at D = 16 and at D = 0: STAGED_PARTIAL 0, UPDATE_DONE 1, COMMIT_PENDING 0
   * - CANCEL one cycle after ``done``
     - cancel
     - done + 1 at D = 15: STAGED_PARTIAL 0, and a later COMMIT gets OKAY
   * - the engine's last write while the flags are set
     - cancel, interlock
     - STATUS executing at done + 1 reads COMMIT_PENDING 1 and STAGED_PARTIAL 0 (cancel). In the interlock
       case the update after the lost cancel clears flags 2 and 3 and swaps
   * - CANCEL with COMMIT in the write phase
     - cancel
     - done - 2 at D = 16: OKAY, COMMIT_PENDING 0, STAGED_PARTIAL 1, no swap
   * - CANCEL while STAGED_PARTIAL is set
     - cancel, interlock
     - a cancel with nothing to stop leaves the flags. With only word 0 stale, a cancel at the next update's
       first write sets every flag again: after firmware writes word 0, STAGED_PARTIAL still reads 1
   * - COMMIT while STAGED_PARTIAL is set
     - cancel, interlock
     - SLVERR and COMMIT_PENDING 0. CANCEL with COMMIT while set and idle: OKAY, COMMIT dropped
   * - UPDATE while STAGED_PARTIAL is set
     - cancel, interlock
     - a valid result clears the flags and arms its swap (cancel). An invalid result that runs to its end
       leaves STAGED_PARTIAL 1 with UPDATE_DONE and UPDATE_INVALID (interlock)
   * - the last firmware write of a stale word
     - cancel, interlock
     - STATUS before the last write reads 1 and after it 0, with words 0 and 1 (cancel) and 2 (interlock)
       last. The COMMIT that follows swaps (cancel)
   * - the swap
     - none
     - cannot meet it. Every STATUS read checks that no swap is pending while the flags are set
   * - a core reset
     - interlock
     - flags set by a cancel at done - 2 (D = 16), words 0 to 2 rewritten, STAGED_PARTIAL 1, then a 16-cycle
       core reset: STATUS, ``FB_DELAY``, STAGED_DELAYS and STAGED_COEF[0] read their reset values
   * - an axi reset
     - interlock
     - words 2 and 3 stale across the axi reset of the cancel below: STAGED_PARTIAL 1 after it
   * - STATUS written with bit 4
     - regs, cancel, interlock
     - while clear, 0x10, 0x1F and 0x7F1F are taken and bit 4 reads 0, and bits 5 to 7 or 15 get SLVERR
       (regs). While set, 0x7F1F is taken and STAGED_PARTIAL stays 1

.. list-table:: Cancels that release 1.2 left out
   :header-rows: 1
   :widths: 30 70

   * - Cancel
     - Expected outcome
   * - done of a step that saturates at the bottom (D = 0, long loop, the first capture from packet 0 +
       2,400 at which the model steps down, packet 0 + 3,201)
     - UPDATE_DONE, DELAY_SATURATED, ``FB_DELAY`` 0, ``UPDATE_CYCLES`` 24,609, every word written, no
       COMMIT_PENDING, STAGED_PARTIAL 0
   * - done - 1 of a step that would saturate at the top (1023 + 63/64)
     - no UPDATE_DONE, no DELAY_SATURATED, ``FB_DELAY`` unchanged, ``UPDATE_CYCLES`` keeps 24,609, words 0
       to 2 written, STAGED_PARTIAL 1
   * - done of an invalid result (D = 15, linear loop)
     - UPDATE_DONE, UPDATE_INVALID, ``UPDATE_CYCLES`` 24,602 and the step to 15 + 1/64 stand, nothing
       written, the flags as they were
   * - done - 1 of an invalid result, its last CHECK cycle (D = 16)
     - nothing set, ``FB_DELAY`` not stepped, ``UPDATE_CYCLES`` keeps 24,602 of the update before, which
       differs from a valid update's count
   * - DRAINING, done - 14 (D = 16)
     - the update stops, the staged bank keeps its markers
   * - the last CHECK cycle, done - 8 (D = 16)
     - as in DRAINING
   * - done - 4, in WRITE as the engine hands word 0 to ``u_csr``
     - the word is dropped, the staged bank keeps its markers, STAGED_PARTIAL 0
   * - one cycle before the edge of a swap
     - the swap is disarmed: COMMIT_PENDING 0, no SWAPPED, the old bank in the next packet's samples
   * - one cycle after the edge of a swap
     - SWAPPED, the new bank active, and the cancel changes nothing
   * - during an axi reset, the pin falling as the CANCEL is presented in a fit
     - the response is cut, the update stops, and after the reset STATUS shows CAPTURE_DONE and no UPDATING
   * - during an axi reset, the pin falling two cycles before the CANCEL is presented
     - the cancel is lost: the update runs to its end with UPDATE_DONE and its swap

These are still not covered:

* ``MEM_TAPS`` of 2 or 3, where the engine writes more words. The register file's unit bench moves a cancel
  across the engine's staged writes at each ``MEM_TAPS`` from 1 to 3 (from one cycle before the first write
  to one after done), checks STAGED_PARTIAL and the staged words after each, the COMMIT refused and dropped,
  and firmware's rewrite with the last word varied
* a STATUS read in the cycle after the cancel. The next access executes 6 cycles later at the earliest, so
  "from the next cycle" is checked 6 or more cycles after the cancel
* a cancel at the done of a saturating step at the top and at done - 1 at the bottom, which the parity rule
  above excludes
* firmware writing the delays word as the last stale word, which only the engine does (the update after a
  cancel at done - 1)
* an axi reset during a cancel in the write phase, and a core reset in the cycle in which a cancel sets the
  flags
* a capture that waits for its first tagged sample in a gap between packets, since the model does not hold
  a packet back

In ``python3 tests/run_bench.py`` on commit 13dbc86 the two runs took 2.1 s (``regs +then=cancel``) and
2.6 s (``bank +then=interlock``), and all twelve runs 12.1 s.

Sign-off and faults
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/titmouse_dpd.toml -j 6 --only lock,design,bench,coverage,mutants`` on commit 13dbc86
passed lock (2 of 2), design (14 of 14), bench (16 of 16, 14.3 s of simulation), coverage (97.9% of lines,
94.7% of branches) and mutants (26 of 30 with 1 more proved equivalent, 20 of 20 in control logic). Its
draw holds no mutant in the interlock, REVISION or ``revision_metal``, and its four survivors are those of
release 1.1 (Coverage and mutants, above). Commit 13dbc86 drove the METAL bits from a one-bit module,
``revision_metal``, which the RTL freeze (417777e) replaced by four flops with a constant input. The whole
sign-off command on the release run (commit 4c15a2c) gave the same coverage (97.9% and 94.7%) and mutants
(26 of 30 with 1 proved equivalent, 20 of 20), with the same four survivors. The review draws ``--only mutants --seed 2`` and ``--seed 3`` on
the same commit drew four mutants in the new logic, and every one was caught: ``staged_partial`` stuck at 1
(``qam16``), ``req_wdata[3]`` stuck at 0 in the COMMIT drop (``regs +then=cancel``), the COMMIT drop's
condition stuck at 1 (``updates``), and the clear of the written bit stuck at 0 (``capture``). Both draws
passed their bars. Their survivors (four and six) lie in the correlator, the predistorter's basis and quiet
counter, hb3's tag load, the clock gates' test enables, an SRAM enable and the update engine's basis unit,
none in RTL that release 1.3 changed.

The new checks were run once on copies of commit 13dbc86's RTL outside the repository with one fault each
(``python3 tests/run_bench.py --rtl COPY``):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault
     - Outcome
   * - the stale flags never set
     - ``regs +then=cancel`` failed with 11 errors, first at the STATUS read after the cancel at the first
       staged write (0x100 read, 0x110 expected), and ``bank +then=interlock`` with 22, first after the
       cancel at done - 1 of the top. The other ten runs passed
   * - COMMIT not refused while STAGED_PARTIAL is set
     - both second scripts failed with 3 errors: the COMMIT answered OKAY instead of SLVERR, and the next
       STATUS read (0x14) failed the testbench's check of COMMIT_PENDING with STAGED_PARTIAL and the
       expected value. The other ten runs passed
   * - REVISION with MINOR 2
     - ``regs +then=cancel`` failed with 3 errors at the REVISION reads (0x0102_0100 read, 0x0103_0100
       expected). The other eleven runs passed

Release 1.3.1 bench
-------------------

Release 1.3.1 adds STATUS bit 15, COMMIT_DROPPED (``eco/rtl.patch``), which every level of release 1.7
applies to the frozen RTL. The bit is set when the interlock drops the COMMIT of a write that carries
CANCEL, shares the interrupt enable of SWAPPED (IRQ_ENABLE bit 14) and is cleared by its W1C or a core
reset. The metal-only ECO level that first carried it, ``titmouse_dpd_eco``, runs with its bench, vectors
and checks at commit 8d20f55, and its scripts stay in ``eco/``. Release 1.7's layouts carry the change in
their RTL, and its cases run in ``titmouse_dpd``'s bench.

The register model takes the change as an option (``RegisterFile(commit_dropped=True)``), which the
generator sets for every level, so the vectors in ``tests/cases/top`` hold these cases and the frozen
testbench reads them as it is. The twelve plusargs are those of release 1.3. Every STATUS read
of every script checks bit 15 against the model, so the testbench itself needs no new check. Most new cases
sit in the second scripts (``cancel`` and ``interlock``), which the update results check does not list, and
the lines added to ``regs`` read no bit that it lists.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Case
     - Script
     - Check
   * - COMMIT beside a CANCEL that sets STAGED_PARTIAL itself
     - cancel
     - CANCEL with COMMIT at done - 2: OKAY, COMMIT_PENDING 0, bit 15 set
   * - COMMIT beside a CANCEL while STAGED_PARTIAL is set
     - cancel, interlock
     - idle with the bank mixed, once in the cancel case and four times in the interlock case: OKAY, bit 15
       set
   * - COMMIT without CANCEL while STAGED_PARTIAL is set
     - cancel, interlock
     - SLVERR, and bit 15 stays 0 in the next STATUS read
   * - the interrupt
     - interlock
     - IRQ_ENABLE 0x3F00 leaves ``irq`` low with bit 15 set, 0x4000 raises it, and a W1C of SWAPPED leaves it
       high. SWAPPED alone still raises it at the swaps that follow
   * - W1C of bit 15
     - cancel, interlock
     - 0x8000 alone clears it and leaves CAPTURE_DONE (cancel) or takes ``irq`` low (interlock). With other
       bits, 0xFF00 after each step and 0xFF1F, a value read back, clear it too. 0x7F1F leaves it
   * - STATUS write with bit 15 while clear
     - regs
     - 0x8000 and 0xFF1F get OKAY and change nothing. 0x0001_8000 gets SLVERR
   * - another sticky event in the cycle of a clear
     - interlock
     - 0x8C00 executing in the done cycle of an invalid update: bit 15 clears, UPDATE_DONE and
       UPDATE_INVALID stay set
   * - core reset
     - interlock
     - bit 15 set with IRQ_ENABLE 0x4000, then a 16-cycle core reset: STATUS reads 0, ``irq`` low,
       IRQ_ENABLE kept
   * - axi reset
     - interlock
     - bit 15 set and ``irq`` high across the axi reset of the cut CANCEL: ``irq`` low, bit 15 still set,
       ``irq`` high again once IRQ_ENABLE is written, and low after the W1C
   * - REVISION
     - regs, interlock
     - 0x0107_0100 at reset, after refused writes and after an axi reset
   * - IRQ_ENABLE write with bit 15
     - regs
     - 0x8000 and 0xC000 get SLVERR, and IRQ_ENABLE keeps 0x4000

For bit 15 a set and a clear cannot meet, since both come from requests and the core executes one request
at a time. The case above therefore checks that the wider clear leaves the other bits' rule intact.

Figures
~~~~~~~

At release 1.3.1 the ECO level's checks (``--only lock,design,bench,coverage,mutants`` on commit cab9dbd)
passed lock (3 of 3), design (14 of 14), bench (16 of 16 items, the twelve runs and 15.7 s of simulation),
coverage and mutants. ``titmouse_dpd``'s checks of release 1.7 are in Coverage and mutants, above.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3.1
     - Bar
   * - line coverage
     - 97.9% (1,740 of 1,777), nothing uncovered in ``axi_regs`` or ``core_csr``
     - 90%
   * - branch coverage
     - 94.7% (714 of 754)
     - 90%
   * - mutants over all modules
     - 26 of 30 caught, 1 more proved equivalent
     - 26
   * - mutants in control logic
     - 20 of 20 caught, 1 more proved equivalent
     - 14

The four survivors are release 1.1's (Coverage and mutants, above). The default draw holds one mutant in the
new logic, ``metal_revision[0]`` stuck at 1, which is its value and was proved equivalent. We therefore ran
review draws (``--only mutants --seed N``, seeds 2 to 12) on the same sources. Seed 9 drew the new interrupt
expression of ``irq_q`` inverted, which ``qam16`` caught, and seed 12 drew ``metal_revision[0]`` stuck at 0,
which ``regs +then=cancel`` caught. Seed 7 drew the STATUS item of ``read_data``, a line that the patch
changed, although the mutant sits in its address compare (caught by ``qam16``). No draw left a survivor in
the new logic, and none reached ``commit_dropped``, the clear of bit 15 or the STATUS field constant, for
which the fault copies below stand in.

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules (bar 26)
     - Control logic (bar 14)
     - Survivors lie in
   * - 2
     - 25 of 30
     - 20 of 20
     - ``icg``, ``sram_256x128``, ``upd_basis`` (2), ``upd_correlator``
   * - 3
     - 27 of 30
     - 17 of 20
     - ``halfband_serial``, ``icg``, ``pd_partial``, ``predistorter``, ``sram_256x128``, ``upd_basis``
   * - 4
     - 29 of 30
     - 18 of 20
     - ``upd_basis``, ``upd_ctrl``, ``update_engine``
   * - 5
     - 24 of 30
     - 17 of 20
     - ``capture``, ``cfr_rsqrt_table``, ``halfband_parallel``, ``icg``, ``upd_basis`` (3), ``upd_correlator``, ``update_engine``
   * - 6
     - 24 of 30
     - 19 of 20
     - ``capture``, ``halfband_parallel``, ``icg``, ``pd_partial``, ``pd_sum``, ``upd_cmac``, ``upd_correlator``
   * - 7
     - 28 of 30
     - 17 of 20
     - ``core_csr``, ``pd_sum``, ``predistorter``, ``upd_ctrl`` (2)
   * - 8
     - 28 of 30
     - 16 of 20
     - ``axi_regs``, ``halfband_serial``, ``upd_basis`` (2), ``upd_recip``, ``update_engine``
   * - 9
     - 25 of 30
     - 19 of 20
     - ``halfband_parallel``, ``icg``, ``upd_cmac``, ``upd_correlator``, ``upd_ctrl``, ``upd_recip``
   * - 10
     - 27 of 30
     - 18 of 20
     - ``cfr``, ``halfband_serial``, ``upd_basis`` (2), ``update_engine``
   * - 11
     - 27 of 30
     - 17 of 20
     - ``axi_regs``, ``core_csr``, ``halfband_serial``, ``sram_256x128``, ``upd_ctrl``, ``upd_recip``
   * - 12
     - 28 of 30
     - 18 of 20
     - ``axi_regs``, ``pd_sum``, ``symbol_mapper``, ``upd_basis``

Draws 2, 5, 6 and 9 fall short of the bar over all modules, and every draw passes the bar in control logic.
The survivors lie in the datapath units, the clock gates and the SRAM wrapper, and five in the register
file's older logic (``is_staged`` and the capture-read refusal in ``u_csr``, and the AXI write channel's
address, ready and data registers in ``u_regs``), none in RTL that the patch changed. On the same commit
the vectors of release 1.3 and of release 1.3.1 both gave 12 of 12 cases with the update results of release
1.0 (367 results, 5 of them replayed), release 1.3.1's twelve runs took 12.0 s (2.1 s for ``regs
+then=cancel`` and 2.5 s for ``bank +then=interlock``), and release 1.3's own bench still passed 16 of 16.

Fault copies
~~~~~~~~~~~~

At release 1.3.1 the new checks were run once on copies of the patched RTL outside the repository with one
fault each, against that release's vectors. Each failed. Runs not named passed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault
     - Outcome
   * - bit 15 never sets
     - ``regs +then=cancel`` (4 errors) and ``bank +then=interlock`` (11), first at the STATUS read after
       CANCEL with COMMIT at done - 2 (0x0110 read, 0x8110 expected)
   * - set only by the cancel's own flags (``stale_set``)
     - both second scripts (3 and 11 errors), first at the COMMIT beside a CANCEL with the bank already mixed
   * - set only while STAGED_PARTIAL is set before the write
     - ``regs +then=cancel`` (1 error), at the CANCEL with COMMIT at done - 2
   * - the W1C does not clear bit 15
     - ``regs +then=cancel`` (46 errors) and ``bank +then=interlock`` (47), first after the W1C of 0x8000
       alone (0x8110 read, 0x0110 expected in the cancel case, ``irq`` still 1 in the interlock case)
   * - STATUS fields left at 0x7F1F
     - ``regs +then=cancel`` (75 errors) and ``bank +then=interlock`` (93), first at the STATUS write of
       0x8000 in ``regs`` and at the first W1C of 0xFF00 in the interlock case, both answered SLVERR
   * - ``irq`` without bit 15
     - ``bank +then=interlock`` (5 errors), ``irq`` 0 where 1 is expected
   * - METAL reads 0
     - ``regs +then=cancel`` (3 errors) and ``bank +then=interlock`` (1), 0x0103_0100 read
   * - the core reset keeps bit 15
     - ``bank +then=interlock`` (2 errors), STATUS 0x8000 and ``irq`` 1 after the reset
   * - a clear wins over a set in the same cycle
     - ``bank +then=interlock`` (2 errors), UPDATE_DONE and UPDATE_INVALID lost at the invalid done

The update results check (``update_results.py --check``) failed on a copy of the vectors given with
``--vectors`` and one bit flipped in ``workload``'s first STAGED_COEF[0] read (000111fd against release 1.0's
000111fc). ``generate.py`` stops when the register model's REVISION is not the level's (0x0107_0100 for
``titmouse_dpd``).

Left out
~~~~~~~~

* A CANCEL with COMMIT in the done cycle of a valid update that began with STAGED_PARTIAL set. The last
  write clears the last flag at the cancel's edge, but the flag is still set in the write's own cycle, so
  the RTL drops the COMMIT and sets COMMIT_DROPPED, and STATUS then reads STAGED_PARTIAL 0 with a whole fit
  in the staged bank. The interface gives this outcome (review finding R131-2), and the model decides that
  COMMIT on the flags of the execute cycle, as the RTL does. No script of ``titmouse_dpd``'s vectors meets
  this cycle. The register unit bench meets it (next section), and so does the derivative's ``cancel``
  script (Two-tap derivative bench).
* ``MEM_TAPS`` of 2 or 3 at the top level. The register unit bench sweeps ``MEM_TAPS`` 1 to 3 on the patched
  RTL, and the derivative's bench runs ``MEM_TAPS`` 2.
* The W1C of bit 15 is read from ``u_regs``'s write data register in the execute cycle, not from the
  request. No run changes ``s_axi_wdata`` after the data handshake of a write in flight, which is why the
  seed 12 survivor (that register loaded in every cycle) stays, and no run puts an axi reset between the
  pick of a STATUS write with bit 15 and its execute cycle. ``make formal`` proves that the register holds
  still while a core-side write is in flight.

Register unit bench of release 1.3.1
------------------------------------

The register unit bench in ``tests/unit/registers`` holds the checks of release 1.3.1 beside those of
release 1.3, and ``make unit`` runs it on ``axi_regs`` and ``core_csr`` of ``build/src/rtl``. It expects
STATUS fields 0x0000_FF1F and REVISION with MINOR 7 and METAL 0, and reads COMMIT_DROPPED after the
dropped COMMIT of the interlock test. Its random accesses (``tests/cases/registers``, written by
``gen_vectors.py``) come from the register model with COMMIT_DROPPED. None of them can set the bit, because
they run no engine writes.

The checks of release 1.3.1 cover the following cases:

* COMMIT, CAPTURE with COMMIT and CAPTURE, UPDATE and COMMIT without CANCEL while STAGED_PARTIAL is set
  get SLVERR, start nothing and leave the bit and ``irq`` at 0.
* CANCEL with COMMIT on preset flags with nothing running gets OKAY and sets the bit, and no swap follows at
  the next gap. With CAPTURE in the same write the capture starts as well.
* CANCEL with COMMIT is moved across the engine's staged writes from two cycles before the first write to
  one cycle after ``done``, at each ``MEM_TAPS``. We run it once with the flags clear and once with them
  preset by an earlier cancel, and check STATUS, every staged word and the active bank after the next gap.
  At the last write with ``done`` on preset flags the COMMIT is dropped while STAGED_PARTIAL reads 0, and a
  COMMIT alone is then accepted and swaps.
* The W1C of bit 15 is checked alone, while the bit is clear, together with UNDERRUN, as a write-back of the
  value read, and with an UNDERRUN event in its own execute cycle. A write with bit 15 to IRQ_ENABLE,
  CONTROL, FB_DELAY, STAGED_COEF or CONFIG gets SLVERR, and the reads after it answer normally.
* ``irq`` rises in the cycle of the dropped COMMIT's ``s_axi_bvalid`` with IRQ_ENABLE 0x4000. It stays high
  after a W1C of 0x4000, of 0x7F00 or of UNDERRUN alone, and is low by the ``s_axi_bvalid`` of a W1C of
  0x8000. With the bit already set, an IRQ_ENABLE write of 0x4000 raises it one cycle after its response,
  and IRQ_ENABLE 0x3F00 leaves it low.
* The core reset sweep (16 and 2 cycles) and the AXI reset sweep (8 and 1 cycles) are repeated with a STATUS
  W1C of bit 15 and with CANCEL with COMMIT as the access. After an AXI reset the W1C or the drop has
  taken effect exactly when its request reached the core, and a STATUS write with bit 15 clear, presented
  in the first cycle after the reset, does not change that outcome. ``irq`` is low after either reset.

The bench makes 12 runs, the three ``MEM_TAPS`` values each from a zero start and from three random
starts, and each run takes well under a second after its build. ``make flip`` in the bench's folder changes
one expected value and passes only when every run fails. ``make unit`` does not run it.

At release 1.3.1 (commit 72e8afa) these checks were run on a copy of ``core_csr`` whose COMMIT_DROPPED is
never set, and all 12 runs failed, with 125, 140 and 155 errors at ``MEM_TAPS`` 1, 2 and 3. Three more
faulty copies were run once by hand at ``MEM_TAPS`` 1 from a zero start:

.. list-table::
   :header-rows: 1

   * - Fault
     - Errors
   * - COMMIT_DROPPED never set
     - 125, at every STATUS read after a drop and at the ``irq`` checks
   * - bit 15 left out of ``irq``
     - 5, every ``irq`` check that needs the shared enable
   * - the W1C of bit 15 ignored
     - 68, at the STATUS reads after each clear and at ``irq`` after the W1C of 0x8000
   * - the drop decided on the flags after the cancel instead of those of its execute cycle
     - 2, both in the sweep with preset flags at the engine's last write (0x0000_0400 read, 0x0000_8400
       expected)

The bench leaves out the following:

* a W1C of bit 15 in the cycle of a drop, which cannot happen because ``u_csr`` executes one request at a
  time
* the update and swap that a CANCEL, CAPTURE, UPDATE and COMMIT on preset flags starts after its drop
* which lead of the core reset sweep put the reset in the cancel's own execute cycle. The sweep checks the
  response and STATUS around the reset, not that cycle
* an assertion that ``u_regs`` holds ``wdata_q[15]`` while the request is in flight, which ``make formal``
  proves instead
* the synthesized and layout netlists, since the bench runs on the RTL only

Two-tap derivative bench
------------------------

The derivative ``titmouse_dpd_taps2`` is ``titmouse_dpd``'s patched RTL with ``taps2/rtl.patch`` (the
module name and ``MEM_TAPS`` 2) and ``taps2/detector.patch`` (the delay detector of release 1.5), which
``make taps2-src`` writes into ``build/taps2/src``. REVISION reads 0x0107_0200, since its TAPS field
follows ``MEM_TAPS``. ``make taps2-vectors`` (``tests/cases/top/generate.py --taps2``) writes its vectors
into ``tests/cases/taps2`` with COMMIT_DROPPED and that REVISION. ``taps2/tb.patch``, which ``make
taps2-src`` applies after ``eco/tb.patch``, names the DUT's module and the folder that the testbench reads,
and changes nothing else, since the testbench takes ``MEM_TAPS`` from the vectors. The twelve plusargs are
those of release 1.3.

Register model
~~~~~~~~~~~~~~

The register model now decides the COMMIT of a CONTROL write on the flags of its execute cycle. In an
update's done cycle those flags still hold the word of the engine's last write, which lands at the edge
that ends the cycle, so the generator tells ``update_end`` when the next access executes in that cycle
(``access_in_done``). A CANCEL with COMMIT in the done cycle of an update that began with every flag set
is then dropped and sets COMMIT_DROPPED, as the interface and the RTL have it, where the model used to arm
the swap. Only the derivative's ``cancel`` script meets that cycle (below). The one-tap levels keep the
scripts of release 1.3.1, which do not.

Vectors at two taps
~~~~~~~~~~~~~~~~~~~

An update takes 31,786 cycles at two taps (31,776 when invalid), against 24,609 (24,602) at one tap, and
the staged bank holds 7 words instead of 4. The generator keeps every one-tap value and changes these at
two taps:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Change at two taps
   * - ``capture``
     - one more 12-byte packet, since each update ends one packet later
   * - ``carry``
     - 12 more bytes a packet instead of 4, and a linear gain of 900 instead of 1,200 for the invalid update
   * - ``pending``
     - the cancel waits 36,000 cycles instead of 28,000, to come while update B waits for A's commit
   * - ``cancel``
     - packets of 116, 76, 76, 44, 10, 72 and 30 bytes, and the drop at done below
   * - ``interlock``
     - packets of 106, 106, 52, 114, 8, 8 and 44 bytes, and the linear gain of 900
   * - ``cancel`` and ``interlock``
     - the banks that firmware stages carry small words for tap 1 and a tap delay of 9. Cancels counted from
       done meet the first write at done - 6 and the second at done - 5, and DRAINING, the last CHECK cycle
       and the cycle before the first write at done - 20, - 11 and - 7. D is set to 15 or 16 before each
       such update so that an access meets the cycle

Accesses execute in cycles of one parity, and the update's length has the other parity at two taps. Two
meetings of the interlock case therefore move. The cancel at the done of the update that saturates at
FB_DELAY 0 comes one cycle after done, where it disarms the commit, since D must stay 0 there. The cancel
before the done of the update that saturates at the top end comes two cycles before done, at the write of
coefficient 4, since D must stay 1023.

The ``cancel`` script meets the cycle of the register model's change. After the CANCEL with COMMIT at the
second write has set every flag, an update runs to its end, and a CANCEL with COMMIT executes in its done
cycle. STATUS then reads 0x8500 (COMMIT_DROPPED, UPDATE_DONE and CAPTURE_DONE, with STAGED_PARTIAL and
COMMIT_PENDING 0), the staged bank holds the whole fit, and no swap follows. The generator stops if the
register model arms that COMMIT.

Update results
~~~~~~~~~~~~~~

The derivative has no earlier release to compare with. ``make check-results-taps2``
(``update_results.py --check --taps2``) writes the vectors afresh from the model at two taps into
``build/taps2/model_vectors`` and requires the results of every script of the committed vectors, the
second scripts included, to be bit-identical to those. The fourteen scripts hold 1,077 results:

.. list-table::
   :header-rows: 1

   * - Script
     - Results
     - Script
     - Results
   * - workload
     - 20
     - reset_core
     - 5
   * - capture
     - 45
     - reset_axi
     - 3
   * - regs
     - 59
     - reset_both
     - 4
   * - bank
     - 28
     - reset_sweep
     - 4
   * - qam16
     - 3
     - cancel
     - 319
   * - updates
     - 61
     - interlock
     - 260
   * - carry
     - 232
     -
     -
   * - pending
     - 34
     -
     -

``make check-results-taps2-doctored`` flips bit 0 of the first STAGED_COEF[0] read in a copy of
``workload``'s script and requires the check to fail on it. It failed with
``result 3 (script line 11): the model 'STAGED_COEF[0] 00031105', the vectors 'STAGED_COEF[0] 00031104'``.

Release 1.7's vectors differ from release 1.5's in REVISION (``regs`` and ``interlock``) and in
coefficient words of ``carry``, ``interlock`` and ``updates`` that the corrected P update moves by one LSB.
In ``updates`` such a bank swaps in, so the transmit and capture words after it change as well.

Delay detector of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``taps2/detector.patch`` changes the derivative's update engine (update engine section, Collapsed
weights), and ``generate.py --taps2`` writes the vectors with the model's collapsed detector. In release
1.5 three files changed against release 1.4's: ``regs`` and ``interlock`` read the new REVISION
(0x0105_0200), and in ``carry`` one update of the walk steps differently, so a later FB_DELAY read gives
D 15 and MU 63 where release 1.4 gave D 16 and MU 0. The other scripts give the same results, since
their updates start from banks whose tap 1 holds no weight or end invalid at the same step. The bench
passed on the new vectors with ``signoff run --only lock,design,bench`` (16 of 16, 31,786 cycles, one
sample per clock), ``make check-results-taps2`` passed with the results of all 14 scripts, and the
one-tap vectors regenerated bit-identical.

The detector's own logic is covered by the update engine's unit bench on the patched RTL (``make
taps2-unit``), by 11 mutants of that logic (``make taps2-detector-mutants``, all caught) and by the
alignment loop on the model (``make taps2-converge``), as the update engine section's Verification
gives. The top-level vectors reach the main tap only at tap 0, since their scripts keep tap 0's delay
the smallest, so the unit bench is the test of the other main taps.

Sign-off
~~~~~~~~

On release 1.7's layout (``signoff run signoff/titmouse_dpd_taps2.toml``, in ``make signoff``) the
bench's checks gave these results.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - lock, design, bench
     - 3, 14 and 16 of 16 items passed, every run
     -
   * - ``update_cycles``
     - 31,786
     - 45,000
   * - ``tx_samples_per_cycle``
     - 1.0000
     - 1
   * - line coverage
     - 98.2% (1,772 of 1,804)
     - 90%
   * - branch coverage
     - 95.4% (734 of 769)
     - 90%
   * - mutants over all modules
     - 26 of 30 (86.7%), and 1 more proved equivalent
     - 85%
   * - mutants in control logic
     - 20 of 20
     - 70%

The draws of releases 1.4 and 1.5 left the four survivors below, which no top-level vector can catch, for
the reasons in the table, and release 1.7's draw left the same four. Each was run against the test named
there.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Survivor
     - Outcome
   * - ``upd_ctrl``, the state condition of ``invalid_sticky`` stuck at 1
     - equivalent at the module's ports. The ``taps2`` proof of ``make formal`` passes
   * - ``upd_cmac`` lane 1, ``fits_re`` of the gain stuck at 1
     - the gain would have to reach 4. Over the fourteen scripts at two taps the largest gain is 0.43 (real)
       and 0.31 (imaginary), and the search of ``tests/gain_margin.py`` run at two taps (K = 8, P0 = 9)
       reaches 1.92
   * - ``upd_correlator``, bit 12 of E inverted while it holds
     - E moves by 61,440 in about 7.1 x 10^10, so only a capture whose abs(C) 2^11 or F 2^19 lies that close
       to E would step differently. The update engine's unit bench failed every case on a copy with this
       mutant (18 at the time, ten of them at ``MEM_TAPS`` 2)
   * - the test enable of the transmit memory's clock gate inverted
     - only the macro's clock pin shows it. The wrapper's unit bench fails (3 macro clock edges for one
       access, 1 expected)

The three unit benches of ``make unit`` that sweep ``MEM_TAPS`` also run at 2: ``predistorter`` (2,299
samples compared, from a zero and a random start, and the corrupted vectors rejected), ``registers`` (four
runs, which read the derivative's REVISION of 0x0107_0200) and ``update_engine`` (11 cases). The update
engine's convergence check in ``make unit`` runs at one tap only.

The derivative's bench in CI leaves out the gate-level runs, which its sign-off makes, and the cancel in the
done cycle of an update that saturates, which moved as above.

None of the 50 mutants drawn in release 1.5's runs fell in the detector's new logic, which ``make
taps2-detector-mutants`` covers with 11 of its own. ``make taps2-unit`` runs the update engine's unit bench
on the derivative's RTL at ``MEM_TAPS`` 1, 2 and 3 (27 cases, ``p_update`` at each among them) and the
alignment loop at delays 0 and 1, and ``make taps2-converge`` the loop at three pairs of delays.

Speed grade bench
-----------------

The grade ``titmouse_dpd_fast`` is ``titmouse_dpd``'s patched RTL with ``fast/rtl.patch``, which only
names the module, and ``make fast-src`` writes it into ``build/fast/src``. REVISION reads 0x0107_0100, as in
``titmouse_dpd``. ``make fast-vectors`` (``tests/cases/top/generate.py --fast``) writes its vectors into
``tests/cases/fast`` with ``titmouse_dpd``'s behaviour and scripts, ``MEM_TAPS`` 1 and release 1.3's delay
detector, so they differ from ``tests/cases/top`` in the header line alone. ``fast/tb.patch`` names the
grade's module and vector folder in the frozen bench. The bench's clocks are not changed: the bench checks
function and cycle counts, and the grade's clocks are checked by sign-off's timing.

``make check-results-fast`` (``update_results.py --check --fast``) compares the grade's vectors with release
1.0's update results as ``make check-results`` does for ``titmouse_dpd``, and passes with all 12 cases.
``make check-results-fast-doctored`` flips bit 0 of the first STAGED_COEF[0] read in a copy of the
workload's vectors, and the check fails and names that result.

On release 1.7's layout the grade's sign-off gave these results. The grade adds no logic of its own for the
draw to take.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - lock, design, bench
     - 3, 14 and 16 of 16 items passed, every run
     -
   * - ``update_cycles``
     - 24,609
     - 45,000
   * - ``tx_samples_per_cycle``
     - 1.0000 in every run
     - 1
   * - line coverage
     - 97.9% (1,741 of 1,778)
     - 90%
   * - branch coverage
     - 94.7% (712 of 752)
     - 90%
   * - mutants over all modules
     - 26 of 30, and 1 more proved equivalent, the same four survivors as ``titmouse_dpd``
     - 26
   * - mutants in control logic
     - 20 of 20
     - 14
   * - gate-level runs, synthesized and final netlist
     - 24 of 24 items passed
     -

CI runs the grade's lock, design and bench checks, ``make check-results-fast`` and an early sign-off on its
synthesized netlist.
