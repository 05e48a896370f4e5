release-1.1: Galax-HARQ release 1.1
===================================

Release 1.1 is commit d21868b. It rebuilds the ``clk`` tree and its hold
repair; the RTL, the function, the outline, the macro and pin placement, the
limits, the sign-off configuration and the locked testbench are those of
release 1.0 (commit 853c1cb). A fresh clone of d21868b, with ``build/`` linked
to an empty folder, ran ``make signoff`` (run signoff-03), and the sign-off
command was then run on the same clone and build with ``--release``::

    make signoff:        SIGNOFF PASS galax_harq: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks:          5 passed, 0 failed (tree targets: PASS 14 met, 4 open in signoff/pending)
    views check:         18 passed, 0 failed
    views compare:       7 passed, 0 failed
    signoff --release:   SIGNOFF PASS galax_harq: 30 passed; not applicable: frozen, antenna, levels, faults

The clean build's final DEF (md5 c7a37629) is byte for byte that of closure-04,
whose sign-off run recorded the figures in ``runs/signoff.csv``, and the record
check passed 19 of 19. The block is signed off. This record and the README are
the only files that the commit recording the release changes.

Release 1.0 against release 1.1
-------------------------------

Sign-off figures come from the runs' ``report.json`` and the sink arrivals in
``timing/func/*/sta.tsv``; the clock buffer count, the gated balance and the
SRAM lead are the router's (``make clock-levels``), whose timer reads about
8% above sign-off. Every figure on an SRAM path and the macro power rest on
typical-only SRAM views and fixed loads, and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0 (signoff-02)
     - Release 1.1 (signoff-03)
   * - ``clk`` insertion delay at SS / TT / FF
     - at most 300 / - / 190 ps
     - 405.7 / 303.1 / 245.3 ps
     - 284.6 / 217.6 / 182.4 ps
   * - clock buffers on ``clk``
     - at most 700
     - 1,100 (138 gates)
     - 672 (199 gates, 61 of them copies)
   * - ``clk`` skew at SS / TT / FF
     - no worse than 1.0
     - 32.9 / 21.2 / 18.1 ps
     - 36.7 / 31.7 / 35.8 ps, open
   * - gated against ungated mean, SS / FF
     - balanced at both corners
     - -5.0 / -4.0 ps
     - +2.0 / +3.1 ps
   * - port registers from the mean, SS (limit 44.4 ps)
     - within the limit
     - 11.2 ps
     - 19.9 ps
   * - clock cells off the sensor
     - 15 um
     - 15.22 um
     - 15.22 um
   * - hold buffers
     - at most 4,500
     - 7,249
     - 4,229
   * - hold buffers: scan link, SRAM input, D pin or gate input, port
     -
     - 765, 1,084, 5,367, 33
     - 564, 121, 3,502, 42
   * - setup at SS, func / shift
     - at least 0
     - +79.1 / +834.3 ps
     - +88.8 / +836.4 ps
   * - hold at FF, func / shift
     - at least +5 ps
     - +12.1 / +12.1 ps
     - +11.9 / +11.9 ps
   * - hold at SS, func / shift
     - at least +5 ps
     - +34.4 / +34.4 ps
     - +31.9 / +31.9 ps
   * - least SRAM clock lead at FF
     - at least 63 ps
     - 11.5 ps
     - 55.0 ps, open
   * - worst SRAM-pin setup at SS / hold at FF
     - setup checked
     - +159.2 / +30.2 ps
     - +147.1 / +34.6 ps
   * - workload power without the macros, TT
     - below 1.0
     - 23.47 mW
     - 22.23 mW
   * - leakage
     - below 1.0
     - 2.982 mW, 2.282 mW with the sensor counted once
     - 2.311 mW, open
   * - cell area
     - below 1.0
     - 7,669.7 um2
     - 7,392.2 um2
   * - placed cells, SLVT share
     -
     - 48,041, 10.0%
     - 44,952, 12.2%
   * - static IR, VDD / VSS / VDDS
     - 3% / 3% / 2%
     - 1.60% / 2.37% / 0.21%
     - 1.60% / 2.37% / 0.10%

Power at the typical corner, by group:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
   * - clock network
     - 5.75 mW
     - 4.81 mW
   * - registers
     - 7.92 mW
     - 7.94 mW
   * - combinational
     - 9.79 mW
     - 9.48 mW
   * - macros (estimates)
     - 136.14 mW
     - 135.44 mW
   * - total
     - 159.61 mW
     - 157.67 mW
   * - leakage, within the total
     - 2.98 mW
     - 2.31 mW

The macros lost 0.7 mW because the sensor's Liberty views no longer carry the
leakage that the power analysis also adds as a fixed load, so release 1.0
counted the sensor's 1 mA twice. Like for like, the standard cells leak
0.028 mW more, from the SLVT clock tree.

The scan restitch now keeps all three falling-edge flip-flops of ``clk_sns``
at the head of chain 17. Two of them had moved away from it in release 1.0.

Worst paths
-----------

``flow/checks/worst_paths.py`` on signoff-03, func mode at SS:

::

    overall worst
        +88.8 ps  scan_in[2] -> u_header.g_id[48].row[21]$_DFF_P_/SI
    register to register, one clock
       +140.0 ps  u_compress.distance[6][6][1]$_DFF_P_/QN -> u_compress.index[24]$_DFF_P_/D  [clk]
       +140.2 ps  u_compress.distance[6][6][1]$_DFF_P_/QN -> u_compress.index[25]$_DFF_P_/D  [clk]
       +140.5 ps  u_compress.points[109]$_DFF_P_/QN -> u_compress.distance[4][9][5]$_DFF_P_/D  [clk]
    input ports
        +88.8 ps  scan_in[2] -> u_header.g_id[48].row[21]$_DFF_P_/SI  [scan_*]
       +107.2 ps  in_valid -> u_ingress.port_remaining[11]$_DFF_P_/D  [in_*]
       +145.1 ps  out_credit -> u_egress.credit_in$_SDFF_PP0_/D  [out_*]
    output ports
       +169.7 ps  u_egress.out_llr[58]$_DFF_P_/QN -> out_llr[58]  [out_*]
       +209.9 ps  u_issue.stage_eop[5]$_DFF_P_/QN -> scan_out[13]  [scan_*]
       +223.4 ps  u_rst_core.u_sync.q$_DFF_P_/QN -> in_ready  [in_*]

The table keeps the worst path of each endpoint only, so a register or port
path behind a worse one at the same endpoint is not listed.

The overall worst ends at a scan flip-flop's SI pin from a ``scan_in`` port,
although func mode holds ``scan_en`` at 0. The kit's SDFHx1 has a setup arc on
SI with no ``when`` condition beside its two conditional ones, and the timer
keeps such default arcs, so the case analysis does not switch it off; the scan
inputs keep their input delay in both modes because the common constraints set
it. The path is false in func mode and still met.

Targets
-------

The table gives the specification's targets against release 1.1 at d21868b.
Every slack on an SRAM path and the SRAM power are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured (signoff-03)
   * - clock ``clk`` at SS, 0.63 V, 100 C, 5% OCV
     - 888.9 ps, setup slack at least 0
     - +88.8 ps
   * - hold at FF (and SS, TT)
     - at least 0
     - +11.9 ps
   * - ring and sensor clocks
     - 4 ns, 10 ns
     - met, sign-off slack in all modes
   * - scan shift mode
     - 10 ns on every clock
     - setup +836 ps, hold +11.9 ps
   * - uncertainty
     - 27 ps setup, 8 ps hold
     - in the SDC, checked by sign-off
   * - port budgets
     - in 355 ps, out 445 ps, ring 1.8 ns, alarm 4 ns
     - met, port registers within 19.9 ps of the mean
   * - throughput
     - 16 LLRs a cycle
     - 16.0 (``bench_llr_per_cycle``)
   * - size
     - about 48,000 cells
     - 34,290 synthesized, 44,952 placed with scan, clock tree and 4,229 hold
       buffers
   * - SLVT share (own check)
     - at most 32% of cells
     - 12.2%
   * - outline
     - 50% start, aspect 1.0 to 2.0
     - 488.484 x 259.200 um die (126,615 um2), 50.0% at the floorplan, aspect
       1.88
   * - sensor keep-out (own check)
     - no cell within 8 um, no clock buffer within 15 um
     - 15.02 um, 15.22 um
   * - static IR, VDD and VSS
     - at most 3%
     - 1.60% and 2.37%
   * - static IR, VDDS (own check)
     - at most 2%
     - 0.10%
   * - layers
     - M1 to M7 signal, M8 and M9 power
     - met
   * - DRC, LVS, antennas
     - clean
     - 0 markers judged, LVS clean by metal tracing (ASAP7 has no LVS deck or
       antenna rules)
   * - coverage
     - 90% of lines and branches
     - 99.3% of lines, 99.1% of branches
   * - mutants
     - 85% and 70% caught
     - 93.3% and 90.0%, four survivors with no port-visible effect
   * - scan (own check)
     - full scan, chains by clock
     - 18 chains (16 of 610 to 612 bits on ``clk``, 468 bits on
       ``clk_ring``, 36 bits on ``clk_sns`` led by its falling-edge
       flip-flops), restitched by clock leaf, shifted clean
   * - power at the typical corner, workload
     - reported
     - 157.7 mW (135.4 mW of it in the SRAM and sensor estimates), 2.31 mW
       leakage

Open
----

Four targets stay open in ``signoff/pending`` with their best figures and
causes, after the tries recorded in tree-02:

* ``clk`` skew at SS (36.7 ps) and at FF (35.8 ps), against release 1.0's
  32.9 and 18.1 ps;
* the least SRAM clock lead at FF, 55.0 ps against 63 ps, at the SRAMs far
  from their hub (hold at every SRAM pin is still met, with 121 hold buffers);
* leakage, 2.311 mW against 2.282 mW like for like.

Two parts of the plan's approach were not built. Leaf groups follow the
registers' locations, weighted by what each clock gate drives, and not their
connections, so the register D-pin class keeps 3,502 of the 4,229 hold
buffers. The clock tree picture of closure-04 shows long ``clk`` wires along
the south edge. They are gated and leaf nets 50 to 66 um wide: one clock
gate's copy (net ``_10974_``) serves registers in channels 0 and 1, since a
copy may span up to 60 um, and the trees below the lower heads of channels 5
and 6 run under the sensor, between x = 279 and 409 um, to sinks placed there.
Branches of that kind are wire-heavy and come out late at FF; how much of the
FF skew they cause was not measured.

The own check ``make tree-targets`` reports them as open and passes because
the pending list names them; any other miss would fail it. With release 1.0's
``limit-cells`` row, the pending list holds five project rows, and none of
them is a sign-off check.

What was run and what was not
-----------------------------

Run, on the clean clone of d21868b with 8 threads for the layout: ``make
signoff`` (synthesis, layout, views, ``clock-check``, ``clock-levels``,
``hold-paths``, ``hold-buffers``, both equivalence proofs, the views check,
the sign-off command, the five own checks and the views comparison), then
``signoff run --release``. Before it, on ``build/`` in the working tree:
closure-03 and closure-04 with ``--record``, ``make pictures`` for both, and
the scan shift, reset and equivalence checks on each layout (closure-03,
closure-04). CI (``.ci/run``) passed 8 of 8 from a clean clone of 0f4adca
with an empty HOME, and again from a clean clone of a167f6f, the commit of
this record, with 8 of 8. A clean clone of release 1.0's commit 853c1cb, built
with ``make final`` after release 1.1, gave its final DEF byte for byte
(md5 8399140e), so release 1.0 still builds from its commit.

Not run: a flat timing of several slices, device-level LVS (ASAP7 has no deck;
the sign-off traces metal to the cells' pins), timing of the scan shift and
reset checks with delays, and the reset check with traffic, other reset
lengths or more than three seeds. The sign-off DRC judges the rules that it
lists (258 here), not the whole stock deck. SRAM timing, power and IR rest on
typical-only views and fixed loads and are estimates; the sensor is an
abstract model. The router's clock figures (clock buffers, gated balance, SRAM
lead) are its own and read about 8% above sign-off. Static IR was analysed at
the typical corner only. No ECO was applied: the ECO stage (``make eco``) made
an earlier layout worse and is not applied.

After the release
-----------------

Commit f1ef273 folds the clock tree stage's group procs back into the stage
and drops one that no stage used. The layout rebuilt from it has the same
final DEF as release 1.1, and the five own checks passed on it against the
closure-04 run. No whole sign-off run was made on it. The other commits after
a167f6f up to f335986 change only this record and the README.
