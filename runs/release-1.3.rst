release-1.3: spare cell groups for metal-only changes
=====================================================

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

Result
------

``make spares`` on the working tree of a0000fa (the plan and stages of
7d372ca) wrote the spare layout (DEF md5 c65e3a0e). The plan::

    groups 151, spare cells 1963 (604 SLVT), tie nets 151
    fillers and decaps taken out: 1637, decap area 483.269 um2, filler area 1.371 um2
    groups moved off their target to less crowded M2 and M3: 111

The scratch route left no marker on a tie net or a spare, and the full check
of the spliced layout found none. Antenna is not applicable: the kit states no
antenna rules, so the stage's antenna check cannot find a violation and only
guards against a wrong LEF, and sign-off reports its antenna item as not
applicable::

    [INFO DRT-9903] check_drc: 0 violations.
    routing diff: COMPONENTS 260610 in the base, 1637 fillers out, 5076 cells added, none moved or changed
    routing diff: NETS 48680 in the base, 48831 after
    routing diff: 151 nets added, all stated, on M1 M2 M3 alone
    routing diff: PASS every net of the base keeps its pins and wiring

The 5,076 cells added are the 1,963 spares and 3,113 new fill cells in the
gaps left around them. The scratch route reported 842 markers between held
wires and none on a tie net or a spare; those come from drawing the held nets
as special wiring with their ends drawn out and their clock wires widened, and
the full check of the spliced layout, which has the real geometry, found none.

Sign-off run signoff-07 of ``signoff/galax_harq_spares.toml`` on that build,
with ``--record``, gave ``SIGNOFF PASS galax_harq_spares: 30 passed; not
applicable: antenna, levels, faults, record``. A first run (without the
``except``) failed only the frozen clock tree and logic items, each on the 151
spare flip-flops as added registers::

    fail clock_tree: 151 changes: spare_band_r0c00_flop (added), ...
    fail logic: 151 changes: spare_band_r0c00_flop (added), ...

The spare flops have their clock, data, scan enable and scan input tied low
and drive nothing, so they are excepted by the pattern ``spare_*_flop`` with
that reason; no other spare was counted by either item, and the layers item
holds M4 to M9 and V3 to V8.

.. list-table:: Prediction and result
   :header-rows: 1

   * - Figure
     - Predicted
     - Release 1.3 (signoff-07)
     - Release 1.2 (signoff-06)
   * - cells added, removed, resized, moved
     - 1,963, 0, 0, 0
     - 1,963, 0, 0, 0
     - 2, 0, 60, 0
   * - nets rerouted
     - 151 (the tie nets)
     - 151
     - 5
   * - setup at SS, func / shift
     - within 1 ps of 1.2
     - +88.8 / +836.4 ps
     - +88.8 / +836.4 ps
   * - hold at FF and SS, both modes
     - at least +5 ps
     - +11.9 / +31.9 ps
     - +11.9 / +31.9 ps
   * - ``clk`` insertion at SS / TT / FF (mean at the port registers)
     - equal to 1.2
     - 284.6 / 217.6 / 182.4 ps
     - 284.6 / 217.6 / 182.4 ps
   * - ``clk`` skew at SS (sign-off)
     - equal to 1.2
     - 36.7 ps
     - 36.7 ps
   * - leakage and total power at TT (estimates)
     - measured
     - 2.3175 mW, 157.683 mW
     - 2.3118 mW, 157.677 mW
   * - SLVT share
     - about 13.5%
     - 13.12% (6,154 cells)
     - 12.2% before the ECO (signoff-03)
   * - decap area
     - stated
     - 49,903.1 um2, 256.3 um2 less
     - 50,159.4 um2

Every setup and hold figure of the record is the same as release 1.2's to the
femtosecond, because sign-off's extraction gives the tie nets' coupling to
their neighbours no effect on any worst path. ``make spare-clock-compare``
holds the router's own clock report of both layouts at both corners, and every
line is the same (``clk`` 9,774 sinks, insertion 259.8 / 282.3 / 299.6 ps and
skew 39.8 ps at slow, 164.4 / 180.0 / 197.9 ps and 33.5 ps at fast). Against
the tree before routing (``cts``) the same comparison fails. The leakage grows
by 5.8 uW, mostly the 604 SLVT spares.

Spares by region
----------------

``make spare-distance`` on the spare DEF (every logic cell and flip-flop to the
nearest complete group, Manhattan, from cell centre to group centre):

.. list-table::
   :header-rows: 1

   * - Region
     - Logic cells (flops)
     - Groups, cells
     - Within 25 um
     - Worst
   * - band
     - 40,521 (8,972)
     - 96, 1,248
     - 99.9%
     - 26.89 um
   * - chan0 to chan7
     - 65 to 763 each (0 to 222)
     - 4, 52 each
     - 100% each
     - 23.17 to 24.57 um
   * - sensor surround
     - 265 (33)
     - 23, 299
     - 100%
     - 23.30 um

The 38 band cells beyond 25 um lie in the crowded middle of the band, where
groups moved up to 6 um off their targets to find free M2 tracks. On a copy of
the spare DEF without chan3's four groups the check fails, as ``make
spare-distance-bad`` requires::

    spare distance: FAIL chan3: 5.2% of 743 logic cells within 25 um, worst 71.52 um

.. figure:: signoff-07-spare-map.png

   Spare groups over the placement by region, run signoff-07, drawn by
   ``make spare-picture`` from the spare DEF (md5 c65e3a0e) at commit e01b15c.

Own checks
----------

