# Galax-HARQ

Galax-HARQ is one slice of a base station's hybrid-ARQ soft-combining buffer.
Each cycle it takes 16 six-bit LLRs from the rate dematcher, reads the stored
soft bits of the same codeblock from one of 16 bank SRAMs, corrects them
(SEC-DED), decompresses them through the codeblock's codebook, adds the new
LLRs with saturation, sends the sums to the decoder and writes them back
compressed to four bits per LLR pair. A daisy-chained 8-bit control ring loads
codebooks, the codeblock table and reads a process, voltage and temperature
sensor. The block is laid out flat in ASAP7 at 1.125 GHz.

![Placement of the routed block, run closure-04](doc/figures/layout.png)

*Placement of the routed block (run closure-04, the layout of release 1.1, drawn by `make pictures`): the
16 banks in the south row as facing pairs, the sensor at 70% and 35% with its
15 um placement blockage, the datapath band along the north with the table
SRAM on a VDD bump, ingress pins west, egress pins east. The supply mesh,
rails and routing are left out.*

## Status

**Release 1.2, commit 3f4238b. Signed off.** A stored word with an
uncorrectable syndrome is now taken as an erasure: its old LLRs are zero, so
the decoder gets the new transmission alone for those 16 LLRs, and
`ECC_UNCORRECTABLE` is still set (`doc/interface.rst`, section "Erasure of
uncorrectable words"). The change is a functional ECO on release 1.1 (commit
d21868b), whose final DEF (md5 c7a37629) make rebuilds byte for byte.
`make signoff` from a clean clone of 3f4238b built both releases and gave
SIGNOFF PASS on both configurations: release 1.1 (run signoff-05, 29 checks)
and release 1.2 (run signoff-06, 31 checks with frozen, faults and record).
The own checks passed, 5 of 5 for release 1.1 and 7 of 7 for release 1.2,
and so did both views checks (18 of 18), both view comparisons (7 of 7) and
the comparison of the two releases' views. The ECO's DEF (md5 cb280c86) was
the same as in the working tree's runs. `signoff run --release` on the same
build, from a checkout beside the locked files so that the lock check is
judged, gave SIGNOFF PASS on both (30 and 32 checks). CI passed 10 of 10
from a clean clone of 3f4238b with an empty HOME, and a clean clone of 853c1cb still rebuilds release 1.0's
layout byte for byte (md5 8399140e). The commits after 3f4238b change only
documents: `README.md`, `runs/`, `tools/README.rst` and one row of the
outcome table in `doc/interface.rst`. `runs/release-1.2.rst` records the
prediction, the result and what was and was not run.

Release 1.1's RTL, testbench, cases, model, design description and every
layout stage up to `final` are unchanged, so `make` rebuilds release 1.1 and
`signoff/galax_harq.toml` still signs it off. The RTL, testbench, model and
case changes of release 1.2 are patches in `eco/`, which `make eco-copy`
applies to a copy under `build/eco/src` with its own design description. The
ECO stage (`make eco-erasure`) stops unless the base DEF is release 1.1's. It
adds an inverter and a NAND2 at the root of the word-read select's buffer
tree, moves the one scan input in that tree back onto the select flop's own
output, routes the five nets whose pins changed with every other wire held, and
takes 60 cells on paths through the patch to their SLVT version in place.
`signoff/galax_harq_eco.toml` signs it off with the same locked limits, a
`[frozen]` table against release 1.1's final DEF (ports, pins, pin order,
outline, placement, clock tree), its own slack goals and two planted faults.

