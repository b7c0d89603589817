Delay detector and second layout of the two-tap derivative (release 1.5)
=========================================================================

These runs replaced the derivative's delay detector, which missed its
accuracy at two taps (design review, T2-1), and laid the derivative out
again on its frozen outline. Release 1.3 and 1.3.1 stay as they are. Every
layout used 8 threads and every sign-off 8.

Detector on the model
---------------------

The detector was changed in the model first (``model/update_engine.py``,
``detector="collapsed"``) and the alignment loop closed on it with
``tests/unit/update_engine/converge.py`` before any RTL was written. The
first form collapsed the active coefficients onto tap 0 by adding them into
15-bit registers. It met the accuracy at delays 0 and 1, 0 and 4 and 0 and
15, and a review of the text and the model then broke it at delays 15 and 0
and at three taps (design review, Review of the two-tap detector). The form
that was built collapses onto the main tap, the tap with the smallest delay,
by taking each active coefficient on the main tap's basis, and takes no step
on an invalid result. Both forms give the same results at delays 0 and 1,
0 and 4 and 0 and 15.

.. list-table::
   :header-rows: 1

   * - Convergence check (ten loops)
     - Release 1.4's detector
     - Release 1.5's detector
   * - delays 0 and 1: walks / sweep
     - -6 to +20 steps / 199 of 200 (fail)
     - -2 to +2 linear, -5 to +5 compressing / 200 of 200
   * - delays 0 and 4
     - -9 to +38 / 191 of 200 (fail)
     - -2 to +2, -5 to +5 / 200 of 200
   * - delays 0 and 15
     - -18 to +31 / 182 of 200 (fail)
     - -2 to +2, -5 to +6 / 200 of 200
   * - delays 15 and 0 (scored at the main tap)
     - linear walks 14 and 9 steps off (fail)
     - -2 to +1, -5 to +5 / 200 of 200
   * - three taps at 0, 1 and 15
     - -18 to +26 / 191 of 200 (fail)
     - -2 to +2, -5 to +5 / 200 of 200
   * - one tap
     - -2 to +2, -5 to +5 / 200 of 200
     - the same
   * - AM/PM 0.5 rad, 100 updates, one tap / two taps
     - -11 to +12, 98 of 100 / not run
     - -11 to +12, 98 of 100 / -10 to +12, 99 of 100 (fail, the one-tap limit)
   * - loops at 0.19 and 0.25 of the signal's amplitude (``--weak``)
     - every update steps, 4 steps off after 12 (fail)
     - no step
   * - C/E a step of error (``--gain``)
     - 1.81 x 10^-4 at one tap
     - 1.74 x 10^-4 at two taps

With ``--flip`` every walk and sweep failed at each pair.

RTL and function
----------------

``taps2/detector.patch`` applies after ``taps2/rtl.patch`` to the copy in
``build/taps2/src``. It adds the main-tap register, loaded at the start, a
second basis selection on each lane for the active coefficients' error, and
the gate of ``mu_step`` on ``invalid``. The unit bench matched the model on
all 24 cases of the derivative's detector at ``MEM_TAPS`` = 1, 2 and 3 at
the first run, and release 1.3's RTL fails 11 of them::

    tests/cases/update_engine_taps2/m2_absorbed.hex  pass
    tests/cases/update_engine_taps2/m2_main_tap.hex  pass
    tests/cases/update_engine_taps2/m3_large_sum.hex pass
    23 of 23 cases passed

(The 24th case, ``m3_main_last``, came with the mutants below.) Of 11
mutants of the new logic, the bench caught all 11, and the clean copy
passed all 24 cases::

    mutant 3   main tap search stops before the last tap      caught   pass  18 of 20 cases passed (m2_main_tap.hex m3_main_last.hex)
    mutant 10  invalid result steps                           caught   pass  11 of 13 cases passed (m2_extreme.hex m2_low_gain.hex)
    11 of 11 mutants caught
    DETECTOR MUTANTS PASS

The derivative's top-level vectors were written again. ``regs`` and
``interlock`` read REVISION 0x0105_0200, and one update of ``carry`` steps
otherwise. The bench passed on them (16 of 16 runs, 31,786 cycles, one
sample per clock), and ``make check-results-taps2`` passed. Every update of
those vectors has its main tap at tap 0, which the model counted while
writing them (delays 0 and 1 in 39 updates, 0 and 9 in 11).