All on the spare layout and netlist, with the release 1.2 copy's design
description, on the working tree of a0000fa:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - PASS, 18 chains shift as stitched; 151 spare flops (``spare_*``) on
       no chain, left out by pattern and said so, 0 other flops off a chain
   * - scan shift, bad input
     - fails as required: a spare flop renamed as a flop of the design is
       reported on no listed chain
   * - reset four-state check
     - PASS, 24 runs; the 151 spare flops are counted apart. Without the
       pattern the check stops on the first spare flop
       (``clocked from no clock port``)
   * - VDDS
     - PASS, 0.103% drop; no instance but the sensor on VDDS. A copy of the
       run's VDDS node file with a spare added fails
   * - final targets
     - PASS; SLVT 13.12%; the nearest spare 15.80 um from the sensor, the
       nearest standard cell 15.02 um, the nearest clock cell 15.22 um
   * - spare distance, and its failing run
     - PASS in every region; FAIL on the copy without chan3, as required
   * - clock compare
     - PASS at slow and fast; FAIL against ``cts``

Views
-----

``make views views-check spare-list`` with ``VIEW_STAGE=spares
VIEW_DIR=build/spares/views`` wrote release 1.3's views and spare list and
loaded every view (18 of 18). The spare list has 1,963 spares (1,359 LVT, 604
SLVT); the median spare flop lies 29.8 um from the nearest ungated ``clk``
leaf net and the worst 121.9 um (``spare_chan7_2_flop``), because only 99 of
the clock's leaf nets are ungated, with 1,348 cells; the rest sit behind clock
gates. ``make views-diff`` against release 1.2's views passed: ports, LEF pins,
obstructions, outline, Liberty pins and arcs and every constraint file are the
same. What differs is explained in the integration guide, section "Release 1.3
spares and views".

Checks seen to fail
-------------------

* On a copy of release 1.2's DEF with one byte of a filler's place changed,
  ``spares_place`` stopped at once (``eco_erasure.def has md5 4bff2677...,
  not release 1.2's cb280c86...``), and so did the plan
  (``spare plan: FAIL ... has md5 4bff2677...``).
* The stage's comparison with release 1.2's DEF stopped the second trial run
  on the 23 held nets that the router had touched (``routing diff: FAIL 23
  NETS changed or lost``).
* The spare distance check on release 1.2's DEF (no spares) fails every
  region, and on the spare DEF without chan3's groups it fails chan3.
* The scan shift check fails a netlist in which one spare flop is renamed as
  a flop of the design; the reset check stops on the spare flops unless it is
  given their pattern; the VDDS check fails a node file with a spare on VDDS;
  the clock comparison fails against the tree before routing.
* The views diff fails on a copy of the release 1.3 views with one arc's
  related pin renamed.

Release run
-----------

Release 1.3 is commit a0000fa. The commits after it change documents, and
2eb2edb drops an unused cell snapshot from ``spares_place`` and closes a file
in ``spares_route``; rebuilt after it, ``spares_place.def``,
``spares_spliced.def``, ``spares_route.odb`` and ``spares.def`` are byte for
byte those of signoff-08.
Run signoff-08 was ``make signoff`` on a clean clone of a0000fa, standing
beside the locked files so that the lock check is judged, with ``build/``
linked to an empty folder. It built all three releases from the RTL:

.. list-table::
   :header-rows: 1

   * - Release
     - Layout (DEF md5)
     - ``make signoff``
     - Own checks
     - ``--release``
   * - 1.1
     - c7a37629, as signoff-03
     - SIGNOFF PASS, 30 checks
     - 5 of 5, views check 18 of 18, views compare 7 of 7
     - SIGNOFF PASS, 30 checks
   * - 1.2
     - cb280c86, as signoff-06
     - SIGNOFF PASS, 32 checks
     - 7 of 7, views check 18 of 18, views compare 7 of 7, views diff
       against 1.1 passed
     - SIGNOFF PASS, 32 checks
   * - 1.3
     - c65e3a0e, as signoff-07
     - SIGNOFF PASS, 31 checks (record compared with signoff-07's rows)
     - 8 of 8, views check 18 of 18, views compare 7 of 7, views diff
       against 1.2 passed
     - SIGNOFF PASS, 31 checks

Every figure of signoff-07 came back in signoff-08. CI passed 10 of 10 from a
clean clone of ad7619e with an empty HOME.

Not run or weak
---------------

* No metal-only change through a spare was made. The hold, crossing and scan
  checks that a spare flop needs belong to the change that uses it.
* A spare flop lies a median 29.8 um and at worst 121.9 um from the nearest
  ungated ``clk`` leaf net, because only 99 leaf nets are ungated; joining one
  may need a longer clock wire than the group spacing suggests.
* 38 band cells lie more than 25 um from a group (worst 26.9 um).
* The release 1.3 timing models move by up to 12.6 ps against release 1.2's
  through the router's crosstalk estimate. The cause was not traced further;
  sign-off's timing of both layouts is the same.
* The scratch route draws held wires as special wiring with their ends drawn
  out and clock wires widened, and reports 842 markers between them; only the
  full check of the spliced layout judges the real geometry.
* The plan takes about eight minutes on one core. A profile put about 60% of
  it in checking candidate places against the held M2 tracks (a linear scan
  of each track's wire list) and most of the rest in sorting candidates.
* Release 1.0 (853c1cb) was not rebuilt this time.
* Duplicates left: the DEF readers of ``flow/spares/plan.py`` repeat each
  other and ``flow/spares/distance.py``'s, and the net snapshot and the
  antenna and DRC steps of the spare stages repeat ``eco_erasure.tcl``;
  sharing them means ``common.tcl``, which every stage hashes. Both were
  shared after the release (``flow/spares/def_file.py`` and
  ``flow/stages/eco_steps.tcl``), and releases 1.2 and 1.3 rebuilt byte for
  byte after it (release 1.4 record).
