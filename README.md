# Galax-HARQ

Galax-HARQ is one slice of a base station's hybrid-ARQ soft-combining buffer.
Each cycle it takes 16 six-bit LLRs from the rate dematcher, reads the stored
soft bits of the same codeblock from one of 16 bank SRAMs, corrects them
(SEC-DED), decompresses them through the codeblock's codebook, adds the new
LLRs with saturation, sends the sums to the decoder and writes them back
compressed to four bits per LLR pair. A stored word that cannot be corrected
is taken as an erasure. A daisy-chained 8-bit control ring loads the codebooks
and the codeblock table and reads a process, voltage and temperature sensor.
The block is laid out flat in ASAP7 at 1.125 GHz. Its plan, specification,
integration guide and design review are in `doc/`.

![Placement of the routed block, run closure-04](doc/figures/layout.png)

*Run closure-04, release 1.1's layout (final DEF md5 c7a37629), drawn by
`make pictures` at commit aa17eac. The banks sit in the south row as facing
pairs, the sensor at 70% and 35% with its 15 um blockage, the datapath band
along the north with the table SRAM on a VDD bump. Ingress pins are west,
egress pins east. Release 1.2 adds two cells.*

## Status

**Release 1.2, commit 3f4238b, signed off.** It adds the erasure (interface
specification, section "Erasure of uncorrectable words") as a functional ECO
on release 1.1's routed layout. Sign-off run signoff-06 of its configuration,
on a clean clone of 3f4238b, gave SIGNOFF PASS with 31 checks (frozen layout,
planted faults and record among them), and the own checks passed 7 of 7.

| Target | Required | Release 1.2 | Run |
|---|---|---|---|
| Clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps, setup slack >= 0 | +88.8 ps | signoff-06 |
| Hold at FF and SS | >= 0 | +11.9 ps and +31.9 ps | signoff-06 |
| Paths through the patch | >= 0 | setup +150.7 ps, hold +117.9 ps | eco-02 |
| Ring, sensor, scan shift clocks | 4 ns, 10 ns, 10 ns | met, shift setup +836.4 ps | signoff-06 |
| Port budgets | in 355 ps, out 445 ps, ring 1.8 ns, alarm 4 ns | met, port registers 19.9 ps from the mean | signoff-06, signoff-03 |
| Throughput | 16 LLRs a cycle | 16.0 | signoff-06 |
| Size | about 48,000 cells | 34,240 synthesized, 44,954 placed | signoff-06 |
| ECO | release 1.1 frozen | 2 cells added, 5 nets rerouted, 60 cells to SLVT in place | signoff-06 |
| SLVT share | at most 32% of cells | 12.2% before the ECO | signoff-03 |
| Outline | 50% start, aspect 1.0 to 2.0 | 488.484 x 259.200 um, 50.0%, aspect 1.88 | signoff-03, signoff-06 |
| Sensor keep-out, cells / clock cells | 8 um / 15 um | 15.02 um / 15.22 um | signoff-03 |
| Static IR, VDD / VSS / VDDS | 3% / 3% / 2% | 1.60% / 2.37% / 0.10% (estimates) | signoff-03 |
| Layers, DRC, LVS | M1 to M7 signal, clean | met, 0 markers, LVS by metal tracing | signoff-03, signoff-06 |
| Coverage | 90% of lines and branches | 99.25% and 99.05% | signoff-06 |
| Mutants, planted faults | 85% and 70%, all | 28 of 30 and 18 of 20, 2 of 2 | signoff-06 |
| Scan | full scan, chains by clock | 18 chains, shifted clean on the ECO netlist | signoff-06 |
| Power at TT, workload | reported | 157.68 mW, 2.312 mW leakage (estimate) | signoff-06 |

A row that names signoff-03 gives release 1.1's figure, not recorded again
for release 1.2, whose ECO kept that outline, placement and clock tree. SRAM
timing and power rest on typical-only Liberty views with a 10% derate, so
every slack on an SRAM path, the SRAM power and the IR drops are estimates.
The sensor is an abstract model.

What was run and what was not is in each release's record
([1.2](runs/release-1.2.rst), [1.1](runs/release-1.1.rst),
[1.0](runs/release-1.0.rst)) and the [Runs](runs/README.rst) table.

