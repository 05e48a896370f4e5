release-1.2: uncorrectable words as erasures, by functional ECO
===============================================================

Release 1.2 takes a stored word with an uncorrectable syndrome as an erasure
(interface specification, section "Erasure of uncorrectable words"). The
word's old LLRs are taken as zero, so the decoder gets the new transmission
alone for those 16 LLRs, and ``ECC_UNCORRECTABLE`` is still set. It is a
functional ECO on release 1.1's routed layout: commit d21868b, sign-off run
signoff-03, final DEF md5 c7a37629. The RTL, testbench, model and case
changes are patches in ``eco/``, which ``make eco-copy`` applies to a copy of
the sources under ``build/eco/src`` with its own design description. The
``rtl/``, ``tb/``, ``tests/cases/``, the model, ``design.json`` and every
layout stage up to ``final`` are those of release 1.1, so make still rebuilds
release 1.1's database and its configuration still signs it off.

The ECO's configuration, ``signoff/galax_harq_eco.toml``, keeps release 1.1's
locked limits and adds a ``[frozen]`` table against release 1.1's final DEF
(ports, pins, pin order, outline, placement, clock tree), its own slack goals
and two planted faults.

The patch as stated before the run
----------------------------------

The RTL change makes the decompressor's word-read select
``stage4_read && !ecc_uncorrectable``. In release 1.1's routed netlist the
stage-4 select is the flop ``u_issue.stage_read[4]$_DFF_P_``, whose inverted
output (net ``_01086_``) feeds one buffer, ``rebuffer10650`` (BUFx6f), the root
of a tree that reaches 69 functional loads and one scan input,
``u_issue.stage_valid[6]$_DFF_P_/SI``, two buffers down on net ``net10472``.
The flag is ``u_secded_dec.uncorrectable$_DFF_P_``, whose inverted output (net
``_10237_``) feeds the ``ERROR[9]`` logic and a scan input. The scan flops have
no true output, so the new select at the root is
``NAND2(INV(stage_read QN), uncorrectable QN)``, the inverted select with the
erase folded in.

The stage ``flow/stages/eco_erasure.tcl`` was stated to make exactly these
changes, and it stops if the pins of any other net change:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells or nets
   * - cells added
     - ``eco_erase_read`` (INVx2_ASAP7_75t_SL, input ``_01086_``),
       ``eco_erase_select`` (NAND2x1_ASAP7_75t_SL, inputs ``eco_read`` and
       ``_10237_``)
   * - nets whose pins change
     - ``_01086_`` (loses the root buffer, gains the inverter and the scan
       input), ``_10237_`` (gains the NAND2), ``net10472`` (loses the scan
       input), and the new ``eco_read`` and ``eco_word_read_n`` (to
       ``rebuffer10650/A``): five nets, each routed again and no other
   * - cells removed or moved
     - none but the decap fillers under the two new cells, which are filled
       again around them
   * - erase input of the patch
     - ``eco_erase_select/B``, active low, held at 1 by the own proof

The scan input leaves the tree for the select flop's own output, so the chain
shifts what it shifted in release 1.1 whatever the flag holds. Any setup or
hold repair was limited to paths through the new cells, by taking cells on
them to their SLVT version in place, which keeps their pins and wires.

Trial runs of the stage on the working tree, before this record, showed that
the router moves neighbouring wires to make way (ten nets rerouted where five
were stated) unless every other net is held by ``dont_touch``, and that the
router's timer, with its margins over sign-off, read the worst path through
the patch at -34.1 ps where sign-off read +111.2 ps. The stage therefore holds
every other wire and repairs to the router's reading.

Result
------

