Two-tap derivative titmouse_dpd_taps2
=====================================

These runs took the derivative from its first synthesis to sign-off on its
own outline, beside release 1.3 and 1.3.1, which stay as they are. The
derivative is release 1.3's frozen RTL with ``eco/rtl.patch`` and
``taps2/rtl.patch`` (``MEM_TAPS`` = 2, top ``titmouse_dpd_taps2``, REVISION
0x0104_0200), laid out by the release's flow with the settings in
``flow/taps2`` (specification, section Two-tap derivative). Every run used
8 threads for the layout and 4 for the sign-off.

First synthesis and the outline
-------------------------------

Synthesis of the patched copy took 10 s and gave 80,735 cells (13,962
flops, 17,252.8 um2 with the SRAMs). The two units that ``MEM_TAPS`` scales
carry the growth::

    cells 80735 (flops 13962, buffers 127, macros 4)
    u_upd 35649 4980.6
    u_pd 27710 4106.3

Against release 1.3 at one tap (54,456 cells) that is 48% more, 45% over the
plan's 55,500 and 55% over the customer's 52,000, which counts placed cells.
``make taps2-freeze-outline`` derived the outline from this netlist with the
spare kit at 46% and release 1.3's aspect ratio and grid, and froze it in
``flow/taps2/outline.mk``::

    core 207.414 x 183.600 um (38081 um2), die 211.734 x 187.920 um, utilization 46.0%

Floorplan
---------

The floorplan scripts place everything relative to the core, so only the
predistorter's region needed a decision. Its fractions became flow settings
(``PREDISTORTER_WEST``, ``PREDISTORTER_SOUTH``), with release 1.3's values in
``flow/config.mk``. At two taps the synthesized ``u_pd`` fills release 1.3's
fractions of the new core (102.6 to 207.4 by 27.0 to 97.2 um) to 55.8%,
where release 1.3's region is filled to 55.7%, so the fractions stayed. One
floorplan was tried. It was judged at placement and at global route before
routing, and routed as it was.

The design review (T2-5) measured the region fuller once placed: 62.0% at
placement and 63.4% on the routed layout with the scan flops, repair
buffers, taps and spares, against a placement density of 0.54 elsewhere. The
region's global routing had no overflow and its detailed routing no
violation, so it was left as it is.

Placement
---------

Placement took 38 s: 84,992 cells and 426 spare cells, 18,578.6 um2.
Scan took 13,958 flops into 15 ``core_clk`` chains of 920 and 921 flops
and one ``axi_clk`` chain of 178. The layout report before the tree (SS,
ideal clocks)::

    report setup_wns -60.7 ps
    report hold_wns -17.0 ps
    report predistorter_setup_wns 27.8 ps
    report other_setup_wns -60.7 ps

The worst path was the register file's read data, ``u_csr.req_addr[2]`` to
``u_csr.cack_rdata[18]``, through a buffer with 219 ps of slew. Two taps
give the read multiplexer seven staged words instead of four. The second was
the capture read into the update engine, ``u_cap.read_ram_q2[1]`` to
``u_upd.u_basis.desired[13]`` (-14.1 ps). The predistorter itself had
27.8 ps, so its tree needed no change at two taps.

Clock tree and global route
---------------------------

The tree and global route took 37 s. After the tree, repair read the two
paths at -96.2 ps with the tree's skew and ended at +16.8 ps, with 966
buffers added, 1,117 removed and 33,154 cells resized, most of them to
another Vt. Hold repair added 2,807 buffers after the tree and 1,504 after
global route (release 1.3: 3,669 and 958). Global route first overflowed on
1,185 gcell edges and ended with none::

    [INFO GRT-9038] Overflow of the first routes: 1326 tracks on 1185 gcell edges, 431 edges short of tracks.
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    Total          4846566        925824           19.10%             0 /  0 /  0

Since timing was met and the overflow 0, detailed routing started on the
first floorplan.

Routing and final layout
------------------------

