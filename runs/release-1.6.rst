Release 1.6: the square-slot derivative
=======================================

Release 1.6 lays release 1.4's function out afresh at 1.125 GHz in a square
slot of 356.0 x 356.0 um, as the derivative ``sq`` (``make DERIV=sq``, under
``build/sq``). The plan's section "Release 1.6: a derivative for a square slot"
gives the floorplan and its reasons. Runs sq-01 (the turned banks that the
router could not reach) and sq-02 (the clock tree trials) came before it.

Prediction
----------

Stated before the spare stage, the derivative's clock tree and its detailed
routing ran on ``build/sq/layout``, at commit ecc8613. The figures come from
the derivative's placement and from trial E of run sq-02 (the same flow
without spares, ``LAYOUT_DIR=build/sq/trial``, ``CTS_START=place_repair``),
judged with ``make DERIV=sq judge``: the router's reading and sign-off's
timer on the router's wires, setup at SS, ps.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - Placed, router
     - Placed, sign-off's timer
     - Trial global route, router
     - Trial global route, sign-off's timer
   * - compress distance to index
     - +86.1
     - +86.4
     - +19.9
     - +20.5
   * - other register to register
     - +74.6
     - +74.8
     - +35.8
     - +35.9
   * - SRAM input pins
     - +171.4
     - +171.8
     - +69.3
     - +69.7
   * - ingress input
     - +71.7
     - +76.8
     - +37.6
     - +43.0
   * - egress output
     - +83.0
     - +82.1
     - +101.6
     - +127.0

