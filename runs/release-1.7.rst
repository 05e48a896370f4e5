Release 1.7: the low-power version
==================================

Release 1.7 lays release 1.4's function out afresh at 1.125 GHz in release
1.4's slot, with a clock gate at each SRAM clock pin, as the low-power version
``lp`` (``make DERIV=lp``, under ``build/lp``). The plan's section "Release
1.7: power recovery in release 1.4's slot" gives the gating, the enable
estimate and the tree method.

Reason
------

Release 1.4's sign-off power at TT on the workload, by group, from
``runs/release-1.4-power.txt`` (made by ``make power-excerpt`` from release
1.4's sign-off run):

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Group
     - mW
   * - Fixed loads of the power table (16 x 5.0, 1.0, 0.7)
     - 81.700
   * - Macro leakage
     - 2.191
   * - Macro clock pin energy (17 macros on the free-running clk)
     - 51.519
   * - Macro switching
     - 0.034
   * - Clock network
     - 4.811
   * - Registers
     - 7.938
   * - Combinational logic
     - 9.489
   * - Total
     - 157.683

Each of the 17 macros draws 3.03 mW of clock pin energy, although a cycle
accesses at most two banks.

Prediction
----------

Stated before the spare stage, the real clock tree and its detailed routing
ran on ``build/lp/layout``. Placed figures are with ideal clocks. The trial
tree is the lp tree stage on the same placement without spares
(``make DERIV=lp lp-tree-trial lp-tree-trial-repair``, then the whole flow in
``build/lp/trial2`` with ``CTS_START=place_repair``). Setup at SS in
sign-off's timer on the router's wires, ps:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - Placed
     - Trial tree, repaired
     - Trial global route
   * - compress distance to index
     - +46.4
     - +41.7
     - +25.6
   * - other register to register
     - +61.9
     - +58.0
     - +38.0
   * - SRAM input pins
     - +120.4
     - +146.9
     - +45.2
   * - SRAM gate enable
     - +224.4
     - +150.6
     - +80.0
   * - ingress input
     - +55.9
     - +49.9
     - +36.3
   * - egress output
     - +67.8
     - +106.6
     - +127.2

The SRAM gate enable class keeps at least +80 ps at every stage, well above
the 18 ps repair margin, so the gates take their enable straight from the chip
enable and the core reset. Hold at FF in sign-off's timer was +20.4 ps after
the trial's repair (276 hold buffers) and +30.4 ps at its global route. SLVT
was 2.91% of cells placed and 5.95% in the trial's final layout (release 1.4:
13.12%). The trial's global route had no overflow, 5.94% of the tracks used
and its tightest gcell at 93%.

Trial tree, router's figures:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Placement estimate
     - Routed trial (extraction)
   * - Skew SS / FF
     - 15.1 / 19.5 ps
     - 22.4 / 19.2 ps
   * - Insertion SS / FF
     - 367.3 / 248.9 ps
     - 334.8 / 225.5 ps
   * - Least SRAM lead SS / FF, at the macro pins
     - 115.6 / 85.8 ps
     - 75.8 / 50.3 ps

On the derivative the router's routed insertion read 291.2 ps where sign-off
read 273.2 ps, so the trial predicts about 314 ps at SS against the 320 ps
target: insertion is the tree figure to watch. Skew and lead have margin. In
the routed trial the router read +30.3 ps of setup at SS and +5.0 ps of hold at
FF.

Spare targets, from the trial tree's repaired slack in sign-off's timer
(``flow/spares/lp_targets.json``, ``make DERIV=lp spares-class-slack``):
ingress 13.3 / 26.6 um (+49.9 ps), compress 11.1 / 22.2 um (+41.7 ps), other
15.4 / 30.8 um (+58.0 ps). The early plan places 246 groups. The trial's
global route reads less slack on the compress lanes (+25.6 ps), so the final
check of a detour on each class's worst path is the one that decides.

