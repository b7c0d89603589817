Equivalence of the full-size netlist
====================================

The synthesized netlist of commit f946c84 (81,983 cells) was proved against
the RTL with the job of the tools folder: registers free, one-way (the
netlist's power-up must act as one of the RTL's), ``scan_en`` held low, both
clocks named and the synthesis stages as hints, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Job
     - Verdict
     - Time
   * - free registers, no reset named
     - INCONCLUSIVE: no relation between the registers was found; the tool
       asked for the reset to be named
     - 5 min
   * - free registers, both resets held 16 cycles
     - still searching at 36 min of its 60 min budget when this was written
     - over 36 min
   * - registers paired by name (a trial in the build folder)
     - INCONCLUSIVE: 25,677 registers without a partner; the output
       registers are flagged as possible complements of the RTL's, since
       each flop drives its port through an inverter from QN
     - 2 min

An earlier attempt failed as NOT-EQUIVALENT because the netlist had been
synthesized from RTL that changed a few minutes later, while the reference
was written from the newer text. The proofs must read the same snapshot as
the synthesis, which a clean checkout in CI does.

The equivalence step of CI is therefore not yet a pass on the full design:
on the stand-in units it proved equal in under a second, but at full size it
stays open. The next attempt is a settled-mode job, or a job per unit with
the hierarchy kept, and the naming of the flops so that pairing works.
