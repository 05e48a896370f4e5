Runs
====

Each row is one run of the flow or of the sign-off command. Slack is in ps at
the slow corner (setup) and the fast corner (hold), area is the standard-cell
area in um2 without taps and fill. SRAM timing rests on typical-only views, so
every slack here is an estimate until sign-off's own derated figure is given.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - place-01
     - flow at 921fe22, RTL of the working tree before 4435815
     - detailed placement, no repair
     - -53.5
     - -647
     - not run
     - 0
     - not run
     - 39,832
     - 6,481
   * - route-01
     - flow at 3fdbc1e, same netlist as place-01
     - routed, filled, GDS, full sign-off
     - +71
     - 0
     - +10.8
     - 1 gcell edge (derated capacity)
     - 0
     - 54,785
     - 8,018

   * - route-02
     - RTL and flow at 95659e9
     - routed, full sign-off
     - +71.3
     - 0
     - +11.4
     - 1 gcell edge (derated capacity)
     - 0
     - 54,919
     - 8,101
   * - route-03
     - RTL 613800a, flow at 93d60e7
     - routed, full sign-off
     - +81.1
     - 0
     - +11.6
     - 1 gcell edge (derated capacity)
     - 0
     - 54,829
     - 8,218
   * - route-04
     - RTL 613800a, flow at 91dcaec
     - routed, full sign-off, SIGNOFF PASS
     - +92.5
     - 0
     - +11.3
     - 1 gcell edge (derated capacity)
     - 0
     - 55,504
     - 8,244

   * - signoff-01
     - clean clone of c4acc3d, ``make signoff``
     - synthesis to GDS, full sign-off and own checks, SIGNOFF PASS
     - +92.5
     - 0
     - +11.3
     - 1 gcell edge (derated capacity)
     - 0
     - 55,504
     - 8,244

   * - closure-01
     - RTL 613800a, flow at 12a8bff, chains restitched by clock leaf
     - routed, full sign-off, all checks but record pass
     - +87.0
     - 0
     - +11.4
     - 3 gcell edges (derated capacity)
     - 0
     - 47,881
     - 7,660

   * - closure-02
     - RTL 613800a, flow at 2528361, chain polarity kept
     - routed, full sign-off with --record, SIGNOFF PASS
     - +79.1
     - 0
     - +12.1
     - 0 in the final congestion report
     - 0
     - 48,041
     - 7,670

   * - signoff-02
     - clean clone of 853c1cb, ``make signoff``
     - synthesis to GDS, views, full sign-off and own checks, SIGNOFF PASS
     - +79.1
     - 0
     - +12.1
     - 0 in the final congestion report
     - 0
     - 48,041
     - 7,670

   * - tree-02
     - tries on the clock tree from closure-02's placement, working copies
       between b652b35 and c0e9e50; the router's figures
     - routed, no sign-off
     - +20.5 to +39.3
     - 0
     - +5.4 to +6.6
     - 0 to 12 gcell edges
     - 0
     - not read
     - not read

   * - closure-03
     - RTL 613800a, flow at b15bef1, rebuilt clock tree
     - routed, full sign-off with --record, SIGNOFF PASS
     - +88.1
     - 0
     - +11.5
     - 1 gcell edge on M6 (derated capacity)
     - 0
     - 44,810
     - 7,388

   * - closure-04
     - RTL 613800a, flow at dd81eb8, chain 17 led by its falling-edge
       flip-flops
     - routed, full sign-off with --record, SIGNOFF PASS
     - +88.8
     - 0
     - +11.9
     - 2 gcell edges, M3 and M4 (derated capacity)
     - 0
     - 44,952
     - 7,392

   * - signoff-03
     - clean clone of d21868b, ``make signoff``, then ``--release``
     - synthesis to GDS, views, full sign-off and own checks, SIGNOFF PASS
       twice
     - +88.8
     - 0
     - +11.9
     - 2 gcell edges, M3 and M4 (derated capacity)
     - 0
     - 44,952
     - 7,392
   * - signoff-04
     - ``make signoff`` on the working tree of f335986 with the sign-off
       configuration split as in 7c13bb6
     - release 1.1 rebuilt from synthesis to GDS (DEF md5 c7a37629), views,
       full sign-off and own checks, SIGNOFF PASS
     - +88.8
     - 0
     - +11.9
     - 2 gcell edges, M3 and M4 (derated capacity)
     - 0
     - 44,952
     - 7,392
   * - hold-01
     - scripts of c95db2a on the cts and scan_restitch databases of
       signoff-04
     - measurement only: library hold times of the hold paths
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - eco-01
     - ECO stage and configuration of 667a2d6 on the working tree
     - erasure ECO on release 1.1's layout, full sign-off: record failed (no
       row for the new configuration), every other check passed
     - +88.8
     - 0
     - +11.9
     - none rerouted but the five stated nets
     - 0
     - 44,954
     - 7,392
   * - eco-02
     - the same build as eco-01, ``--record``
     - full sign-off of the ECO, SIGNOFF PASS, wrote its rows of
       ``signoff.csv``
     - +88.8
     - 0
     - +11.9
     - as eco-01
     - 0
     - 44,954
     - 7,392
   * - signoff-05
     - clean clone of 3f4238b, ``make signoff``, release 1.1's configuration;
       then ``--release`` from a checkout beside the locked files
     - release 1.1 rebuilt (DEF md5 c7a37629), views, full sign-off and own
       checks, SIGNOFF PASS (29 checks, lock not applicable in the clone);
       ``--release`` SIGNOFF PASS (30 checks)
     - +88.8
     - 0
     - +11.9
     - 2 gcell edges, M3 and M4 (derated capacity)
     - 0
     - 44,952
     - 7,392
   * - signoff-06
     - the same clone and build, release 1.2's configuration; then
       ``--release`` likewise
     - ECO (DEF md5 cb280c86), its views, full sign-off and own checks,
       SIGNOFF PASS (31 checks with frozen, faults and record); ``--release`` SIGNOFF PASS (32 checks)
     - +88.8
     - 0
     - +11.9
     - only the five stated nets rerouted
     - 0
     - 44,954
     - 7,392
   * - spares-01
     - spare stage of c4f63d5 to 7d372ca on the working tree
     - trial runs of the spare stage: routing in place moved 23 held nets or
       left 87 markers; the scratch route left shorts with spare flops and one
       end-of-line marker; channel groups moved 8 um missed the distance
       target; each cause fixed in the plan (release-1.3)
     - +88.8
     - 0
     - +11.9
     - -
     - 0 in the last trial
     - 46,917
     - 7,621
   * - signoff-07
     - working tree of a0000fa (stages of 7d372ca)
     - release 1.3: spare layout (DEF md5 c65e3a0e), views, spare list, full
       sign-off with ``--record``, SIGNOFF PASS (30 checks); own checks 8 of 8
     - +88.8
     - 0
     - +11.9
     - 151 tie nets rerouted alone
     - 0
     - 46,917
     - 7,621
   * - signoff-08
     - clean clone of a0000fa beside the locked files, ``make signoff``;
       then ``--release`` on each configuration
     - releases 1.1, 1.2 and 1.3 rebuilt (DEF md5 c7a37629, cb280c86,
       c65e3a0e), views, full sign-off and own checks of each: SIGNOFF PASS
       30, 32 and 31 checks, own checks 5, 7 and 8 of 8; ``--release``
       SIGNOFF PASS on all three (30, 32 and 31 checks)
     - +88.8
     - 0
     - +11.9
     - 151 tie nets rerouted alone (release 1.3)
     - 0
     - 46,917
     - 7,621
   * - timers-01
     - scripts of bc0fa6a's working tree on release 1.2's ECO DEF (md5
       cb280c86) and the parasitics of sign-off run galax_harq_eco
     - measurement only: the router's timer against sign-off's on the patch
       path and the 20 worst setup paths at SS, func mode
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - arcs-01
     - ``make arc-moves`` on the working tree of 8495964, views of releases
       1.2 and 1.3 as built (DEF md5 cb280c86 and c65e3a0e)
     - measurement only: timing-model arcs that move by more than 2 ps, their
       paths, and the router's timer in its four readings and with SPEF
       variants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - broadcast-01
     - 0ce8ebf's working build, the same layout as signoff-09
     - release 1.4: first full sign-off, without ``--record``: SIGNOFF FAIL
       on the record item alone (no row yet); every other check passed
     - +88.8
     - 0
     - +11.9
     - 8 nets rerouted
     - 0
     - 46,917
     - 7,621
   * - signoff-09
     - 0ce8ebf (``make broadcast`` first run in the working tree, after the
       shared readers rebuilt releases 1.2 and 1.3 byte for byte)
     - release 1.4: metal-only change on the spare layout (DEF md5 5d1291dd),
       views, spare list, full sign-off with ``--record``, SIGNOFF PASS (31
       checks); own checks 10 of 11, the patch paths after 17f8607
     - +88.8
     - 0
     - +11.9
     - 8 nets rerouted, as stated
     - 0
     - 46,917
     - 7,621
   * - signoff-10
     - clean clone of 9280a4b beside the locked files, ``make signoff``;
       then ``--release`` on each configuration
     - releases 1.1 to 1.4 rebuilt (DEF md5 c7a37629, cb280c86, c65e3a0e,
       5d1291dd), views, full sign-off and own checks of each: SIGNOFF PASS
       30, 32, 31 and 32 checks, own checks 5, 7, 8 and 11 of 11;
       ``--release`` SIGNOFF PASS on all four
     - +88.8
     - 0
     - +11.9
     - 8 nets rerouted, as stated (release 1.4)
     - 0
     - 46,917
     - 7,621
   * - grade-trial
     - 696e485 and the working tree's spare plan, ``LAYOUT_DIR=build/1g25/trial``, no spares
     - 1.25 GHz grade: routed, router's checks; judged at placement, global
       route and final
     - +25.1 (sign-off's timer, router's extraction)
     - 0
     - +8.0 (router)
     - 1 track on 1 edge before the last reroute
     - 0
     - -
     - -
   * - grade-01
     - d25d702, ``make GRADE=1g25 final`` (DEF md5 3380f166)
     - 1.25 GHz grade with 297 spare groups: routed; slack-01 (``--only
       slack,electrical``) PASS; spare distance failed its far bound
     - +37.7
     - 0
     - +7.9
     - 0
     - 0
     - -
     - -
   * - grade-02
     - c9a3b9d (DEF md5 9785d1e8)
     - 314 spare groups: routed; one ingress cell 0.05 um past its far bound
     - +30.5 (router)
     - 0
     - +7.9 (router)
     - 0
     - 0
     - -
     - -
   * - signoff-11
     - 68c7ed4, grade-03 layout (349 groups, DEF md5 e998ca30)
     - 1.25 GHz grade: full sign-off with ``--record``: SIGNOFF FAIL on power
       and IR alone (the workload ran at 888.9 ps); 28 checks passed; rows
       not kept
     - +37.7
     - 0
     - +5.8
     - 0
     - 0
     - 44,513
     - 7,584
   * - power-01
     - 402bd68's configuration, grade-03 layout
     - ``--only power,ir`` with the workload at 800 ps: PASS, 173.9 mW,
       worst IR 2.64%
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - signoff-12
     - 402bd68's configuration (workload at 800 ps), grade-03 layout (DEF md5
       e998ca30)
     - 1.25 GHz grade: full sign-off with ``--record``: SIGNOFF PASS, 30
       checks; views, own checks 13 of 13, views check 18 of 18, compare 7 of
       7, views against release 1.4 PASS
     - +37.7
     - 0
     - +5.8
     - 0
     - 0
     - 44,513
     - 7,584
   * - signoff-13
     - clean clone of 714ed71 beside the locked files, ``make signoff`` with
       ``--release`` on every run; the grade's step at 83f58e0 in the same
       clone (``make grade-release``)
     - releases 1.1 to 1.4 rebuilt (DEF md5 c7a37629, cb280c86, c65e3a0e,
       5d1291dd), SIGNOFF PASS 30, 32, 31 and 32, own checks 5, 7, 8 and 11;
       the grade's step first stopped on the base's exported layout folder;
       at 83f58e0 the grade rebuilt (DEF md5 e998ca30), SIGNOFF PASS 31 with
       the record, own checks 13 of 13, views checks passed
     - +37.7
     - 0
     - +5.8
     - 0
     - 0
     - 44,513
     - 7,584
   * - sq-01
     - floorplan_sq.py before 3cc70dc (banks turned), release 1.4's netlist
     - square-slot derivative: floorplan and grid with the banks turned a
       quarter turn; the router found no access point for any of 1,472 bank
       pins; arrangement changed to upright banks in two tiers
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - sq-02
     - 3cc70dc to fd273f3, scratch folders, placement cfdc260b
     - derivative's clock tree trials A to H, routed to the end; register skew
       at SS from 64.0 ps (hand-built trunk) to 25.1 ps (builder's tree),
       least SRAM lead at FF 54.2 ps with taps on the trunk
     - +27.5 (router, H)
     - 0
     - +7.3 (router, H)
     - 0
     - 0
     - -
     - -
   * - sq-03
     - 5bebef3, ``make DERIV=sq final`` (147 spare groups, DEF md5 84985215)
     - derivative's first layout with spares, full sign-off with
       ``--record``: SIGNOFF FAIL on slew alone (3 pins, 418 ps on a scan
       enable); least SRAM lead at FF 36.2 ps
     - +52.6
     - 0
     - +5.9
     - 0
     - 0
     - 42,250
     - 7,305.6
   * - sq-04
     - 9a02938 (SRAM taps, slew at 280 ps), DEF md5 8b8bbe84
     - full sign-off with ``--record``: SIGNOFF FAIL on slew alone (15 pins
       of two scan enable nets, 346.5 ps)
     - +36.4
     - 0
     - +6.3
     - 0
     - 0
     - 42,115
     - 7,305.6
   * - sq-05
     - 9433e26 (final stage repairs slew with the scan enables free), DEF md5
       e04e75b7
     - derivative's released layout: full sign-off with ``--record``:
       SIGNOFF PASS, 30 checks; own checks 11 of 11, views check 18 of 18,
       compare 7 of 7, views against release 1.4 PASS
     - +36.4
     - 0
     - +6.3
     - 0
     - 0
     - 42,117
     - 7,305.7
   * - ci-17
     - clean clone of 35006ba with an empty home folder, ``bash .ci/run``
     - CI: 23 of 23 steps passed in 746 s, the derivative's six steps
       included
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - sq-06
     - clean clone of 5d599ad beside the locked files, ``make signoff`` with
       ``--release`` on every run; the derivative's step at eb2e438 in the
       same clone (``make sq-release``)
     - releases 1.1 to 1.5 rebuilt (DEF md5 c7a37629, cb280c86, c65e3a0e,
       5d1291dd, e998ca30), SIGNOFF PASS 30, 32, 31, 32 and 31, own checks
       5, 7, 8, 11 and 13; the derivative rebuilt (DEF md5 e04e75b7), SIGNOFF
       PASS 31 with the record
     - +36.4
     - 0
     - +6.3
     - 0
     - 0
     - 42,117
     - 7,305.7
   * - lp-trial
     - 4b0c9f4, ``make DERIV=lp lp-tree-trial lp-tree-trial-repair``, then
       the whole flow in ``build/lp/trial2`` with ``CTS_START=place_repair``
       (no spares)
     - low-power version's trial tree with the SRAM gates in place, routed:
       skew 22.4 / 19.2 ps, insertion 334.8 ps at SS, least SRAM lead at FF
       50.3 ps (router's extraction); classes judged in sign-off's timer
     - +30.3
     - 0
     - +5.0
     - 0
     - 0
     - -
     - -
   * - lp-01
     - 45846e1 and the working tree (final stage of the derivative), ``make
       DERIV=lp final``, 246 spare groups planned
     - low-power version's first layout, full sign-off with ``--record``:
       SIGNOFF FAIL on hold at FF (+3.4 ps against 5 ps, at the ingress
       inputs and the east banks' write data) and on the design check (the
       loop check bound as a bench file); power 110.6 mW
     - +32.7
     - 0
     - +3.4
     - 0
     - 0
     - 43,572
     - 7,464.6
   * - lp-02
     - d7cd4ba (final stage repairs hold on the routed extraction), DEF md5
       1bb35db5
     - low-power version's released layout: full sign-off with ``--record``:
       SIGNOFF PASS, 30 checks; power 110.61 mW, ``clk`` insertion 319.9 ps
       at SS, skew 24.2 ps
     - +32.7
     - 0
     - +13.4
     - 0
     - 0
     - 44,023
     - 7,490.0
   * - ci-18
     - clean clone of c01e296 with an empty home folder, ``bash .ci/run``
     - CI: the low-power version's synthesis failed on an empty build (its
       copy was not made first; fixed in 2fc4344), and the run was ended by a
       signal during its last step, the low-power version's early sign-off;
       29 steps took 932 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - rel-17
     - clean clone of dcdd808 beside the locked files, ``make signoff`` with
       ``--release`` on every run
     - releases 1.1 to 1.6 rebuilt byte for byte with SIGNOFF PASS 30, 32,
       31, 32, 31 and 31; the low-power version rebuilt byte for byte (DEF
       md5 1bb35db5) with SIGNOFF PASS 31; its views and own checks had
       not ended at 22:18
     - +32.7
     - 0
     - +13.4
     - 0
     - 0
     - 44,023
     - 7,490.0
   * - rebuild-18
     - 8ef30ce on a machine with no build, four chains side by side
     - every release's layout rebuilt byte for byte (DEF md5 c7a37629,
       cb280c86, c65e3a0e, 5d1291dd, e998ca30, e04e75b7, 1bb35db5) in 52
       minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - size-18
     - e3f6a75, ``signoff run --only lock,size`` on all seven configurations
     - lock and size PASS on each; 34,240 to 34,507 synthesized cells against
       72,000, 48,000 planned
     - -
     - -
     - -
     - -
     - -
     - 34,240 to 34,507
     - -
   * - signoff-18
     - e3f6a75 on rebuild-18's layouts, after synthesis of the copies with
       the table port patch gave the same netlists
     - release 1.4, ``1g25``, ``sq`` and ``lp``: SIGNOFF PASS with
       ``--release`` on 32, 31, 31 and 31 checks, every figure as released;
       own checks and views as in ``make signoff``
     - +88.8, +37.7, +36.4, +32.7
     - 0
     - +11.9, +5.8, +6.3, +13.4
     - 0
     - 0
     - -
     - -
   * - rel-18
     - clean clone of e3f6a75 beside the locked files, ``make signoff`` with
       ``--release`` on every run
     - at 12:08, releases 1.1 to 1.4 and ``1g25`` rebuilt byte for byte
       with SIGNOFF PASS 30, 32, 31, 32 and 31 and own checks 5, 7, 8 and 13
       (the refused allocation check included); ``sq`` and ``lp`` not
       reached
     - -
     - -
     - -
     - -
     - -
     - -
     - -

