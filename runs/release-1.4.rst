release-1.4: ring broadcast by metal-only change
================================================

Release 1.4 adds a broadcast to the control ring (interface specification,
section "Control ring"): a frame whose hop count lies in 0x80 to 0xBF is taken
by every node that receives it. The change is made in metal alone on release
1.3's spare layout (commit a0000fa, sign-off run signoff-07, spare DEF md5
c65e3a0e), with one spare gate and no cell added, removed, moved or resized,
fill included. Releases 1.1, 1.2 and 1.3 are built as before.

The plan as stated before the run
---------------------------------

The patch is written at net level on the spare layout's netlist in
``flow/metal/broadcast.json``. In the routed netlist the register ``taken`` is
loaded from an OR5 (``_61084_``) whose output, inverted, is the load term of
its enable mux. The OR5 takes the hold term, the ring reset and three terms
that together say ``ring_in != 0``: ``_37184_`` (bits 7 to 4), ``_23460_``
(bits 3 to 1) and ``_23432_`` (bit 0). The new rule is
``!ring_in[6] && (ring_in[7] || ring_in[5:0] == 0)``, and every term it needs
already exists as a net: ``net14415`` is bit 7 behind its hold buffer,
``_23469_`` is ``ring_in[5:0] == 0`` (the decrement's borrow into bit 6), and
``net5836`` is ``!ring_in[6]`` between the two inverters of the bit's input
buffer. One spare OAI22 makes the complement of the rule, and it replaces the
three count terms at the OR5. No spare flip-flop is used.

``make broadcast-plan`` checks the base (md5 c65e3a0e), finds each leaving
pin's own via and stub by walking the net's wiring from the pin to the first
junction, checks that each net still joins its remaining pins, picks the
nearest pin of each net that gains a spare input, and writes the statement
below (``flow/metal/plan.py``). Its output, shortened:

.. code-block:: text

    Spares used:
      spare_band_r3c09_oai22: Y = !((A1 | A2) & (B1 | B2)) with A1 = ring_in[7],
        A2 = (ring_in[5:0] == 0), B1 = !ring_in[6] and B2 left tied low

    _23432_               loses _61084_/D; wiring kept 41 shapes, removed M1 ( 195291 244161 ) VIA12
    _23460_               loses _61084_/C; wiring kept 10 shapes, removed M1 ( 195237 244269 ) VIA12
    _37184_               loses _61084_/B; wiring kept 13 shapes, removed
                            M2 ( 195183 244305 ) ( 195345 * ), M2 ( 195345 244305 ) VIA23,
                            M1 ( 195183 244305 ) VIA12
    _23469_               gains spare_band_r3c09_oai22/A2; kept 11 shapes, added a link
                            to _50059_/Y (10.976 um) on M2 and M3 with V1 and V2
    net14415              gains spare_band_r3c09_oai22/A1; kept 3 shapes, added a link
                            to _61047_/D (9.588 um)
    net5836               gains spare_band_r3c09_oai22/B1; kept 11 shapes, added a link
                            to rebuffer5837/A (8.114 um)
    spare_band_r3c09_low  loses spare_band_r3c09_oai22/A1, A2 and B1; kept 73 shapes,
                            removed 3 VIA12, 3 M2 stubs and 1 VIA23
    eco_broadcast_skip    new: spare_band_r3c09_oai22/Y, _61084_/B, C and D, all wiring new

    Expected nets_rerouted: 8
    Masks that change: M1, M2, M3, V1, V2; M4 to M9 and V3 to V8 unchanged

Predicted sign-off figures: cells_added, cells_removed, cells_resized and
cells_moved all 0, nets_rerouted 8, no change on M4 to M9 or V3 to V8. Setup
and hold of ``clk`` in both modes within 1 ps of release 1.3, and the clock
arrival of ``clk`` and ``clk_ring`` at SS, TT and FF equal to signoff-07's,
since no wire of a clock net and no cell moves. The spare OAI22's group,
``band_r3c09``, is no longer complete and leaves the distance count.

The plan above was written by the plan script at the same working state as a
first trial of the two stages in the working tree, which routed the links and
passed the stage's own comparison with exactly these nets and shapes; no
sign-off run had been made.

Shared readers first
--------------------

Before the metal-only stage was written, the DEF section readers of the spare
scripts were put in one module (``flow/spares/def_file.py``), which
``plan.py``, ``distance.py``, ``held_def.py``, ``routing_diff.py`` and the new
stage's scripts use, and the net snapshot and the antenna and marker steps of
the ECO and spare stages went into ``flow/stages/eco_steps.tcl``, which only
those stages source (``common.tcl`` is unchanged). The shared reader also stops
on an unparsed line inside a statement, a repeated name and a section count
that does not match its header, where the old readers of ``plan.py`` skipped
lines they did not know. The ECO and spare stages then ran again, because their
inputs' content changed, first in a separate build (``eco_erasure`` 24 s,
``spares-plan`` 505 s, ``spares`` 59 s) and then in the working build:

