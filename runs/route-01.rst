route-01: first routed layout and full sign-off
===============================================

The netlist of place-01 was taken through placement repair, the clock tree,
routing, fill and GDS with the flow at commit 3fdbc1e, and the whole sign-off
command was run on it once, so that every class of violation is known.

.. image:: route-01.png

Placement repair took the worst setup slack from -48.5 to +23.3 ps. Five
earlier attempts at the clock-tree and routing stages are summarized below.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup (ps)
     - Hold SS / FF (ps)
     - Hold buffers
     - Cause and change
   * - 1
     - +19.9
     - -47.8 / -37.3
     - 20,245
     - Fill after routing gave 1.7 million fill cells, so decap fill moved
       ahead of detailed routing.
   * - 3
     - -15.9
     - +21.6 / +0.9
     -
     - Hold buffers used as repeaters by setup repair; they are now freed only
       for hold repair.
   * - 4
     - -5.8
     - -1.5 / -16.5
     - 13,589
     - 32 ports without a buffer (``in_hdr[63:33]``); port buffers kept from
       placement repair.
   * - 6
     - +14.1
     - +5.7 / -7.6
     - 13,904
     - Taken to sign-off.

Sign-off (``signoff run``, 27 minutes, 8 cores) gave SIGNOFF FAIL with 18
checks passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  bench        10 of 17 items passed
    ERROR equiv        ... Cannot add cell `\clock_branch_0' because a signal
                       with the same name was already created
    FAIL  parasitics   29 of 57677 loaded nets have no or partial parasitics:
                       clock_branch_1, clock_branch_2, ...

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +71.3 ps
   * - hold slack, func, FF
     - +10.8 ps
   * - clock latency of ``clk`` at SS
     - 363 ps
   * - placed cells
     - 54,785
   * - utilization
     - 51.6%
   * - wire length
     - 449,048 um
   * - router violations, DRC
     - 0, 0

Failures and their causes:

* The clock-tree stage named a buffer and its output net alike
  (``clock_branch_0``). The netlist reader refuses such a netlist, which failed
  equiv, rtl, structure, crossings, power, ir and gatesim on the final netlist,
  and parasitics lost those nets. The nets are now named ``*_net_*``.
* Seven of the twelve testbench runs fail on the RTL: ports still live for two
  edges after a reset port falls, header error bits that stop setting after the
  first clear of ``ERROR``, and ECC flags from reads that forwarding replaced.
  Coverage and mutants need a passing bench, so they did not run.
* ``record`` fails because there was no ``runs/signoff.csv`` yet.
* 13,904 hold buffers, mostly on direct scan links, push the cell count to
  54,785 against the 48,000 estimate.

Not checked in this run: the scan shift simulation, the four-state reset check
and the VDDS drop, which are the project's own scripts.