| Figure | Release 1.1 (signoff-05) | Release 1.2 (signoff-06) |
|---|---|---|
| Setup at SS, func / shift | +88.8 / +836.4 ps | +88.8 / +836.4 ps |
| Hold at FF / SS, both modes | +11.9 / +31.9 ps | +11.9 / +31.9 ps |
| Worst setup / hold through the patch, sign-off parasitics | - | +150.7 ps at SS / +117.9 ps at FF |
| Cells added, removed, resized, moved; nets rerouted | - | 2, 0, 60 (to SLVT), 0; 5 (stated: 2, 0, -, 0; 5) |
| Ports, pins, pin order, outline, placement, clock tree | - | unchanged (`[frozen]`) |
| Synthesized cells (standard cells) | 34,290 | 34,240 (the patched RTL resynthesized) |
| Placed cells, cell area | 44,952, 7,392.2 um2 | 44,954, 7,392.4 um2 |
| Power at TT, leakage | 157.67 mW, 2.3113 mW | 157.68 mW, 2.3118 mW |
| Bench, coverage, mutants | 16.0 LLRs a cycle, 99.3% / 99.1%, 28 of 30 and 18 of 20 | 16.0, 99.3% / 99.1%, 28 of 30 and 18 of 20 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, with frozen, faults and record |

![The erasure patch, run eco-02](runs/eco-02-patch.png)

*The patch cells (red), the five nets laid again, release 1.1's wires of the
changed nets (grey) and the cells taken to SLVT (orange), run eco-02 (the same
ECO DEF as signoff-06), drawn at commit 3f4238b by `make eco-picture`.*

No spare cells were placed in release 1.1, so the patch adds base-layer cells
and is an all-layer change. A metal-only version of the same patch would have
needed one spare inverter and one spare 2-input NAND (in practice a small mix
of INV, NAND2 and NOR2 spares with tied inputs and `dont_touch`) in the
datapath band near the select's root buffer `rebuffer10650` at
(200.4, 183.6) um, which stands 1.4 um from the select flop and about 12 um
from the flag flop. Here the two cells went into decap gaps one row above
the select flop and beside the root buffer. Even so the router's timer read the worst path through the
patch 34 ps short of the period, and its repair took 60 cells to SLVT, which
changes their implant layers. A metal-only patch could not have made that
repair. It would have stood on sign-off's reading alone (+111 ps on that path
before the repair, with the spares as close as these cells), with the timing
models' `minimum_period` of `clk` above the period. How far from the root a
spare pair could sit before sign-off's margin is spent was not measured.

Open or weak in release 1.2, each with its reason in `runs/release-1.2.rst`:
the setup repair served the router's timer, which read the patch paths 34 ps
short where sign-off gave them 111 ps, and took 60 cells to SLVT so that the
timing models' minimum period stays below the clock period; the own proof holds
the erase input inactive, so a fault seen only while the flag is set is left
to the scan shift simulation and sign-off's equivalence checks; no case file
holds a faulty word, so the erasure is tested by the secded run alone; and how
far a metal-only spare could sit from the select's root was not measured.
`make hold-library` (run hold-01) found that the larger hold times of release
1.1's D-pin hold class come from the router timer's crosstalk estimate, a
median of 17.2 ps over the Liberty tables' 4.9 ps, and not from the flop
type, the slews or the threshold voltage. No layout was changed for it.

### Release 1.1

**Release 1.1, commit d21868b. Signed off.** `make signoff` from a clean
checkout of that commit (run signoff-03) gave SIGNOFF PASS with all 30 checks,
the project's own checks (scan shift through all 18 chains, the four-state
reset check on the RTL and the routed netlist, VDDS drop, final targets and
the clock tree targets) all passed, and the hand-off views were built and
loaded. `signoff run signoff/galax_harq.toml --release` on the same build also
gave SIGNOFF PASS. The layout is byte for byte that of run closure-04.
`runs/release-1.1.rst` records what was run and what was not.

Commit f1ef273, after the release, folds the clock tree stage's group procs
back into the stage and drops one that no stage used. The layout rebuilt from
it has the same final DEF as release 1.1, and the five own checks passed on it
against the closure-04 run; no whole sign-off run was made on it. The other
commits after a167f6f change only `runs/`.

