closure-04: chain 17 led by its falling-edge flip-flops
=======================================================

Commit dd81eb8 keeps every falling-edge flip-flop of ``clk_sns`` at the head
of scan chain 17 through the restitch (closure-03 tells why they had moved).
``make final`` redid the layout from the restitch on; the clock tree stage, and
so the tree, is closure-03's. Chain 17 now starts with ``pvt_sel[0]``,
``pvt_sel[1]`` and ``pvt_start``, in order of place, and the final DEF's md5 is
c7a37629. The whole sign-off command was run on it with ``--record`` (the
command calls the run record-12)::

    PASS  slack        36 of 36 items passed
    PASS  ir           3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galax_harq: 29 passed; not applicable: frozen, antenna, levels, faults, record

On this layout ``make scan-shift`` passed all 18 chains (chain 17 now shifts
with a latency of 35 cycles, against 34 before), ``make final-equiv`` proved
the routed netlist equal to the synthesized one, ``make reset-xcheck`` passed
24 of 24 runs, and ``make tree-targets`` gave ``PASS 14 met, 4 open``, the
four being the rows of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-03
     - closure-04
   * - ``clk`` insertion delay at SS / TT / FF
     - 284.9 / 218.2 / 183.3 ps
     - 284.6 / 217.6 / 182.4 ps
   * - ``clk`` skew at SS / TT / FF
     - 37.1 / 35.0 / 38.1 ps
     - 36.7 / 31.7 / 35.8 ps
   * - port registers from the mean, SS
     - 21.0 ps
     - 19.9 ps
   * - setup at SS, func / shift
     - +88.1 / +832.4 ps
     - +88.8 / +836.4 ps
   * - hold at FF / SS, both modes
     - +11.5 / +32.4 ps
     - +11.9 / +31.9 ps
   * - hold buffers: scan link, SRAM input, D pin or gate input, port
     - 580, 128, 3,340, 37
     - 564, 121, 3,502, 42
   * - hold buffers in all, placed cells
     - 4,085, 44,810
     - 4,229, 44,952
   * - least SRAM clock lead at FF (router)
     - 54.4 ps
     - 55.0 ps
   * - worst SRAM-pin setup at SS / hold at FF
     - +146.3 / +34.3 ps
     - +147.1 / +34.6 ps
   * - cell area, power at TT, leakage
     - 7,387.6 um2, 157.7 mW, 2.309 mW
     - 7,392.2 um2, 157.7 mW, 2.311 mW
   * - power by group: clock network, registers, combinational, macros
     - 4.82, 7.94, 9.47, 135.44 mW
     - 4.81, 7.94, 9.48, 135.44 mW
   * - static IR, VDD / VSS / VDDS
     - 1.60% / 2.37% / 0.10%
     - 1.60% / 2.37% / 0.10%

The clock and the power figures barely moved; the hold repair after the
restitch added 144 buffers. This is the layout for release 1.1.

``make pictures PICTURE_RUN=closure-04 PICTURE_SIGNOFF=build/signoff/record-12``
drew the placement, clock tree, density and IR pictures from the run's copy of
the layout, and they were committed at 8fbddae. Their footers named the run's
folder, record-12. They were drawn again at aa17eac, labelled closure-04, from
the sign-off run signoff-04 of the same layout rebuilt from the checkout (final
DEF md5 c7a37629, the same figures within the record check's 2%).

.. figure:: closure-04-clock-tree.png

   Clock trees of run closure-04.
