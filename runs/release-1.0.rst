release-1.0: Galax-HARQ release 1.0
===================================

Release 1.0 is commit 853c1cb. A fresh clone of it, with ``build/`` linked to
an empty folder, ran ``make signoff`` (run signoff-02) and gave SIGNOFF PASS
with every own check passing and the hand-off views built and loaded. The
sign-off command was then run on the same clone and build with ``--release``,
and gave SIGNOFF PASS as well. The block is signed off. This record and the
README are the only files that the commit recording the release changes.

::

    make signoff:        SIGNOFF PASS galax_harq: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks:          4 passed, 0 failed
    views check:         18 passed, 0 failed
    views compare:       7 passed, 0 failed
    signoff --release:   SIGNOFF PASS galax_harq: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - setup slack at SS, func / shift
     - +79.1 ps / +834.3 ps (TNS 0)
   * - hold slack at FF, func / shift
     - +12.1 ps / +12.1 ps
   * - ``clk`` insertion delay at SS / skew / port registers from the mean
     - 405.7 ps / 32.9 ps / within 11.2 ps
   * - throughput
     - 16.0 LLRs a cycle
   * - cells
     - 34,290 synthesized, 48,041 placed, 7,249 of them hold buffers
   * - cell area, utilization
     - 7,669.7 um2, 51.3% with taps and macros
   * - die
     - 488.484 x 259.200 um, 126,615 um2
   * - static IR, VDD / VSS / VDDS
     - 1.60% / 2.37% / 0.21%
   * - power at the typical corner, workload / leakage
     - 159.6 mW / 2.98 mW
   * - DRC markers judged, router violations, LVS
     - 0, 0, clean
   * - coverage, lines / branches
     - 99.3% / 99.1%
   * - mutants caught, all / control
     - 93.3% / 90.0%
   * - SLVT share, sensor keep-outs
     - 10.0%, 15.02 um (cells) and 15.22 um (clock cells)

Every figure on an SRAM path, the SRAM power and the IR drop rest on
typical-only SRAM views (with a 10% derate for timing) and fixed macro power
figures, and are estimates. The sensor is an abstract model.

What was run
------------

``make signoff`` ran synthesis, the layout flow to GDS, the hand-off views and
``make views-check``, ``make final-equiv`` (synthesized netlist against the
RTL, routed netlist against the synthesized one, both equivalent), the whole
sign-off command, the own checks (scan shift through all 18 chains, the
four-state reset check on the RTL and the routed netlist in 24 runs, VDDS
drop, final targets) and ``make views-compare``. The ``--release`` run
repeated the whole sign-off command on that build. CI (``bash .ci/run``)
passed 8 of 8 steps from a clean clone of 0f8311b, the commit that records
this release, with an empty HOME, in about 5 minutes.

What was not checked
--------------------

The sign-off command's notes on this run say what it left out or estimated.
Among them:

* The DRC deck ran on 255 of the die's 1,274 windows, and 169,447 markers in
  13 rules that stock blocks break too are not judged.
* ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted. The SRAMs and the sensor are black boxes
  taken as their LEF pins.
* One set of RC rules serves the slow and the fast corner.
* Activity comes from a run without cell delays, so glitch power is left out.
* Equivalence is proved with ``scan_en`` and ``scan_mode`` low, without the
  scan outputs, which the scan shift simulation covers instead.
* Four mutants survive (two on control logic), listed in run func-02; they have
  no effect visible at the ports under legal inputs, and carry no test.

The project's own checks have their limits: the scan shift simulation and the
reset check run without delays, and the reset check covers the
specification's minimum reset length only, with idle ingress. The timing views
are pessimistic against the block's own timing by up to 209 ps at the ring
inputs (run views-01). No ECO was applied: the ECO stage exists, made an
earlier layout worse, and nothing failed here.

Pending
-------

``signoff/pending`` holds one project row, which the release run did not need
to excuse:

* ``limit-cells``: the locked limits give cells = 96000, twice the
  specification's estimate of 48,000 cells, so the size check allows 144,000
  synthesized cells where the specification's figure would allow 72,000.
  Synthesis gives 34,290 cells and the routed block 48,041, within either.

Rebuilding
----------

Release 1.0 builds from its own commit. After release 1.1, a clean clone of
853c1cb built with ``make final`` gave its final DEF byte for byte (md5
8399140e), and a clean clone gave it again at release 1.2.