Release 1.1 rebuilds the `clk` tree and its hold repair and changes nothing
else that the block does: the RTL, the function, the outline, the macro and
pin placement, the limits, the sign-off configuration and the locked testbench
are those of release 1.0 (commit 853c1cb, which still builds from its own
commit). What changed:

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| `clk` insertion delay at SS / TT / FF | 405.7 / 303.1 / 245.3 ps | 284.6 / 217.6 / 182.4 ps |
| Clock buffers on `clk` | 1,100 | 672 |
| `clk` skew at SS / FF | 32.9 / 18.1 ps | 36.7 / 35.8 ps (open) |
| Hold buffers | 7,249 | 4,229 |
| Least SRAM clock lead at FF | 11.5 ps | 55.0 ps (aim 63 ps, open) |
| Setup at SS, func | +79.1 ps | +88.8 ps |
| Hold at FF / SS | +12.1 / +34.4 ps | +11.9 / +31.9 ps |
| Workload power without the macros, TT | 23.5 mW | 22.2 mW |
| Leakage | 2.98 mW (2.28 mW with the sensor counted once) | 2.31 mW (open) |
| Cell area | 7,669.7 um2 | 7,392.2 um2 |

The sensor's Liberty views no longer carry leakage, since the power analysis
adds its 1 mA on VDDS as a fixed load and release 1.0 counted it twice. The
restitch now keeps all three falling-edge flip-flops of `clk_sns` at the head
of chain 17, which two of them had left in release 1.0.

`signoff/pending` holds five project rows: the locked cell count, which is
twice the specification's estimate, and four release 1.1 targets that stay
open after the tries in `runs/tree-02.rst` (skew at SS and at FF, the SRAM
clock lead at FF and leakage like for like). None of them is a sign-off check;
the own check `make tree-targets` reports them as open.

| Target | Specification | Measured at d21868b | Run |
|---|---|---|---|
| Clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps, setup slack >= 0 | +88.8 ps | signoff-03 |
| Hold at FF (and SS, TT) | >= 0 | +11.9 ps | signoff-03 |
| Ring and sensor clocks | 4 ns, 10 ns | met (sign-off slack, all modes) | signoff-03 |
| Scan shift mode | 10 ns on every clock | setup +836 ps, hold +11.9 ps | signoff-03 |
| Uncertainty | 27 ps setup, 8 ps hold | in the SDC, checked by sign-off | signoff-03 |
| Port budgets | in 355 ps, out 445 ps, ring 1.8 ns, alarm 4 ns | met; port registers within 19.9 ps of the mean | signoff-03 |
| Throughput | 16 LLRs a cycle | 16.0 (`bench_llr_per_cycle`) | signoff-03 |
| Size | about 48,000 cells | 34,290 synthesized, 44,952 placed with scan, clock tree and 4,229 hold buffers | signoff-03 |
| SLVT share | at most 32% of cells | 12.2% | signoff-03, own check |
| Outline | 50% start, aspect 1.0 to 2.0 | 488.484 x 259.200 um die (126,615 um2), 50.0% at the floorplan, aspect 1.88 | signoff-03 |
| Sensor keep-out | no cell within 8 um, no clock buffer within 15 um | 15.02 um, 15.22 um | signoff-03, own check |
| Static IR, VDD and VSS | at most 3% | 1.60% and 2.37% | signoff-03 |
| Static IR, VDDS | at most 2% | 0.10% | signoff-03, own check |
| Layers | M1 to M7 signal, M8 and M9 power | met | signoff-03 |
| DRC, LVS, antennas | clean | 0 markers judged, LVS clean by metal tracing (ASAP7 has no LVS deck or antenna rules) | signoff-03 |
| Coverage | 90% lines and branches | 99.3% lines, 99.1% branches | signoff-03 |
| Mutants | 85% and 70% caught | 93.3% and 90.0%, four survivors with no port-visible effect | signoff-03 |
| Scan | full scan, chains by clock | 18 chains (16 of 610 to 612 bits on clk, 468 on clk_ring, 36 on clk_sns led by its falling-edge flip-flops), restitched by clock leaf, shifted clean | signoff-03, own check |
| Power, typical corner, workload | reported | 157.7 mW (135.4 mW in the SRAM and sensor estimates), 2.31 mW leakage | signoff-03 |

SRAM timing and power rest on typical-only Liberty views with a 10% derate, so
every slack on an SRAM path and the SRAM power are estimates. The sensor is an
abstract model.

