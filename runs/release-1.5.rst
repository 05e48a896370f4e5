Release 1.5: the 1.25 GHz speed grade
=====================================

Release 1.5 lays release 1.4's function out afresh with ``clk`` at 800 ps in
release 1.1's slot (``make GRADE=1g25``, build folder ``build/1g25``). The plan
("Release 1.5: a 1.25 GHz speed grade") gives the budget, the scan input
exception, the timer reading and the spare spacing.

Prediction and targets
----------------------

Stated before the spare stage and the grade's clock tree and detailed routing
ran on ``build/1g25/layout``. The figures come from a trial of the same flow
without spares (``LAYOUT_DIR=build/1g25/trial``, ``CTS_START=place_repair``,
commit 696e485 with the working tree's spare plan) and from the grade's own
placement, judged with ``make GRADE=1g25 judge``: the router's grade reading
and sign-off's timer on the router's wires, setup at SS, ps.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - Placed, router
     - Placed, sign-off's timer
     - Trial global route, router
     - Trial global route, sign-off's timer
     - Trial final, sign-off's timer
   * - compress distance to index
     - +33.4
     - +35.5
     - +17.0
     - +24.0
     - +25.1
   * - other register to register
     - +47.4
     - +51.5
     - +29.7
     - +30.1
     - +32.4
   * - SRAM input pins
     - +127.0
     - +127.0
     - +72.8
     - +73.4
     - +77.2
   * - ingress input
     - +42.1
     - +43.6
     - +28.4
     - +41.6
     - +56.4
   * - egress input (``out_credit``)
     - +149.4
     - +149.4
     - +61.0
     - +68.9
     - +96.3
   * - egress output
     - +53.9
     - +53.8
     - +86.9
     - +112.7
     - +122.8

The placed clocks are ideal; the trial's stages behind the tree use
propagated clocks. The trial reached a routed layout with 0 routing markers,
0 antenna violations, SLVT at 7.13% of cells (release 1.1: 12.21%), hold at
+8.0 ps at FF in the router, and 611 hold buffers at global route after 138
behind the tree. Its global route ended with 1 track of overflow on one edge
before the last repair's reroute.

Spare targets. From the placed slack in sign-off's timer, at 1.875 ps per um
and half of each class's slack:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed slack
     - Near (95% of cells)
     - Far (every cell)
   * - compress lanes (``u_compress.*`` and the logic of their fan-in)
     - +35.5 ps
     - 9.5 um
     - 19 um
   * - ingress (``u_ingress.*`` and its fan-in)
     - +43.6 ps
     - 11.6 um
     - 23.2 um
   * - every other logic cell
     - +51.5 ps
     - 13.7 um
     - 27.4 um

The plan (``make GRADE=1g25 spares-early-plan``, placed DEF md5 437ac06c)
places 297 groups of 13 cells, 3,861 spare cells with 1,188 in SLVT: 204 in
the band (51 over the compress lanes, 39 over the ingress, 114 elsewhere), 9
to 11 in each bank channel and 15 around the sensor. It covers every logic
cell of each class within its near distance, 1 um inside it, before
legalisation.

Prediction for the grade with spares: legalisation moves spares by up to 2 um
and every class still meets its near target on the final layout; sign-off's
setup slack at SS lies between +15 and +25 ps in func mode, since the spares
take about 2% of the free area; hold at FF and SS meets +5 ps after the
stages' repair, or misses by a few ps on the extracted layout and is then
mended by the closing ECO; SLVT stays under 10% of cells with the spares'
SLVT cells counted; routing ends with 0 markers.

Run grade-01: first layout with spares
--------------------------------------

Commit d25d702, ``make GRADE=1g25 final`` (DEF md5 3380f166). The layout
routed with 0 markers, 0 antenna violations and 0 wiring faults. Sign-off's
slack and electrical groups (``--only slack,electrical``, run slack-01) gave
+37.7 ps of setup at SS and +7.9 ps of hold at FF in both modes, 36 of 36
slack items and 13 of 13 electrical items. The timing met its targets with no
ECO.

The spare distance check missed its far bound in two regions of the other
logic, while every class met its near share:

.. code-block:: text

    compress band      12849     9.5     19  100.0%     9.13  _56783_ (band_r8c103)
    ingress  band       1956    11.6   23.2   97.7%    22.09  rebuffer967 (band_r16c32)
    other    band      21036    13.7   27.4   99.8%    29.27  clock_subtap_22 (band_r27c230)
    other    sensor      167    13.7   27.4   95.2%    36.13  rebuffer6727 (sensor_r55c1)
    spare distance: FAIL 1 of 3 classes miss: other

Cause: the plan covers the logic cells that stand at placement, and the
clock tree and the repairs add cells (clock sub-taps, repair buffers) where
none stood, here at the band's top edge and beside the sensor. Fix: the plan
also covers every point of the regions, clear of the halos and the sensor's
clearance, within 25.4 um (the far bound less twice the 1 um margin). That
adds 17 groups, 7 in the band and 10 around the sensor, for 314 groups and
4,082 spare cells in all. The full sign-off run that had started on grade-01
was stopped, since the layout changes.

Run grade-02: spares over the open area
---------------------------------------

Commit c9a3b9d, 314 groups (DEF md5 9785d1e8). Routed with 0 markers; the
router read +30.5 ps of setup at SS and +7.9 ps of hold at FF. The far bound
of the other logic now held (worst 23.5 um), but one ingress cell missed its
far bound by 0.05 um:

.. code-block:: text

    ingress  band       2003    11.6   23.2   97.5%    23.25  rebuffer970 (band_r16c32)
    spare distance: FAIL 1 of 3 classes miss: ingress

``rebuffer970`` is a repair buffer that the stages behind the plan added in
the ingress fan-in cone, where the open-area cover at 25.4 um reaches but the
ingress class's 23.2 um bound does not. Fix: the open-area cover takes the
least far bound of the three classes, 19 um, less twice the margin, 17 um, so
that a cell of any class that the tree or the repairs add lies within its
class's far bound. That adds 35 groups, for 349 groups and 4,537 spare cells.