.. list-table::
   :header-rows: 1

   * - Output
     - Before
     - After
   * - release 1.2's ECO DEF
     - cb280c86
     - cb280c86
   * - release 1.3's spare plan (``spares_plan.tcl``, ``.json``, ``.txt``)
     - 70b8ba05, 1b08ccfa, aa64235c
     - the same
   * - release 1.3's spare DEF
     - c65e3a0e
     - c65e3a0e
   * - release 1.3's distance report
     - band 99.9%, worst 26.9 um
     - the same, file for file

The spare stages' logs differ only in the antenna line, which now says that
the kit has no antenna rules, so the check only guards against a wrong LEF.

Result
------

``make broadcast`` on the working tree of 0ce8ebf: the plan as stated above,
then the scratch route and the stage (DEF md5 5d1291dd). The scratch route
routed the three links and the new net on M2 and M3; its check reported 848
markers. The six more than release 1.3's 842 between held wires are a short
and a minimum-area marker at each link's end, where the link meets its own
net's held via on the target pin. In the scratch copy the two are different
nets, and in the merged layout they are one. The stage's check of the whole merged layout
and its comparison with the spare DEF::

    broadcast: no routing marker in the whole layout; antenna is not checked, since the kit has no antenna rules
    routing diff: COMPONENTS 264049, none added, removed, moved or resized
    routing diff: SPECIALNETS unchanged
    routing diff: NETS 48831 in the base, 48832 after, 8 stated
    routing diff: _23432_: 41 shapes kept, 0 added on -, 1 removed as stated; pins as stated
    routing diff: _23460_: 10 shapes kept, 0 added on -, 1 removed as stated; pins as stated
    routing diff: _23469_: 11 shapes kept, 11 added on M1 M2 M3 V1 V2, 0 removed as stated; pins as stated
    routing diff: _37184_: 13 shapes kept, 0 added on -, 3 removed as stated; pins as stated
    routing diff: eco_broadcast_skip: 0 shapes kept, 16 added on M1 M2 M3 V1 V2, 0 removed as stated; pins as stated
    routing diff: net14415: 3 shapes kept, 7 added on M1 M2 M3 V1 V2, 0 removed as stated; pins as stated
    routing diff: net5836: 11 shapes kept, 7 added on M1 M2 M3 V1 V2, 0 removed as stated; pins as stated
    routing diff: spare_band_r3c09_low: 73 shapes kept, 0 added on -, 7 removed as stated; pins as stated
    routing diff: PASS every other net of the base keeps its pins and wiring

The stage and the plan stop unless the base is release 1.3's spare DEF. Both
were seen to stop on a copy with one byte of the die area changed::

    metal plan: FAIL .../spares.def has md5 6efdb5d3..., not the base's c65e3a0e...
    Error: broadcast_route.tcl, 18 broadcast_route: spares.def has md5 6efdb5d3..., not release 1.3's c65e3a0e...

Shapes added and removed by layer, counted from the two DEFs with
``flow/metal/wiring.py`` (a VIA12 also draws its M1 and M2 landings, a VIA23
its M2 and M3 landings):

.. list-table::
   :header-rows: 1

   * - Layer
     - Wires added
     - Wires removed
     - Vias added
     - Vias removed
   * - M2
     - 13
     - 4
     - -
     - -
   * - M3
     - 6
     - 0
     - -
     - -
   * - V1 (VIA12)
     - -
     - -
     - 10
     - 6
   * - V2 (VIA23)
     - -
     - -
     - 12
     - 2

No wire or via changed on M4 to M9 or V3 to V8, which sign-off's frozen
layers item confirms.

.. image:: signoff-09-broadcast-patch.png

