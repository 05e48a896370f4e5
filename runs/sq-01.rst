sq-01: turned banks on the square floorplan
===========================================

Source: flow/floorplan_sq.py before commit 3cc70dc (working tree), release
1.4's synthesized netlist. Stage reached: floorplan and grid, then the
router's pin access on the grid database. Nothing was placed.

The first floorplan of the square-slot derivative turned every bank a quarter
turn (R270 for a bank with its pins up, MXR90 for one with its pins down), so
that each bank stood 166.6 um wide and 20.33 um tall, in two columns of four
facing pairs across the south of the die with 10 um channels between the pin
edges. The core M5 straps were kept off the banks and the pins' tracks, and
each bank was fed by M6 straps with stacks to its M4 stripes (at least 2,130
stacks a bank).

The router found no access point for any bank pin:

.. list-table::
   :header-rows: 1

   * - Database
     - Bank pins without an access point
   * - grid, banks at the planned places
     - 1,472 of 1,472
   * - grid, every bank's pins moved onto M4 and M5 tracks
     - 1,472 of 1,472
   * - floorplan alone, no power grid
     - 1,472 of 1,472
   * - floorplan, banks placed again by the macro placer's own snapping
     - 1,472 of 1,472 (no snapping for a right-angle turn)

A bank's pins are 24 nm M4 squares on its west edge, under an M1 to M4
obstruction that covers the whole bank. Upright, an M4 track leaves each pin
westward. Turned, M4 runs along the pin edge, so every M4 track from a pin
stays inside the obstruction, and a V4 cut needs M4 enclosure beyond the
24 nm pin, which again lies inside the obstruction. Neither the grid nor the
track alignment was the cause.

Fix: the banks stay upright. Sixteen upright banks need 405 um in one row, so
they stand in two tiers of 166.6 um with an 18.3 um spine between them, two
pairs a tier in the west column, two pairs in the east column's north tier,
and one pair on each side of the sensor in its south tier. The band runs
north to south between the columns (plan, "Release 1.6: a derivative for a
square slot"). On that floorplan the router found an access point on every
pin (0 of 1,472 without), and the derivative's floorplan check holds it so.
