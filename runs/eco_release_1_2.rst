Functional ECO of release 1.2
=============================

Release 1.2 lets CANCEL stop an update and disarm a pending swap (interface
description, Registers). The RTL, constraints and layout scripts of release
1.1 are frozen, so the change is a patch (``eco/rtl.patch``) that
``make eco-src`` applies to a copy under ``build/eco/src``, and the layout
is an ECO on release 1.1's routed database (``make eco``, ``flow/eco.tcl``).

The stage
---------

Synthesis runs on the patched copy with the release's script and settings.
``eco/scan_netlist.py`` then gives that netlist the release layout's scan
flops and chains (each flop its layout master, its SI neighbour and
``scan_en``, each ``scan_out`` its chain end), so that the only differences
left to the layout are functional. The layout reads release 1.1's
``6_final.odb``, takes the fill out, locks every placed cell and starts an
incremental global route. The router's netlist update (``tools/``) then
matches the new netlist against the layout by function, keeps every cell
that still serves and brings in only the gates and the register that are
new. A new register is hung on the ``core_clk`` leaf net of the nearest
register of its unit. ``repair_design`` buffers the new nets, the new cells
are legalized with every other cell still locked, the script stops if any
old cell moved, and the touched nets lose their wires and are routed again
(incremental global route, then the detailed router). Fill goes back, and
the flow's own final report and GDS merge finish the stage. The whole stage
takes about two minutes at 8 threads.

Trials
------

The first patch stopped the engine from ``cap_cancel`` itself, in the
cancel's execute cycle. The netlist update built the new cancel by mending
the old one, which sits behind the request decode and the refusal logic, so
it arrived 730 ps after the clock edge, and it entered the sequencer's
cones where the synchronous reset had entered them, at their start::

    u_csr.req_addr[11] -> ... -> u_cap._0627_ (OR2)      732.5 ps
    eco10198 (INVx1, fanout 45, slew 736 ps)            1260.1 ps
    u_upd.u_ctrl.done D                                1696.9 ps   slack -533.8 ps (SS)

``repair_timing`` on that layout, with the flow's SDC, resized 34,313 cells
and removed 1,659 buffers for paths that met at sign-off (the flow's SDC
alone reads false misses at the ports), which no frozen placement allows.
Held to changes of a few cells on failing paths, it left -190 ps. The cause was the
cancel's depth, not the cells, so the RTL patch was changed: the engine
stops one cycle later from ``upd_cancel``, the cancel registered in
``u_csr``, and ``u_csr`` drops the staged write, commit, ``done`` and step
that the engine delivers in that cycle. The outcome at the registers is the
same in every cycle (the ECO bench passes on both patches), and the engine's
cones now start from a register. With that patch the stage needs no timing
repair, only ``repair_design`` on the new nets.

Result
------

Figures of ``make eco`` on commit 0ed98be's patch, from the stage's own
record (``build/eco/changes.tsv``) and ``make eco-checks``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - cells added / removed / resized
     - 
     - 32 / 8 / 0
   * - new registers
     - 
     - 1 (``u_csr.upd_cancel``, off the scan chains)
   * - nets routed again
     - 
     - 119
   * - cells in the final netlist
     - 61,549
     - 61,569
   * - setup WNS at SS, own report
     - +38.9 ps
     - +38.8 ps
   * - hold WNS at SS / FF, own report
     - +26.9 / +9.3 ps
     - +26.9 / +9.3 ps
   * - setup WNS at FF
     - +181.0 ps
     - +180.7 ps
   * - predistorter setup at SS, wire
     - +42.2 ps, 51,803 um
     - +42.2 ps, 51,805 um
   * - rest of the block's wire
     - 265,876 um
     - 266,183 um
   * - overflow, SLVT share, utilization
     - 0, 6.6%, 50.7%
     - 0, 6.6%, 50.7%
   * - detailed-route violations after the ECO
     - 
     - 0 (2 in the first pass)

Sign-off on the ECO layout (``signoff run signoff/titmouse_dpd_eco.toml
--record`` on commit 3fb77f3, run ``so_eco2``) gave SIGNOFF PASS, 29
checks, with these figures against release 1.1's sign-off::

    slack setup/func/SS    0.038494 ns -> 0.035304 ns, rf_rx_data[22] to u_fb.in_data[22]
    slack hold/func/FF     0.008897 ns -> 0.008895 ns
    slack hold/func/SS     0.026772 ns (ECO)          slack hold/func/TT 0.01603 ns (ECO)
    ir drop VDD / VSS      0.74971 % / 0.71429 % on both
    power_mw               26.061 -> 26.063
    frozen                 7 of 7 items passed; placement: except allows 8 changes; clock_tree: 1
    goals                  cells_added 32 (at most 64), nets_rerouted 124 (at most 240)
    mutants                26 of 30 (1 proved equivalent), 20 of 20, the survivors of release 1.1