*Run signoff-09, release 1.4's layout (DEF md5 5d1291dd), drawn by* ``make
broadcast-picture``. *The spare OAI22 in use (red, group* ``band_r3c09``\ *) and
the eight nets whose pins changed, over release 1.3's placement. The three
links run north from the OR5 and its neighbours to the spare, 8 to 11 um, and*
``net5836`` *keeps its M4 run east to its driver.*

Sign-off
--------

Run signoff-09, ``signoff run signoff/galax_harq_broadcast.toml --record`` on
the working build at 0ce8ebf: ``SIGNOFF PASS galax_harq_broadcast: 31 passed;
not applicable: antenna, levels, record``. A run before it (broadcast-01),
without ``--record``, failed only the record item, which had no row yet. Both planted
faults were caught by the bench::

    take_on_bit_seven: caught by bench:run/test=ring: ... STATUS0 40 has OVERFLOW or FRAME_ERROR set
    take_at_zero: caught by bench:run/test=sensor,broadcast: ... THRESHOLD[1] after a write at count 80 expected d seen b

``equiv`` proved the routed netlist equal to the resynthesized release 1.4
copy (34,340 standard cells, the same with 4 and 8 synthesis threads) and
``rtl`` to its RTL, both with scan held off. Coverage 99.25% of lines and
99.05% of branches; mutants 93.3% and 90.0% with the four survivors of release
1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Predicted
     - signoff-07 (1.3)
     - signoff-09 (1.4)
   * - cells_added, removed, resized, moved
     - 0, 0, 0, 0
     - 1,963, 0, 0, 0
     - 0, 0, 0, 0
   * - nets_rerouted
     - 8
     - 151
     - 8
   * - frozen layers M4 to M9, V3 to V8; base layers; placement; clock tree
     - 0 changes
     - 0 changes (layers)
     - 0 changes each
   * - setup at SS, func / shift (ps)
     - within 1 ps of 1.3
     - +88.8 / +836.4
     - +88.8 / +836.4
   * - hold at FF / SS, both modes (ps)
     - within 1 ps of 1.3
     - +11.9 / +31.9
     - +11.9 / +31.9
   * - ``clk`` arrival at SS / TT / FF (ps)
     - equal to 1.3
     - 284.6 / 217.6 / 182.4
     - 284.6 / 217.6 / 182.4
   * - ``clk_ring`` arrival at SS / TT / FF (ps)
     - equal to 1.3
     - 111.0 / 86.2 / 73.0
     - 111.0 / 86.2 / 73.0
   * - skew (ps)
     - equal to 1.3
     - 36.7
     - 36.7
   * - leakage at TT, total power (mW, estimates)
     - -
     - 2.3175, 157.683
     - 2.3176, 157.683
   * - static IR, worst rail / VDDS
     - -
     - 2.37% / 0.10%
     - 2.37% / 0.103% (estimates)
   * - router check of the whole layout; sign-off routing and DRC
     - 0 markers
     - 0
     - 0 markers; 0 shorts, 0 opens, 0 rule violations; DRC 0

``make clock-arrival-compare`` compared every ``clk`` and ``clk_ring`` arrival
figure in both modes at SS, TT and FF, the latency and the skew with
signoff-07's recorded figures (``runs/signoff-07-clock-arrival.json``): every
difference is 0.0000 ps. It failed, as it must, against a copy with ``clk``'s
TT arrival moved by 1 ps.

Patch paths
~~~~~~~~~~~

``make broadcast-paths`` times the worst path through each used pin of the
spare, setup at SS and hold at FF in func mode. Sign-off's timer reads the
run's netlist and parasitics; the router's timer reads the stage's own
extraction, in the four readings of run timers-01. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Through
     - Sign-off, SS setup
     - Router with its aim, SS setup
     - Sign-off, FF hold
     - Router with its aim, FF hold
   * - ``Y`` (worst)
     - +1,589.1 (``ring_in[1]``)
     - +1,376.0
     - +73.6 (``ring_in[6]``)
     - +24.5
   * - ``A1`` (``ring_in[7]``)
     - +1,743.1
     - +1,617.3
     - +120.4
     - +74.6
   * - ``A2`` (``ring_in[5:0] == 0``)
     - +1,589.1
     - +1,376.0
     - +120.5
     - +54.0
   * - ``B1`` (``!ring_in[6]``)
     - +1,862.3
     - +1,733.7
     - +73.6
     - +24.5

