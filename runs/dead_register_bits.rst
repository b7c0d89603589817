Removal of the dead register bits
=================================

The paired equivalence proof of the one-tap netlist had to turn 162 register
bits of the reference into free inputs. The RTL wrote these bits, but no
output depended on them, so synthesis dropped their flops and the reference
had nothing to pair them with. A free input hides the logic that reads it, so
a proof with freed bits can miss a fault there. We removed the bits at their
source, and the proof now stops on any bit without a flop unless
``tests/equiv/freed_bits.txt`` lists it with a reason. The list is empty.

What went
---------

The arithmetic is unchanged, so the Python models and the test vectors are
unchanged too. A narrowed register keeps the bit positions it had
(``mantissa[23:10]``), and the logic that reads it works on the kept bits. A
rounding there takes the value from its half LSB up, adds 1 and shifts by
one. The register interface keeps its 32-bit ports and drives zeros at the
removed positions, which no reader uses.

.. list-table::
   :header-rows: 1

   * - Module
     - Register
     - Bits
     - Why no output depends on them
   * - ``cfr``
     - ``mantissa``
     - [9:0], 10
     - below the rounding constant of the 14-bit mantissa and the seed index
   * - ``rrc_interp``
     - ``prod_hi``
     - [17], 1
     - shifted out of the 23-bit accumulator
   * - ``pd_product_tree``, both trees
     - ``sum``
     - [14:0] each, 30
     - below the output LSB
   * - ``pd_sum``, both trees
     - row 0 of the last register stage
     - bits 0 and 1 each, 4
     - no carry can start below bit 2
   * - ``upd_cmac``, both lanes
     - ``total_re3``, ``total_im3``
     - [13:0] each, 56
     - below the rounding constant
   * - ``upd_recip``
     - ``mx3``, ``x5``
     - [6:0] each, 14
     - below the rounding constant
   * - ``upd_recip``
     - ``mx_hi7``, ``xd_hi9``
     - [26] each, 2
     - above the bits read from the sum
   * - ``upd_recip``
     - ``mx_lo7``, ``xd_lo9``
     - [8:0] each, 18
     - below the high half, with nothing to carry with
   * - ``update_engine``
     - ``gamma``
     - [1:0], 2
     - below the reciprocal's 18-bit mantissa
   * - ``update_engine``
     - ``bank_wdata``, now ``bank_word``
     - 14, 15, 30, 31
     - zero in every word
   * - ``upd_basis``
     - ``x_hi1``, ``y_hi1``
     - [29:25] and [29:24], 11
     - above the bits read from the products
   * - ``core_csr``
     - ``bank_wdata``, now ``bank_word``
     - 14, 15, 30, 31
     - not read by the bank
   * - ``core_csr``
     - ``req_wdata``, now ``req_wdata_high`` and ``req_wdata_low``
     - 15, 30, 31
     - in no register field and no bank word
   * - ``axi_regs``
     - ``creq_wdata``, now ``creq_wdata_high`` and ``creq_wdata_low``
     - 15, 30, 31
     - the core side reads none of them

In ``pd_sum`` the last register stage before the adder now holds a bit below
the new ``LOW`` parameter only where it can start or pass on a carry that
reaches ``LOW``.

Results
-------

Synthesis and the proofs ran on 4 threads. "Before" is the RTL of commit
f459e6a, "after" that of commit 0511824.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - register bits of the reference
     - 12,495
     - 12,333
   * - flops of the synthesized netlist
     - 12,333
     - 12,333
   * - bits freed in the proof
     - 162
     - 0
   * - synthesized cells, area
     - 66,704, 15,400.9 um2
     - 66,957, 15,422.1 um2
   * - clock miss estimated by synthesis
     - 44 ps
     - 16 ps
   * - proof of the synthesized netlist
     - equivalent with 162 bits freed, 6 min 44 s
     - equivalent with none freed, 7 min 30 s
   * - proof of the placed netlist
     - not run
     - equivalent with none freed, 7 min 6 s
   * - placed cells (run ``density_055`` before)
     - 70,199
     - 70,430
   * - setup and hold WNS at placement
     - not recorded
     - +25.6 ps, +3.2 ps
   * - sign-off ``rtl`` check, compare points left to random cycles
     - 1,356 of 37,645 (final layout)
     - 1,348 of 37,645 (placed layout)

The dropped bits never had flops, so no saving was expected. The 253 extra
cells (0.4%, 21 um2) are mostly in the update engine (283 more), where the
reciprocal now adds its rounding constant to the low half before the high
half. The other units move by a few dozen cells either way.

The netlist synthesized before the change is also proved equal to the new
RTL with no bit freed (6 min 46 s), once its register-interface flops take
their new names (``bank_word``, ``req_wdata_high`` and so on). Every live
register therefore keeps its next-state function. With the first five RTL
commits alone, the resynthesized netlist was identical to the old one, byte
for byte.

The first proof of the new synthesized netlist ran out of its 600 s budget
while other jobs loaded the machine, with 9,161 compare points undecided,
and failed the make target. The check had used 1,553 s of processor time,
about what a passing proof takes. Run again on a quiet machine it passed in
448 s, so at 4 threads the budget leaves about a quarter to spare.

The stricter proof was tried once on the RTL before the change, and
``make equiv-synth`` failed at the pairing step::

    pair_registers: 12333 of 12495 register bits of the reference paired by name, 162 without a flop cut to free inputs
    pair_registers: error: 162 register bits without a flop are not on the list of bits that may be freed:
    pair_registers:   u_regs.creq_wdata[15]
    pair_registers:   u_regs.creq_wdata[31:30]
    pair_registers:   u_rrc.prod_hi[17]
    pair_registers:   u_cfr.mantissa[9:0]

Every unit bench that reads a changed file passes: cfr (11 cases), the front
end (mapper, rrc, hb1 to hb4, chain), the predistorter at one to three taps,
the update engine (17 cases at one to three taps) and the registers (12 runs
at one to three taps, from zero and random starts). The top-level bench
passes all 16 items.

The sign-off ``rtl`` check pairs registers by name. The renamed registers
carry their new names into the netlist, so the check is not upset by them. It
was run with a copy of the sign-off configuration that names the placed DEF
in place of the final one, and passed all 7 items. The points it leaves to
random cycles are still the restructured multipliers of the update lanes, the
basis, the reciprocal and the filters.

Mutants
-------

The sign-off mutant check draws its mutants from the text of each
expression, so the rewritten expressions entered the draw. The first
narrowing put zeros back under the kept bits, and the check then caught 25
of 30, below the bar of 26. Its new survivor inverted bit 8 of the
reciprocal's rounding constant, which only met those zeros and so could
never change a result. With the zeros gone, the second try drew bit 0 of the
reciprocal's sum of halves, which only fed a constant at bit 7 and was just
as dead. Each rounding now starts at its own half LSB and the reciprocal adds
its constant to the low half, so no bit of these sums is left without
effect. The check then caught 26 of 30 over all modules and 20 of 20 in
control logic. The four survivors are those that the verification plan
argues.

Not checked
-----------

The new netlist has not been routed, so the whole sign-off and the ``rtl``
check on a final layout have not been run on it. The layout figures in the
README are still those of the signed-off RTL. The front-end, predistorter
and register benches ran on the RTL before the rounding rewrite, which
touched none of their files.
