Release 1.1
===========

``make signoff`` ran on a clean clone of commit 19eead2, with ``build/`` a
link to an empty folder and 8 threads. It rebuilt the block from the RTL to
GDS, wrote the bump map and the hand-off views, ran the whole sign-off
command, then the layout report at SS and FF, the overflow, SLVT and
utilization checks, the four-state reset runs, the scan shift and the views'
checks. It took 22 minutes, and every step passed (exit 0). The record check
compared the figures with ``runs/signoff.csv`` as renewed on the same
layout, and passed. CI (``.ci/run``) on a clean clone of the same commit,
with an empty ``HOME``, passed in 9 minutes.

Sign-off command
----------------

::

    PASS  lock         3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    N/A   frozen, rebuilt, antenna, levels, faults
    SIGNOFF PASS titmouse_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_update_cycles=24609 bench_tx_samples_per_cycle=1 synth_cells=54424 die_area_um2=31470
      core_area_um2=29953 cell_area_um2=9425.7 wire_length_um=3.1725e+05 power_mw=26.061 period_ns=0.97656
      setup_slack_ns=0.038494 hold_slack_ns=0.008897 timed_endpoints=43876 exceptions=6 excepted_endpoints=4

Items worth quoting::

    slack setup/func/SS    0.038494 ns, rf_rx_data[22] to u_fb.in_data[22]
    slack hold/func/FF     0.008897 ns, u_upd.u_recip.mant[2]/QN to u_upd.u_recip.mant[5]/SI
    ir drop/VDD            0.74971 % (at most 3)
    ir drop/VSS            0.71429 % (at most 3)
    mutants all            26 of 30 caught (1 other proved equivalent)
    coverage lines         97.887 %, 1714 of 1751
    coverage branches      94.504 %, 705 of 746
    rtl registers          9750 of 10684 registers' next states proved equal to the RTL
    goals die_area_um2     31470 (at most 35503)
    goals update cycles    24609 (at most 45000)
    drc                    the deck ran on 65 of the die's 323 windows

Own checks
----------

::

    layout_report slow setup_wns 38.9 ps
    layout_report slow input_hold_wns 88.8 ps
    layout_report slow predistorter_setup_wns 42.2 ps
    layout_report slow predistorter_wire_length 51803 um
    layout_report slow rest_wire_length 265876 um
    layout_report slow core_clk_skew 18.3 ps
    layout_report fast hold_wns 9.3 ps
    layout_report fast input_hold_wns 32.2 ps
    layout_report fast output_hold_wns 28.6 ps
    route_overflow gcell edges over capacity: 0
    slvt_share 6.6% (at most 32%) PASS
    utilization outline 46.0% (specified 46.0%), layout 50.7% PASS
    fourstate: PASS, 9149 core cycles checked (RTL, synthesized and stitched netlists)
    scan_shift: PASS, 16 chains, 957 shift cycles
    compare_port_slacks func slow worst setup: block 38.49 ps, model 37.20 ps
    compare_port_slacks func fast worst hold: block 32.02 ps, model 31.83 ps
    compare_port_slacks PASS in both modes at both corners, no port optimistic
    check_abstract PASS, and both view checks failed on their doctored inputs

What was not checked
--------------------

The DRC deck sampled 65 of the 323 windows, the rtl check rests 934 of
32,668 compare points on random cycles, and the SRAM figures come from a
typical-only model, as the sign-off's notes say.
