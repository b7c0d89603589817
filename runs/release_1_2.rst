Release 1.2
===========

The release run is ``make signoff`` on a clean clone of commit 26c810c, with
``build/`` a link to an empty folder and 8 threads: it exited 0 in 37
minutes, both sign-off runs gave SIGNOFF PASS with the record check passing,
and every own check passed on both layouts, the views' checks included. Its
figures equal those of the first release run below, line for line.

First release run
-----------------

``make signoff`` ran on a clean clone of commit 4ca3ef3, with ``build/`` a
link to an empty folder and 8 threads. It rebuilt release 1.1's layout from
the frozen RTL to GDS, ran the ECO stage of release 1.2 on it, wrote the
bump map and the hand-off views of the ECO layout, ran the whole sign-off
command on both levels, then the project's own checks on both layouts and
the views' checks. It took 41 minutes. Both sign-off runs gave SIGNOFF PASS,
and the record check passed on both against ``runs/signoff.csv``. One own
check failed: the scan check of the ECO layout stopped on the register that
the ECO adds, ``u_csr.upd_cancel``, which is no scan flop, so the target
exited 2. Commit 33235d6 lists that register as one that stays off the
chains, and ``make -k eco-checks`` was run again on the same build at that
commit, where every ECO check passed. Every other step passed in the release
run itself. CI (``.ci/run``) on a clean clone with an empty ``HOME`` passed
in 33 minutes on commit 4467ea6, with the release run beside it on the same
machine, and again on commit 5c68fa5, whose CI target also checks the ECO
vectors' update results.

Sign-off command
----------------

The ECO level, on the layout that ships::

    PASS  lock, placement, grid, size, structure, macros, parasitics, bench, electrical,
          slack, frozen, corners, crossings, design, equiv, coverage, lvs, constrained,
          exceptions, clocks, sdc, routing, power, rtl, ir, gatesim, drc, mutants,
          goals, record
    SIGNOFF PASS titmouse_dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: bench_update_cycles=24609 bench_tx_samples_per_cycle=1 synth_cells=54138
      die_area_um2=31470 core_area_um2=29953 cell_area_um2=9427.7 wire_length_um=3.176e+05
      power_mw=26.063 period_ns=0.97656 setup_slack_ns=0.035304 hold_slack_ns=0.008895

Release 1.1's layout, rebuilt from the frozen files::

    SIGNOFF PASS titmouse_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=54424 ... power_mw=26.061 setup_slack_ns=0.038494 hold_slack_ns=0.008897

Items worth quoting (ECO level)::

    slack setup/func/SS    0.035304 ns, rf_rx_data[22] to u_fb.in_data[22]
    slack hold/func/FF     0.008895 ns
    frozen                 7 of 7; placement: except allows 8 changes; clock_tree: 1
    goals                  cells_added 32 (at most 64), nets_rerouted 124 (at most 240)
    mutants all            26 of 30 caught (1 other proved equivalent); control 20 of 20
    coverage               97.893 % lines, 94.645 % branches

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 layout
     - ECO layout
   * - setup / hold WNS at SS (report)
     - +38.9 / +26.9 ps
     - +38.8 / +26.9 ps
   * - setup / hold WNS at FF (report)
     - +181.0 / +9.3 ps
     - +180.7 / +9.3 ps
   * - input-port hold at FF / SS
     - +32.2 / +88.8 ps
     - +32.2 / +88.8 ps
   * - overflow, SLVT share, utilization
     - 0, 6.6%, 50.7%
     - 0, 6.6%, 50.7%
   * - four-state reset runs
     - RTL, synthesis and stitched netlist pass
     - stitched netlist passes
   * - scan shift
     - 16 chains, 957 shift cycles, pass
     - fail in the release run (the new register), pass on the rerun at 33235d6
   * - views (ECO layout): models against the block, abstract
     - 
     - no port optimistic in any mode and corner, abstract check passes, doctored inputs fail
