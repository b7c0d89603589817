Release 1.7: the P update and three new layouts
===============================================

These runs mended the update engine's P update at every level and laid out
``titmouse_dpd``, the two-tap derivative and the speed grade again. Layouts
ran side by side on 5 threads each, sign-off runs on 4.

Cause
-----

The specification's Fit table gives the P update as
P_ij = (P_ij - k_i conj(pi_j)) / lambda, with the division done on
X = P_ij 2^15 - k_i conj(pi_j) as X + (X >> K) + (X >> 2K). The lane
``upd_cmac`` formed the series on the old entry alone in its preload
(``pre_up``, ``pre_down``) and subtracted k_i conj(pi_j) afterwards, so the
correction was not divided by lambda and P grew by about 2^-K k pi^H at
every fit. The reference model did the same under a comment that stated the
recursion, so the unit bench and the top-level vectors agreed with the RTL,
and the unit section's prose described the RTL rather than its own table.

Fix
---

The RTL of release 1.3 is frozen, so the fix is ``release/rtl.patch``,
applied after release 1.3.1's ``eco/rtl.patch``. For a P operation the
accumulator stage loads X = P_ij 2^15 - k_i conj(pi_j) (the entry shifted up
against the one product, in place of the accumulate), and the combine stage
applies X + (X >> K) + (X >> 2K) with floor shifts before the rounding
register. No stage is added, so every cycle count stays (24,609 cycles an
update at one tap, 31,786 at two). The model divides the same X. The patch
also sets REVISION to release 1.7 with METAL 0, since every level gets new
base layers.

The first form of the patch kept the entry for the combine stage as a
52-bit widened copy, whose 15 low bits were constant and whose top bit
repeated the sign. ``make check-registers`` named those 32 flops on the
first synthesis, and the patch now delays the 37 kept bits (10,499 flops,
none repeated).

Tests that fail before the fix
------------------------------

The update engine's unit cases gain ``p_update`` at one, two and three taps:
a linear loop at gain 0.75 from the identity with K = 8, on which the two
recursions give different words. With every case written again from the
corrected model, the unit bench built from release 1.3's ``upd_cmac`` fails
8 of 21 cases, and the patched RTL passes all::

    tests/cases/update_engine/m1_p_update.hex        FAIL
        BENCH FAIL write 1: addr 1 data 00000050, expected addr 1 data 0000004f
    tests/cases/update_engine/m2_k_min.hex           FAIL
        BENCH FAIL write 0: addr 0 data 3b461012, expected addr 0 data 3b471012
    13 of 21 cases passed

At the top level, the vectors of the twelve runs written again with the
corrected model change only in the interlock script's two STAGED_COEF reads
after a saturating update (and REVISION). The bench on ``titmouse_dpd``'s
patched RTL with release 1.3's ``upd_cmac`` fails that run and passes the
other eleven::

    ERROR cycle 71348: read 080: 00403c9c, expected 00413c9c under mask ffffffff (script line 10)
    ERROR cycle 71360: read 084: 3a4003c5, expected 3a4003c4 under mask ffffffff (script line 11)
    11 of 12 runs passed