What is open or weak is listed in `runs/README.rst` and the run records: the
four open release 1.1 targets, leaf groups that follow the registers'
locations but not their connections, four mutant survivors without a
port-visible effect, the ECO stage that made the layout worse and is not
applied, the scan shift and reset checks without delays, and IR at the typical
corner.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `galax_harq.sv` is the top |
| `tb/` | self-checking testbench and the bank, table and sensor models |
| `model/` | bit-exact reference model, its tests and the Murphi protocol models |
| `tests/` | model-generated cases, scan shift and reset X benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `views/` | the sensor macro's LEF and Liberty views and their generator |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO and view stages, and the project's own checks |
| `tools/` | everything bound to the synthesis, layout, simulation and equivalence tools (see `tools/README.rst` for the tools and their versions) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Tools you need

- `signoff`, the installed sign-off command, which judges every result.
- The synthesis, layout, simulation and equivalence tools listed in
  `tools/README.rst`, with their versions.
- OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of
  OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), read in place.
- Python 3 with pytest, and `rumur` for `make model`.

## Using it

| Command | What it does |
|---|---|
| `make bench` | sign-off's lock, design, bench, coverage and mutants checks on the RTL |
| `make model-test` | reference model tests |
| `make model` | the Murphi models of the ring protocol and the read-modify-write pipeline (outside CI) |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, grid, scan swap, global placement, stitching, detailed placement |
| `make final` | placement repair, clock tree, routing, fill, GDS |
| `make views` | hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC |
| `make final-equiv` | the routed netlist proved equal to the synthesized netlist, scan held off |
| `make clock-levels` | the `clk` tree by level and sink group, gated and ungated arrival, SRAM clock lead, before repair and as routed, at SS and FF |
| `make hold-paths`, `make hold-buffers` | hold paths by class before repair, with the register pairs' uncommon clock latency and derate loss; hold buffers by class |
| `make pictures` | the placement, clock tree, density and IR pictures of a sign-off run |
| `make own-checks` | scan shift, reset X check on the RTL and the routed netlist, VDDS drop, final-layout targets, clock tree and hold repair targets |
| `make hold-library` | library hold time of each hold path against its Liberty table value (run hold-01) |
| `make eco-copy`, `make eco-bench`, `make eco-synth` | release 1.2: the patched copy of the sources, its function checks and its synthesis |
| `make eco-erasure` | release 1.2: the erasure ECO on release 1.1's routed layout, with its own database, DEF, netlist and GDS |
| `make eco-own-checks` | release 1.2: scan shift, reset X check, VDDS drop and final targets on the ECO, the ECO's own proof and its failing twin, and the paths through the patch |
| `make views-diff` | release 1.2's hand-off views against release 1.1's |
| `make patch-paths SIGNOFF_RUN=DIR`, `make eco-picture PICTURE_RUN=NAME PICTURE_SIGNOFF=DIR` | release 1.2: the worst path through each pin of the patch with a sign-off run's parasitics, and the picture of the patch |
| `make signoff` | both releases from a clean build (synthesis, layout, ECO, views, proofs), then both sign-off runs, the own checks of both and the view comparisons |
| `make ci` | what CI runs (`.ci/run`) |

`build/` is a link to a folder under `/var/cache`, made by hand and never
committed, so that CI and a release start empty. Each stage is redone when
the content of its inputs changes, synthesis included.

The test command that CI runs is `bash .ci/run`. It installs what it uses,
runs the model tests and `make bench`, the same two on release 1.2's patched
copy (`make eco-model-test`, `make eco-bench-ci` with lock, design and bench),
synthesis and placement (which stop on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), the equivalence proof of the placed netlist, the
floorplan and scan target check and sign-off's early checks on the placed
design.

## Documents

- `doc/plan.rst`: the plan, with pipeline, floorplan, clocking, power and scan,
  and the RTL freeze with the outline.
- `doc/interface.rst`: ports, formats, ring registers, resets and the outcome
  wherever requests meet.
- `doc/integration.rst`: the integrator's guide, with pins, timing, IR, resets,
  the ring and the hand-off views.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/README.rst`: the table of runs and a record of each run that decided
  something.