Detailed routing and the final stage took 32 s and ended with 0 violations
and 0 antenna violations. No ECO stage was needed. The project's layout
report on the final layout, with the flow's extraction::

    layout_report slow setup_wns 7.4 ps
    layout_report slow hold_wns 21.1 ps
    layout_report slow predistorter_setup_wns 23.9 ps
    layout_report slow predistorter_wire_length 89676 um
    layout_report slow rest_wire_length 437262 um
    layout_report slow core_clk_skew 18.7 ps
    layout_report fast hold_wns 9.1 ps
    layout_report fast input_hold_wns 26.2 ps
    route_overflow gcell edges over capacity: 0
    slvt_share 7.4% (at most 32%) PASS
    utilization outline 46.0% (specified 46.0%), layout 50.7% PASS

The worst setup path is the RF receive input ``rf_rx_data[23]`` into
``u_fb.in_data[23]``, with 8.1 ps at SS. Five hold buffers take 193.7 ps of
its 311.6 ps at SS (design review, T2-3). The flow pads every clocked input
20 ps beyond sign-off's hold check (run record Hold target at the input
ports), and its hold repair gave this path 78 ps of delay at FF where the
target needed 48. The path meets, so it was left, and it is listed in the
README as the derivative's thinnest margin.

Sign-off
--------

``signoff run signoff/titmouse_dpd_taps2.toml -j 4 --record`` on this
layout
gave SIGNOFF PASS in 42 minutes, with every check passed or not applicable
(frozen, antenna, rebuilt, levels, faults, and record, whose figures it
wrote)::

    PASS  slack        36 of 36 items passed, 524 s
    PASS  bench        16 of 16 items passed, 1020 s
    PASS  coverage     3 of 3 items passed, 1113 s
    PASS  ir           2 of 2 items passed, 1424 s
    PASS  mutants      2 of 2 items passed, 2532 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS titmouse_dpd_taps2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage was 98.2% of lines and 95.4% of branches, and mutants 26 of 30
(one proved equivalent) and 20 of 20. The static drop was 0.37% on VDD and
1.13% on VSS, at 31.14 mW on the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (report, ideal clocks)
     - Final layout (sign-off)
   * - setup at SS, worst / predistorter
     - -60.7 / +27.8 ps
     - +8.1 / +23.9 ps (report)
   * - hold at SS / TT / FF
     - -17.0 ps before repair
     - +20.1 / +14.8 / +8.8 ps
   * - cells
     - 84,992 and 426 spares
     - 90,003 and 426 spares
   * - utilization
     - 49.3%
     - 50.7%
   * - SLVT share
     - 11.7%
     - 7.4%
   * - overflow / router violations
     - 
     - 0 / 0
   * - power at TT on the workload / static drop VDD, VSS
     - 
     - 31.14 mW / 0.37%, 1.13%
   * - update time
     - 
     - 31,786 cycles

Release run
-----------

``make signoff`` on a clean checkout of commit 5e57666 (8 threads, the
derivative's sign-off on 4) exited 0 in 102 minutes. It rebuilt release
1.3's layout, whose final DEF equalled the recorded digest (and a doctored
copy failed), the ECO of release 1.3.1 on it, and the derivative, with the
same figures as above::

    layout_digest: PASS against runs/release_1_3_layout.digest
    SIGNOFF PASS titmouse_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN titmouse_dpd_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS titmouse_dpd_taps2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO level's open goal is its ``cells_added`` tool row, which read 1 again.
The derivative's own checks passed: the layout report at SS and FF,
overflow, SLVT share, utilization, the floorplan and scan check, four-state
reset simulation on the RTL, the synthesized and the final netlist, scan
shift through 16 chains (1,177 shift cycles), the views' checks port by
port in both modes and corners with their doctored copies failing, and the
spare reach (at most 28.5 um, mean 10.2 um).

What was not done
-----------------

The order was not the planned one. The specification's section Two-tap
derivative was written from the first synthesis and placement while the
first layout went on to routing, and its review came after the first routed
layout, which it read. No finding of the review changed the layout, and the
section was then completed with the layout's results. The derivative needed
no timing exception of its own, so it has no constraints file apart from
the release's.


No second floorplan was routed, and no Vt swap by slack was tried. The delay
detector's convergence check at two taps (``make taps2-converge``, delays 0
and 1) fails 4 of its 30 walks and sweeps, as the update engine section
lists for two taps, and stays a listed miss (design review, T2-1). The 20 um
rule for the port registers of section Timing budgets is not met (2 of 25
``rf_tx_`` and 9 of 25 ``rf_rx_`` registers are within it) and no flow step
places them. The port slacks, which the sign-off checks, decide instead
(T2-4).
