place-01: first placement
=========================

The first netlist (35,147 cells, 10,469 flip-flops) was placed on the computed
floorplan: die 488.376 x 259.200 um, core 484.056 x 254.880 um, aspect 1.90,
50.0% utilization at the floorplan. Scan flip-flops were swapped in after the
floorplan and stitched into 18 chains after global placement. The netlist came
from the RTL in the working tree before commit 4435815, with the flow at commit
921fe22.

.. image:: place-01.png

Placed timing at the slow corner, before any repair, missed by 53.5 ps (6.0%
of the period), against the 5% allowed at this stage.

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst slack (ps)
     - Cause
   * - ``u_compress.index`` to the slot write registers of banks 1 to 3
     - -53.5
     - about 300 um of wire in the write broadcast, ten buffers before repair
   * - ``u_compress.distance`` to ``u_compress.index``
     - -48.6
     - 12 to 16 gates of logic

Congestion used 3.9% of the routing resources with no overflow. The table SRAM
was first placed at the west end of the band, where its path to the header
unit was the worst at -54.7 ps. Moving it to x = 106 um, over the header unit,
took it off the failing list. Soft blockages over the channel mouths were tried
and removed, since total negative slack rose from -880 to -1,237 ps.

The write broadcast was left to timing repair at placement, which route-01
shows to be enough. No RTL change followed from this run.
