route-04: table on a bump, SIGNOFF PASS
=======================================

The frozen RTL (commit 613800a) with the flow at commit 91dcaec, which centres
the table SRAM on a VDD bump in the band, was taken to GDS, and the whole
sign-off command gave SIGNOFF PASS with 29 checks passed. The testbench was
that of commit 684931a with further checks for surviving mutants being added
in the working tree, and those edits were in place when the bench ran.

.. image:: route-04.png

.. list-table::
   :header-rows: 1

   * - Figure
     - route-03
     - route-04
   * - VDD drop
     - 3.57%
     - 1.61%
   * - VSS drop
     - under 3%
     - 2.37%
   * - VDDS drop (project's script)
     - not run
     - 0.21%
   * - setup slack, func, SS
     - +81.1 ps
     - +92.5 ps
   * - hold slack, FF
     - +11.6 ps
     - +11.3 ps
   * - clock latency / skew of ``clk``
     -
     - 409 ps / 31 ps
   * - placed cells
     - 54,829
     - 55,504
   * - power, typical corner, workload
     -
     - 160.8 mW

Excerpt of the sign-off log::

    PASS  slack        36 of 36 items passed
    PASS  ir           3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS galax_harq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks on the same layout: scan shift through all 18 chains
with 677 bits each and no mismatch, the four-state reset check with no unknown
control output in 3 seeds, the VDDS drop at 0.205% against 2%, and the final
targets (SLVT 21.3% of cells, nearest standard cell 15.02 um and nearest clock
cell 15.22 um from the sensor, utilization 51.8%).

The table moved 38 um down and 21 um west, and setup slack rose by 11 ps. Global
routing left one track of overflow on one gcell edge against the derated
capacity, with no edge short of tracks, and the router finished with no
marker. This run is not the clean-checkout ``make signoff`` that signs the
block off: that run is recorded separately.
