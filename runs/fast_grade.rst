Speed grade titmouse_dpd_fast at 1.152 GHz (release 1.6)
=========================================================

These runs measured where release 1.3.1's design stands at 1.152 GHz, and
then synthesized, laid out and signed off the grade ``titmouse_dpd_fast`` on
its own outline. Releases 1.3, 1.3.1 and 1.5 were not rebuilt. Layouts used
8 threads and sign-off runs 4 or 8, as given.

Measurement
-----------

``make fast-measure`` places release 1.3.1's synthesized netlist as it is
(54,281 cells, synthesized at 1.024 GHz) on release 1.3's outline with the
grade's constraints and settings, builds the clock tree with its repair, and
sorts the worst 400 endpoints of each path group by unit and by cause
(``scripts/endpoint_paths.tcl``, ``scripts/endpoint_causes.py``). A cause is
a port budget where a port starts or ends the path, SRAM access where an SRAM
is on it, clock gating where it ends on a gate's enable, wire and fan-out
where one output drives 12 fF or more or wire takes over 30% of the path,
and logic depth otherwise. The placed design (SS, ideal clocks)::

    endpoint_causes: 802 endpoints read, 224 with negative slack, worst -87.0 ps
    unit             cause                      endpoints failing worst ps stages wire ps load fF
    u_fb             logic depth                       51      36    -87.0     21    13.7    10.6
    u_hb5            logic depth                       21      16    -71.8     23     1.3     3.9
    u_cfr            logic depth                       38      16    -66.3     27     1.5     2.2
    u_fb             wire and fan-out                  45      34    -66.1     23     2.6    23.8
    u_upd            logic depth                       82      42    -61.8     25     3.7     4.1

and after the tree and its repair (SS, propagated clocks)::

    endpoint_causes: 802 endpoints read, 0 with negative slack, worst 7.0 ps
    u_upd            port budget (scan in)              1       0      7.0      8    19.5    37.2
    u_fb             logic depth                       25       0     10.9     25     3.8     6.8
    u_fb             wire and fan-out                  25       0     11.7     20     4.4    18.1

The tree's repair swapped the flavor of about 13,500 cells, upsized about
3,300 and added about 650 buffers, with SLVT at 10.8% of cells. At global
route the netlist met setup at SS with +12.4 ps before that stage's repair.
The SRAM pins (write +29.9 ps after the tree), clock-gate enables
(+177.7 ps) and port budgets (``rf_tx`` +33.0 ps) had room. The first
measurement, with a clock period 0.5 fs longer, placed differently and gave
-142.0 ps in ``u_fb`` at placement and +5.3 ps after the tree, so the
placement spread between runs is larger than the difference between the
causes. Both runs lead to the same plan: no register stage, cell choice and
sizing (specification, section Speed grade).

Layouts
-------

The grade's RTL is release 1.3.1's with the top name and REVISION changed
(``fast/rtl.patch``). Synthesized at the grade's period it gave 55,722 cells
with the first constraints and 55,399 with the second (13% SLVT), and
``scripts/outline.py`` froze a 189.378 by 168.480 um outline at 46% from the
first. Three layouts were built, each judged on the flow's reports and then
signed off.

1. The first constraints gave the period as 868.0555 ps. The layout met
   setup by +9.5 ps and hold by +9.1 ps in sign-off, but the sign-off's
   ``sdc`` check read the period as 0.868056 ns against the design's target
   of 0.8680555 ns. The period is now 868.055 ps (``axi_clk`` 1736.11 ps).
2. With the corrected period the netlist placed with 11 endpoints short by at
   most 47.7 ps (5.5% of the period), 6 of them in ``u_fb``, where the input
   registers stand by the ``rf_rx_`` pins and the Farrow filter 58 um away,
   so 37 ps of the worst path is wire behind one small inverter. The tree's
   repair closed them. Sign-off passed every check but ``record`` (no record
   yet), with +17.3 ps of setup at SS on ``rf_rx_data[22]`` and +9.2 ps of
   hold at FF. The review of the plan then found the RF receive and symbol
   inputs padded past their margin by release 1.3's repair (design review,
   G-1).
