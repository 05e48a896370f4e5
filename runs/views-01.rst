views-01: hand-off views of closure-02
======================================

``make views`` built the hand-off views of ``galax_harq`` from the final
database in ``build/layout``, which holds the layout of run closure-02 that
sign-off run record-01 passed (DEF md5 8399140e). The view rules and checks
are those of commit f199243. ``make views-check`` then read every view in the
tool that an integrator would use, and ``make views-compare
SIGNOFF_RUN=build/signoff/record-01`` held the timing models against
record-01's timing::

    views check: 247 warnings, 485 s
    views check: 18 passed, 0 failed
    views compare: 7 passed, 0 failed

The views land in ``build/layout/views/``. Its ``work/`` folder holds the
constraints copy for the timing models and the router's raw abstract, and is
not handed off.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``galax_harq.gds``
     - The merged layout of ``flow/gds.py`` with the kit's standard cells, top
       cell ``galax_harq`` of exactly the die's box, only layers that the
       kit's layer table names (42 layer and datatype pairs)
   * - ``galax_harq.lef``
     - Abstract, 488.484 x 259.200 um, 333 signal pins, supply pins at the
       bumps, obstructions over M1 to M9
   * - ``galax_harq_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model of one corner each, libraries ``galax_harq_slow`` (0.63 V,
       100 C), ``galax_harq_typical`` (0.70 V, 25 C) and ``galax_harq_fast``
       (0.77 V, 0 C), times in ps
   * - ``galax_harq.v``
     - Logical netlist, without the taps, decaps and fillers (30 masters)
   * - ``galax_harq_pg.v``
     - Netlist with every cell and its supply connections, for LVS
   * - ``galax_harq_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Extraction of each timing session
   * - ``galax_harq_func.sdc``, ``galax_harq_shift.sdc``
     - Constraints of each mode as the router resolves them on the slow
       extraction
   * - ``constraints/galax_harq_func.sdc``, ``_shift.sdc``, ``_common.sdc``
     - The committed constraints, byte for byte, with their written reasons
   * - ``pvt_sensor.lef``, ``pvt_sensor_slow.lib``, ``_typical.lib``,
       ``_fast.lib``, ``pvt_sensor.sv``
     - The sensor views of ``views/`` and the model of ``tb/models/``, as
       delivered

Layout at the black boxes
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 16 banks, the table and the sensor is a cell of the macro's own
name (``fakeram7_2048x39``, ``fakeram7_64x28``, ``pvt_sensor``) that holds no
shape at all: no outline, no pin and no obstruction. Every instance is placed
with the DEF's location and orientation (the left bank of each pair mirrored,
the table mirrored), with the cell's origin at the LEF origin, so a chip merge
that reads the macro's own layout under that name drops it in place. The
block's top cell carries its own wiring over them: over one bank, 92 M4 pin
wires, 8 M5 straps, wires and straps on M6 to M9, and the die box on 235/0.
Over the sensor it carries its M5 pin wires, the VDDS straps on M6 and wires
on M7 to M9. The kit ships no SRAM layout, and the sensor's layout comes from
its own supplier, so those layouts were not merged here.

The merged layout of the flow also holds the DEF's placement blockage around
the sensor as one rectangle on layer 31/0, which the kit does not name.
``flow/views_gds.py`` drops that layer in the view, checks every black box
against the DEF and leaves ``build/layout/final.gds`` as it is::

    views_gds: fakeram7_2048x39, empty cell, 16 instances placed as in the DEF
    views_gds: dropped layer 31/0 (unnamed), 1 shapes, which the kit does not name

Abstract
~~~~~~~~

The router writes the abstract with every used layer blocked over the whole
die, and ``flow/views_lef.py`` then rewrites the supply pins and the
obstructions. The 333 signal pins stay as the router wrote them, on M4 along
the west and east edges and on M5 along the north edge, and the check holds
each against ``build/layout/floorplan.json`` for its layer, edge and place.
Each supply pin has one port per bump of ``build/layout/bumps_*.vsrc``: the M9
strap under the 16 um pad, 1.6 um wide. That gives 45 VDD, 50 VSS and 1 VDDS
ports. The two VDD bumps beside the sensor (x = 341.928 um, y = 65.744 and
115.744 um) meet their strap over 15 um only, because the strap is cut for the
VDDS window. The script stops if a bump stands on no strap of its net or
covers metal of another.

Obstructions cover M1 to M9 over the whole die, opened two pitches around each
signal pin and one M9 pitch around each supply port (467 rectangles). The
implant layers of the router's abstract are left out. Note that an opening of
one pitch left ``clk`` with no access point in the detailed router, most
likely because the obstruction counts as wide metal, which needs 72 nm of
space on M5. No wire of yours may cross the block on any layer, and the
supplies connect at the bumps only.

Timing models
~~~~~~~~~~~~~