Internal hold at FF is release 1.1's 8.9 ps on the same path
(``u_upd.u_recip.mant[2]`` to ``mant[5]``, a scan path that the ECO did not
touch): 8.895 ps against 8.897 ps, a difference of 2 fs from the
re-extraction of its neighbourhood. The worst setup
path, an input port into ``u_fb``, lost 3.2 ps although no cell on it
changed; its cause (the port budgets count from the mean clock arrival of
the registers, and the extraction of the rerouted neighbourhood) was not
traced further. Sign-off counts 124 nets rerouted where the stage's own
record counts 119, since it also counts nets whose wires the router touched
around the new cells.

The netlist update reports that 7 inputs of registers, macros and output
ports get another signal, 17 gates of the new netlist come in, 137 inputs
of existing gates move to other nets, and 118 nets change their pins; its
log lines are on the tools page (section Functional ECO).

Cells removed: ``_2572_``, ``_2573_``, ``u_csr._0747_``, ``u_csr._0812_``,
``u_pd.u_bank._0435_``, ``u_pd.u_bank._0522_``, ``u_upd.u_ctrl._682_`` and
``u_upd.u_ctrl._784_``. The sign-off configuration lists them, with the new
register's clock, as the frozen check's exceptions.

Changed registers
-----------------

The stage follows every changed net forward through logic to register and
macro pins, and lists the registers that it reaches (``register`` rows of
``build/eco/changes.tsv``). They are the registers whose data the ECO can
change, a superset of those whose next state the patch changes. By unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Reached
     - Registers of the patch in it
   * - ``u_upd``
     - 135
     - every register that the core reset clears (sequencer, fetch, lane
       issue, reciprocal, result pass, ``mu_step``), now also cleared by
       ``upd_cancel``, and ``u_ctrl.cycles``, now taken in the done cycle
   * - ``u_csr``
     - 111
     - ``upd_cancel`` (new), ``upd_start``, ``bank_we``, ``commit_set``,
       ``cap_start``, ``update_armed``, ``cack_err`` (refusals),
       ``fb_delay`` (step) and the sticky UPDATE_DONE, UPDATE_INVALID and
       DELAY_SATURATED
   * - ``u_pd``
     - 210
     - ``u_bank.commit_pending``, ``u_bank.swap_done`` and the active bank
       and delays (88 bits, the swap's enable)
   * - ``u_cap``
     - 63
     - the capture's state and pulses, which read ``cap_cancel``, now also
       high while UPDATING
   * - ``u_regs``
     - 81
     - none. It reads ``cack_err``, whose value changes for a cancel
       during an update
   * - the four SRAMs
     - 4
     - none (their inputs from ``u_cap``)
   * - ``u_cfr``, ``u_fb``, ``u_rrc``, ``u_map``, ``u_hb1`` to ``u_hb6``
     - 151
     - none. They are reached only through the synchronized core reset,
       which the engine's new stop term reads

Only two registers had their data pin's net changed by the update
(``u_csr.commit_set`` and the new ``u_csr.upd_cancel``). The others change
through gate inputs that the update moved inside their cones (137 inputs).
The patch's registers were taken from the RTL diff, and sign-off's equiv
check proves every register of the ECO layout against the patched RTL's
synthesis, so a register changed outside this list would have failed there.

Targets
-------

The frozen figures stand as goals of the ECO level. The patch changes the
refusal decode, the cancel, its register, the gating of the engine's
outputs in ``u_csr`` (five terms), the swap and commit flag in ``u_bank``
and the engine's stop and cycle count. Each of these is a gate or two on
nets that already exist, about 20 cells, and the one new net with a large
fanout, the engine's stop, takes a few buffers. The bound on cells added is
twice the 32 that the stage adds, 64, which leaves room for a buffer tree on
each new net without letting a re-synthesis of whole cones through. The nets
routed again are those with changed pins and the nets of new cells, about
four per new cell (119 here), so the bound is 240. Both hold with the
netlist update as it stands, and a change of the stage that copies cones
instead of matching them would break them.

Checks of the stage seen to fail
--------------------------------

The stage's check that no old cell moved stopped a trial in which a repair
ran before the cells were locked (``u_csr._0607_`` moved by one site, 54
nm), which is why every placed cell is now locked before the netlist edit.
``eco/scan_netlist.py`` stopped on its first runs on a chain link through a
clock inverter that it did not yet follow, and on the reset synchronizers,
which are flops outside the chains; both are now handled, and any other
unknown link or missing flop still stops it. The frozen check of sign-off
failed on the first ECO layout until its exceptions were listed (8 removed
gates, 1 added clock sink).

What was not run
----------------

The project's own equivalence proof of the ECO netlist (as ``make equiv``) was not set up
for the ECO level; sign-off's equiv check proves the ECO layout's netlist
against the patched RTL's synthesis instead, register by register.
