pictures-01: pictures of run closure-01
=======================================

``make pictures`` at commit 44b6ba2 drew six pictures of the layout that run
closure-01 signed and of that run's results. The layout is the run's own copy,
``build/signoff/closure-01/layout/final.def`` (md5 733ff382). A first set,
drawn at commit 3ffce39 from ``build/layout/final.def`` while that file was
still the same layout, was replaced once a later layout run rewrote that file
(now md5 8399140e), so that the pictures no longer depend on it.
The bump files and ``floorplan.json`` still come from ``build/layout``, which
the later layout run left as they were. The IR maps read the run's
``ir/NET.voltage.csv`` and ``ir/NET.log`` (and ``ir/VDDS.current.csv`` for the
sensor rail), the clock
picture reads the run's ``report.json`` for the clock arrivals, and the density
map reads the core from ``build/layout/floorplan.json``. Each picture carries
the run, the commit and its input in its own footer.

The scripts in ``flow/pictures`` read the DEF and the CSV files and draw
through the KLayout Python module (0.30.12). OpenROAD's ``save_image`` was
tried first. Without the GUI it refused labels and rulers, and in the GUI on
an offscreen display the standard cells showed only as their pin shapes, so
the placement could not be read.

.. list-table::
   :header-rows: 1

   * - Picture
     - Size
     - Shows
   * - ``doc/figures/layout.png``
     - 89,875 B
     - standard cells by kind (29,228 logic, 10,278 flip-flops, 1,285 clock
       buffers and gates, 7,090 hold buffers), the 16 banks, the table and the
       sensor named, the sensor's placement blockage (15 um ring) hatched, the
       signal pins by group on their edges
   * - ``runs/closure-01-clock-tree.png``
     - 83,778 B
     - routed wires of every clock net, coloured by the clock port at its root,
       buffers and gates as squares, sinks as dots, and the mean arrivals at
       SS and FF
   * - ``runs/closure-01-density.png``
     - 18,537 B
     - standard-cell area over free area in 5.4 um bins (mean 11.9%, peak
       92.1% in the datapath band), macros and the blockage in grey and red
   * - ``runs/closure-01-ir-VDD.png``
     - 27,852 B
     - worst node drop of each 2 um bin, 11.23 mV (1.60%) at bank 15
   * - ``runs/closure-01-ir-VSS.png``
     - 26,074 B
     - the same for VSS, 16.58 mV (2.37%) at the table SRAM
   * - ``runs/closure-01-ir-VDDS.png``
     - 25,196 B
     - current in each resistor of the sensor rail over its M6, M7 and M8
       wires and the M9 bump pin, and the one node's drop, 1.44 mV (0.21%)

Script output of the run::

    layout: 262844 cells read, 18 macro, 214945 physical, 1285 clock, 7090 hold, 10278 flop, 29228 logic
    clock_tree: clk, 1100 buffers, 138 gates, 9791 sinks, 27942 um of wire
    clock_tree: clk_ring, 34 buffers, 0 gates, 468 sinks, 998 um of wire
    clock_tree: clk_sns, 13 buffers, 0 gates, 37 sinks, 482 um of wire
    density: 90 x 48 bins of 5.4 um, cell area 7659.8 um2, 11.9% of the free area, peak bin 92.1%
    ir_map: VDD, 262843 nodes, worst 11.23 mV (1.604%) at g_bank[15].u_bank.u_ram
    ir_map: VSS, 262844 nodes, worst 16.58 mV (2.369%) at u_table.u_ram
    ir_map: VDDS, 1 nodes, worst 1.44 mV (0.205%) at u_sensor

The cell area of 7,659.8 um2 and the 47,881 cells (logic, flip-flops, clock
and hold cells) equal the run's ``cell_area_um2`` and ``placed_cells``, and the
three drops equal its ``ir`` items.

Bad inputs
----------

Each script stops on an input that is missing or that it can not parse. Two
were tried:

* ``make pictures PICTURE_RUN=missing-01`` stopped at the first picture with
  ``pictures: missing or empty input build/signoff/missing-01/report.json``,
  and no picture was copied.
* A VDD voltage file cut to 1,000 lines with a short last line stopped the map
  with ``pictures: build/pictures/bad/ir/VDD.voltage.csv: unparsed line
  ['u_bad', 'VDD', 'M1', '12.0']``.

Not drawn
---------

* The supply mesh, rails and straps, the signal routing, fill, decaps and taps
  are left out of the placement picture, so that the cells show.
* The VDDS voltage file holds one node, the sensor pin, so no drop map of that
  rail exists. Its picture shows the resistor currents in its place.
* The IR analysis ties each macro to one node. The maps show that node as a
  square and leave the macro's body empty.
* The clock picture widens the wires to 0.4 um and leaves out vias and patches.
  Sinks are drawn at the centre of their cell, so the 17 SRAM clock pins show
  at their macros' centres.
* No congestion, DRC or timing-path picture was drawn.

Notes
-----

Run closure-01 ended as SIGNOFF FAIL on its ``record`` check alone (cell area
and wire length against the recorded figures), and every other check passed.
The VDDS log gives 1.40e-03 W of total power against the 0.7 mW put on the
sensor. Its largest resistor current, 1.01 mA, matches the sensor's 1 mA, and
the difference in the power line was not traced.

Commit 2528361, after this run, changes the scan restitch at the end of chain
15, and the layout now in ``build/layout`` differs from closure-01 (29,229
logic cells and 7,249 hold buffers against 29,228 and 7,090). The pictures and
the integration guide's figures must be drawn again from the release run, with
``make pictures PICTURE_RUN=NAME``.
