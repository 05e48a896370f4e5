# Galax-HARQ

Galax-HARQ is one slice of a base station's hybrid-ARQ soft-combining buffer.
Each cycle it takes 16 six-bit LLRs from the rate dematcher, reads the stored
soft bits of the same codeblock from one of 16 bank SRAMs, corrects them
(SEC-DED), decompresses them through the codeblock's codebook, adds the new
LLRs with saturation, sends the sums to the decoder and writes them back
compressed to four bits per LLR pair. A daisy-chained 8-bit control ring loads
codebooks, the codeblock table and reads a process, voltage and temperature
sensor. The block is laid out flat in ASAP7 at 1.125 GHz.

![Routed layout, run route-04](runs/route-04.png)

*Routed layout of run route-04 (RTL 613800a, flow 91dcaec): banks in the south row as facing pairs, the sensor at 70% and
35% with its keep-out, the datapath band along the north, the table SRAM on a
VDD bump in the band.*

## Status

**Signed off.** `make signoff` from a clean checkout of commit c4acc3d (run
signoff-01) gave SIGNOFF PASS, and the project's own checks (scan shift,
four-state reset check, VDDS drop, final targets) all passed. Later commits
added testbench checks and changed one RTL assertion, with no change to the
synthesized logic, and were judged by a function-only sign-off run (func-02 in
`runs/`). `signoff/pending` holds one project row: the locked cell count is
twice the specification's estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps, setup slack >= 0 | +92.5 ps | signoff-01 |
| Hold at FF (and SS, TT) | >= 0 | +11.3 ps | signoff-01 |
| Ring and sensor clocks | 4 ns, 10 ns | met (sign-off slack, all modes) | signoff-01 |
| Scan shift mode | 10 ns on every clock | setup +830 ps, hold +11.3 ps | signoff-01 |
| Uncertainty | 27 ps setup, 8 ps hold | in the SDC, checked by sign-off | signoff-01 |
| Port budgets | in 355 ps, out 445 ps, ring 1.8 ns, alarm 4 ns | met; port register skew 11.7 ps | signoff-01 |
| Throughput | 16 LLRs a cycle | 16.0 (`bench_llr_per_cycle`) | signoff-01 |
| Size | about 48,000 cells | 34,290 synthesized, 55,504 placed with scan, tree and hold buffers | signoff-01 |
| SLVT share | at most 32% of cells | 21.3% | signoff-01, own check |
| Outline | 50% start, aspect 1.0 to 2.0 | 488.484 x 259.200 um die, 50.0% at the floorplan, aspect 1.88 | signoff-01 |
| Sensor keep-out | no cell within 8 um, no clock buffer within 15 um | 15.02 um, 15.22 um | signoff-01, own check |
| Static IR, VDD and VSS | at most 3% | 1.61% and 2.37% | signoff-01 |
| Static IR, VDDS | at most 2% | 0.21% | signoff-01, own check |
| Layers | M1 to M7 signal, M8 and M9 power | met | signoff-01 |
| DRC, LVS, antennas | clean | 0 markers, LVS clean (ASAP7 has no antenna rules) | signoff-01 |
| Coverage | 90% lines and branches | 99.3% lines, 99.1% branches | func-02 |
| Mutants | 85% and 70% caught | 93.3% and 90.0%, four survivors with no port-visible effect | func-02 |
| Scan | full scan, chains by clock | 18 chains (16 clk, 1 clk_ring, 1 clk_sns), 677 bits each shifted clean | signoff-01, own check |

SRAM timing rests on typical-only Liberty views with a 10% derate, so every
slack figure above is an estimate for the SRAM paths.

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
| `tools/` | everything bound to the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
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
| `make own-checks` | scan shift, reset X check, VDDS drop, final-layout targets |
| `make signoff` | everything above from a clean build, then the whole sign-off run |
| `make ci` | what CI runs (`.ci/run`) |

`build/` is a link to a folder under `/var/cache`, made by hand and never
committed, so that CI and a release start empty. Each stage is redone when
the content of its inputs changes.

The test command that CI runs is `bash .ci/run`. It installs what it uses,
runs the model tests, `make bench`, synthesis and placement (which stop on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), the equivalence proof of the placed netlist, the
floorplan and scan target check and sign-off's early checks on the placed
design.

## Documents

- `doc/plan.rst`: the plan, with pipeline, floorplan, clocking, power and scan,
  and the RTL freeze with the outline.
- `doc/interface.rst`: ports, formats, ring registers, resets and the outcome
  wherever requests meet.
- `doc/integration.rst`: hand-off views and how to place and supply the block.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/README.rst`: the table of runs and a record of each run that decided
  something.