Records
-------

* `place-01 <place-01.rst>`_
* `route-01 <route-01.rst>`_
* `route-02 <route-02.rst>`_
* `route-03 <route-03.rst>`_
* `route-04 <route-04.rst>`_
* `signoff-01 <signoff-01.rst>`_
* `func-02 <func-02.rst>`_
* `xcheck-01 <xcheck-01.rst>`_
* `closure-01 <closure-01.rst>`_
* `closure-02 <closure-02.rst>`_
* `pictures-01 <pictures-01.rst>`_
* `pictures-02 <pictures-02.rst>`_
* `views-01 <views-01.rst>`_
* `signoff-02 <signoff-02.rst>`_
* `release-1.0 <release-1.0.rst>`_
* `tree-01 <tree-01.rst>`_
* `tree-02 <tree-02.rst>`_
* `closure-03 <closure-03.rst>`_
* `closure-04 <closure-04.rst>`_
* `release-1.1 <release-1.1.rst>`_ (run signoff-03)
* `hold-01 <hold-01.rst>`_
* `release-1.2 <release-1.2.rst>`_ (runs signoff-04, eco-01, eco-02, signoff-05, signoff-06)
* `timers-01 <timers-01.rst>`_
* `release-1.3 <release-1.3.rst>`_ (runs spares-01, signoff-07, signoff-08)
* `release-1.4 <release-1.4.rst>`_ (runs arcs-01, signoff-09, signoff-10)
* `release-1.5 <release-1.5.rst>`_ (runs grade-trial, grade-01, grade-02, signoff-11, power-01, signoff-12, signoff-13)
* `sq-01 <sq-01.rst>`_
* `sq-02 <sq-02.rst>`_
* `release-1.6 <release-1.6.rst>`_ (runs sq-03, sq-04, sq-05, sq-06)
* `release-1.7 <release-1.7.rst>`_ (runs lp-trial, lp-01, lp-02, rel-17)
* `release-1.8 <release-1.8.rst>`_ (runs rebuild-18, size-18, signoff-18, rel-18)