Every path ends at ``taken``'s D pin. Sign-off's reading gates the change. The
router's timer reads less slack because of its sign-off aim, chiefly its
crosstalk estimate (without it: +1,537.4 ps setup, +68.2 ps hold), as run
timers-01 found.

DRC windows
~~~~~~~~~~~

Sign-off's deck ran on 255 of the die's 1,274 windows of about 10 um. ``make
broadcast-windows`` takes every changed shape's points from the two DEFs and
finds them in two windows of the die's 10 um grid, (190, 240) to (200, 250) um
and (190, 250) to (200, 260) um. All 74 points lie inside windows that
signoff-09's sample held (its ``window70`` and ``window181``). The router's
check of the whole layout found no marker, and sign-off's routing item found no
short, open or rule violation on any net. Antenna is not applicable: the kit
has no antenna rules, and sign-off reports its antenna item as not applicable.
The windows script fails when the run has no window files.

Own checks
~~~~~~~~~~

``make broadcast-own-checks`` on signoff-09 passed 10 of its 11 checks. The
patch path report failed on a message filter that the stand-alone timer does
not have; with the filter dropped (17f8607) it passed when run on its own. The
checks: scan shift (18 chains, spare flops on none) and its
failing run, the four-state reset check (24 runs), VDDS (0 instances but the
sensor, drop 0.103%), final targets (SLVT 13.12%, cells 15.02 um off the
sensor), the spare distance check and its failing run without chan3, the
clock tree comparison with release 1.3 (equal at slow and fast), the clock
arrival comparison and its failing run, and the patch paths.

Spare distance after the change counts only complete groups: 150 of 151, since
``band_r3c09`` has its OAI22 in use. The band keeps 99.8% of its 40,521 logic
cells within 25 um (86 farther, worst 32.0 um at ``output7796``, nearest
complete group ``band_r3c08``), against 99.9% and 26.9 um before; the
channels and the sensor surround are unchanged (100%, worst 24.6 um). The
spare list of the views names the spare in use and its nets::

    spare_band_r3c09_oai22  OAI22x1_ASAP7_75t_L  LVT  ...  band_r3c09  band  -  -  -  _23469_ eco_broadcast_skip net14415 net5836

Shared stage steps after the run
--------------------------------

After signoff-09, commit 9280a4b moved the scratch route, the supply
connection and the save-and-extract steps that the spare and broadcast stages
repeated into ``flow/stages/eco_steps.tcl``, had the broadcast stage use the
shared antenna and marker step, and wrote the make rules of the two patched
copies once, as a template in ``eco/eco.mk``. The ECO, spare and broadcast
stages ran again in the working build because their inputs' content changed,
and every output came out the same: ECO DEF cb280c86, spare DEF c65e3a0e,
broadcast DEF 5d1291dd, and the spare and broadcast netlists and SPEF files,
file for file. The spare plan did not run again, since none of its inputs
changed. The only difference is the broadcast stage's log, which now runs the
antenna check too and says that the kit has no antenna rules.

Views
-----

``make views views-check spare-list`` with ``VIEW_STAGE=broadcast`` wrote
release 1.4's views into ``build/broadcast/views``: 18 of 18 load checks
passed, and ``make views-compare`` held the timing views to signoff-09, 7 of 7.
``make views-diff`` against release 1.3's views: ports, LEF pins and
obstructions, the outline, the Liberty pins and arcs, the constraint files and
the cell lists of both netlists are the same (46,935 and 264,049 instances,
none added, removed or resized). What differs:

.. list-table::
   :header-rows: 1

   * - View
     - Difference
     - Reason
   * - parasitics
     - ``eco_broadcast_skip`` added; 34 nets change their capacitance, by at
       most 1.08 fF (``_23469_``, ``net14415`` and ``net5836``, the nets that
       gain a link) and the rest by under 0.07 fF
     - the links and the new net, and their coupling to the wires beside them
   * - timing models
     - 26 arcs of 524 in the slow model (25 typical, 23 fast) take other
       values; the largest are the ``clk_ring`` setup arcs of ``ring_in[0]``
       to ``ring_in[3]``, each about 101 to 106 ps larger at SS (69 ps
       typical, 49 ps fast), and ``ring_in[4]``'s, 55 ps larger
     - the take decision's paths from the count bits now pass the
       decrement's zero detect, a link and the spare before the OR5; sign-off
       reads the worst of them at +1,589.1 ps of setup slack against the
       1.8 ns input budget
   * - GDS
     - another md5 (cc82ad8e against 9c6fef3e)
     - the changed metal on M1 to M3