The placed figures are with ideal clocks. The trial's tree costs the classes
their share of skew and insertion, and the repair stops at the reading's
18 ps margin. In the trial's final stage the router read +35.1 ps of setup at
SS and +8.9 ps of hold at FF, and the tree gave 25.4 ps of skew at SS,
16.7 ps at FF, 329 ps of insertion at SS and a least SRAM lead of 56.8 ps at
FF (router's extraction). SLVT was 5.84% of cells.

Prediction for the derivative with spares (147 groups, 1,911 cells):

* sign-off's setup slack at SS lies between +15 and +30 ps in func mode, on
  the compress lanes;
* hold at FF and SS meets +5 ps in both modes, between +5 and +10 ps at FF,
  since the stages repair to 8 ps in a reading that was 2.3 ps optimistic;
* ``clk`` skew at sign-off is within 35 ps at SS and FF, insertion at SS
  within 320 ps, and the least SRAM clock lead at FF at least 40 ps;
* SLVT stays under 10% of cells with the spares' SLVT cells counted;
* routing ends with 0 markers, and every bank pin is reached;
* static IR stays under 3% on VDD and VSS and under 2% on VDDS, from the
  derivative's own 97 bumps;
* every class meets its spare target on the final layout.

Judging at placement and global route
-------------------------------------

Every path class was judged in sign-off's timer on the derivative's placement
and on its global routes (``make DERIV=sq judge``), before detailed routing:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Placement repair
     - Global route (sq-05's flow)
   * - worst setup, sign-off's timer
     - +74.8 ps (other register to register), ideal clocks
     - +26.9 ps (compress lanes)
   * - worst hold, reading / sign-off's timer
     - -12.1 / +23.1 ps, before the tree
     - +9.0 / +23.2 ps
   * - SLVT share
     - 11.65% (12.54% with the spares)
     - 6.48%
   * - congestion, tightest area
     - 107% at (215.5, 351.1) um under the ring pins, 0.1% of the die above
       100%
     - 89% at (176.7, 181.3) um, where the band crosses the spine below the
       ``clk`` pin; none above 100%; overflow 16 tracks on 16 gcell edges,
       none short of tracks

The spine, the channel ends and the band over the east column stayed under
the tightest area's 89%. The first routed trial of the derivative (run sq-02,
trial A) ended with 0 routing markers, every bank pin reached, before any
figure of it was judged.

Run sq-03: first layout with spares
-----------------------------------

Commit 5bebef3, whose tree stage is trial E of run sq-02, ``make DERIV=sq
final`` (DEF md5 84985215). The spare stage placed 147 groups of 13 cells
(1,911 cells, 588 SLVT) on the placement that the targets came from (DEF md5
cfdc260b). The layout routed with 0 markers, 0 antenna violations and 0 wiring
faults. Sign-off (``--record``) failed on one check:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst load_slew11121/A 0.4181 ns (at most 0.32),
              g_bank[15].u_slot.u_read_gate.u_cell/SE 0.416 ns (at most 0.32)

Setup was +52.6 ps at SS, hold +5.9 ps at FF, power 158.1 mW and IR 2.59%.
The least SRAM clock lead at FF was 36.2 ps, at the table, below the 40 ps
target (tree trials F to H in run sq-02 followed).

The slow pins are the scan enables of the copies of bank 15's read clock gate,
which the tree stage spread up to 150 um apart. The first fix bounded slew at
280 ps from the tree on (run sq-04).

Run sq-04: slew bound and SRAM taps
-----------------------------------

Commit 9a02938 (the tree of trial H, slew at 280 ps from the tree on), DEF md5
8b8bbe84, placement unchanged (cfdc260b). Sign-off again failed on
slew alone, now on 15 pins of two nets, at most 0.3465 ns. Setup +36.4 ps,
hold +6.3 ps at FF, 157.6 mW, IR 2.56%, ``clk`` insertion 273.2, 213.8 and
182.7 ps at SS, TT and FF.

The router read 58 ps on the same pin as sign-off's 346 ps, on both its own
extraction and sign-off's SS parasitics: the difference was not the
extraction. Both modes hold ``scan_en`` by case analysis, so the router
propagates no transition on its nets, and no repair before routing sees them.
Buffering the ports held constant (``repair_design`` on the case ports) at the
tree stage did not help, because the nets beyond the port stay constant: a
trial read 39 pins over, at most 0.41 ns.

Fix: the derivative's final stage repairs slew on the routed layout with
``scan_en`` and ``scan_mode`` free, then routes the touched nets again. On a
copy of this layout it found 7 slew misses, resized 7 cells and added 2
buffers on 16 rerouted nets, and sign-off's electrical check passed.

Run sq-05: the released layout
------------------------------

Commit 9433e26, ``make DERIV=sq final`` (DEF md5 e04e75b7), placement and
spares unchanged (cfdc260b). The final stage repaired 7 slew misses with the
scan enables free, resized 7 cells, added 2 buffers and rerouted 16 nets. The
layout routed with 0 markers, 0 antenna violations and 0 wiring faults.
Sign-off with ``--record`` (rows committed at 35006ba):

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS galax_harq_sq: 30 passed; not applicable: frozen, antenna, levels, record

.. image:: sq-05-layout.png

Prediction against result:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Prediction
     - Result (sq-05)
   * - setup at SS, func
     - +15 to +30 ps
     - +36.4 ps, compress lanes
   * - hold at FF / SS, both modes
     - +5 to +10 ps at FF
     - +6.3 / +22.7 ps
   * - ``clk`` skew at SS / FF
     - within 35 ps
     - 22.0 / 17.5 ps
   * - ``clk`` insertion at SS / TT / FF
     - within 320 ps at SS
     - 273.2 / 213.8 / 182.7 ps
   * - least SRAM clock lead at FF
     - at least 40 ps
     - 53.0 ps
   * - SLVT, spares included
     - under 10%
     - 6.50%
   * - routing markers, bank pins reached
     - 0, all
     - 0, all
   * - static IR, VDD / VSS / VDDS (estimates)
     - under 3% / 3% / 2%
     - 1.40% / 2.56% / 0.103%
   * - spares within their class targets
     - every class
     - ingress 100% within 19.9 um, compress 100% within 23 um, other
       99.8% within 21.9 um (worst 37.1 um, within 43.8 um)

Setup came out 6 ps above the predicted range: the final stage's extraction
read the compress lanes at +28.6 ps, and sign-off's extraction at +36.4 ps.

Correlation by class on the final layout (``make DERIV=sq judge
JUDGE_STAGE=final``), setup at SS, ps: the router's reading, sign-off's timer
on the router's extraction, and sign-off's timer on sign-off's extraction.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - Reading
     - Sign-off's timer
     - Sign-off's extraction
   * - compress distance to index
     - +28.6
     - +29.0
     - +36.4
   * - other register to register
     - +54.8
     - +60.5
     - +68.7
   * - SRAM input pins
     - +118.0
     - +122.3
     - +126.3
   * - ingress input
     - +51.7
     - +56.1
     - +55.9
   * - ingress output (``in_ready``)
     - +167.6
     - +177.9
     - +179.8
   * - egress input (``out_credit``)
     - +187.6
     - +191.6
     - +189.0
   * - egress output
     - +127.4
     - +137.6
     - +137.7

The timers differ by 0.4 ps on the worst register path, and the router's
extraction costs it 7.4 ps against sign-off's. The ports read 4 to 10 ps
pessimistic in the reading, since its virtual clocks follow the tree. Every
port class stays above +38 ps in the reading at every stage (placed +71.7 ps
at worst, global route +38.3 ps, final +51.7 ps), above the 18 ps margin that
setup repair works to, so no repair was spent on port paths. The egress
outputs, routed past the sensor's column, read +127.4 ps against sign-off's
+137.7 ps.

Tree
~~~~

.. image:: sq-05-clock-tree.png

Sign-off's figures: ``clk`` 273.2 / 213.8 / 182.7 ps at SS, TT and FF,
``clk_ring`` 153.2 / 121.6 / 105.1 ps, ``clk_sns`` 137.2 / 110.3 / 96.2 ps,
skew 22.0 ps at SS and 17.5 ps at FF (``make DERIV=sq grade-tree``). In the
router's extraction (``make DERIV=sq clock-levels``) the gated registers
average 291.2 ps and the ungated ones 291.5 ps at SS, and the SRAM leads at FF
lie between 53.0 and 70.5 ps. No clock cell stands within 15 um of the sensor
(the nearest at 16.5 um).

Hold buffers: 507, of which 322 on D pins and gate inputs and 185 on scan
links, none at SRAM inputs or ports (release 1.5: 897; release 1.1: 4,229).

Spares, IR and the rest
~~~~~~~~~~~~~~~~~~~~~~~

147 groups, 1,911 cells (588 SLVT). Every spare is at least 15.70 um from the
sensor, every standard cell at least 15.05 um. Pictures of the run:
``sq-05-spare-map.png``, ``sq-05-density.png``, ``sq-05-ir-VDD.png``,
``sq-05-ir-VSS.png``, ``sq-05-ir-VDDS.png``. The worst VSS drop, 2.56%, lies
at the table, which takes its 1 mW through the band's straps.

Own checks (``make DERIV=sq derivative-own-checks``): 11 of 11 passed, scan
shift through all 18 chains (spares on none), the four-state reset check in
24 runs, VDDS 0.103%, final targets (SLVT 6.50%, keep-outs, utilization and
aspect), the placed floorplan, the derivative's floorplan check and its
failing run, spare distance by class and its failing run, and the tree
targets and their failing run. Hold, throughput (16.0 LLRs a cycle) and IR on
VDD and VSS are sign-off's goals and limits and passed there.

Views
~~~~~

``make DERIV=sq views`` wrote the views from sign-off's extraction. The views
check passed 18 of 18 after one fix of its own: a supply pin exactly under its
bump pad failed on a rounding step of the bump file's centres (commit
7dbd08a, which grew the pad by 1 nm; after the release run, 1c3d503 rounds the
pad's edges to the 1 nm grid instead, so a pin 1 nm outside still fails, and
the views check passed 18 of 18 again on the base and the derivative). The
views against sign-off's run passed 7 of 7. Against release
1.4's views (``make DERIV=sq views-derivative``) the pin names, obstruction
layers, SRAM and sensor names and netlist ports are the same, the outline,
pin shapes and macro places differ as planned and are listed, and every arc
fits its budget at 888.9 ps. The slow model states a ``clk`` minimum period of
852.9 ps against sign-off's 852.5 ps, within the bound of -2.0 to +2.4 ps (the
timers' measured difference, +0.39 ps, and a 2 ps allowance).
``views-derivative-bad`` saw it fail on a renamed pin, an arc over its budget,
the minimum period moved by +6 and -10 ps and a missing judge file.

