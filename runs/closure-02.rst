closure-02: chain polarity kept, figures recorded
=================================================

The project's own scan shift simulation of closure-01 failed on chain 15::

    scan: chain 15 latency  611 inverted 1 checked  675 mismatches 675
    scan shift: FAIL chain 15: 611 stages and 7 inverters invert 0, list says 1

The restitch had moved the chain end at the last net of its way to
``scan_out[15]`` that also carried functional loads, and that net came after
one inverter of a repair buffer pair, so the chain came out inverted. The
equivalence proof holds ``scan_en`` low and takes the scan outputs off, so it
could not see this. The restitch now counts the inverters it leaves behind and
adds one inverter at such a chain end, and legalizes its stage (flow at commit
2528361).

The layout was rebuilt in ``build/layout`` and the whole sign-off command was
run with ``--record`` (run record-01), which wrote the new figures to
``runs/signoff.csv``::

    scan restitch: chain 15 ends through a new inverter, since its way to scan_out held 1
    PASS  slack        36 of 36 items passed
    PASS  ir           3 of 3 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galax_harq: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make final-equiv`` proved the routed netlist equal to the synthesized one,
and ``make scan-shift`` passed all 18 chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-01
     - closure-02
   * - hold buffers
     - 7,090
     - 7,249
   * - placed cells
     - 47,881
     - 48,041
   * - cell area (um2)
     - 7,659.8
     - 7,669.7
   * - leakage / workload power, typical (mW)
     - 2.980 / 159.52
     - 2.982 / 159.61
   * - setup slack, func / shift, SS
     - +87.0 / +831.6 ps
     - +79.1 / +834.3 ps
   * - hold slack, func / shift, FF
     - +11.4 / +11.4 ps
     - +12.1 / +12.1 ps
   * - IR drop, VDD / VSS / VDDS
     - 1.60% / 2.37% / 0.21%
     - 1.60% / 2.37% / 0.21%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The legalization that the restitch now runs moved a few cells, and the repairs
behind it added 159 hold buffers. The worst setup path is the ``scan_in[15]``
input into ``u_egress.out_id[2]`` in func mode, where the scan ports keep the
core's 445 ps budget.

Hold cells on the scan links
----------------------------

Hold repair pads with the kit's hold cells (HB1 to HB4: 6,971 of the 7,249
hold buffers, the rest BUFx2 and BUFx4). ``make hold-buffers`` also counts the
hold buffers in series ahead of each of the 10,278 scan inputs:

.. list-table::
   :header-rows: 1

   * - Hold buffers in series
     - signoff-01
     - closure-02
   * - 0
     - 4,107
     - 9,550
   * - 1
     - 4,266
     - 667
   * - 2
     - 1,585
     - 46
   * - 3 to 5
     - 320
     - 15

A link that still needs delay gets one cell in nearly every case. The 61 links
with two to four cells in series were not looked at one by one.