``min_period`` of ``clk`` and every other clock is unchanged. The integration
guide gives the host's broadcast and pacing rule and the new ``ring_in``
figures for the ring links.

Timing model moves between releases 1.2 and 1.3
-----------------------------------------------

Release 1.3 is release 1.2's routed layout (DEF md5 cb280c86) with 1,963
spare cells and 151 tie nets on M2 and M3 added (DEF md5 c65e3a0e). No cell,
net or wire of release 1.2 changed, and sign-off's timing of the two layouts is
the same. The hand-off timing models still move, because the router's timer
writes them with its sign-off aim on, and the aim includes a crosstalk
estimate. This section measures which arcs move, the paths behind them and the
cause. Nothing under ``build/layout``, ``build/eco`` or ``build/spares`` was
rebuilt or written.

``make arc-moves`` (``flow/checks/timers.mk``, run arcs-01) ran on the working tree on top
of 8495964, with four threads, in about 6 minutes. It compares the two sets of
views table by table, on the union of their breakpoints, and lists every table
that moves by more than 2 ps. It then times each release again in the router's
timer, one corner a session, as ``flow/views.tcl`` does. The sessions
``base`` and ``new`` extract the wires in the session and write the timing
model in the four readings of run timers-01 (the aim, the aim without its
crosstalk estimate, without its share factor, and no aim). Their extraction is
byte for byte the view's SPEF and their model in the aim is the released model
at every corner (largest difference 0.000 ps), so the other readings differ
from the views by the reading alone. The later sessions read SPEF files with
the aim on, and are compared with a session that reads release 1.2's view SPEF
the same way. The outputs are in ``build/checks/arc-moves``
(``arcs.tsv``, ``stages.txt``, ``nets.tsv``, ``moves.txt``).

Arcs that move
~~~~~~~~~~~~~~

Of 1,858 tables in each model, 38 move by more than 2 ps, 18 in the slow
model, 11 in the typical and 9 in the fast. All are late ``rising_edge`` arcs
from a clock to an output, and every one is faster in release 1.3. No early
arc, setup, hold, pulse width or clock tree table and no ``minimum_period``
moves by more than 2 ps. Each table moves by nearly the same amount at every
breakpoint (the spread is at most 0.28 ps), as a path delay does. Only the slow
``out_id[0]`` table has other breakpoints, and it moves by the same 3.01 ps on
the breakpoints that both releases share, so new breakpoints are not the
cause.

Largest move in ps, release 1.3 less release 1.2, as rise / fall (run
``make arc-moves``):

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Output (related pin)
     - Slow
     - Typical
     - Fast
     - Stage that moves, and the net it drives
   * - ``out_llr[39]`` (``clk``)
     - -12.61 / -10.14
     - -8.33 / -8.25
     - -6.24 / -5.83
     - ``rebuffer3768/Y``, ``net5526``
   * - ``out_llr[10]`` (``clk``)
     - -7.79 / -10.14
     - -4.75 / -6.52
     - -3.70 / -4.07
     - ``rebuffer5119/Y``, ``net5119``
   * - ``out_llr[40]`` (``clk``)
     - -8.93 / -7.00
     - -5.77 / -6.00
     - -4.25 / -3.92
     - ``_37739_/Y``, ``net3770``
   * - ``out_llr[41]`` (``clk``)
     - -6.82 / -5.49
     - -4.51 / -3.98
     - -3.39 / -3.18
     - ``_37740_/Y``, ``net3771``
   * - ``out_llr[60]`` (``clk``)
     - -3.87 / -4.95
     - -2.76 / -2.42
     - -2.16 / under 2
     - ``rebuffer5182/Y``, ``net5182``
   * - ``out_eop`` (``clk``)
     - -3.14 / under 2
     - -2.13 / under 2
     - under 2
     - ``_37810_/Y`` and ``rebuffer3375/Y``, ``net3375`` and ``net7666``
   * - ``out_id[0]`` (``clk``)
     - -3.01 / under 2
     - under 2
     - under 2
     - ``rebuffer3376/Y``, ``net3376``
   * - ``out_llr[69]`` (``clk``)
     - -2.96 / -2.30
     - under 2
     - under 2
     - ``rebuffer5193/Y``, ``net5193``
   * - ``out_sop`` (``clk``)
     - -2.82 / under 2
     - under 2
     - under 2
     - ``_37809_/Y``, ``net3389``
   * - ``ring_out_valid`` (``clk_ring``)
     - under 2 / -2.40
     - under 2
     - under 2
     - ``u_rst_ring.u_sync.q$_DFF_P_/QN``, ``_10063_``
   * - ``out_llr[9]`` (``clk``)
     - under 2 / -2.21
     - under 2
     - under 2
     - ``rebuffer5118/Y``, ``net5118``
   * - ``out_llr[68]`` (``clk``)
     - under 2 / -2.17
     - under 2
     - under 2
     - ``rebuffer6179/Y``, ``net6179``