Findings from the release 1.5 review
------------------------------------

(a) The grade's gated-branch lateness. The derivative's tree, built by the
tree builder over every sink with the gates balanced by the builder itself,
leaves no gated lateness: gated and ungated registers average 291.2 and
291.5 ps at SS. To see what it would give the base and the grade, the same
tree stage (with the SRAM groups by half of the die in place of the band and
spine) ran on release 1.1's and the grade's flows in scratch folders, routed
to the end without their closing steps. These are trials in the router's
extraction; the released layouts were not rebuilt.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Layout
     - Skew SS
     - Skew FF
     - Insertion SS
     - Lead FF
     - Hold FF, router
   * - release 1.1, released tree
     - 43.5 ps
     - 37.0 ps
     - 303.7 ps
     - 55.0 ps
     - met
   * - release 1.1, derivative's tree
     - 22.8 ps
     - 20.2 ps
     - 336.5 ps
     - 59.0 ps
     - -0.6 ps
   * - grade, released tree
     - 44.5 ps
     - 32.5 ps
     - 293.9 ps
     - 52.1 ps
     - met
   * - grade, derivative's tree
     - 28.9 ps
     - 29.1 ps
     - 316.5 ps
     - 49.0 ps
     - -0.1 ps

The method halves the base's skew and takes the grade's SS skew from 44.5 to
28.9 ps in this measure (sign-off read 42.7 ps on the released grade), for 23
to 33 ps more insertion delay and a hold repair still to close. Row
``grade-skew-SS`` stays open, since the grade is released as it stands.

