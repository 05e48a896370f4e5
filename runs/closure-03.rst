closure-03: the rebuilt clock tree, signed off and recorded
===========================================================

The layout of the rebuilt clk tree (tree-02) was made in ``build/layout`` by
``make final`` at commit b15bef1, which also gives the sensor's Liberty views no
leakage. Synthesis reran because the sensor views are among its inputs, and
gave the same netlist as release 1.0 (md5 f5cf5e92). The layout came out
different from the same flow's earlier try (final DEF md5 49c658f7, tree-02).
The whole sign-off command was run on it with ``--record`` (the command calls
the run record-11), which wrote the new figures to ``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galax_harq: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make final-equiv`` proved the routed netlist equal to the synthesized one
with the equivalence checker's setting that lets copies of a clock gate pair with their
original, and failed (``clock differs``) on a copy of the netlist in which one
copy of ``u_compress.u_distance_gate`` took another gate's enable.
``make scan-shift`` passed all 18 chains and ``make reset-xcheck`` passed.
The new own check ``make tree-targets`` on this run::

    FAIL  tree-skew-SS           clk skew at SS over 9774 registers: 37.1 ps (<= 32.9 ps)
    FAIL  tree-skew-FF           clk skew at FF over 9774 registers: 38.1 ps (<= 18.1 ps)
    FAIL  tree-sram-lead         least SRAM clock lead at the fast corner: 54.4 ps (>= 63 ps)
    FAIL  tree-leakage           leakage: 2.309 mW (< 2.282 mW)
    tree targets: FAIL 4 missed, 0 open in signoff/pending

These four are listed in ``signoff/pending`` with their causes, and the check
then gives ``PASS 14 met, 4 open``. It was seen to fail with exit code 2 on a
clock levels report without its SRAM lead line, and with exit code 1 on a
pending list without the leakage row.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-02 (release 1.0)
     - closure-03
   * - ``clk`` insertion delay at SS / TT / FF
     - 405.7 / 303.1 / 245.3 ps
     - 284.9 / 218.2 / 183.3 ps
   * - ``clk`` skew at SS / TT / FF
     - 32.9 / 21.2 / 18.1 ps
     - 37.1 / 35.0 / 38.1 ps
   * - port registers from the mean, SS (limit 44.4 ps)
     - 11.2 ps
     - 21.0 ps
   * - clock buffers and gates on ``clk``
     - 1,100 and 138
     - 672 and 199
   * - gated against ungated mean, SS / FF (router)
     - -5.0 / -4.0 ps
     - +1.9 / +3.0 ps
   * - least / mean SRAM clock lead at FF (router)
     - 11.5 / 24.5 ps
     - 54.4 / 66.6 ps
   * - worst SRAM-pin setup at SS / hold at FF
     - +159.2 / +30.2 ps
     - +146.3 / +34.3 ps
   * - hold buffers: scan link, SRAM input, D pin or gate input, port
     - 765, 1,084, 5,367, 33
     - 580, 128, 3,340, 37
   * - hold buffers in all
     - 7,249
     - 4,085
   * - placed cells
     - 48,041
     - 44,810
   * - setup at SS, func / shift
     - +79.1 / +834.3 ps
     - +88.1 / +832.4 ps
   * - hold at FF and at SS, both modes
     - +12.1 and +34.4 ps
     - +11.5 and +32.4 ps
   * - cell area
     - 7,669.7 um2
     - 7,387.6 um2
   * - workload power at TT, total / without the macros
     - 159.6 / 23.5 mW
     - 157.7 / 22.2 mW
   * - power by group: clock network, registers, combinational, macros
     - 5.75, 7.92, 9.79, 136.14 mW
     - 4.82, 7.94, 9.47, 135.44 mW
   * - leakage
     - 2.982 mW (2.282 mW with the sensor counted once)
     - 2.309 mW
   * - static IR, VDD / VSS / VDDS
     - 1.60% / 2.37% / 0.21%
     - 1.60% / 2.37% / 0.10%
   * - SLVT share
     - 10.0%
     - 12.0%

The sign-off figures come from ``report.json`` and the sink arrivals of
``timing/func/*/sta.tsv``; the rows marked router are from ``make
clock-levels``, whose timer reads about 8% above sign-off. SRAM timing and the
macro power rest on typical-only views and fixed loads and are estimates.

Hold paths before repair
------------------------

On ``cts.odb`` at FF in func mode, endpoints below the 5 ps target (violated):

.. list-table::
   :header-rows: 1

   * - Class
     - closure-02
     - closure-03
     - closure-03 after the restitch
   * - scan link
     - 5,507 (3,345)
     - 3,501 (1,512)
     - 280 (153)
   * - SRAM input
     - 683 (670)
     - 97 (69)
     - 102 (70)
   * - D pin or gate input
     - 1,115 (639)
     - 1,887 (1,424)
     - 1,859 (1,392)
   * - port
     - 294 (292)
     - 303 (292)
     - 301 (287)

In the D-pin class the median uncommon latency fell from 323.2 to 197.1 ps and
the derate loss from 16.1 to 9.8 ps, but more endpoints fall below the target:
the median library hold time of their capture pins is 21.8 ps against 5.2 ps,
and 1,618 of the 1,887 pairs sit under different clock gates. The cause of the
larger hold times was not traced. This class still takes 3,340 of the 4,085
hold buffers.

VDDS
----

The VDDS analysis now takes 0.7 mW on the sensor, its 1 mA at 0.7 V counted
once (``ir/VDDS.log``: ``Total power : 7.00e-04 W``), against 1.40 mW before,
and the drop is 0.718 mV (0.103%) against 1.437 mV. The total power lost the
same 0.7 mW from the macro group.

Pictures
--------

``make pictures PICTURE_RUN=closure-03 PICTURE_SIGNOFF=build/signoff/record-11``
drew ``runs/closure-03-clock-tree.png``, ``-density.png``, ``-ir-VDD.png``,
``-ir-VSS.png`` and ``-ir-VDDS.png`` from the run's copy of the layout, at
commits b15bef1 (placement, clock tree and density, as their footers say) and
050f81c (the IR maps), and they were committed at a184504.

.. figure:: closure-03-clock-tree.png

   Clock trees of run closure-03, drawn at commit b15bef1.

Scan chain 17
-------------

A later reading of this layout found ``u_sensor_ctrl.pvt_sel[0]`` and
``pvt_sel[1]``, two of the three falling-edge flip-flops of ``clk_sns``, at
positions 23 and 24 of chain 17 instead of at its head, and release 1.0's
chain was the same. The stitch had put them at the head; the restitch took
them for rising-edge flip-flops, because it compared the timer's names of bused
registers, which carry escapes, with the database's names. The scan shift
simulation passed, since it follows the chain as stitched. The restitch now
looks them up as database instances (commit dd81eb8), which changes the layout
from the restitch on; see closure-04.