Each model is written in a router session with its own corner alone, from a
copy of the committed func constraints without ``set_driving_cell``, and the
make rule stops if that copy still names a driving cell. The clock tree
stands in each model as the earliest and latest insertion on the clock pin
(min and max clock tree path, at zero input slew), and the insertion is inside
every check and clock-to-output arc.

.. list-table:: Insertion delay in the models, earliest to latest (ps)
   :header-rows: 1

   * - Clock
     - slow
     - typical
     - fast
   * - ``clk``
     - 291.9 to 412.2
     - 221.5 to 306.5
     - 181.6 to 249.8
   * - ``clk_ring``
     - 131.1 to 142.0
     - 100.7 to 108.3
     - 83.4 to 89.8
   * - ``clk_sns``
     - 119.2 to 132.4
     - 92.8 to 103.5
     - 77.6 to 86.8

Every model has 353 setup and hold arcs against ``clk``, 21 against
``clk_ring`` and 3 against ``clk_sns``, and 246, 20 and 4 clock-to-output
arcs (each output has a late and an early group). The router warns in each
session that the model leaves out exceptions with ``-to``, which are the
clock-to-clock bounds and hold cuts of the crossings inside the block. SRAM
timing in every model rests on typical-only SRAM views with the 10% derate,
so arcs through the banks or the table are estimates.

Constraints
~~~~~~~~~~~

Both forms are handed off. The committed constraints are the source, with
every clock, budget and exception and its reason. They take each port budget
from the mean clock arrival through the sign-off command's helper
(``/opt/signoff/sdc.tcl``), which needs ``set ::clock_tree_built 1`` before
``read_sdc``, or the budgets count from the clock port. The written files name
the reference registers (``u_compress.distance[3][0][6]$_DFF_P_`` for ``clk``,
where record-01 took another register near the mean), and keep no reasons.
Their macro derates name the slow libraries (for example
``pvt_sensor_SS/pvt_sensor``), so at the typical and fast corners use the
committed constraints.

The kit's extraction rules hold one model, so the three SPEF files carry the
same resistance and capacitance. They are three separate extractions and
differ in node numbering and a few coupling values.

Loading the views
-----------------

``make views-check`` reads every view once, prints every warning and fails on
any error line, exit code, missing end of a run or missing view.

.. list-table::
   :header-rows: 1

   * - Views
     - Tool
     - Result
     - Warnings
   * - abstract, sensor abstract, slow model, top netlist and constraints
     - OpenROAD
     - reports a path through the model, places the block on the routing
       grid of a 680 x 499 um top and routes all 333 ports to its pins with
       no routing marker
     - none
   * - netlist, each corner's SPEF, committed func constraints, at each
       corner
     - OpenSTA
     - read, worst setup +80.1 ps at slow and worst hold +12.3 ps at fast
     - 30 a session from the kit's SIMPLE libraries (1212, timing group
       from output port) and 22 of 1010 (no common period of ``clk`` and
       ``clk_ring``, whose crossings the bounds cover)
   * - committed shift constraints, written func and shift constraints, slow
     - OpenSTA
     - read
     - the kit's 1212 as above
   * - top with each timing model
     - OpenSTA
     - read, paths reported
     - none
   * - layout
     - KLayout
     - top cell, die box, kit layers, black boxes as above
     - none
   * - sensor model with ``rtl/galax_harq_pkg.sv`` and
       ``tb/galax_harq_tb_pkg.sv``
     - Verilator lint
     - read
     - 1, WIDTHEXPAND in the testbench package, line 162

In shift mode OpenSTA passes no clock edge through a clock gate whose test
enable is held high, so registers behind the gates are untimed in it:
``scan_out[0]`` with both shift files, and ``scan_in[0]`` with the written
one, whose reference register sits behind a gate. Sign-off times them.

Timing models against sign-off
------------------------------

For each port, the table gives the worst slack that record-01's timing table
lists, the slack that OpenSTA gives with record-01's own SPEF and the
committed constraints, and the slack that the timing model gives at the same
port arrival and required time. The timer repeats the sign-off figure within
1.3 ps at every port but ``in_valid`` and the setup of ``ring_in_valid``. The
sign-off table lists each endpoint's worst path alone, so for those its
figure is not the port's worst, and the timer's is the one to compare. None of
these paths passes an SRAM.