Synthesis gave 81,080 cells, 345 more than release 1.4's first synthesis,
of which the update engine took 257 (35,649 to 35,906 cells, +22.9 um2) and
one flop. At the frozen outline the starting utilization is 46.05%, from
46.0%.

RF receive window
-----------------

In release 1.4 hold padding took 151 to 200 ps of the ``rf_rx_data`` window
at SS, and ``rf_rx_data[23]`` met setup by 8.1 ps (T2-3). Timing the
sign-off database again one corner at a time showed no placement or clock
cause. The capture flops sit 8 to 35 um from their pins, and each flop's
clock is within -5.4 to -0.4 ps of the mean arrival at SS and within
+-2.5 ps at FF. The 50 ps by which the setup report shows the flop's clock
ahead of the reference pin is the 5% derate on both clock paths, not skew.

Hold at FF sets the padding. Without it, ``rf_rx_data[23]`` would miss hold
by about 18 ps at FF against about 6 ps at SS (21 ps of derated clock gap,
8 ps of uncertainty and 6 ps of hold time, less 17 ps of input path). The
flow adds the 20 ps lead of its own constraints, the 10 ps repair margin,
about 10 ps of its own pessimism, and then 5 to 28 ps of overshoot: the
repair pads past the margin after the tree and again after global route.
The RVT buffers that it picks are about 2.5 times slower at SS than at FF,
so 52 to 85 ps at FF became 151 to 200 ps at SS. Sign-off left 42 to 61 ps
of FF hold on these inputs where about 30 would have served.

