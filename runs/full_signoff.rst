Whole sign-off runs
===================

The sign-off command ran in full three times, each alone on the machine with
8 jobs, in 18 to 23 minutes.

First run: routed layout of commit bb4c26c
------------------------------------------

This was the first routed layout, with M7 straps over the whole core. The
run was given ``--record``, which wrote ``runs/signoff.csv``. 27 of 28 checks
passed::

    FAIL  crossings    3 of 4 items passed, 198 s
            fail reset/core_rst_n#2: core_rst_n, axi_rst_n: matches no crossing that an earlier entry has not taken
    SIGNOFF FAIL titmouse_dpd (not signed off): 27 passed; failed: crossings

The second reset entry of the configuration, for shift mode, found no
crossing of its own, since shift mode holds both resets inactive by case
analysis. It went into the pending list, and the entry was then dropped from
the configuration (commit 2e81b07).

Second run: placement density 0.55, commit f6281bc
--------------------------------------------------

The netlist of the update engine change (commit 0920232) was placed at a
density of 0.55 (see the record of the overflow after that change) and run
with ``--record`` again::

    FAIL  crossings    3 of 4 items passed, 154 s
            fail pending/reset/core_rst_n#2: nothing fails under the pending row titmouse_dpd:crossings:reset/core_rst_n#2: remove the row
    FAIL  electrical   11 of 13 items passed, 332 s
            fail slew/func/SS: 2 pins over; worst u_ram_fb1.u_gate.u_cell/GCLK 0.3277 ns (at most 0.32), u_ram_fb0.u_gate.u_cell/GCLK 0.3247 ns (at most 0.32)
    SIGNOFF FAIL titmouse_dpd (not signed off): 26 passed; failed: crossings, electrical

The pending row was removed. Each SRAM's clock gate, the kit's smallest
(``ICGx1``), drives the macro's clock pin across its halo. At the new
placement the feedback pair's gates ended 8 and 13 um from their pins, and
their edges at SS were 5 and 8 ps over the 320 ps limit. The flow now sizes
the four SRAM gates to ``ICGx4`` once the tree is built, which the repair
steps never pick since clock gates are kept out of their cells. The slew at
those pins fell to 88 ps.

Third run: make signoff from a clean checkout of commit b719ada
---------------------------------------------------------------

``make signoff`` ran in a fresh clone: synthesis, the flow to GDS, the bump
map, the hand-off views, the sign-off command and the project's own checks.
The final DEF was identical to that of the working copy::

    PASS  equiv        6 of 6 items passed, 88 s
    PASS  crossings    3 of 3 items passed, 119 s
    PASS  electrical   13 of 13 items passed, 249 s
    PASS  slack        36 of 36 items passed, 250 s
    PASS  clocks       16 of 16 items passed, 586 s
    PASS  ir           2 of 2 items passed, 666 s
    PASS  routing      6 of 6 items passed, 784 s
    PASS  drc          3 of 3 items passed, 899 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS titmouse_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed on the same layout::

    layout_report slow PASS
    layout_report fast PASS
    route_overflow PASS
    slvt_share 11.4% (at most 32%) PASS
    utilization outline 46.0% (specified 46.0%), layout 50.7% PASS
    fourstate: PASS, 9149 core cycles checked
    scan_shift: PASS, 16 chains, 1067 shift cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells: synthesized, placed, final
     - 66,704, 70,199, 75,713
   * - die, core
     - 200.4 by 177.1 um (35,503 um2), 33,891 um2
   * - utilization: outline, final
     - 46.0%, 50.7%
   * - setup slack, SS
     - +24.5 ps (``u_fb`` Farrow register to register)
   * - setup slack, TT and FF
     - +155 ps, +197 ps
   * - hold slack, SS, TT, FF
     - +17.8 ps, +11.0 ps, +4.6 ps (``s_axi_wdata[5]`` to ``u_regs.wdata_q[5]``)
   * - global-route overflow, router violations, DRC markers
     - 0, 0, 0
   * - SLVT share
     - 11.4%
   * - ``core_clk`` skew, insertion at SS
     - 18.7 ps, 253 to 272 ps
   * - ``axi_clk`` mean less ``core_clk`` mean at SS
     - 5.8 ps
   * - port registers from their mean (sign-off, SS)
     - 8.6 ps (``core_clk``), 2.1 ps (``axi_clk``)
   * - clock-pin slew at TT
     - 25.8 ps
   * - static drop, VDD and VSS
     - 0.73%, 0.45%
   * - power at TT on the workload
     - 27.4 mW
   * - predistorter setup slack at SS, routed wire
     - +24.2 ps, 58,430 um (the rest of the block 347,795 um)

Hold at FF is the thinnest figure. A 20 ps hold margin in the flow (instead
of 10) doubled the hold buffers and brought back overflow, so it was not
kept.

Fourth run: make signoff from a clean checkout of commit 2596a74
----------------------------------------------------------------

After RTL freeze the outline was committed in ``flow/outline.mk`` and the die
area became a sign-off goal. ``make signoff`` ran again from a fresh clone to
show that the committed files still rebuild the signed-off layout. The flow
took about 15 minutes and the sign-off command about 18, and the figures
equal those of the third run::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS titmouse_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... die_area_um2=35503 ... setup_slack_ns=0.024522 hold_slack_ns=0.004637 ...

The project's own checks passed again (layout reports at both corners,
overflow, SLVT 11.4%, utilization, the four-state runs on the RTL, the
synthesized and the final netlist, and the scan shift through all 16 chains).