(b) The grade's sign-off named the base's functional constraints through the
patched copy's design file. The grade now takes a design file of its own
(``build/1g25/design.json``, written by ``flow/design_file.py`` from the
patched copy's, ``make GRADE=1g25 grade-design``) that names its own
constraints, and sign-off's constraint check passed with no note
(``--only sdc``). Synthesis and layout read the same sources, so the grade's
netlist and layout do not change; the clean clone's rebuild is recorded under
"Release run". The derivative takes release 1.4's design file, whose
constraints are its own.

(c) The views' minimum-period bound is now the measured difference between
the router's timer and sign-off's on the router's worst register path, from
the final judge, plus a 2 ps allowance, and at most the allowance below
sign-off's figure. The grade passes within -2.0 to +7.0 ps (measured +5.04 ps,
model +5.3 ps), and the derivative within -2.0 to +2.4 ps (measured +0.39 ps,
model +0.4 ps). ``make GRADE=1g25 views-grade-bad`` and ``make DERIV=sq
views-derivative-bad`` show it failing at +6 and -10 ps and without the judge
file; the grade's old bound (+18 ps) passed the +6 ps case. The grade's model
stays 5.3 ps above sign-off, which the bound now names as the timers'
difference (5.04 ps on the same path) and 0.26 ps of model.

