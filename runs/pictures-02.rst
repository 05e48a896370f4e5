pictures-02: pictures of run closure-02
=======================================

Run closure-02 is the layout that will be released, and the six pictures were
drawn again from it at commit a9eb2bf with 4 threads::

    make pictures PICTURE_RUN=closure-02 PICTURE_SIGNOFF=build/signoff/record-01

The layout is the sign-off run's own copy,
``build/signoff/record-01/layout/final.def`` (md5 8399140e), which was still
the same file as ``build/layout/final.def`` when the pictures were drawn. The
bump files and ``floorplan.json`` come from ``build/layout``, written by the
same layout run. The scripts and the other inputs are those of pictures-01.

The scripts take the run's name from its sign-off folder, so every footer
reads "run record-01", the sign-off command's name for closure-02. The captions
in the integration guide name closure-02 and the commit.

.. list-table::
   :header-rows: 1

   * - Picture
     - Size
     - Shows
   * - ``doc/figures/layout.png``
     - 89,997 B
     - standard cells by kind (29,229 logic, 10,278 flip-flops, 1,285 clock
       buffers and gates, 7,249 hold buffers), the banks, the table, the
       sensor and its hatched 15 um blockage, the signal pins by group
   * - ``runs/closure-02-clock-tree.png``
     - 83,571 B
     - routed wires of every clock net by root port, buffers and gates, sinks,
       and the mean arrivals at SS and FF
   * - ``runs/closure-02-density.png``
     - 18,494 B
     - standard-cell area over free area in 5.4 um bins (mean 11.9%, peak
       90.9% in the datapath band)
   * - ``runs/closure-02-ir-VDD.png``
     - 27,877 B
     - worst node drop of each 2 um bin, 11.22 mV (1.60%) at bank 15
   * - ``runs/closure-02-ir-VSS.png``
     - 25,974 B
     - the same for VSS, 16.57 mV (2.37%) at the table SRAM
   * - ``runs/closure-02-ir-VDDS.png``
     - 25,167 B
     - current in each resistor of the sensor rail, and the one node's drop,
       1.44 mV (0.21%)

Script output of the run::

    layout: 263501 cells read, 18 macro, 215442 physical, 1285 clock, 7249 hold, 10278 flop, 29229 logic
    clock_tree: clk, 1100 buffers, 138 gates, 9791 sinks, 27977 um of wire
    clock_tree: clk_ring, 34 buffers, 0 gates, 468 sinks, 999 um of wire
    clock_tree: clk_sns, 13 buffers, 0 gates, 37 sinks, 483 um of wire
    density: 90 x 48 bins of 5.4 um, cell area 7669.7 um2, 11.9% of the free area, peak bin 90.9%
    ir_map: VDD, 263500 nodes, worst 11.22 mV (1.603%) at g_bank[15].u_bank.u_ram
    ir_map: VSS, 263501 nodes, worst 16.57 mV (2.368%) at u_table.u_ram
    ir_map: VDDS, 1 nodes, worst 1.44 mV (0.205%) at u_sensor

The 48,041 cells and the cell area of 7,669.7 um2 equal the run's
``placed_cells`` and ``cell_area_um2``, and the three drops equal its ``ir``
items.

.. list-table::
   :header-rows: 1

   * - Figure
     - pictures-01 (closure-01)
     - pictures-02 (closure-02)
   * - logic cells, hold buffers
     - 29,228, 7,090
     - 29,229, 7,249
   * - placed cells
     - 47,881
     - 48,041
   * - cell area (um2)
     - 7,659.8
     - 7,669.7
   * - density peak bin
     - 92.1%
     - 90.9%
   * - clock wire, ``clk`` / ``clk_ring`` / ``clk_sns`` (um)
     - 27,942 / 998 / 482
     - 27,977 / 999 / 483
   * - worst drop, VDD / VSS / VDDS (mV)
     - 11.23 / 16.58 / 1.44
     - 11.22 / 16.57 / 1.44

The closure-01 pictures stay in ``runs/`` because pictures-01 describes them.
``doc/figures/layout.png`` now holds the closure-02 placement.

Not checked
-----------

* The bad-input cases of pictures-01 were not run again, since the scripts
  did not change.
* The pictures leave out what pictures-01 lists under Not drawn.
* The VDDS log again gives 1.40e-03 W of total power against the 0.7 mW put
  on the sensor, and the difference was not traced.
