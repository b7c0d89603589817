Re-closure after the review of the first sign-off
=================================================

The review of the first signed-off commit (design review, section Review
after the first sign-off) changed the RTL in three places after the freeze:
the delay detector in the update engine, the capture cancel, and the
removal of the register bits that nothing read. The layout flow gained its
own hold target for the input ports and a placement region for the
predistorter. Each piece was worked out on its own branch and merged, and
the block was then laid out again on the frozen outline and signed off.

Runs
----

All runs use 8 threads, the frozen outline of 200.448 by 177.120 um and a
placement density of 0.55. The flow takes about two and a half minutes from
synthesis to GDS.

``merge_detector_cancel``
    The delay detector and the capture cancel merged with the flow work. The
    flow closed with no overflow, setup +13.9 ps at SS and hold +4.6 ps at FF
    inside the block (the flow's extraction). No sign-off ran on it.

``closure``
    All three RTL changes merged. The proof of the synthesized netlist first
    stopped at the pairing step, since the detector's error register kept 7
    low bits that its rounding never reads::

        pair_registers: error: 14 register bits without a flop are not on the list of bits that may be freed:
        pair_registers:   u_upd.e_a_re[6:0]
        pair_registers:   u_upd.e_a_im[6:0]

    The register now keeps bit 7 up, and both proofs then gave EQUIVALENT
    with all 12,480 register bits paired and none freed. The flow closed
    without overflow, and the whole sign-off command, run with ``--record``
    on this layout, gave::

        SIGNOFF PASS titmouse_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    ``runs/signoff.csv`` holds its figures. ``make layout-checks`` and
    ``make views views-check`` passed on the same layout.

Before and after
----------------

"Before" is the release check of the first landing (RTL of 0920232,
commit 2596a74). "After" is ``closure``, figures from the sign-off command
unless the row names the project's layout report, which uses the flow's
own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - synthesized cells (sign-off count)
     - 66,700
     - 67,889
   * - placed cells / final cells
     - 70,199 / 75,713
     - 71,249 / 75,938
   * - hold buffers (final netlist)
     - 4,904
     - 3,992
   * - setup at SS
     - +24.5 ps
     - +19.6 ps (``rf_rx_data[6]`` into ``u_fb``)
   * - hold at SS / TT / FF
     - +17.8 / +11.0 / +4.6 ps
     - +24.4 / +15.3 / +9.3 ps
   * - input-port hold at FF (layout report)
     - +4.6 ps
     - +21.2 ps
   * - output-port hold at FF (layout report)
     - +44.5 ps
     - +35.0 ps
   * - predistorter worst setup at SS / routed wire (layout report)
     - +24.2 ps / 58,430 um
     - +20.3 ps / 61,262 um
   * - rest of the block: routed wire (layout report)
     - 347,795 um
     - 361,845 um
   * - global-route overflow
     - 0
     - 0
   * - SLVT share
     - 11.4%
     - 7.5%
   * - ``core_clk`` skew at SS (layout report)
     - 18.7 ps
     - 15.6 ps
   * - static drop VDD / VSS
     - 0.73% / 0.45%
     - 0.41% / 0.83%
   * - power at TT on the workload
     - 27.4 mW
     - 27.15 mW
   * - one update (bench figure)
     - 20,512 cycles
     - 20,513 cycles
   * - predistorter latency
     - 13 cycles
     - 13 cycles
   * - coverage, lines / branches
     - 98.2% / 94.9%
     - 98.1% / 94.4%
   * - mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 (2 more proved equivalent) / 20 of 20
   * - registers of the rtl check resting on random cycles
     - 1,356 compare points
     - 1,378 of 12,490 registers

The update takes one cycle more than before, for the detector's extra
transmit read in the prologue. The predistorter is unchanged, and its
latency of 13 cycles is checked by its unit bench against the model and by
``TX_LATENCY`` = 1,434 on every packet of every run. The setup path at SS
moved to the RF receive inputs, which carry the input ports' hold padding.
Inside the block, hold at FF has 9.3 ps, so only the port paths have room
for what chip-level timing may lose.

Not checked here
----------------

The release run repeats all of this from a clean checkout (run record
release_1_0). The DRC deck ran on 76 of the die's 378 windows, as in every
sign-off run. Survivors of the mutant check are listed in the verification
plan.