(d) In the derivative the reading's port paths read 4 to 10 ps pessimistic on
the final layout and 3 to 25 ps at global route, against 33 to 34 ps on the
grade's outputs. They were not made to agree: the class table above shows
that every port class stayed above the repair margin at every stage, so no
repair was spent on them.

Checks seen to fail
-------------------

* ``make DERIV=sq floorplan-sq-bad``: a VDD pad moved to 0.6 um from the
  edge, and a bank turned to E (92 pins without access, macro and pair
  items).
* ``make DERIV=sq spare-distance-class-bad``: the compress groups removed.
* ``make DERIV=sq spares-class-slack-bad``: a class's distance 1 um off.
* ``make DERIV=sq grade-tree-bad``: insertion 10 ps over its target.
* ``make DERIV=sq views-derivative-bad`` and ``make GRADE=1g25
  views-grade-bad``: as in (c), and a renamed pin and an arc over budget.
* Sign-off itself failed runs sq-03 and sq-04 on slew, as above.

Not run or weak
---------------

* SRAM timing and power rest on typical-only views, so every SRAM slack, the
  power and the IR drops are estimates.
* Hold at FF is +6.3 ps, above the 5 ps goal by 1.3 ps.
* The spare targets come from the placed slack with ideal clocks (+74.8 to
  +86.4 ps), while the final worst register slack is +36.4 ps. A detour to a
  group at the far distance on the worst compress path would not fit.
* The class slacks for the spare targets are read as the worst ``clk`` path
  ending at each class's cells, a cell taking the first class that names it.
* The tree trials on the base and the grade did not repair their hold.
* The derivative's final stage repairs slew with the scan enables free, and
  the stages before routing do not; a new layout can show new scan enable
  nets to repair there.
* Release 1.0 was not rebuilt. Releases 1.1 to 1.5 were rebuilt in the clean
  clone's run below.

Release run (sq-06)
-------------------

A first clean clone of fd273f3 (started before run sq-05) was killed by the
out-of-memory killer during release 1.2's sign-off, while the working tree ran
a derivative sign-off, its checks and CI at the same time. Nothing was taken
from it.

A clean clone of 5d599ad beside the locked files then ran ``make signoff``,
with ``--release`` on every sign-off run, alone on the machine (149 min):

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Release
     - DEF md5
     - Sign-off
     - Own checks
   * - 1.1
     - c7a37629
     - SIGNOFF PASS, 30 checks
     - 5 of 5
   * - 1.2
     - cb280c86
     - SIGNOFF PASS, 32 checks
     - 7 of 7
   * - 1.3
     - c65e3a0e
     - SIGNOFF PASS, 31 checks
     - 8 of 8
   * - 1.4
     - 5d1291dd
     - SIGNOFF PASS, 32 checks
     - 11 of 11
   * - 1.5, ``1g25``
     - e998ca30
     - SIGNOFF PASS, 31 checks, the record and the grade's own design file
       included
     - 13 of 13

Every views check passed 18 of 18 and every views compare 7 of 7, and the
grade's views against release 1.4's passed within -2.0 to +7.0 ps of
sign-off's minimum period. The derivative's step stopped at its placement
judge, since ``make place`` ends at detailed placement. Commit eb2e438 builds
the placement repair first; in the same clone, fast-forwarded to eb2e438,
``make sq-release`` then ran alone:
the derivative's placement came out as before (DEF md5 cfdc260b), its final
layout byte for byte (DEF md5 e04e75b7), and sign-off with ``--release`` gave
``SIGNOFF PASS galax_harq_sq: 31 passed; not applicable: frozen, antenna,
levels``, the record item included. Releases 1.1 to 1.5 were not built again
at eb2e438, whose change touches only the derivative's make target.

The rest of ``make sq-release`` in the clone passed too: own checks 11 of 11,
views check 18 of 18, views compare 7 of 7, and the views against release
1.4's with the model 0.4 ps above sign-off's minimum period; ``make
sq-release`` ended with exit code 0.