``make eco-erasure`` placed ``eco_erase_read`` at (199.098, 183.870) um, one
row above the select flop, and ``eco_erase_select`` at (201.042, 183.330) um,
beside the root buffer, each in place of one DECAPx4 filler, and filled the
rest of the two gaps with a DECAPx1 and a DECAPx2. The pins of exactly the five
stated nets changed, and the router laid those five and no other, with no
routing marker. Antenna is not applicable: the kit states no antenna rules, so
the stage's antenna check cannot find a violation and only guards against a
wrong LEF.
On a copy of the base whose final DEF had one byte changed, the stage stopped
at once (``final.def has md5 7d0159af..., not release 1.1's c7a37629...``).

From the stage log, the router's own timer (with its margins over sign-off) at
the slow corner::

    patch paths before the ECO: setup at slow through rebuffer10650/A ... 26.4 slack (MET)
    patch paths after routing: setup at slow through eco_erase_select/B ... -34.1 slack (VIOLATED)
    eco_erasure: setup repair round 1: worst path through the patch -34.1 ps, 6 cells to SLVT
    ...
    eco_erasure: setup repair round 9: worst path through the patch -3.6 ps, 2 cells to SLVT
    eco_erasure: setup through the patch 0.4 ps, 60 cells taken to SLVT
    eco_erasure: hold through the repaired cells 14.4 ps at the fast corner

The late input is the flag: its flop's inverted output already drives long
wires to the ``ERROR[9]`` logic and a scan input, and reaches the NAND2 about
30 ps after the select. The repair took every LVT cell on the worst path
through the patch to SLVT, nine times, 60 cells in all: 24 FAx1, 9 AO32x1, 4
AO332x1, 4 AO221x1, 3 BUFx2 (one of them the hold buffer ``hold14980``), 2 each
of AO331x1, AO222x2, AND3x1 and AND2x2, and one each of OR5x1, OR3x1, OA331x1,
NOR2x1, INVx1, AOI21x1, AO21x2 and AND4x1, all in the combine cone behind the
select (the stage log lists each by name). Their pins and places are unchanged,
so no wire moved.

.. figure:: eco-02-patch.png

   The patch cells (red), the five nets that the router laid again, release
   1.1's wires of the three changed nets (grey) and the cells taken to SLVT
   (orange). Drawn by ``make eco-picture`` from run eco-02; the footer gives
   the commit and the DEF's md5.

Frozen figures
~~~~~~~~~~~~~~

Sign-off's ``[frozen]`` check against release 1.1's final DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stated
     - Result (eco-02)
   * - cells_added
     - 2
     - 2
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - not stated (repair only if needed)
     - 60, all to SLVT in place
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 5
     - 5
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - unchanged (6 of 6 items)

Sign-off does not count the two decap fillers under the new cells as removed
cells.

Paths through the new cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make patch-paths`` times the run's netlist with sign-off's parasitics (worst
path through each pin, in ps). In shift mode every flop takes its scan input,
so no path through the patch is timed there.

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup, SS func
     - Hold, SS func
     - Hold, FF func
   * - ``eco_erase_read/A`` (select)
     - +164.4
     - +226.9
     - +117.9
   * - ``eco_erase_select/A`` (select, inverted)
     - +164.4
     - +226.9
     - +117.9
   * - ``eco_erase_select/B`` (flag)
     - +150.7
     - +237.9
     - +121.5
   * - ``u_issue.stage_valid[6]$_DFF_P_/SI`` (moved scan input), func and
       shift
     - -
     - +46.5
     - +18.1

Before the repair, on trial run eco-timing-1 of the same patch, the flag path
read +111.2 ps at SS.

Sign-off of both configurations
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-04)
     - Release 1.2 (eco-02)
   * - Setup at SS, func / shift
     - +88.8 / +836.4 ps
     - +88.8 / +836.4 ps
   * - Hold at FF / SS, func and shift
     - +11.9 / +31.9 ps
     - +11.9 / +31.9 ps
   * - Synthesized standard cells
     - 34,290
     - 34,240 (patched RTL)
   * - Placed cells, cell area
     - 44,952, 7,392.2 um2
     - 44,954, 7,392.4 um2
   * - Power at TT (leakage)
     - 157.67 mW (2.3113 mW)
     - 157.68 mW (2.3118 mW)
   * - Bench, coverage, mutants
     - 16.0 LLRs a cycle, 99.3% and 99.1%, 28 of 30 and 18 of 20
     - 16.0 LLRs a cycle, 99.25% and 99.05%, 28 of 30 and 18 of 20
   * - Planted faults
     - none
     - 2 of 2 caught (``no_erase`` by the secded run, ``erase_forwarded`` by
       the short run)
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks and record (eco-01 passed every check but
       record, which had no row before eco-02's ``--record``)

The resynthesized patched RTL has 50 fewer cells than release 1.1's netlist;
sign-off's equiv check proves the ECO's routed netlist equal to it, and the rtl
check proves it equal to the patched RTL.

Own checks on the ECO
~~~~~~~~~~~~~~~~~~~~~

``make eco-own-checks`` passed 7 of 7 against eco-01's run folder: scan shift
through all 18 chains of the ECO netlist, the four-state reset check on the
patched RTL and the ECO netlist, the VDDS drop, the final-layout targets, the
ECO proof, its failing twin and the patch paths. The ECO proof
(``make eco-proof``) ties ``eco_erase_select/B`` (net ``_10237_``) to 1 and
proves the ECO netlist equal to release 1.1's, register by register, in the
equivalence checker's strict mode (exit code 0). It holds no other input, so
the scan chains and shift paths are proved unchanged with the erase input
inactive. Its twin, with the NAND2's select input taken past the inverter, is
found not equivalent (exit code 1). The scan shift
simulation on a copy of the ECO netlist whose moved scan input was left on the
patched select failed::

    scan shift: FAIL chain 10: after u_issue.stage_read[4]$_DFF_P_ the chain reaches no scan input

Views
~~~~~

The views of release 1.2 were built from the ECO database
(``make views VIEW_STAGE=eco_erasure VIEW_DIR=build/eco/views``), loaded by
``make views-check`` (18 of 18) and held to eco-02 by ``make views-compare``
(7 of 7). ``make views-diff`` held them to release 1.1's: ports, LEF pins and
obstructions, outline, Liberty pins and all 524 arcs and pin capacitances, and
every constraint file are the same. Only the ``minimum_period`` of ``clk``
changed, from 850.3 to 872.4 ps in the slow model (typical 605.8 to 622.4 ps,
fast 490.0 to 492.2 ps), because the router's timer reads the paths through
the patch as the block's worst. The netlists add the two cells and change the
60 repaired cells, the netlist with supplies also replaces the two fillers,
and the SPEF adds the two new nets, with 161 other nets changed in total
capacitance by coupling to the new wires (at most 0.89 fF, on ``_10237_``).
``views-diff`` was seen to fail on a copy of the views with one LEF pin
rectangle moved and one line added to an SDC.

Release run
-----------

``make signoff`` from a clean clone of 3f4238b rebuilt release 1.1 (final DEF
md5 c7a37629) and release 1.2 (ECO DEF md5 cb280c86, the same as eco-02's),
and ran the sign-off command on both configurations:

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
   * - signoff-05
     - ``signoff/galax_harq.toml``
     - SIGNOFF PASS, 29 passed (lock not applicable: the clone stands away from
       the locked files); own checks 5 of 5
   * - signoff-06
     - ``signoff/galax_harq_eco.toml``
     - SIGNOFF PASS, 31 passed, with frozen, faults and record; own checks 7
       of 7

Both views checks passed 18 of 18, both view comparisons 7 of 7, and
``views-diff`` passed. Every figure of both runs equals those of signoff-04
and eco-02 but the bench's simulation time. ``signoff run --release`` on the
same build, from a checkout of 3f4238b beside the locked files so that the
lock check is judged:

::

    SIGNOFF PASS galax_harq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS galax_harq_eco: 32 passed; not applicable: antenna, levels

CI passed 10 of 10 from a clean clone of 3f4238b with an empty HOME, the
copy's model tests and lock, design and bench among them (43 s). A clean clone
of 853c1cb still rebuilds release 1.0's final DEF byte for byte (md5
8399140e).

Up to f81bbbc, the commits after 3f4238b change only documents: the README,
the run records, the tools guide and one row of the outcome table in the
interface specification.

Metal-only version
------------------

No spare cells were placed in release 1.1, so the patch adds base-layer cells
and is an all-layer change. A metal-only version of the same patch would have
needed one spare inverter and one spare 2-input NAND in the datapath band near
the select's root buffer ``rebuffer10650`` at (200.4, 183.6) um, which stands
1.4 um from the select flop and about 12 um from the flag flop. In practice
that means a small mix of INV, NAND2 and NOR2 spares with tied inputs and
``dont_touch``. Here the two cells went into decap gaps one row above the
select flop and beside the root buffer.

Even so, the router's timer read the worst path through the patch 34 ps short
of the period, and its repair took 60 cells to SLVT, which changes their
implant layers. A metal-only patch could not have made that repair. It would
have stood on sign-off's reading alone (+111 ps on that path before the
repair, with the spares as close as these cells), with the ``minimum_period``
of ``clk`` in the timing models above the clock period.

Not run or weak
---------------

* The setup repair served the router's timer, which read the patch paths
  34 ps short, while sign-off read them with 111 ps to spare. It changed 60
  cells where sign-off needed none, so that the timing models' minimum period
  stays below the clock period.
* The own proof holds the erase input inactive, so it cannot see a fault that
  shows only while the flag is set. The scan shift simulation covers the
  scan input, and sign-off's equiv and rtl checks the function.
* No case file holds a faulty word, so the cases run never exercises the
  erasure, and the ``no_erase`` fault is caught by the secded run alone.
* The one-shot fault of the bank model assumes that the spoilt read is not a
  stale one; the tests arm it only with the pipeline idle.
* How far a spare cell for a metal-only version could sit from the select's
  root before sign-off's margin is spent was not measured.
* The larger hold times of the D-pin hold class, which release 1.2 keeps from
  release 1.1, come from the router timer's crosstalk estimate, a median of
  17.2 ps over the Liberty tables' 4.9 ps, and not from the flop type, the
  slews or the threshold voltage (run hold-01, measurement only). No layout
  was changed for it.
* SRAM timing and power are typical-only estimates, as in release 1.1.