Power at TT, predicted by group: fixed loads 81.7 mW and macro leakage
2.19 mW as in release 1.4; macro clock pin energy about 5.3 mW (about 1.7
bank accesses a cycle at 3.03 mW, and the table's few); standard cells about
23 mW (release 1.4's 22.2 mW, the 17 gates clocked every cycle and the spare
groups' leakage); about 112 mW in all against the 118.0 mW goal.

Runs
----

Run lp-01 was the first layout with spares (``make DERIV=lp final`` and a
full sign-off with ``--record``). It gave SIGNOFF FAIL on two items:

* goals: hold at FF +3.4 ps against the 5 ps goal, in both modes, at the
  ingress inputs (``in_hdr[15]`` into the skid buffer) and at the write data
  pins of banks 12 and 13; the router's extraction had read +5.5 ps, so it was
  2.1 ps optimistic;
* design: ``bench/inside``, because the loop check was then listed as a bench
  file, and sign-off's design check takes any ``bind`` in a bench file for
  reaching inside the design.

The fixes: the final stage now repairs hold on the routed layout's extraction
with a margin 2 ps above the flow's 8 ps (451 cells added, 990 nets routed
again, 0 markers), and the loop check runs in the project's own simulations
(``make DERIV=lp lp-loop-check``) rather than as a sign-off bench file. Run
lp-02 is the released layout (DEF md5 1bb35db5): SIGNOFF PASS on 30 checks
with ``--record``.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - lp-01
     - lp-02
   * - setup at SS, func / shift
     - +32.7 ps / not read
     - +32.7 / +861.5 ps
   * - hold at FF / SS
     - +3.4 / +23.3 ps
     - +13.4 / +37.4 ps
   * - placed cells
     - 43,572
     - 44,023
   * - power at TT
     - 110.60 mW
     - 110.61 mW

Classes against the prediction
------------------------------

Setup at SS in sign-off's timer, ps: on the router's wires at the trial's and
the real layout's global route, and on sign-off's own extraction of lp-02.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - Trial global route
     - Global route
     - Final, sign-off's extraction
   * - compress distance to index
     - +25.6
     - +30.4
     - +41.3
   * - other register to register
     - +38.0
     - +31.7
     - +32.7
   * - SRAM input pins
     - +45.2
     - +42.8
     - +108.6
   * - SRAM gate enable
     - +80.0
     - +82.3
     - +125.4
   * - ingress input
     - +36.3
     - +34.8
     - +43.8
   * - egress output
     - +127.2
     - +124.6
     - +164.6

The global route had no overflow (tightest gcell 92%), and SLVT was 8.36% of
cells there. The gate enable class never came near the 18 ps margin.

Timers on the final layout (``make DERIV=lp judge JUDGE_STAGE=final``), setup
at SS, ps:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - Router's reading, its extraction
     - Sign-off's timer, router's extraction
     - Sign-off's timer, sign-off's extraction
   * - other register to register
     - +29.9
     - +31.3
     - +32.7
   * - compress distance to index
     - +34.5
     - +37.7
     - +41.3
   * - ingress input
     - +34.8
     - +41.5
     - +43.8
   * - SRAM input pins
     - +104.4
     - +104.3
     - +108.6
   * - SRAM gate enable
     - +116.1
     - +116.6
     - +125.4
   * - egress output
     - +129.5
     - +160.9
     - +164.6

The reading stays 1.4 to 6.8 ps on the safe side on the register, SRAM and
input classes. The views' minimum-period bound took the measured +4.62 ps.

Tree
----

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Target
     - Trial, routed (router)
     - lp-02
   * - ``clk`` skew at SS / FF
     - at most 35 ps
     - 22.4 / 19.2 ps
     - 24.2 / 22.0 ps (sign-off)
   * - ``clk`` insertion at SS / TT / FF
     - at most 320 ps at SS
     - 334.8 ps at SS
     - 319.9 / 252.2 / 216.8 ps (sign-off)
   * - least SRAM clock lead at FF, at the macro pins
     - at least 40 ps
     - 50.3 ps
     - 47.7 ps (router's extraction, ``make clock-levels``)
   * - clock cells near the sensor
     - none within 15 um
     - -
     - met (sign-off's keep-out item, own final targets)

Every target is met, but insertion only by 0.1 ps: the trial's routed figure
and the derivative's ratio of sign-off to router (0.938) predicted about
314 ps. The tree has 13 levels where the derivative's has 10: the slot is
488 um wide with the ``clk`` pin at the middle of the north edge, and the
builder's top levels cost 175 ps before the fifth level. A lower insertion
would need a shallower top, which was not tried. Release 1.1's tree rows
(``tree-skew-SS`` 36.7 ps, ``tree-skew-FF`` 35.8 ps, ``tree-sram-lead``
55.0 ps against 63 ps) stay open for releases 1.1 to 1.4 as released; in the
same slot, ``lp``'s tree gives 24.2 / 22.0 ps of skew and a least lead of
47.7 ps at FF, against the 40 ps target of this release.

Scan enable slew
----------------

The tree stage repaired slew with the case analysis on ``scan_en`` and
``scan_mode`` lifted (19 violations, 29 cells resized, 36 buffers in 30
nets). On lp-01 the final stage's second pass on the routed layout found
nothing left to repair (0 cells added) and sign-off's slew items passed in
both modes, so the repair at the tree holds after routing. The derivative's
flow could take the same step at its tree, where its gate copies are made, in
place of its repair after routing; release 1.6 was not rebuilt to show it.

Power
-----

By group, from ``make DERIV=lp power-groups`` (sign-off's figures, TT,
workload, estimates):

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Group
     - Release 1.4
     - ``lp``
   * - fixed loads
     - 81.700 mW
     - 81.700 mW
   * - macro leakage
     - 2.191 mW
     - 2.191 mW
   * - macro clock pin energy
     - 51.519 mW
     - 5.335 mW
   * - macro switching
     - 0.034 mW
     - 0.040 mW
   * - clock network
     - 4.811 mW
     - 5.022 mW
   * - registers
     - 7.938 mW
     - 8.135 mW
   * - combinational logic
     - 9.489 mW
     - 8.191 mW
   * - standard cells
     - 22.239 mW
     - 21.348 mW
   * - total (``power_mw``)
     - 157.683 mW
     - 110.614 mW

The total meets the 118.0 mW goal. The standard cells stay below the bound of
22.363 mW (release 1.4's 22.239 mW, plus the 0.527 mW of the 93 SRAM gates,
their delay buffers and the SRAM clock taps and hubs, less release 1.4's
0.403 mW of SRAM clock buffers). Each bank is clocked in about 11.5% of the
cycles (0.35 mW of 3.03 mW), the table in about 7%.

Hold, area, SLVT and IR
-----------------------

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Release 1.4
     - ``lp`` (lp-02)
   * - hold buffers
     - 4,229
     - 1,433 (380 scan link, 67 SRAM input, 986 D pin or gate input)
   * - placed cells, spares included
     - 46,917
     - 44,023
   * - cell area
     - 7,621.3 um2
     - 7,490.0 um2
   * - SLVT share
     - 13.12%
     - 8.27%
   * - spare groups
     - 151 (1,963 cells)
     - 273 (3,549 cells)
   * - static IR, VDD / VSS / VDDS
     - 1.60% / 2.37% / 0.10%
     - 1.43% / 1.31% / 0.10%

The IR figures are estimates on the same power table. VDD's worst drop is at
the SRAM clock tap of the east hub, VSS's at a leaf buffer in the south-west
channel.

Spares
------

``make DERIV=lp spare-distance``: ingress 97.6% within 13.3 um (worst
20.09 um), compress 100% within 11.1 um (worst 13.63 um), other 99.8% within
15.4 um (worst 20.84 um), every group complete. ``make DERIV=lp
spare-detour`` on each class's worst path in sign-off's timer on lp-02's
extraction:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - Worst path slack
     - Farthest group
     - Detour
   * - ingress
     - +43.8 ps
     - 12.6 um
     - 23.5 ps
   * - compress
     - +41.3 ps
     - 8.8 um
     - 16.6 ps
   * - other
     - +32.7 ps
     - 12.6 um
     - 23.6 ps

Each detour fits its path's slack. The same check on the derivative's
released layout (run sq-05) fails on the compress lanes by 0.009 ps (a
19.4 um detour, 36.4 ps, against +36.39 ps), as its record foresaw; release
1.6 is not rebuilt.

Views
-----

``make DERIV=lp views views-check`` passed 18 of 18, ``views-compare`` 7 of
7, and ``views-grade`` passed against release 1.4's views: the outline, pins,
macros and ports are release 1.4's, every arc fits its budget at 888.9 ps,
and the slow model's minimum period is 858.2 ps, 2.0 ps above sign-off's
856.2 ps, within the bound of -2.0 to +6.6 ps (the timers' measured +4.62 ps
and 2 ps). In the slow model 659 arcs move by more than 2 ps. ``views-grade-bad``
failed on a moved pin, an arc over budget, the period 8 ps late and early,
and without the judge's file.

Own checks
----------

``make DERIV=lp lp-own-checks``: 20 of 20, on lp-02.

* scan shift: 18 chains of 36 to 611 flip-flops shift as stitched;
* four-state reset, VDDS drop, final targets, floorplan targets: pass;
* floorplan against release 1.1's grid stage (the floorplan that release 1.4
  keeps): equal, and ``floorplan-compare-bad`` fails on a pin moved by one
  track;
* spare distance, class slack against the trial tree and the detour, each
  with its failing run;
* tree targets (``grade-tree``), with its failing run at insertion 10 ps over;
* power by group, with its failing runs (registers 5 mW up, total over its
  limit, the sum off by 1 mW, no ``clocks.log``);
* the loop and idle clock check on all twelve bench runs on the RTL and on
  lp-02's netlist, and its two failing runs: a write-back held to ten cycles at
  the pins (2,792 late write-backs found; the locked bank model found none)
  and a table clocked in every cycle (13,970 idle edges found; the locked
  bench passes it).

Checks seen to fail
-------------------

Each own check above has its failing run in ``lp-own-checks``. Coverage is
99.25% of lines and 99.05% of branches. Sign-off's mutation run catches 90% of
all mutants (27 of 30) and 90% of control mutants (18 of 20), and leaves five
survivors on ``lp``: the four of release 1.4's kinds
(inverted gate clock, a constant in the ring's read phase, the ring queue's
push, the codebook reference count) and one new, the table's chip enable held
high in its gate's enable, which keeps the function and only adds power. The
locked bench cannot see it; the project's idle clock check does, on RTL
(``make DERIV=lp lp-idle-check-bad``), but sign-off's mutation score does not
count the project's own simulations.

What was not run
----------------

* No device LVS (the kit has no deck); sign-off traced metal to the cells'
  pins.
* The loop and idle clock check is not part of sign-off's bench and so not of
  sign-off's gate-level simulations; it runs in the project's simulations of
  the same bench, with no delays.
* The fault runs of the loop check are on the RTL only.
* SRAM timing and power rest on typical-only views, so every SRAM slack, the
  power and the IR drops are estimates.
* A shallower clock tree top to win back insertion margin was not tried.

Release run (rel-17)
--------------------

A clean clone of dcdd808 beside the locked files, with ``build/`` linked to an
empty folder, ran ``make signoff`` with ``--release`` on every sign-off run,
alone on the machine, from 17:52. dcdd808 holds every script, constraint and
patch of release 1.7, the order of CI's steps included (2fc4344); the commits
after it change records and documents only. At 22:18, when this
record was written, the run had reached the following:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Release
     - DEF md5
     - Sign-off with ``--release``
     - Own checks
     - Views
   * - 1.1
     - c7a37629
     - PASS, 30 checks
     - 5 of 5
     - check 18 of 18, compare 7 of 7
   * - 1.2
     - cb280c86
     - PASS, 32 checks
     - 7 of 7
     - check 18 of 18, compare 7 of 7, diff PASS
   * - 1.3
     - c65e3a0e
     - PASS, 31 checks
     - 8 of 8
     - check 18 of 18, compare 7 of 7, diff PASS
   * - 1.4
     - 5d1291dd
     - PASS, 32 checks
     - 11 of 11
     - check 18 of 18, compare 7 of 7, diff PASS
   * - 1.5 (``1g25``)
     - e998ca30
     - PASS, 31 checks
     - 13 of 13
     - check 18 of 18, compare 7 of 7, against release 1.4 PASS
   * - 1.6 (``sq``)
     - e04e75b7
     - PASS, 31 checks
     - 11 of 11
     - check, compare and against release 1.4 PASS
   * - 1.7 (``lp``)
     - 1bb35db5
     - PASS, 31 checks (the record included)
     - not reached at 22:18
     - not reached at 22:18

Every layout came out byte for byte as released, release 1.7's as in run
lp-02. In ``lp``'s step the copy, its synthesis and the routed netlist's
equivalence (eqcheck: EQUIVALENT, register by register), the placement, the
floorplan against release 1.1's and its failing run, the class judges, the
trial tree (class slack +49.92, +41.74 and +57.95 ps, as in the prediction)
and the spare targets' check passed before the layout.

At 22:18 the run was still in ``lp``'s last steps (the final judge, views,
own checks and views against release 1.4), which were therefore not seen to
end in the clean clone; in the working build they passed on the same layout
(run lp-02). CI was not run again on the final commit here (run ci-18 in the
runs table).