The fix is in the repair. For the derivative, repair after the tree and
after global route uses no RVT buffers (LVT buffers are about 2.1 times
slower at SS), and stops at the hold margin, padding only ends that miss it
(tools page). On the new RTL at the same placement, with the flow's
extraction (``make rx-window-slow``, ``rx-window-fast``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4's repair
     - Release 1.5's repair
   * - ``rf_rx_data`` padding at SS
     - 153 to 167 ps
     - 113 to 128 ps
   * - ``rf_rx_data`` setup at SS, worst
     - +57.9 ps
     - +97.9 ps
   * - hold at FF, inputs / inside
     - +27.0 / +8.8 ps
     - +23.0 / +8.9 ps
   * - setup at SS, whole block
     - +11.0 ps
     - +19.3 ps
   * - hold buffers (after the tree, after global route)
     - 3,212 and 807
     - 3,378 and 166

The flow's setup figures on these inputs read better than sign-off's, which
gave +29.6 ps on this layout, since sign-off counts the 5% derate on the
shared clock path.

Global-route overflow
---------------------

That layout failed the project's overflow check: one M6 gcell edge inside
the predistorter's region at (139.7, 95.8) um stayed one track over the
adjusted capacity, on the tree's sums and the ``rf_tx_data`` nets, while
the router reported free tracks there::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    route_overflow gcell edges over capacity: 1

The baseline with release 1.4's repair had the same edge, so the placement
of the new netlist caused it, and release 1.4's region was already 63% full
once routed (T2-5). Two larger regions were judged at global route and then
routed from the same netlist:

.. list-table::
   :header-rows: 1

   * - Region (west, south)
     - Overflow
     - Setup at SS, block / predistorter
     - Hold at FF
     - ``rf_rx_data`` padding at SS
   * - 0.50, 0.15 (release 1.4)
     - 1 edge
     - +19.3 / +27.3 ps
     - +8.9 ps
     - 113 to 128 ps
   * - 0.47, 0.15 (5% wider)
     - 0
     - +12.7 / +13.4 ps
     - +3.5 ps
     - up to 138.9 ps
   * - 0.50, 0.10 (15% taller)
     - 0
     - +16.8 / +19.3 ps
     - +4.4 ps
     - up to 148.5 ps

The taller region was kept (``flow/taps2/config.mk``). The lower hold at FF
in both larger regions is on scan-in pins of the update engine, which the
repair now pads only to the margin at global route.

Hold inside the block
---------------------

Sign-off of the layout with the taller region (``--record``, 26 minutes)
gave SIGNOFF PASS, with setup +22.8 ps at SS but hold at FF of only
+3.3 ps, against +8.8 ps in release 1.4. Six scan-in paths of the update
engine were below 7 ps::

    0.0033 0.0044 0.0052 0.0055 0.0056 0.0069 0.0105 ...   (hold slacks at FF, ns)
    Endpoint: u_upd.u_basis.corr_value[7]$_DFF_P_

The repair that stops at the margin leaves these short paths at 10 ps after
global route, and detailed routing took up to 8 ps off them. Three ways
were tried from the same netlist:

.. list-table::
   :header-rows: 1

   * - Repair
     - Hold at FF (flow)
     - Setup at SS (flow)
     - ``rf_rx_data`` padding at SS
     - Hold buffers
   * - margin 10, stop at the margin (``taps2_layout_3``)
     - +4.4 ps
     - +16.8 ps
     - up to 148.5 ps
     - 4,507
   * - margin 15 at both repairs
     - +6.1 ps
     - +15.5 ps
     - up to 148.4 ps
     - 5,468
   * - LVT buffers with release 1.4's repair options
     - +2.0 ps
     - +12.7 ps
     - up to 160.4 ps
     - 5,659
   * - margin 10, then a second pass to 14 ps after global route that keeps
       the RF receive paths (``flow/grt_pre.tcl``, kept)
     - +6.0 ps
     - +20.2 ps
     - up to 148.5 ps
     - 5,051

The second pass found 701 ends under 14 ps at global route and added 544
buffers. It cannot pad the kept RF receive paths, so it reports that it
could not repair every end (RSZ-0064), on ``u_fb.in_data[23]``, which has
+10.3 ps there. The worst end inside the block stays a scan-in pin,
``u_upd.u_corr.feedback[4]``, at +6.0 ps in the flow's view.

Final layout
------------

The kept layout (``taps2_layout_4``) has 91,318 cells and 426 spare cells,
51.0% utilization, 8.0% SLVT cells, no global-route overflow and no router
violation. The project's layout report, with the flow's extraction::

    layout_report slow setup_wns 20.2 ps
    layout_report slow predistorter_setup_wns 20.2 ps
    layout_report slow predistorter_wire_length 98148 um
    layout_report slow rest_wire_length 447624 um
    layout_report slow core_clk_skew 20.4 ps
    layout_report fast hold_wns 6.0 ps
    layout_report fast input_hold_wns 28.8 ps
    route_overflow gcell edges over capacity: 0

``signoff run signoff/titmouse_dpd_taps2.toml -j 8 --record`` on it gave
SIGNOFF PASS in 28 minutes::

    PASS  slack        36 of 36 items passed, 427 s
    PASS  coverage     3 of 3 items passed, 468 s
    PASS  ir           2 of 2 items passed, 1521 s
    PASS  mutants      2 of 2 items passed, 1655 s
    SIGNOFF PASS titmouse_dpd_taps2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS is now in the CFR, ``u_cfr.slot[2]`` to
``u_cfr.u_mult_i.low[15]`` (+27.1 ps), with the predistorter's tree next
(+28.4 ps), and no RF receive input is among the ten worst. Timed with the
sign-off's layout and SPEF (``scripts/rx_window.tcl``), the ``rf_rx_data``
bits carry 113.9 to 147.9 ps of padding at SS and meet setup by at least
+71.7 ps, and the inputs keep at least +42.3 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.4
     - Release 1.5
   * - setup at SS, func / shift
     - +8.1 ps (``rf_rx_data[23]``) / +5.53 ns
     - +27.1 ps (``u_cfr``) / +5.49 ns
   * - hold at SS / TT / FF
     - +20.1 / +14.8 / +8.8 ps
     - +10.3 / +10.1 / +6.0 ps
   * - ``rf_rx_data`` padding at SS / worst setup
     - 151 to 200 ps / +8.1 ps
     - 113.9 to 147.9 ps / +71.7 ps
   * - cells and spare cells
     - 90,003 and 426
     - 91,318 and 426
   * - utilization, start / final
     - 46.0% / 50.7%
     - 46.05% / 51.0%
   * - SLVT share
     - 7.4%
     - 8.0%
   * - predistorter region
     - 102.6 to 207.4 by 27.0 to 97.2 um
     - 102.6 to 207.4 by 16.2 to 97.2 um
   * - predistorter setup / wire (report)
     - +23.9 ps / 89,676 um
     - +20.2 ps / 98,148 um
   * - global-route overflow / router violations / DRC
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - static drop VDD / VSS
     - 0.37% / 1.13%
     - 0.44% / 1.12%
   * - power at TT on the workload
     - 31.14 mW
     - 30.96 mW
   * - coverage, lines / branches
     - 98.2% / 95.4%
     - 98.2% / 95.5%
   * - mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - update
     - 31,786 cycles
     - 31,786 cycles

Static drop
-----------

The derivative's static drop was 1.13% on VSS against 0.37% on VDD in
release 1.4 (release 1.3: 0.75% and 0.79%), and 1.12% and 0.44% on this
layout. ``scripts/drop_map.py`` prints the worst drop of each 30 um tile
from the sign-off run's ``ir/VSS.voltage.csv`` and ``ir/VDD.voltage.csv``
(this layout's ``--record`` run, mV, north at the top)::

    VSS: 7.86 mV at (189.4, 6.5) um, clkbuf_leaf_70_core_clk (rows 150 and 120 left out)
       180   0.5   0.7   1.9   0.9   0.9   2.5   3.0
        90   0.8   1.6   1.6   2.6   1.9   3.5   5.4
        60   0.9   1.3   2.0   2.6   2.5   3.9   5.6
        30   2.0   2.7   3.9   4.2   4.9   6.3   7.3
         0   3.3   3.7   4.9   5.3   6.3   7.2   7.9
               0    30    60    90   120   150   180
    VDD: 3.09 mV at (71.6, 19.7) um, u_hb3._0716_, every tile 1.0 to 3.1 mV

The VSS drop grows towards the south-east corner, and release 1.4's map
has the same shape (7.91 mV at (192.6, 18.9) um). The cause is the bump
map on this outline, not the grid. Each rail's bumps stand on a 50 um grid
centred on the die, with VSS half a pitch off VDD (``scripts/bumps.py``).
On a die 211.7 um wide and 187.9 um tall that leaves VSS with its lowest
row at 56.5 um and its east column at 165 um, so the south-east corner is
60 to 75 um from the nearest VSS bump, while VDD has a row at 31.5 um and a
column at 192 um, within 32 um of that corner. The corner also draws much
of the block's current: the predistorter's output stages and the RF port
registers along the east edge, the last halfband stages and the clock
tree's leaf buffers, which are the worst instances. VDD's own 56 um strip
lies along the north edge, over the SRAM row, which draws little. On
release 1.3's die (189.9 by 166.3 um) the same rule leaves both rails
35 to 52 um from the corners, and the drops are 0.75% and 0.79%. The figure
stays well inside the 3% limit. The bump map remains an assumption for the
chip to confirm (integration notes), and a VSS bump near the south-east
corner would take most of the difference away.

Release run
-----------

``make signoff`` on a clean checkout of commit c71d7ba (8 threads, the
derivative's sign-off on 4) exited 0 in 141 minutes. It rebuilt
release 1.3's layout, whose final DEF equalled the recorded digest (and a
doctored copy failed), the ECO of release 1.3.1 on it, and the derivative,
whose figures equal those above::

    layout_digest: PASS against runs/release_1_3_layout.digest
    SIGNOFF PASS titmouse_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN titmouse_dpd_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS titmouse_dpd_taps2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO level's open goal is its ``cells_added`` tool row, now on the
locked list. The derivative's own checks passed: the
layout report at SS and FF, the RF receive inputs' window, overflow, SLVT
share, utilization, the floorplan and scan check, four-state reset
simulation on the RTL, the synthesized and the final netlist, scan shift
through 16 chains (1,177 shift cycles), the views' checks, the spare reach
(at most 20.4 um, mean 9.9 um), the detector's unit bench (24 of 24
cases), its 11 mutants and the alignment loop at three pairs of delays
with and without the inverted step, and the weak loops. The run took 141
minutes against release 1.4's 102, of which the detector's checks took
about 15 and the derivative's sign-off, beside the others, most of the
rest.

What was not done
-----------------

The T2-3 fix was compared with release 1.4's repair at the same placement
with the flow's extraction, and went through sign-off only on the layout
that was kept. The repair that stops at the margin leaves hold inside the
block thinner than release 1.4's (+6.0 ps at FF against +8.8 ps), after the
second pass that added 544 buffers to restore part of it. No path misses,
so no hold ECO was made on the routed database. No Vt swap by slack and no
floorplan beyond the three regions above were tried. Sign-off's mutant draw
over all modules took none of the detector's new logic (its four survivors
are release 1.4's), so the project's own draw of 11 mutants covers it. The
top-level vectors only meet the main tap at tap 0, and the unit bench is
the test of the others. The port registers still do not meet the
specification's 20 um rule (T2-4).