## Open items

`signoff/pending` holds five project rows, none of them a sign-off check.
`make tree-targets` reports the tree rows as open and fails on any other miss.

| Row | Figure | Aim |
|---|---|---|
| `limit-cells` | locked limit of 96,000 cells | 48,000 estimated |
| `tree-skew-SS`, `tree-skew-FF` | 36.7 ps, 35.8 ps (closure-04) | 32.9 ps, 18.1 ps (release 1.0) |
| `tree-sram-lead` | least SRAM clock lead at FF 55.0 ps (closure-04) | 63 ps |
| `tree-leakage` | 2.311 mW (closure-04) | 2.282 mW like for like |

Also open or weak:

- The ECO's setup repair took 60 cells to SLVT for the router's timer, which
  read the patch paths 34 ps short where sign-off gave +111 ps.
- The ECO's own proof holds the erase input inactive.
- No case file holds a faulty word, so only the secded run tests the erasure.
- How far a metal-only spare could sit from the select's root was not
  measured.
- Leaf groups follow the registers' locations, not their connections.
- The D-pin class's larger hold times come from the router timer's crosstalk
  estimate (run hold-01). No layout was changed for it.
- Four mutants survive, with no port-visible effect.
- The older ECO stage (`make eco`) made a layout worse and is not applied.
- The scan shift and reset checks run without delays, and static IR only at
  the typical corner.

## Rebuilding a release

Clone the release's commit and link `build/` to an empty folder. The link is
never committed, so that every release build starts empty.

| Release | Commit | Rebuild | Configuration |
|---|---|---|---|
| 1.0 | 853c1cb | `make signoff` (signoff-02), or `make final` for the layout (DEF md5 8399140e) | `signoff/galax_harq.toml` |
| 1.1 | d21868b | `make signoff` (signoff-03). At 3f4238b, `make synth` and `make final` give the same DEF (md5 c7a37629) | `signoff/galax_harq.toml` |
| 1.2 | 3f4238b | `make signoff` builds release 1.1, then the patched copy, the ECO (DEF md5 cb280c86) and its views | `signoff/galax_harq_eco.toml` |

The release verdict is `signoff run CONFIG --release` on the same build, from
a checkout beside the locked files so that the lock check is judged.

## Commands

| Command | What it does |
|---|---|
| `make bench` | sign-off's lock, design, bench, coverage and mutant checks on the RTL |
| `make model-test`, `model` | reference model tests, and the Murphi protocol models (outside CI) |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, grid, scan swap, placement and stitching |
| `make final` | placement repair, clock tree, routing, fill, GDS |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make final-equiv` | routed netlist proved equal to the synthesized one |
| `make clock-levels` | `clk` tree by level and sink group, SRAM clock lead |
| `make hold-paths`, `hold-buffers`, `hold-library` | hold paths and buffers by class, and library hold times |
| `make pictures` | layout, clock tree, density and IR pictures of a sign-off run |
| `make own-checks` | scan shift, reset X check, VDDS drop, layout and clock tree targets |
| `make eco-copy`, `eco-bench`, `eco-synth` | release 1.2's patched sources, their function checks and synthesis |
| `make eco-erasure` | the erasure ECO on release 1.1's routed layout |
| `make eco-own-checks` | own checks, proof, failing twin and patch paths of the ECO |
| `make views-diff` | release 1.2's hand-off views against release 1.1's |
| `make patch-paths SIGNOFF_RUN=DIR`, `make eco-picture PICTURE_RUN=NAME PICTURE_SIGNOFF=DIR` | patch paths with a sign-off run's parasitics, and the patch picture |
| `make signoff` | both releases from a clean build, their sign-off runs, own checks and view comparisons |

Each stage is redone when the content of its inputs changes. `make ci` runs
CI's `bash .ci/run`: the model tests and `make bench` on the RTL and the
patched copy, then synthesis, placement, its proof and sign-off's early
checks.

## Tools

You need:

- `signoff`, the installed sign-off command, which judges every result.
- The synthesis, layout, simulation and equivalence tools, whose versions and
  steps the [Tools](tools/README.rst) guide gives. All that is bound to them
  stays in `tools/`.
- OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of
  OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), read in place.
- Python 3 with pytest, and `rumur` for `make model`.
