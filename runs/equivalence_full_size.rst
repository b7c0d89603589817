Equivalence of the full-size netlist
====================================

The synthesized netlist at one memory tap (66,730 cells, 12,329 flops) and
the placed netlist with scan held off are proved against the RTL with
registers paired one to one. The proof is then combinational
between register pairs, holds from power-up without a reset, and reads the
synthesis stages as hints for the products of the update engine and the
predistorter.

Why registers did not pair
--------------------------

The earlier paired trial left 25,677 registers without a partner for three
reasons, each now handled in the job's copy of the designs.

.. list-table::
   :header-rows: 1

   * - Cause
     - Handling
   * - The checker names a reference register by its cell and bit
       (``_15842_[8]``), while the netlist names its flop after the source
       (``u_pd.u_line.taps[8]$_DFF_P_``), so no name matched
     - The flops of the netlist's copy are renamed after the reference's bits,
       found through the register's output wire and its declared range
   * - The kit's flops store the complement of their data, and the checker
       guessed the polarity of each register, wrongly for registers that
       rarely load (``active_coefs`` of the predistorter)
     - Each flop of the copy is rewritten as the kit's flop that stores its
       data and an inverter, with the scan multiplexer in gates, so no
       polarity is left to guess
   * - 166 register bits are read by the RTL to no effect and dropped by
       synthesis (the low bits of ``u_cfr.mantissa``, ``total_re3`` and
       ``total_im3`` of the update lanes, bits of ``u_upd.u_recip`` and
       others), so the logic that reads them has no partner
     - Their outputs become free inputs of the reference's copy, so the proof
       holds whatever they hold

Results
-------

Runs on 8 threads, on the RTL of commit 9431c51.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Time
   * - synthesized, RTL as it stands
     - INCONCLUSIVE (exit 2): the data of ``u_upd.g_lane[0].u_cmac.a_re0[0]``
       rests on an open bit of the reference
     - 49 s
   * - placed with scan held off, RTL as it stands (all 12,329 flops, 12,325
       of them scan flops, paired)
     - INCONCLUSIVE (exit 2): the same open bit
     - 47 s
   * - synthesized, from a trial copy of the RTL in which the reads past the
       end of the update engine's arrays return entry 0
     - EQUIVALENT (exit 0), register by register from power-up
     - 7 min 7 s (the check itself 427 s)
   * - the same netlist with one gate of ``u_upd.g_lane[0].u_cmac`` changed
       from XNOR2 to XOR2
     - INCONCLUSIVE (exit 2): the data of
       ``u_upd.g_lane[0].u_cmac.acc_im[25]`` differs; the make target fails
     - 51 s

The proof stops on the reads that can pass the end of an array in the update
engine (``u_re``, ``u_im``, ``w_re``, ``w_im``, ``p_re``, ``p_im``,
``pi_re``, ``pi_im``, ``k_re`` and ``k_im`` indexed by the 4-bit lane row and
column or the 6-bit entry) and in its basis unit (``power`` and ``fourth``
indexed by the 2-bit tap at one tap). Synthesis warns of each. The RTL
gives x there, so a paired proof, which also tries states that the design
never reaches, has to accept any value and cannot. Giving these reads a
value in the RTL (2^n entries or a default) closes the proof, as the trial
copy shows. Until then the equivalence step of CI fails, as it must.

Free-register jobs did not serve at this size. With both resets held 16
cycles the search was still at work after 39 minutes, and after 7 minutes with
the names paired. Free registers compared from power-up were still at work after 7
minutes, and after 4 with x taken as don't-care.

Open
----

- The reads past the end of the update engine's arrays, above.
- Time: one proof takes about 7 minutes, so the synthesized and the placed
  proofs in a row take about 14, above the 10 to 12 minutes that CI gives
  equivalence.
