Whole sign-off of the first routed layout
=========================================

The sign-off command ran once in full on the routed layout of commit bb4c26c
(M7 straps over the whole core), alone on the machine with 8 jobs, in 23
minutes. It was given ``--record``, which wrote ``runs/signoff.csv``.

Of 28 checks, 27 passed and one failed. The frozen, antenna, rebuilt, levels,
faults and record checks had nothing to judge::

    FAIL  crossings    3 of 4 items passed, 198 s
            fail reset/core_rst_n#2: core_rst_n, axi_rst_n: matches no crossing that an earlier entry has not taken
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  slack        36 of 36 items passed, 253 s
    PASS  lvs          7 of 7 items passed, 289 s
    PASS  routing      6 of 6 items passed, 634 s
    PASS  clocks       16 of 16 items passed, 877 s
    PASS  ir           2 of 2 items passed, 1011 s
    PASS  drc          3 of 3 items passed, 1061 s
    PASS  rtl          7 of 7 items passed, 1366 s
    SIGNOFF FAIL titmouse_dpd (not signed off): 27 passed; failed: crossings

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (SS, functional mode)
     - +27.2 ps
   * - hold slack (FF, functional and shift modes)
     - +2.1 ps, ``s_axi_wdata[1]`` to ``u_regs.wdata_q[1]``
   * - port registers from their mean (SS, ``core_clk``, ``axi_clk``)
     - 8.3 ps, 1.8 ps
   * - clock-pin slew (TT)
     - 30.6 ps
   * - static drop (VDD, VSS)
     - 0.88%, 0.58%
   * - power (TT, workload)
     - 27.1 mW, 8.6 mW of it in the SRAMs
   * - router violations, opens, shorts, DRC markers
     - 0, 0, 0, 0
   * - synthesized cells
     - 66,726
   * - die, core, cell area
     - 35,446 um2, 33,835 um2, 11,522 um2
   * - routed wire
     - 380,669 um

The one failure is in the configuration, not the layout. The second reset
entry, for shift mode, finds no crossing of its own, because shift mode holds
both resets inactive by case analysis and the first entry already takes both
synchronizer crossings. It stands in ``signoff/pending``. The project's own
checks (layout figures at both corners, overflow, SLVT share, utilization,
four-state runs and the scan shift through all 16 chains) passed on the same
layout.