Paths and nets
~~~~~~~~~~~~~~

The path behind each arc is the worst late path to the output in the same
session, and it passes the same pins in both releases. Its clock part moves
by less than 0.5 ps. On each path one driver, and on ``out_eop`` two, lose
nearly all of the move. On ``out_llr[39]`` it is the inverter ahead of the
output buffer (``rebuffer3768/Y``), which drives ``net5526``, a 79 um M4 wire.
At the slow corner, from the path reports in ``build/checks/arc-moves/runs/*/slow/paths.rpt``::

    aim, 1.2:          8.625   54.286   70.171  391.279 ^ rebuffer3768/Y (INVx2_ASAP7_75t_SL)
    aim, 1.3:          8.631   54.317   56.762  377.871 ^ rebuffer3768/Y (INVx2_ASAP7_75t_SL)
    no crosstalk, 1.2: 8.625   54.286   30.067  345.899 ^ rebuffer3768/Y (INVx2_ASAP7_75t_SL)
    no crosstalk, 1.3: 8.631   54.317   30.080  345.912 ^ rebuffer3768/Y (INVx2_ASAP7_75t_SL)

The estimate adds 40.1 ps to that arc in release 1.2 and 26.7 ps in release
1.3. The other moving stages behave alike, with the estimate's share falling
by 1.4 to 10.8 ps.

The 75 nets on the 12 paths are routed exactly alike in both DEF files. In the
views' slow SPEF, 11 of them gain capacitance in release 1.3, none by more than
0.012 fF (``net7666``, 7.306 to 7.318 fF), and none has a coupling to a tie
net. The gain sits on the few nodes of each net where a tie wire passes under
it. Of the 17 nets on stages that move, 12 pass within 1 um of a tie wire in the
plane, 17 tie nets in all (``spare_band_r0c20`` to ``r0c23``, ``r1c20`` to
``r1c23``, ``r2c20`` to ``r2c23``, ``r3c16``, ``r3c17``, ``r3c21`` to
``r3c23``, each ``_low``). ``net5526`` crosses the M3 wires of
``spare_band_r1c20_low`` to ``r1c22_low``, passes 0.59 um from those of
``r1c23_low`` and has spare cells under it. The two nets of
``ring_out_valid`` are 3.2 and 3.6 um from the nearest tie wire. Every
net with its capacitance in both files, its nearest tie net and spare cell and
the tie nets within 1 um is listed in ``nets.tsv``.

Cause
~~~~~

The moves come from the router's crosstalk estimate, and they appear exactly
when the tie nets near the moving stages carry parasitics in the timer. Each
session below changes one thing in release 1.3's timing and is compared with
release 1.2 (slow corner, ps, run ``make arc-moves``):

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Session (aim on unless named)
     - ``out_llr[39]`` rise
     - ``ring_out_valid`` fall
     - Slow tables over 2 ps
   * - Views, as released
     - -12.61
     - -2.40
     - 18
   * - Without the crosstalk estimate
     - +0.03
     - +0.01
     - 0
   * - No aim
     - +0.03
     - +0.01
     - 0
   * - Release 1.3's SPEF without the tie nets and every coupling to them
     - +0.05
     - +0.01
     - 0
   * - Release 1.3's SPEF without only the couplings to tie nets
     - -12.61
     - -2.40
     - 18
   * - Release 1.3's SPEF with only the 17 tie nets within 1 um
     - -12.61
     - +0.01
     - 17
   * - Release 1.3's SPEF without those 17 tie nets
     - +0.05
     - -2.40
     - 1
   * - Release 1.3's SPEF, tie wires taken out of the layout
     - -12.61
     - -2.40
     - 18

Without the crosstalk estimate, no table of any model moves by more than
0.12 ps, and release 1.3 is then the slower by up to 0.03 ps on the listed
tables, as its extra capacitance would make it. The couplings that the SPEF
lists from other nets to the tie nets (324) do not matter, and neither do the
tie wires in the layout. What matters is that the tie nets near the moving
stages have parasitics in the timer. The typical and fast models follow the
same pattern, and all 11 typical and 9 fast tables move in full with the 17
near tie nets alone.

``ring_out_valid`` moves with the far tie nets. In one-off sessions at the slow
corner, which ran the target's script on SPEF copies by hand, keeping the
parasitics of one tie net at a time in bisection, ``spare_band_r3c12_low``
alone gave the whole 2.40 ps. Its wires lie 6.9 um from ``_10063_``. In two
more one-off sessions with a script of their own, ``net5526``'s own parasitics
were swapped between the two SPEF files, and ``rebuffer3768/Y`` kept each
layout's own delay (56.73 and 70.21 ps), so the path net's own
0.006 fF plays no part.

Before you re-time a metal-only release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only release can move the hand-off models even where no wire of
yours changed, because the router's timer writes them with its crosstalk
estimate. You must re-time every path that touches the block's ports with the
new timing models (output arrivals as well as input checks), and not only the
paths near the changed cells. Here the moves were all faster, by up to
12.6 ps on late clock to output arcs, but a later change can move them either
way.

Checks of the measurement seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target and its script were seen to fail on each of these inputs (outputs
in ``build/checks/arc-moves/bad``):

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - release 1.3's DEF md5 given as all zeros
     - ``FAIL build/layout/spares.def is not release 1.3's layout``
   * - release 1.2's views folder missing
     - ``FAIL no build/eco/no_such_views/work/galax_harq_func.sdc``
   * - release 1.1's layout timed against release 1.2's views
     - ``FAIL the base extraction at the slow corner differs from build/eco/views``
   * - one table value of release 1.2's slow model 10 ps higher
     - ``FAIL the base session at the slow corner does not reproduce the released model (10.000 ps)``
   * - one table left out of a model
     - ``FAIL ... have other tables, e.g. [('out_llr[39]', 'clk', 'rising_edge', 'early', 'rise_transition')]``
   * - a path report cut short
     - ``FAIL ... paths.rpt stops before its end line``
   * - a line added to a path report
     - ``FAIL ... line 343: unparsed line: 12.000   extra term``
   * - a net to drop that the SPEF lacks
     - ``FAIL ... has no section for 1 nets to drop, e.g. ['no_such_net']``

Not run or weak in the measurement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* How the estimate finds its neighbours was not traced. Taking the tie wires
  out of the layout changed nothing, so it does not read them there. It may
  go by the tie cells' places, which were kept.
* The split into near and far tie nets rests on a reach of 1 um in the plane
  (``ARC_REACH``). It places 17 of the 18 slow tables with the near nets. The
  one-off bisection for ``ring_out_valid`` was not made part of the target.
* Sessions that read a SPEF file give tables up to 0.27 ps off those of an
  extraction in the session (one-off, slow corner). The SPEF comparisons are
  therefore made against release 1.2 read the same way, and that session
  gives the views' moves to 0.01 ps.
* Only the worst late path to each output was reported. The model's arcs are
  not checked path by path against these reports.
* The script knows the paths of clock to output, setup and hold arcs only. A
  ``minimum_period`` or clock tree table that moves by more than 2 ps stops it
  (seen on release 1.1's views against release 1.3's).
* Sign-off's timer was not run here. That sign-off's timing did not move is
  taken from the release 1.3 record.

Release run
-----------

Run signoff-10: a clean clone of 9280a4b beside the locked files, ``build/``
linked to an empty folder, ``make signoff`` (148 minutes on 15 cores). It
rebuilt releases 1.1 to 1.4 from the RTL, byte for byte the layouts named
above:

.. code-block:: text

    final.def        c7a37629   (release 1.1)
    eco_erasure.def  cb280c86   (release 1.2)
    spares.def       c65e3a0e   (release 1.3)
    broadcast.def    5d1291dd   (release 1.4), broadcast synthesis netlist 0decdb3e as in the working build
    SIGNOFF PASS galax_harq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS galax_harq_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS galax_harq_spares: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS galax_harq_broadcast: 32 passed; not applicable: antenna, levels
    own checks: 5, 7, 8 and 11 passed, 0 failed
    views check: 18 passed, 0 failed (each release); views compare: 7 passed, 0 failed (each release)
    views diff: PASS (1.2 against 1.1, 1.3 against 1.2, 1.4 against 1.3)

Release 1.4's sign-off compared its figures with signoff-09's record rows
(32 checks, the record item among them), and its own checks, the patch path
report included, passed 11 of 11 in one run, with the same patch slacks, the
same clock arrival figures and the same DRC window list as signoff-09.

``signoff run CONFIG --release`` on the same build, each with its own
``--out``::

    SIGNOFF PASS galax_harq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS galax_harq_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS galax_harq_spares: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS galax_harq_broadcast: 32 passed; not applicable: antenna, levels

A first ``--release`` run of the broadcast configuration, started while
``make signoff`` ran its own sign-off of the same configuration, was killed
by the kernel for want of memory (two runs at the LVS step); it was run again
alone once ``make signoff`` had ended.

CI (``bash .ci/run`` from a clean clone of 9280a4b with an empty home folder)
passed 12 of 12 steps, among them the broadcast copy's model tests and bench.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - the plan and the route stage's base check
     - release 1.3's spare DEF with one byte of the die area changed
     - both stopped on the md5 (above)
   * - the plan's spare rule
     - a patch that lists the group's spare flip-flop
     - ``FAIL spare_band_r3c09_flop is a spare flip-flop, which this change may not use``
   * - the stage's comparison (``routing_diff.py --plan``)
     - the plan with one of ``_37184_``'s three stub shapes left out
     - ``FAIL _37184_ lost 3 shapes where the plan states 2``
   * - the same
     - the plan without ``net5836``
     - ``FAIL 1 nets outside the plan changed or were lost, such as ['net5836']``
   * - the same
     - M3 not allowed for added wiring
     - ``FAIL _23469_ gained wiring on ['M3', 'V2']``
   * - the clock arrival comparison
     - signoff-07's figures with ``clk``'s TT arrival moved by 1 ps
     - ``FAIL 1 figures differ from signoff-07``
   * - the spare distance check
     - release 1.4's DEF without chan3's groups
     - ``FAIL chan3: 5.2% of 743 logic cells within 25 um, worst 71.52 um``
   * - the scan shift check
     - a spare flip-flop renamed as a flop of the design
     - ``FAIL 1 scan flip-flops are on no listed chain``
   * - the DRC window list
     - a run folder without window files
     - ``FAIL no window GDS in .../drc``
   * - the patch path report
     - a spare name that is not in the netlist
     - ``broadcast paths: no cell spare_band_r3c09_none``
   * - the bench
     - the planted faults: the release 1.3 take rule, and bit 7 alone
     - both caught (signoff-09)
   * - the reference model's broadcast tests
     - the release 1.3 rule and bit 7 alone as the take rule, and pacing
       from the last reply
     - each fails on its known checks

Not run, or weak
----------------

* The patch uses one spare gate where two to four were expected, because the
  three terms the new rule needs already exist as nets; the OR5's three
  count inputs all move to the new net.
* Each link ends on the nearest pin of its net, not on the nearest point of
  its wire, so a link is 8 to 11 um long where a wire of the same net may pass
  closer.
* The scratch route reports markers between held wires and at each link's
  end (848); only the check of the whole merged layout judges the real
  geometry.
* The plan's check that a net stays joined after its stub goes was not seen
  to fail on a bad input.
* The bench's broadcast test shares a run with the sensor test, since sign-off
  takes at most twelve runs. None of the mutants drawn landed on the new take
  condition, and four of the broadcast test's own checks were never seen to
  fail: a broadcast write that lands after an earlier one was dropped, the
  ``COLLECT`` reply at a count that is passed on (a guard of the bench's own
  monitor), and the two self-checks of the ring reset stimulus.
* The model's time is one step a frame, and it models no ring reset; the
  multi-node behaviour (the last node's reply, the pacing) is checked in the
  model alone, since the bench has one slice.
* The ``ring_in`` setup arcs of the hand-off models grow by up to 106 ps; the
  ring links must be timed again with the new models.
* 86 band cells now lie more than 25 um from a complete group (worst 32.0 um).
* The sign-off DRC deck sampled 255 of 1,274 windows; every changed shape was
  in the sample, which need not hold for another seed.
* Antenna is not applicable on this kit.
* Release 1.0 (853c1cb) was not rebuilt.
