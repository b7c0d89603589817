Release 1.0
===========

``make signoff`` ran on a clean clone of commit f3c52cd, with ``build/`` a
link to an empty folder, an empty ``HOME`` and 8 threads. It rebuilt the
block from the RTL to GDS, wrote the bump map and the hand-off views, ran the
whole sign-off command, then the layout report at SS and FF, the overflow,
SLVT and utilization checks, the four-state reset runs, the scan shift and
the views' checks. It took 40 minutes, and every step passed (exit 0). The
synthesized and final netlists are identical, bit for bit, to those of the
re-closure run, so the figures of that record hold for this one.

Sign-off command
----------------

::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    N/A   rebuilt, frozen, antenna, levels, faults
    SIGNOFF PASS titmouse_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_update_cycles=20513 bench_tx_samples_per_cycle=1 synth_cells=67889 die_area_um2=35503
      core_area_um2=33891 cell_area_um2=11575 wire_length_um=4.2252e+05 power_mw=27.153 period_ns=0.97656
      setup_slack_ns=0.019587 hold_slack_ns=0.0093 timed_endpoints=50744 exceptions=6 excepted_endpoints=4

Items worth quoting::

    slack setup/func/SS    0.019587 ns, rf_rx_data[6] to u_fb.in_data[6]
    slack hold/func/FF     0.0093 ns, u_upd.g_lane[0].u_cmac.ri_hi1[8] to u_upd.g_lane[0].u_cmac.ri_hi1[1]/SI
    ir drop/VDD            0.40671 % (at most 3)
    ir drop/VSS            0.83186 % (at most 3)
    mutants all            26 of 30 caught (2 others proved equivalent)
    coverage lines         98.077 %, 1734 of 1768
    coverage branches      94.36 %, 686 of 727
    rtl registers          11112 of 12490 registers' next states proved equal to the RTL
    goals die_area_um2     35503 (at most 35503)
    drc                    the deck ran on 76 of the die's 378 windows

Own checks
----------

::

    layout_report slow setup_wns 17.8 ps
    layout_report slow input_hold_wns 55.1 ps
    layout_report slow predistorter_setup_wns 20.3 ps
    layout_report slow predistorter_wire_length 61262 um
    layout_report slow rest_wire_length 361845 um
    layout_report slow core_clk_skew 15.6 ps
    layout_report slow PASS
    layout_report fast hold_wns 9.5 ps
    layout_report fast input_hold_wns 21.2 ps
    layout_report fast output_hold_wns 35.0 ps
    layout_report fast PASS
    route_overflow gcell edges over capacity: 0
    slvt_share 7.5% (at most 32%) PASS
    utilization outline 46.0% (specified 46.0%), layout 51.1% PASS
    fourstate: PASS, 9149 core cycles checked          (RTL, synthesized and final netlists)
    scan_shift: PASS, 16 chains, 1077 shift cycles
    compare_port_slacks func slow worst hold: block 54.86 ps, model 52.69 ps
    compare_port_slacks func fast worst hold: block 21.22 ps, model 19.18 ps
    compare_port_slacks func slow PASS / func fast PASS / shift slow PASS / shift fast PASS
    check_abstract PASS

The doctored copies of the abstract and of a slack list failed their checks,
as the ``views-doctored`` target requires.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 6c3a799 with an empty ``HOME`` passed
in 35 minutes, beside the release run on the same machine: lock, design,
bench, coverage and mutants, the unit benches, ``make formal``, synthesis and
placement with their checks, the proof of the placed netlist (EQUIVALENT,
12,480 register bits paired, none freed) and the early sign-off. Commits
after 6c3a799 change documents and records only.

Not checked
-----------

The DRC deck's other windows, the SRAMs at corners other than typical (no
view exists), and chip-level timing of a real top, which only the chip-side
run through the views stands in for.