The update results of the top-level scripts that release 1.0 also ran are
unchanged (``make check-results``, 12 of 12 cases, the grade's too), since
none of their updates rounds differently under the two recursions.

Layouts
-------

Each level was laid out on its frozen outline with its own settings.
``titmouse_dpd`` and the grade met timing and routed with no overflow in the
first layout. The derivative's first layout left one gcell edge one track
over its adjusted capacity at (70, 108) um, where the AXI read-data bus runs
west to its pins across the update engine's basis unit. The router had free
tracks there and routed it clean, but the project's overflow check wants
none. A placement density of 0.53 instead of 0.54 spread the cells there,
and the second layout has no overflow.

.. list-table::
   :header-rows: 1

   * - Layout (report, flow extraction)
     - Setup SS
     - Hold FF
     - Overflow
     - Cells (spares apart)
     - SLVT
     - Final utilization
   * - ``titmouse_dpd``, release 1.3 / 1.3.1
     - +19.2 ps
     - +9.0 ps
     - 0
     - 62,250
     - 7.0%
     - 50.8%
   * - ``titmouse_dpd``, release 1.7
     - +18.1 ps
     - +9.0 ps
     - 0
     - 61,812
     - 8.0%
     - 50.6%
   * - derivative, release 1.5
     - +27.1 ps (sign-off)
     - +6.0 ps (sign-off)
     - 0
     - 91,318
     - 8.0%
     - 51.0%
   * - derivative, release 1.7, density 0.54
     - +19.3 ps
     - +7.4 ps
     - 1 edge
     - 92,045
     - 10.2%
     - 51.0%
   * - derivative, release 1.7, density 0.53 (kept)
     - +14.1 ps
     - +3.8 ps
     - 0
     - 92,935
     - 8.9%
     - 51.1%
   * - grade, release 1.6
     - +21.0 ps (sign-off)
     - +9.0 ps (sign-off)
     - 0
     - 62,738
     - 8.5%
     - 50.6%
   * - grade, release 1.7
     - +17.8 ps
     - +5.7 ps
     - 0
     - 65,258
     - 10.5%
     - 51.3%

Synthesis gives 55,099 cells at one tap, 57,538 for the grade at 1.152 GHz
and 83,644 at two taps. From the netlist to the final GDS the flow took
about 2 minutes at one tap and 5.5 at two, on 5 threads with other runs
beside it. The digests of the three kept layouts are recorded in
``runs/release_1_7_layout.digest``, ``runs/release_1_7_taps2_layout.digest``
and ``runs/release_1_7_fast_layout.digest``, and each doctored copy fails.

Sign-off
--------

Each kept layout was signed off with ``--record`` (run ``release_1_7_record``),
on 4 threads, three runs side by side started a few minutes apart so that
their records did not meet in ``runs/signoff.csv``. All three gave SIGNOFF
PASS with 28 checks passed and the record written::

    SIGNOFF PASS titmouse_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS titmouse_dpd_taps2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS titmouse_dpd_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold SS / TT / FF
     - Power TT
     - IR drop VDD / VSS
     - Coverage lines / branches
     - Mutants
   * - ``titmouse_dpd``
     - +27.6 ps (``u_upd.u_recip``)
     - +24.4 / +15.1 / +8.8 ps
     - 25.90 mW
     - 0.75% / 0.73%
     - 97.9% / 94.7%
     - 26 of 30, 20 of 20
   * - ``titmouse_dpd_taps2``
     - +26.0 ps (``u_fb``)
     - +12.2 / +7.6 / +3.7 ps
     - 31.35 mW
     - 0.74% / 1.16%
     - 98.2% / 95.4%
     - 26 of 30, 20 of 20
   * - ``titmouse_dpd_fast``
     - +23.2 ps (``u_pd.u_basis``)
     - +10.7 / +10.0 / +7.0 ps
     - 29.61 mW
     - 0.88% / 0.79%
     - 97.9% / 94.7%
     - 26 of 30, 20 of 20

Each level keeps its four survivors of earlier releases. The draw took one
mutant in ``upd_cmac`` at one tap (the preload's operation decode, caught by
the workload) and none in the P update's new logic, so five mutants of that
logic were made by hand, once, on the patched RTL and run on the update
engine's unit bench. Each fails::

    mutant 1 [  assign div_re = acc_re + (acc_re >>> cfg_k);]: 16 of 21 cases passed
    mutant 2 [  assign down_shift = {1'b0, cfg_k};]: 4 of 21 cases passed
    mutant 3 [      acc_re <= pre_re1 + ACC'(prod_re);]: 4 of 21 cases passed
    mutant 4 [  assign div_im = acc_im + (acc_im >>> cfg_k) + (acc_im >>> cfg_k);]: 14 of 21 cases passed
    mutant 5 [    if (op2 == OP_G) begin]: 1 of 21 cases passed

Release run
~~~~~~~~~~~

``make signoff`` on a clean checkout of commit 437eca4 (``build/`` empty)
exited 0 in 1 h 30 min, with at most 12.8 GB in one process. Each layout
equalled its digest, and each doctored copy failed::

    layout_digest: PASS against runs/release_1_7_layout.digest
    layout_digest: PASS against runs/release_1_7_taps2_layout.digest
    layout_digest: PASS against runs/release_1_7_fast_layout.digest

The three sign-offs compared their figures with the records and passed with
29 checks each::

    SIGNOFF PASS titmouse_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS titmouse_dpd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS titmouse_dpd_taps2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed, among them the grade's port registers (inputs 5.4
to 88.1 um, outputs 35.0 to 93.8 um from their pins), the RF receive
windows (padding at SS 59 to 138 ps at the grade, 52 to 154 ps at the
derivative), the spare reach (at most 16.3 um at ``titmouse_dpd``), the
derivative's detector mutants (11 of 11) and alignment loop, and the views'
checks (no port optimistic). CI (``.ci/run`` on a clean checkout of the same
commit with an empty HOME) passed in 21 min 18 s beside the run; its
equivalence proof of the placed netlist found no difference.

Second release run
~~~~~~~~~~~~~~~~~~

``make signoff`` ran again on a clean checkout of commit 3e1b26e (the same
sources as 437eca4; only documents changed) on another machine of the same
kind, with the same tool versions, and exited 0 in 1 h 38 min, at most
9.0 GB in one process. CI and the retry below ran beside it. The three
layouts equalled their digests again and each doctored copy failed, and the
sign-offs passed with the same figures as the records::

    layout_digest: PASS against runs/release_1_7_layout.digest
    layout_digest: PASS against runs/release_1_7_taps2_layout.digest
    layout_digest: PASS against runs/release_1_7_fast_layout.digest
    SIGNOFF PASS titmouse_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS titmouse_dpd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS titmouse_dpd_taps2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI on the same commit with an empty HOME passed in 62 min beside that run,
40 of them in the equivalence proof of the placed netlist.

The ECO level's ``cells_added`` tool row was tried again on a clean
checkout of commit 8d20f55, where that level still builds: ``make eco``
rebuilt release 1.3's layout and the ECO stage, and
``signoff run signoff/titmouse_dpd_eco.toml --only frozen,goals`` (sign-off
command 1.6d) still counts one added cell where none was added::

    PASS  frozen       9 of 9 items passed, 90 s
            fail cells_added: 1 (at most 0) [open: tool: the frozen check counts 1 added cell ...]

The other goals of that partial run had no figure, since ``--only`` left
out the checks that measure them.

Not run or left open
--------------------

- Every level's hold inside the block at FF is under the flow's 10 ps
  margin (+8.8, +3.7 and +7.0 ps). The derivative's worst is a spare flop's
  scan-in path into the second lane's accumulator.
- The derivative's density of 0.53 applies to the whole block for one gcell
  edge. Global route's own adjustments were not tried.
- The mutants of the P update's new logic were made by hand once, as a probe
  (above), and no make target runs them.
- Release 1.3.1's ECO level is not built by ``make signoff``. Its
  ``cells_added`` tool row, tried again at commit 8d20f55 (above), stays
  open; that retry ran only the frozen and goals checks, not a whole
  sign-off of the level.