3. The grade took the derivative's repair, as a hook of plain commands after
   global route (``flow/grt_repair.tcl``) in place of the stage's own repair,
   with no RVT buffers, the repair options that stop at the margin, and a
   second hold pass to 14 ps that keeps the ``rf_rx_`` and ``sym_`` paths.
   The placement is the second layout's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 1
     - Layout 2
     - Layout 3 (kept)
   * - ``core_clk`` period in the constraints
     - 868.0555 ps
     - 868.055 ps
     - 868.055 ps
   * - synthesized cells
     - 55,722
     - 55,399
     - 55,399
   * - placed setup at SS, ideal clocks
     - -39.5 ps
     - -47.7 ps
     - -47.7 ps
   * - sign-off setup at SS
     - +9.5 ps
     - +17.3 ps (``rf_rx_data[22]``)
     - +21.0 ps (``rf_rx_data[22]``)
   * - sign-off hold at FF
     - +9.1 ps
     - +9.2 ps
     - +9.0 ps
   * - ``rf_rx_data`` padding at SS (flow's extraction)
     - 87 to 155 ps
     - 71 to 153 ps
     - 61 to 147 ps
   * - ``rf_rx_data`` hold at FF (flow's extraction)
     - 28.9 to 48.0 ps
     - 32.7 to 48.1 ps
     - 27.8 to 49.7 ps
   * - final cells (without 426 spares)
     - 62,197
     - 63,020
     - 62,738
   * - SLVT share
     - 9.9%
     - 9.6%
     - 8.5%
   * - utilization, final
     - 50.4%
     - 50.8%
     - 50.6%
   * - global-route overflow
     - 0
     - 0
     - 0

The third layout's hook left the internal hold at FF where it was: the
second pass pads ends inside the block to 14 ps after global route, and
detailed routing takes them back to +9.0 ps. The inputs gained 4 to 10 ps of
padding less at SS, but ``rf_rx_data[22]`` and ``rf_rx_data[23]`` still
overshoot to 49 ps of hold at FF, one buffer more than their target. Nothing
misses, so no ECO stage was needed on the routed database.

Sign-off
--------

``signoff run signoff/titmouse_dpd_fast.toml -j 8 --record`` on the third
layout gave SIGNOFF PASS, 28 checks passed and the record written to
``runs/signoff.csv`` (frozen, antenna, rebuilt, levels and faults have
nothing to judge)::

    PASS  slack        36 of 36 items passed
      setup/func/SS 0.020975 ns (at least 0), rf_rx_data[22] to u_fb.in_data[22]$_DFF_P_/D
      output_setup/func/SS 0.071769 ns (at least 0), u_pd.rf_tx_data[13]$_DFF_P_/QN to rf_tx_data[13]
      hold/func/FF 0.009038 ns (at least 0), u_pd.u_tree_i.u_sum.g_level[10]...held$_DFF_P_/QN to ...
    ir drop/VDD 0.88914 % (at most 3), 6.22 mV at clkbuf_leaf_146_core_clk (182.466, 31.59)
    ir drop/VSS 0.79571 % (at most 3), 5.57 mV at clkbuf_leaf_144_core_clk (184.95, 28.08)
    clocks slew/func/TT 25.633 ps (at most 60); 0 of 10717 pins over
    mutants all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    mutants control 100 % (at least 70), 20 of 20 caught
    figures: bench_update_cycles=24609 bench_tx_samples_per_cycle=1 synth_cells=55395 die_area_um2=31906
      power_mw=29.574 period_ns=0.86806 setup_slack_ns=0.020975 hold_slack_ns=0.009038
    SIGNOFF PASS titmouse_dpd_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage was 97.9% of lines and 94.7% of branches, and the four mutant
survivors are release 1.1's (``upd_ctrl`` ``invalid_sticky``, the
``is_diagonal`` of ``update_engine``, bit 12 of ``energy`` in
``upd_correlator``, and the test enable of one SRAM clock gate). The grade
adds no logic for the draw to take. The run took 17 min on 8 threads; the
second layout's whole run took 27 min on 4 threads and at most 9.2 GB in one
process. The predistorter has +19.4 ps of setup at SS and 53,441 um of
routed wire, the rest of the block +15.9 ps and 273,862 um (the flow's
extraction, ``make fast-layout-report-slow``).

Own checks of the kept layout (``make fast-checks``, and the layout checks
with the ports' rule) all passed: the flow's checks and floorplan (chains of
702 to 703 ``core_clk`` flops and one of 178 ``axi_clk`` flops), spare cells
before and after routing, the layout reports at SS and FF, the RF receive
window, overflow, SLVT share, utilization, clock-pin slew at SS, TT and FF in
both modes (registers at most 39.7 ps, SRAM clock pins at most 104.3 ps at
SS), the port registers within 100 um (inputs 4 to 90 um, outputs 40 to
95 um), four-state reset on the RTL, the synthesized and the final netlist,
scan shift through all 16 chains, the views (each mode and corner timed
through its model against the flat block, the abstract against the GDS and
the netlist, each with its doctored run failing), and spare reach (nearest
fitting spare at most 23.8 um, mean 10.5 um). Each doctored run failed as it
must.

Release run
-----------

``make signoff`` on a clean checkout of commit 71106f4 rebuilt the grade on 5
threads beside the other levels and gave the same layout (equal digests),
and SIGNOFF PASS with 29 checks passed, its record among them (17 of 17
figures within 2%). The whole run took 91 minutes and exited 0 (levels page,
Release run of release 1.6).

Not checked
-----------

The grade's outline was not among its locked limits at release 1.6. The
lock of release 1.7 holds it as a die-area goal (at most 31,906.5 um2), and
release 1.7's sign-off of the grade checks it. Its release 1.6 layout from release 1.6's run has a digest
(``runs/release_1_6_fast_layout.digest``), recorded after that run, so the
run itself did not yet check it.
