signoff-01: make signoff from a clean checkout
==============================================

A fresh clone of commit c4acc3d, with ``build/`` linked to an empty folder,
ran ``make signoff``: synthesis, every layout stage to GDS, the hand-off views,
the whole sign-off command and the project's own checks. It gave SIGNOFF PASS,
and all four own checks passed. The layout is byte for byte the one of
route-04, so every layout figure repeats, and the record check passed 19 of 19
figures against ``runs/signoff.csv``.

::

    SIGNOFF PASS galax_harq: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: 4 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup slack, func, SS / hold slack, FF
     - +92.5 ps / +11.3 ps
   * - ``bench_llr_per_cycle``
     - 16.0
   * - coverage, lines / branches
     - 98.8% / 98.4%
   * - mutants caught, all / control
     - 86.7% / 85.0%
   * - IR drop, VDD / VSS (sign-off), VDDS (own check)
     - 1.61% / 2.37% / 0.21%
   * - scan shift, 18 chains
     - 677 bits a chain, no mismatch
   * - four-state reset check
     - no unknown control output, 3 seeds
   * - final targets
     - SLVT 21.3%, keep-outs 15.02 and 15.22 um, utilization 51.8%

Coverage and mutant figures here come from the testbench of c4acc3d. The
checks added afterwards for surviving mutants (commit 8dd769a) and the
assertion change of commit 22431e0 were judged by a function-only sign-off run
on the final commit, whose figures the README gives. That later commit did not
change the synthesized logic, so the layout was not rebuilt for it.