.. list-table:: Setup at slow and hold at fast, in ps
   :header-rows: 1

   * - Port
     - Check
     - record-01
     - Timer
     - Model
     - Model less timer
   * - ``in_llr[0]``
     - setup / hold
     - 149.3 / 59.1
     - 150.6 / 58.1
     - 93.8 / 38.4
     - -56.7 / -19.6
   * - ``in_valid``
     - setup / hold
     - 129.6 / 58.8
     - 120.3 / 55.9
     - 31.2 / 25.6
     - -89.1 / -30.2
   * - ``in_ready``
     - setup / hold
     - 241.1 / 75.8
     - 239.9 / 76.9
     - 218.6 / 72.5
     - -21.3 / -4.4
   * - ``out_llr[0]``
     - setup / hold
     - 239.7 / 73.8
     - 238.4 / 74.8
     - 222.1 / 58.6
     - -16.3 / -16.3
   * - ``out_valid``
     - setup / hold
     - 196.5 / 67.5
     - 195.3 / 68.5
     - 191.3 / 60.9
     - -4.0 / -7.6
   * - ``out_credit``
     - setup / hold
     - 116.8 / 51.5
     - 118.1 / 50.4
     - 46.4 / 16.5
     - -71.6 / -34.0
   * - ``ring_in[0]``
     - setup / hold
     - 1676.2 / 63.0
     - 1676.2 / 62.0
     - 1493.0 / 28.6
     - -183.1 / -33.5
   * - ``ring_in_valid``
     - setup / hold
     - 1768.0 / 42.8
     - 1740.3 / 42.8
     - 1531.5 / 15.3
     - -208.8 / -27.5
   * - ``ring_out[0]``
     - setup / hold
     - 1948.9 / 88.0
     - 1948.9 / 88.0
     - 1883.7 / 65.9
     - -65.2 / -22.1
   * - ``sns_alarm``
     - setup / hold
     - 5663.6 / 87.7
     - 5663.6 / 87.7
     - 5555.6 / 64.7
     - -108.1 / -23.0

.. list-table:: Clock-to-output, from the clock edge at the clock port, in ps
   :header-rows: 1

   * - Output
     - Timer, slow late
     - Model, slow late
     - Timer, fast early
     - Model, fast early
   * - ``in_ready``
     - 704.2
     - 725.5
     - 311.9
     - 307.5
   * - ``out_llr[0]``
     - 615.6
     - 631.9
     - 309.8
     - 293.5
   * - ``out_valid``
     - 658.8
     - 662.8
     - 303.5
     - 295.8
   * - ``ring_out[0]``
     - 398.5
     - 463.7
     - 186.3
     - 164.2
   * - ``sns_alarm``
     - 473.1
     - 581.2
     - 183.9
     - 160.9

The models read pessimistic against sign-off at every compared port and corner
but one: ``in_ready`` hold at slow, 1.2 ps better than the timer. The inputs
lose most, up to 209 ps of the ring's 1.8 ns and 89 ps at ``in_valid``, which
leaves ``in_valid`` 31.2 ps at the 355 ps ingress budget where the timer on
the sign-off parasitics has 120.3 ps. The router writes the models with the
margins that it takes to foretell sign-off, for crosstalk and a share on late
data, which sign-off's timer does not apply. A trial outside the flow on the
layout of signoff-01, at the slow corner, wrote the model with those margins
switched off. Its inputs then came within 3.1 ps of the timer, but its
clock-to-output arrivals read 18 to 35 ps optimistic, so the flow keeps the
margins. All figures for the three corners are in
``build/checks/views/compare/compare.tsv``. The same check and comparison
passed on closure-01's layout (DEF md5 733ff382) with differences of the same
size.

Make redid the final stage
--------------------------

The first ``make views`` on this database redid the final stage before the
views, with the flow's 8 threads, because its rules named both
``final.def`` and ``final.odb``, which one pattern rule writes. Make then
holds the second of them out of date within the same run. The stage wrote the
same database (md5 unchanged), and its files were given back their earlier
times. The view rules now name ``final.odb`` alone and bring ``final.gds`` up
to date in a make of their own (commit f199243). The next ``make views``
built the views only, and the one after it did nothing. ``make final`` names
both files as well, and a small make file with the same rules redid the stage
on every call, so ``make final`` most likely redoes the final stage on an
up-to-date layout. That was not tried on the layout.

Bad input
---------

A copy of the views under ``build/checks/views_bad/views`` with the abstract
cut to its first 40,000 bytes failed the check::

    views check: FAIL abstract: size, pins, bumps and obstructions: build/checks/views_bad/views/galax_harq.lef has no complete MACRO galax_harq
    views check: FAIL router: abstracts, model and a routed top: top_route: [ERROR ODB-0292] LEF data from build/checks/views_bad/views/galax_harq.lef is discarded due to errors
    views check: 12 passed, 6 failed
    make: *** [flow/flow.mk:243: views-check] Error 1

The timing model and netlist steps failed with it, since their pins could not
be held against the abstract.

Not checked
-----------

* No chip grid was built, so the connection of a chip's bumps to the M9
  supply ports was not tried.
* The layout was not merged with SRAM or sensor layouts, and no DRC or LVS
  was run on the view.
* The abstract has no antenna figures (the kit has no antenna rules) and no
  ``SYMMETRY``, so mirrored or rotated placement of the block was not tried.
* No timing model was written for shift mode, and shift timing of registers
  behind clock gates was not seen in OpenSTA (see above).
* The models' power figures and the sensor model's behaviour were not
  checked. The sensor model compiles only with ``galax_harq_tb_pkg``, which
  the integrator has to take from ``tb/`` as well.
* Six copies of the block were not timed together.
