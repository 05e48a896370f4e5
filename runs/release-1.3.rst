release-1.3: spare cell groups for metal-only changes
====================================================

Release 1.3 adds spare cell groups to release 1.2's routed layout (commit
3f4238b, sign-off run signoff-06, ECO DEF md5 cb280c86), so that the next
change can be made in metal alone. It changes no function. The function, the
patched copy of the sources and the resynthesized netlist are release 1.2's.
Every layout stage up to ``eco_erasure`` is unchanged, so make still rebuilds
releases 1.1 and 1.2 byte for byte.

The plan as stated before the run
---------------------------------

``make spares-plan`` reads release 1.2's DEF (it stops unless the md5 is
cb280c86), the floorplan and the kit's LEFs, and writes the placement of every
spare and the fillers that each one replaces (``flow/spares/plan.py``). Its
summary on the release 1.2 DEF::

    groups 151, spare cells 1963 (604 SLVT), tie nets 151
    region band: 96 groups, 1248 cells
    region chan0: 4 groups, 52 cells          (each of chan0 to chan7 alike)
    region sensor: 23 groups, 299 cells
    fillers and decaps taken out: 1732, decap area 473.529 um2, filler area 2.668 um2
    groups moved off their target: 0

Each group has the 13 cells of the plan's table (a TIELOx1, two INVx2 and two
NAND2x1 in SLVT, two NOR2x1, an AOI22x1, an OAI22x1, an XOR2xp5, a BUFx4f, an
HB4xp67 and an SDFHx1 in LVT) inside a 10 x 10 um window, so the plan has 1,963
cells where the estimate of about 2,100 counted 14 a group.

The stage ``flow/stages/spares.tcl`` is stated to make exactly these changes,
and it stops on any other:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells or nets
   * - cells added
     - the 1,963 spares of the plan, named ``spare_<group>_<role>``, each with
       ``dont_touch``
   * - cells removed
     - the 1,732 fillers and decaps under the spares, and no other cell; the
       gaps left beside the spares are filled again (``FILLER_SPARE_*``)
   * - cells moved or resized
     - none
   * - nets added and routed
     - the 151 tie nets ``spare_<group>_low``, each with 27 pins (the tie
       cell's output and the group's 26 inputs, the flop's ``CLK``, ``SE``,
       ``SI`` and ``D`` among them), on M1 to M3 alone
   * - other nets
     - no pin and no wire of any other signal or supply net changes; the
       stage compares every net of its DEF with release 1.2's, statement by
       statement, before it saves anything

Predicted sign-off figures: cells_added 1,963, cells_removed 0 (fillers are not
counted, as in release 1.2), cells_resized 0, cells_moved 0, nets_rerouted 151.
Setup and hold in both modes within 1 ps of release 1.2, and ``clk`` insertion
delay and skew at SS, TT and FF equal to release 1.2's, since no wire of a
signal or clock net moves and the tie nets touch no net.

This statement was committed at c4f63d5, before the first run of the stage.
The groups, the cells in each region and the tie nets held through every
later run; the fillers taken out did not, because the trial runs below moved
groups.

Trial runs of the stage
-----------------------

The first stage placed the spares, tied them, and routed the tie nets on M2
and M3 in the layout itself with every other net under ``dont_touch``, as
release 1.2's stage did.

* The router left 87 markers in a 3 x 9 um area of the datapath band's
  middle, all but one between held nets, around group ``band_r2c10``, the
  most crowded window of the band (M2 and M3 wire around it in the top 10%
  of the die). The base has no marker there (``check_drc`` on release 1.2's
  database, box 200 to 230 x 205 to 235 um).
* With each group moved to the least crowded window within 4 um, the route
  closed with no marker, but the stage's comparison with release 1.2's DEF
  stopped it: 23 held nets had new wire or patches (``_01070_``,
  ``clknet_leaf_2__10953_``, ``scan_out[1]`` and 20 more, each within 2 um
  of a group). The router moves neighbouring wires to make way whatever
  ``dont_touch`` says. On M1 to M3 the same trial left 6,745 markers.

The stage was therefore split in three. ``spares_place`` places and ties the
spares. ``spares_route`` routes the tie nets in a scratch copy in which every
other routed net is special wiring, which the router never moves, and splices
their wiring into the placed layout (``flow/spares/held_def.py``). ``spares``
fills the gaps, checks the whole layout and compares it with release 1.2's
DEF. Two more causes showed there, each fixed in the plan:

* The spare flip-flop's own M2 (pins ``D``, ``SE``, ``SI`` and internal
  wiring) fell on held M2 wires over some decap gaps, which the scratch route
  reported as shorts with seven spare flops. The plan now reads the held M2
  wiring by track and keeps every spare's M2 clear of it, and places each
  cell where every tied pin has a free M2 track overhead.
* One end-of-line spacing marker remained between ``spare_band_r2c10``'s tie
  net and ``net9646`` in the full check, at a group that had reached the
  4 um limit of its search. The search radius became 6 um in the band and
  around the sensor (8 um along a channel).

That layout routed and checked clean, but the spare distance check failed
five of the eight channels (chan0 74.9% within 25 um, worst 30.5 um): groups
moved up to 8 um along a channel, where the 40 um pitch leaves only about
1.3 um of margin on the 25 um distance. The channel search radius became
1 um.
