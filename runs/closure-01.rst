closure-01: scan chains restitched by clock leaf
================================================

The frozen RTL (commit 613800a) with the flow at commit 12a8bff was taken to
GDS in ``build/layout`` and the whole sign-off command was run on it. Every
check passed except ``record``, because cell area and wire length moved by
more than 2% from ``runs/signoff.csv``, as the fix intended. The figures were
recorded again by run record-01 on the same layout.

::

    PASS  slack        36 of 36 items passed, 180 s
    PASS  ir           3 of 3 items passed, 880 s
    PASS  drc          3 of 3 items passed, 999 s
    FAIL  record       17 of 19 items passed, 0 s
            fail cell_area_um2: 7659.8, recorded as 8243.9 (within 165)
            fail wire_length_um: 4.6145e+05, recorded as 4.7345e+05 (within 9.47e+03)
    SIGNOFF FAIL galax_harq (not signed off): 29 passed; failed: record

Cause
-----

Run signoff-01 held 14,784 hold buffers among its 55,504 placed cells. The
hold paths of its clock-tree database, before any hold repair, were counted at
the fast corner in both modes by ``make hold-paths`` (endpoints under the
repair target of 5 ps):

.. list-table::
   :header-rows: 1

   * - Class
     - func, below target / violated
     - shift, below target / violated
   * - scan links (Q to SI)
     - 5,507 / 3,345
     - 5,560 / 3,413
   * - functional paths
     - 1,798 / 1,309
     - 1,910 / 1,490
   * - crossings
     - 0 / 0
     - 0 / 0
   * - ports
     - 294 / 292
     - 295 / 292

Of the 5,507 scan links under the target, 5,489 joined flip-flops under
different leaf buffers and different clock gates, and only 18 shared a gate.
The parts of their hold slack in func mode (minimum / median / maximum, in ps):

.. list-table::
   :header-rows: 1

   * - Part
     - Value
   * - launch clock arrival (early)
     - 97.9 / 242.2 / 255.4
   * - capture clock arrival (late)
     - 112.6 / 279.8 / 293.5
   * - CRPR
     - -33.9 / -25.3 / -7.7
   * - skew after CRPR
     - 0.6 / 11.9 / 40.5
   * - SI hold time of the capturing flip-flop
     - -1.0 / 6.0 / 17.4
   * - clock slew at the capturing flip-flop
     - 4.1 / 14.2 / 28.4
   * - uncertainty
     - 8.0
   * - data delay, clock pin to SI
     - 18.2 / 25.0 / 47.3
   * - slack
     - -29.7 / -1.0 / 5.0

The link's data delay of about 25 ps has to cover the 8 ps uncertainty, about
6 ps of SI hold time and the skew between the two flip-flops. The skew of
12 ps is what two different leaves cost, because the early and late derates
act on the branches below the point where the two clock paths part. The SI
hold time alone needs no delay on most links. The stitch after global
placement ordered each chain by location before the tree existed, so
consecutive flip-flops seldom shared a leaf.

Fix
---

A new stage, ``scan_restitch``, runs behind the clock tree and before its
repair. It shares the ``clk`` flip-flops among the 16 chains by whole leaf
groups in order of x, cutting a group only at a chain boundary (chains of 610
and 611 flip-flops), and runs each chain down the west half of its slice and
up the east half, group by group. Synchronizer pairs stay together, the
falling-edge flip-flops still head the ``clk_sns`` chain, and the repeaters of
the old links are removed.

::

    scan restitch: links before, 38245 um in all, longest 178.6 um, 231 over 20 um
    scan restitch: links after, 28187 um in all, longest 180.1 um, 110 over 20 um
    scan restitch: links between clock leaves, 6959 before and 803 after
    scan restitch: clk chains of 610 to 611 flip-flops

After the restitch, before repair, 549 scan links stay under the target in func
mode (563 in shift), all between leaves. The functional paths and ports are
unchanged at 1,782 and 295.

The hold margin of 5 ps was checked by a trial with 0 ps on the first version
of the restitch. It saved 306 hold buffers (7,618 against 7,924) and the flow's
own timing of the routed block read -2.2 ps of hold at the fast corner, so the
margin stays. A trial with the tree's skew bound at 10 ps in place of 20 gave a
layout identical to this one, because the tree of ``clk`` is built with 10.9 ps
of skew either way.

The routed netlist is proved equal to the synthesized netlist by ``make
final-equiv``. Its first run, on a version of the restitch that moved a
repair buffer shared by a chain end and functional logic, failed with 16
differing points and named that buffer. The fixed version is equivalent. The
scan shift simulation passed through all 18 chains (``make scan-shift``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01
     - closure-01
   * - hold buffers
     - 14,784
     - 7,090
   * - hold buffers that reach an SI pin
     - 8,563
     - 827
   * - hold buffers that reach only D pins or gate inputs
     - 4,994
     - 5,161
   * - hold buffers that reach only SRAM pins
     - 1,155
     - 1,073
   * - hold buffers that reach only ports
     - 72
     - 29
   * - placed cells
     - 55,504
     - 47,881
   * - cell area (um2)
     - 8,243.9
     - 7,659.8
   * - leakage power, typical (mW)
     - 3.054
     - 2.980
   * - workload power, typical (mW)
     - 160.84
     - 159.52
   * - setup slack, func / shift, SS
     - +92.5 / +830.4 ps
     - +87.0 / +831.6 ps
   * - hold slack, func / shift, FF
     - +11.3 / +11.3 ps
     - +11.4 / +11.4 ps
   * - IR drop, worst rail
     - 2.37%
     - 2.37%
   * - global route overflow (derated capacity)
     - 1 gcell edge
     - 3 gcell edges, 3 tracks, free tracks on all
   * - DRC, router violations
     - 0, 0
     - 0, 0

The hold-buffer classes count each buffer by the pins that its way through
repeaters reaches (``make hold-buffers``). SRAM timing rests on typical-only
views, so the slacks are estimates on the SRAM paths.

Open
----

The remaining hold buffers serve functional paths. Of the 1,782 functional
endpoints under the target, 1,115 are D pins of flip-flops with a median skew
of 20 ps after CRPR, which is the derate on the tree's branches below the
point where the two clock paths part (the tree itself has 10.9 ps of skew),
and about 680 are SRAM address and data inputs with their 50 ps hold time.
Neither was changed here.
