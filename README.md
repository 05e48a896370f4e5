# Galax-HARQ

Galax-HARQ is one slice of a base station's hybrid-ARQ soft-combining buffer.
Each cycle it takes 16 six-bit LLRs from the rate dematcher, reads the stored
soft bits of the same codeblock from one of 16 bank SRAMs, corrects them
(SEC-DED), decompresses them through the codeblock's codebook, adds the new
LLRs with saturation, sends the sums to the decoder and writes them back
compressed to four bits per LLR pair. A stored word that cannot be corrected
is taken as an erasure. A daisy-chained 8-bit control ring loads the codebooks
and the codeblock table and reads a process, voltage and temperature sensor.
The block is laid out flat in ASAP7 at 1.125 GHz, in a second speed grade,
`1g25`, at 1.25 GHz in the same slot, as a derivative, `sq`, at 1.125 GHz
in a square slot of 356.0 x 356.0 um, and as a low-power version, `lp`, whose
SRAMs are clocked only when accessed, in release 1.4's slot. Its plan, specification, integration
guide and design review are in `doc/`.

![Release 1.4's patch over the placement, run signoff-09](runs/signoff-09-broadcast-patch.png)

*Run signoff-09, release 1.4's layout (DEF md5 5d1291dd), drawn by
`make broadcast-picture`. The one spare in use, an OAI22 of the spare group
`band_r3c09` (red), and the eight nets whose pins changed, over release 1.3's
placement near the ring node's `taken` register. The whole die with the 151
spare groups is in [runs/signoff-07-spare-map.png](runs/signoff-07-spare-map.png)
(run signoff-07, release 1.3), and the placement with the macros and keep-out
in [doc/figures/layout.png](doc/figures/layout.png) (run closure-04).*

## Status

**Release 1.8, commit e3f6a75.** It changes no layout. Release 1.4's function
takes a patch that stops two assertions of the header unit from taking a
refused allocation for a use of the table port, which had stopped a simulation
whenever a refusal met a header. `make refusal-check` tests it on release
1.4's and the low-power copy, and its failing run sees the assertion fire
without the patch. The locked limits give the planned size as 48,000 cells,
and every configuration passes sign-off's lock and size checks with at most
34,507 synthesized cells against 72,000 (run size-18). Fifteen sentences of
the interface specification and the integration guide are corrected or
completed. On this machine, from an empty build, every release's layout came
out byte for byte (run rebuild-18), the netlists of the four configurations
that take the patch came out unchanged, and their sign-off with `--release`
gave SIGNOFF PASS on each (32, 31, 31 and 31 checks, every figure as released)
with their own checks and views checks passing (run signoff-18, release 1.8
record). A clean clone of e3f6a75 ran `make signoff` (run rel-18). By 12:08 it had
rebuilt releases 1.1 to 1.4 and the `1g25` grade byte for byte, with SIGNOFF
PASS on `--release` on each and the own checks of 1.1 to 1.4 passing. It had
not reached `sq` or `lp` when this was written.

**Release 1.7, commit dcdd808, signed off.** It adds the low-power
version `lp` of release 1.4's slice in release 1.4's slot, with a clock gate
at each SRAM clock pin: 110.6 mW at TT on the workload against release 1.4's
157.7 mW and the 118.0 mW goal (estimates). Run lp-02 gave SIGNOFF PASS with
`--record` on 30 checks, with own checks 20 of 20 and the views checks
passing. Release run rel-17, a clean clone of dcdd808, rebuilt releases 1.1
to 1.6 byte for byte with SIGNOFF PASS on `--release` on each (30, 32, 31, 32,
31 and 31 checks) and own and views checks passing, then rebuilt `lp`'s layout
byte for byte (DEF md5 1bb35db5) with SIGNOFF PASS on `--release` (31
checks); its last steps (views and own checks) had not ended when this was
written (release 1.7 record, "Release run").

**Release 1.6, commit eb2e438, signed off.** It adds the square-slot
derivative `sq` of release 1.4's slice, laid out afresh at 1.125 GHz in a
355.860 x 355.860 um outline. Run sq-06, a clean clone of 5d599ad, rebuilt
releases 1.1 to 1.5 byte for byte and gave SIGNOFF PASS with `--release` on
each (30, 32, 31, 32 and 31 checks), with own checks and views checks passing.
The derivative's step stopped on a make ordering fault, fixed in eb2e438, whose
only change is the derivative's make target; in the same clone at eb2e438 it
rebuilt the derivative's layout byte for byte (DEF md5 e04e75b7) with SIGNOFF
PASS on `--release` (release 1.6 record, "Release run").

**Release 1.5, commit 83f58e0, signed off.** It adds the 1.25 GHz grade
(`1g25`) of release 1.4's slice. Run signoff-13 rebuilt releases 1.1 to 1.4
byte for byte from a clean clone and gave SIGNOFF PASS with `--release` on
each, then rebuilt the grade byte for byte and gave SIGNOFF PASS with
`--release` on it (31 checks), with own checks and views checks passing on
every configuration (the grade's step ran at 83f58e0 in the same clone, after
a make variable fault stopped it at 714ed71; see the release 1.5 record).

**Release 1.4, commit 9280a4b, signed off.** It adds a broadcast to the
control ring: a frame whose hop count lies in 0x80 to 0xBF is taken by every
slice (interface specification, section "Broadcast"). The change is made in
metal alone on release 1.3's layout with one spare OAI22, and no cell is
added, removed, moved or resized (plan, section "Release 1.4: ring
broadcast"). Run signoff-09 recorded its figures (`--record`, SIGNOFF PASS).
`make signoff` on a clean clone of 9280a4b (run signoff-10) rebuilt releases
1.1 to 1.4 byte for byte and gave SIGNOFF PASS on each (30, 32, 31 and 32
checks), with own checks 5, 7, 8 and 11 of 11; `--release` gave SIGNOFF PASS
on all four on the same build.

| Target | Required | Release 1.4 | Run |
|---|---|---|---|
| Clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps, setup slack >= 0, within 1 ps of 1.3 | +88.8 ps, as 1.3 | signoff-09, signoff-10 |
| Hold at FF and SS, both modes | >= +5 ps, within 1 ps of 1.3 | +11.9 ps and +31.9 ps, as 1.3 | signoff-09, signoff-10 |
| Ring, sensor, scan shift clocks | 4 ns, 10 ns, 10 ns | met, shift setup +836.4 ps; the patch path +1,589.1 ps setup at SS, +73.6 ps hold at FF | signoff-09, signoff-10 |
| `clk` and `clk_ring` arrival at SS / TT / FF, skew | equal to signoff-07 | `clk` 284.6 / 217.6 / 182.4 ps, `clk_ring` 111.0 / 86.2 / 73.0 ps, skew 36.7 ps, each equal | signoff-09, signoff-10 |
| Metal-only change | no cell changed, fill included; M4 to M9 held | 0 cells added, removed, resized or moved; 8 nets rerouted, as stated; M1 to M3, V1, V2 changed | signoff-09, signoff-10 |
| Spare distance, complete groups only | 95% within 25 um, all within 50 um, every region | band 99.8% (worst 32.0 um), channels and sensor 100% (worst 24.6 um); 150 of 151 groups complete | signoff-09, signoff-10 |
| Port budgets | in 355 ps, out 445 ps, ring 1.8 ns, alarm 4 ns | met, port registers 19.9 ps from the mean | signoff-09, signoff-10 |
| Throughput | 16 LLRs a cycle | 16.0 | signoff-09, signoff-10 |
| Size | about 48,000 cells, at most 72,000 synthesized | 34,340 synthesized, 46,917 placed with spares | size-18, signoff-09 |
| SLVT share | at most 32% of cells | 13.12% | signoff-09, signoff-10 |
| Outline | 50% start, aspect 1.0 to 2.0 | 488.484 x 259.200 um, 50.0%, aspect 1.88 | signoff-09, signoff-10 |
| Sensor keep-out, cells / clock cells / spares | 8 um / 15 um / 15 um | 15.02 um / 15.22 um / 15.80 um | signoff-09 (spares: signoff-07) |
| Static IR, worst rail / VDDS | 3% / 2% | 2.37% / 0.10% (estimates) | signoff-09, signoff-10 |
| Layers, DRC, LVS | M1 to M7 signal, clean | met, 0 markers in the router's check of the whole layout, every changed shape in sign-off's DRC sample, LVS by metal tracing; antenna not applicable (the kit has no antenna rules) | signoff-09, signoff-10 |
| Mutants | 85% and 70% | 93.3% and 90.0% | signoff-09, signoff-10 |
| Scan | full scan, chains by clock | 18 chains shifted clean, spare flops on no chain | signoff-09, signoff-10 |
| Power at TT, workload | reported | 157.68 mW, 2.318 mW leakage (estimates) | signoff-09, signoff-10 |

### Release 1.5: the 1.25 GHz grade

Release 1.5 lays release 1.4's function out afresh with `clk` at 800 ps in
the same outline, pins, macro places and power grid (plan, section "Release
1.5: a 1.25 GHz speed grade"); `make GRADE=1g25` builds it under
`build/1g25`. Release 1.5 is commit 83f58e0. Its figures come from run
signoff-12, the working tree's sign-off of the grade-03 layout (DEF md5
e998ca30) with `--record`, and run signoff-13, a clean clone that rebuilt the
same layout byte for byte at 83f58e0 and gave the same figures.

![The 1.25 GHz grade's layout, run signoff-12](runs/signoff-12-layout.png)

*Run signoff-12, the grade's final layout (DEF md5 e998ca30), drawn by
`make GRADE=1g25 grade-pictures`.*

| Target | Required | Release 1.5, `1g25` | Run |
|---|---|---|---|
| Clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 800 ps, setup slack >= 0 | +37.7 ps (minimum period 762.3 ps); the model states 767.6 ps | signoff-12, signoff-13 |
| Hold at FF and SS, both modes | >= +5 ps | +5.8 ps at FF, +24.1 ps at SS | signoff-12, signoff-13 |
| Ring, sensor, scan shift clocks | 4 ns, 10 ns, 10 ns | met, shift setup +801.5 ps | signoff-12 |
| `clk` insertion at SS / TT / FF, skew at SS / FF | reported; skew at most 40 ps | 276.5 / 212.1 / 178.5 ps; skew 42.7 / 31.1 ps (row `grade-skew-SS` open) | signoff-12 |
| Least SRAM clock lead at FF | at least 40 ps | 52.1 ps | signoff-12 (make clock-levels) |
| Spare distance by class | 95% within 9.5 / 11.6 / 13.7 um, all within 19 / 23.2 / 27.4 um | compress 100% (worst 13.9 um), ingress 99.2% (16.9 um), other 99.8% (17.4 um); 349 groups | grade-03 |
| Port budgets | in 355 ps, out 445 ps, ring 1.8 ns, alarm 4 ns | met | signoff-12 |
| Throughput | 16 LLRs a cycle | 16.0 | signoff-12 |
| Size | about 48,000 cells, at most 72,000 synthesized | 34,507 synthesized, 44,513 placed with 4,537 spares | size-18, signoff-12 |
| SLVT share | at most 32% of cells | 9.46% (spares included) | grade-03 |
| Static IR, worst rail | 3% | 2.64% (estimate; banks 5.56 mW, table 1.11 mW) | signoff-12 |
| Power at TT, workload at 800 ps | reported | 173.9 mW (estimate) | signoff-12 |
| Hold buffers | by class | 897: 696 on D pins and gate inputs, 201 on scan links, none at SRAM inputs or ports | grade-03 |
| Layers, DRC, LVS | M1 to M7 signal, clean | met; 0 markers in the router's check | signoff-12 |

### Release 1.6: the square-slot derivative

Release 1.6 lays release 1.4's function out afresh at 1.125 GHz in a square
outline of 355.860 x 355.860 um (plan, section "Release 1.6: a derivative for
a square slot"); `make DERIV=sq` builds it under `build/sq`. The banks stand
upright in two tiers around a north-south datapath band, since turned banks
left every bank pin without router access (run sq-01). Its figures come from
run sq-05, the working tree's sign-off of the released layout (DEF md5
e04e75b7) with `--record`.

![The square-slot derivative's layout, run sq-05](runs/sq-05-layout.png)

*Run sq-05, the derivative's final layout (DEF md5 e04e75b7), drawn by
`make DERIV=sq grade-pictures`. The clock tree is in
[runs/sq-05-clock-tree.png](runs/sq-05-clock-tree.png) and the spares in
[runs/sq-05-spare-map.png](runs/sq-05-spare-map.png).*

| Target | Required | Release 1.6, `sq` | Run |
|---|---|---|---|
| Outline | slot 356.0 x 356.0 um, 126,000 to 126,736 um2, 50% start | 355.860 x 355.860 um, 126,636 um2, aspect 1.000, 49.9% | sq-05, `make DERIV=sq floorplan-sq` |
| Clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps, setup slack >= 0 | +36.4 ps (minimum period 852.5 ps); the model states 852.9 ps | sq-05 |
| Hold at FF and SS, both modes | >= +5 ps | +6.3 ps at FF, +22.7 ps at SS | sq-05 |
| `clk` skew at SS / FF | at most 35 ps | 22.0 / 17.5 ps | sq-05 (`grade-tree`) |
| `clk` insertion at SS / TT / FF | at most 320 ps at SS | 273.2 / 213.8 / 182.7 ps | sq-05 |
| Least SRAM clock lead at FF | at least 40 ps | 53.0 ps | sq-05 (`clock-levels`) |
| Bank pin access | every pin | 1,472 of 1,472 pins reached, 0 routing markers | sq-05 |
| Supply vias per bank | at least the base's 1,736 | 1,736 to 2,170 | `floorplan-sq` |
| Bump pads | inside the die by 2 um, VDDS over the sensor | 48 VDD, 48 VSS, 1 VDDS; at least 3.6 um inside | `floorplan-sq` |
| Spare distance by class | 95% within 19.9 / 23.0 / 21.9 um, all within twice that | ingress 100%, compress 100%, other 99.8% (worst 37.1 um); 147 groups | sq-05 |
| Port budgets | in 355 ps, out 445 ps, ring 1.8 ns, alarm 4 ns | met | sq-05 |
| Throughput | 16 LLRs a cycle | 16.0 | sq-05 |
| Size | about 48,000 cells, at most 72,000 synthesized | 34,340 synthesized, 42,117 placed with 1,911 spares | size-18, sq-05 |
| SLVT share | at most 32% of cells | 6.50% (spares included) | sq-05 |
| Sensor keep-out, cells / clock cells / spares | 8 um / 15 um / 15 um | 15.05 um / 16.51 um / 15.70 um | sq-05 |
| Static IR, VDD / VSS / VDDS | 3% / 3% / 2% | 1.40% / 2.56% / 0.10% (estimates) | sq-05 |
| Power at TT, workload | reported | 157.6 mW (estimate) | sq-05 |
| Hold buffers | by class | 507: 322 on D pins and gate inputs, 185 on scan links, none at SRAM inputs or ports | sq-05 |
| Layers, DRC, LVS | M1 to M7 signal, clean | met; 0 markers in the router's check | sq-05 |

### Release 1.7: the low-power version

Release 1.7 lays release 1.4's function out afresh at 1.125 GHz in release
1.4's slot, with each SRAM clocked through a clock gate of its own, opened by
its chip enable, the core reset and `scan_en` (plan, section "Release 1.7:
power recovery in release 1.4's slot"); `make DERIV=lp` builds it under
`build/lp`. Release 1.4 drew 51.5 mW of its 157.7 mW in SRAM clock pins,
although a cycle uses at most two banks (excerpt in
[runs/release-1.4-power.txt](runs/release-1.4-power.txt)). Its figures come
from run lp-02, the working tree's sign-off of the released layout (DEF md5
1bb35db5) with `--record`.

![The low-power version's clock tree, run lp-02](runs/lp-02-clock-tree.png)

*Run lp-02, the low-power version's final layout (DEF md5 1bb35db5), drawn by
`make DERIV=lp grade-pictures`: the `clk` tree with its 216 clock gates, the
17 SRAM gates beside their macros' clock pins. The layout is in
[runs/lp-02-layout.png](runs/lp-02-layout.png) and the spares in
[runs/lp-02-spare-map.png](runs/lp-02-spare-map.png).*

| Target | Required | Release 1.7, `lp` | Run |
|---|---|---|---|
| Power at TT, workload | at most 118.0 mW, fixed loads as release 1.4's | 110.61 mW (estimate): SRAM clock pins 5.34 mW against 51.52 mW | lp-02 (`power-groups`) |
| Standard cells' power | at most release 1.4's 22.24 mW plus the new gates' own | 21.35 mW, bound 22.36 mW | lp-02 (`power-groups`) |
| Floorplan | release 1.4's: outline, pins, macros, keep-outs, bumps, grid | equal to release 1.1's grid stage, which release 1.4 keeps | `make DERIV=lp floorplan-compare` |
| Clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps, setup slack >= 0 | +32.7 ps (minimum period 856.2 ps); the model states 858.2 ps | lp-02 |
| Hold at FF and SS, both modes | >= +5 ps | +13.4 ps at FF, +37.4 ps at SS | lp-02 |
| `clk` skew at SS / FF | at most 35 ps | 24.2 / 22.0 ps | lp-02 (`grade-tree`) |
| `clk` insertion at SS / TT / FF | at most 320 ps at SS | 319.9 / 252.2 / 216.8 ps | lp-02 |
| Least SRAM clock lead at FF, at the macro pins | at least 40 ps | 47.7 ps | lp-02 (`clock-levels`) |
| SRAM gate enable class | above the 18 ps repair margin | +82.3 ps at global route, +125.4 ps at final | `judge` |
| Loop at the macro pins | write-back within nine `clk` cycles of its read at the pins, no idle SRAM clock | met on all twelve bench runs on the RTL and lp-02's netlist | `lp-loop-check` |
| Spare distance by class | 95% within 13.3 / 11.1 / 15.4 um, all within twice that; detour on each worst path within its slack | 97.6%, 100%, 99.8%; detours 23.5, 16.6, 23.6 ps against +43.8, +41.3, +32.7 ps; 273 groups | lp-02 |
| Port budgets | in 355 ps, out 445 ps, ring 1.8 ns, alarm 4 ns | met | lp-02 |
| Throughput | 16 LLRs a cycle | 16.0 | lp-02 |
| Size | about 48,000 cells, at most 72,000 synthesized | 34,454 synthesized, 44,023 placed with 3,549 spares | size-18, lp-02 |
| SLVT share | at most 32% of cells | 8.27% (release 1.4: 13.12%) | lp-02 |
| Hold buffers | reported | 1,433 (release 1.4: 4,229) | lp-02 |
| Static IR, VDD / VSS / VDDS | 3% / 3% / 2% | 1.43% / 1.31% / 0.10% (estimates) | lp-02 |
| Mutants | 85% and 70% | 90% and 90%, five survivors | lp-02 |
| Layers, DRC, LVS | M1 to M7 signal, clean | met; 0 markers in the router's check | lp-02 |

SRAM timing and power rest on typical-only Liberty views with a 10% derate, so
every slack on an SRAM path, the SRAM power and the IR drops are estimates.
The sensor is an abstract model.

What was run and what was not is in each release's record
([1.8](runs/release-1.8.rst), [1.7](runs/release-1.7.rst), [1.6](runs/release-1.6.rst), [1.5](runs/release-1.5.rst), [1.4](runs/release-1.4.rst), [1.3](runs/release-1.3.rst),
[1.2](runs/release-1.2.rst), [1.1](runs/release-1.1.rst),
[1.0](runs/release-1.0.rst)) and the [Runs](runs/README.rst) table. The
router's timer reads paths up to 136 ps worse than sign-off because of its
sign-off aim (run timers-01); sign-off's reading gates a metal-only change.

## Open items

`signoff/pending` holds five project rows, none of them a sign-off check.
`make tree-targets` and `make GRADE=1g25 grade-tree` report the tree rows as
open and fail on any other miss.

| Row | Figure | Aim |
|---|---|---|
| `tree-skew-SS`, `tree-skew-FF` | 36.7 ps, 35.8 ps (closure-04) | 32.9 ps, 18.1 ps (release 1.0) |
| `tree-sram-lead` | least SRAM clock lead at FF 55.0 ps (closure-04) | 63 ps |
| `tree-leakage` | 2.311 mW (closure-04) | 2.282 mW like for like |
| `grade-skew-SS` | `1g25` grade's `clk` skew at SS 42.7 ps (signoff-12) | 40 ps, 5% of 800 ps |

Also open or weak:

- Releases 1.1 to 1.3 keep their sources as released, so their header unit
  still takes a refused allocation for a use of the table port, and a refusal
  that meets a header stops an RTL simulation of those releases. Release 1.4's
  function and every configuration built on it take the table port patch.
- The refused allocation bench uses codebook 0 alone and one phase between
  `clk` and `clk_ring`; 5 of its 40 offsets meet the cycles in which the two
  assertions fired. It does not send resets, broadcasts or other queued ring
  commands during the sweep, and returns every credit at the latest legal
  edge.
- The `1g25` grade's hold at FF is +5.8 ps against the 5 ps goal, and its
  timing model states a minimum period 5.3 ps above sign-off's, of which
  5.04 ps is the measured difference between the router's timer and
  sign-off's on the same path; the views checks now bound the model by that
  measured difference and 2 ps.
- The low-power version's `clk` insertion at SS is 319.9 ps against its
  320 ps target, met by 0.1 ps; a shallower top of the tree was not tried.
- The low-power version's loop and idle clock check runs in the project's
  simulations of the bench, with no delays, and not in sign-off's, whose
  design check rejects a `bind` in a bench file. Its fault runs are on the RTL
  only.
- A fifth mutant survives on the low-power version: the table's chip enable
  held high in its gate's enable, which only adds power. The locked bench
  cannot see it; the idle clock check does.
- The derivative's spare detour on its compress lanes misses by 0.009 ps
  (`make DERIV=sq spare-detour`, a 19.4 um detour against +36.39 ps); release
  1.6 is not rebuilt.
- The derivative's hold at FF is +6.3 ps against the 5 ps goal. Its spare
  targets come from the placed slack with ideal clocks (+74.8 to +86.4 ps),
  while its final worst register slack is +36.4 ps, so a detour to a far group
  on the compress lanes would not fit.
- The derivative's final stage repairs the slew of the scan enable nets, which
  both modes hold constant, with those nets free; the stages before routing do
  not see them.
- The derivative's `clk_ring` insertion is 42 ps later at SS than release
  1.4's; the chip's ring links must be balanced to it.
- The derivative's tree method, tried on the base's and the grade's flows,
  halved their skew for 23 to 33 ps more insertion (release 1.6 record,
  finding (a)); the released layouts keep their trees.
- Of the broadcast test's four checks that had never failed, a planted fault
  reaches the landing order alone; the COLLECT count check and the two ring
  reset checks count the bench's own stimulus, so no RTL fault can reach
  them, and the bench is locked.
- Release 1.4's hand-off timing models move the `ring_in` setup arcs by up to
  106 ps at SS, because the count bits now reach `taken` through the spare;
  sign-off keeps +1.59 ns of slack on them. Re-time the ring links with the
  new models.
- Release 1.3's timing models moved by up to 12.6 ps against 1.2's through
  the router's crosstalk estimate, which reacts to the tie nets' parasitics
  near 12 output paths (release 1.4 record, "Timing model moves"); how the
  estimate finds those neighbours was not traced.
- With `band_r3c09` in use, 86 band cells lie more than 25 um from a complete
  group (worst 32.0 um).
- The bench's broadcast test shares a run with the sensor test, since
  sign-off takes at most twelve runs, and no mutant drawn landed on the new
  take condition.
- A spare flip-flop lies a median 29.8 um and at worst 121.9 um from the
  nearest ungated `clk` leaf net, since only 99 leaf nets are ungated.
- The router moves held wires under `dont_touch`, so tie nets are routed in a
  scratch copy with held nets as special wiring; that copy reports 842
  markers between held wires, drawn out there, and only the spliced layout's
  full check is clean.
- The ECO's setup repair took 60 cells to SLVT for the router's timer, which
  read the patch paths 34 ps short where sign-off gave +111 ps.
- The ECO's own proof holds the erase input inactive.
- No case file holds a faulty word, so only the secded run tests the erasure.
- The erasure patch's select gate, `eco_erase_select`, now has a complete
  spare group 15.3 um away (`band_r0c09`); no change through it was tried.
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
| 1.3 | a0000fa | `make signoff` builds releases 1.1 and 1.2, then the spares (`make spares-plan`, `make spares`), their views and spare list | `signoff/galax_harq_spares.toml` |
| 1.4 | 9280a4b | `make signoff` builds releases 1.1 to 1.3, then the broadcast copy and its synthesis, the metal-only change (`make broadcast-plan`, `make broadcast`, DEF md5 5d1291dd), its views and spare list. At 9280a4b releases 1.2 and 1.3 come out byte for byte as before (DEF md5 cb280c86 and c65e3a0e) | `signoff/galax_harq_broadcast.toml` |
| 1.5 | 83f58e0 | `make signoff` builds releases 1.1 to 1.4, then the 1.25 GHz grade (`make grade-release`): synthesis of release 1.4's patched copy at 800 ps, layout with spares before the clock tree (`make GRADE=1g25 final`, DEF md5 e998ca30), sign-off, own checks and views | `signoff/galax_harq_1g25.toml` |
| 1.6 | eb2e438 | `make signoff` builds releases 1.1 to 1.5, then the square-slot derivative (`make sq-release`): layout from release 1.4's synthesized netlist with its own floorplan, tree and spares (`make DERIV=sq final`, DEF md5 e04e75b7), sign-off, own checks and views | `signoff/galax_harq_sq.toml` |
| 1.7 | dcdd808 | `make signoff` builds releases 1.1 to 1.6, then the low-power version (`make lp-release`): its copy and synthesis, layout in release 1.4's floorplan with its trial tree, spares before the tree and gated SRAM clocks (`make DERIV=lp final`, DEF md5 1bb35db5), sign-off, own checks and views | `signoff/galax_harq_lp.toml` |
| 1.8 | e3f6a75 | `make signoff` as for release 1.7. Releases 1.4 to 1.7 take the table port patch in their copies, whose netlists and layouts stay as released; release 1.4's and the low-power version's own checks add the refused allocation check | as for release 1.7 |

`make signoff` runs every configuration's sign-off with `--release`, the
release verdict, from a checkout beside the locked files so that the lock check
is judged.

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
| `make views-diff` | release 1.2's hand-off views against release 1.1's (`VIEWS_DIFF_BASE`, `VIEWS_DIFF_NEW` for others) |
| `make spares-plan`, `spares` | release 1.3's spare plan, stated before the stage, and the spare stages on release 1.2's layout |
| `make spare-own-checks`, `spare-distance`, `spare-list`, `spare-picture` | release 1.3's own checks, the distance check, the spare list and map |
| `make broadcast-copy`, `broadcast-bench`, `broadcast-model-test`, `broadcast-synth` | release 1.4's patched sources, their function checks, model tests and synthesis |
| `make broadcast-plan`, `broadcast` | release 1.4's metal-only plan, stated before the stages, and the stages on release 1.3's layout |
| `make broadcast-own-checks`, `broadcast-paths`, `broadcast-windows`, `broadcast-picture` | release 1.4's own checks, the patch paths in both timers, the DRC windows of the changed metal and the patch picture |
| `make clock-arrival-compare` | a sign-off run's clock arrival figures against signoff-07's |
| `make arc-moves` | the timing-model arcs that move between releases 1.2 and 1.3, and why |
| `make timer-compare` | the router's timer against sign-off's on release 1.2 (run timers-01) |
| `make patch-paths SIGNOFF_RUN=DIR`, `make eco-picture PICTURE_RUN=NAME PICTURE_SIGNOFF=DIR` | patch paths with a sign-off run's parasitics, and the patch picture |
| `make GRADE=1g25 TARGET` | any target above on the 1.25 GHz grade, under `build/1g25` |
| `make GRADE=1g25 spares-early-plan`, `judge JUDGE_STAGE=STAGE` | the grade's spare plan on its placement, and its worst paths by class in both timers |
| `make GRADE=1g25 grade-own-checks`, `views-grade`, `grade-pictures` | the grade's own checks, its views against release 1.4's, and its pictures |
| `make broadcast-plan-joined-bad` | the metal plan's net-joined check on a DEF with one wire taken out |
| `make grade-release` | release 1.5 from release 1.4's copy: synthesis to views, sign-off, own checks |
| `make GRADE=1g25 grade-design` | the grade's design file, which names its own functional constraints for sign-off |
| `make DERIV=sq TARGET` | any target above on the square-slot derivative, under `build/sq` |
| `make DERIV=sq floorplan-sq`, `floorplan-sq-bad` | the derivative's floorplan check (outline, sensor, macros, bank pin access, bumps, pins, keep-out, vias per bank) and its failing run |
| `make DERIV=sq spares-class-slack`, `judge JUDGE_STAGE=STAGE` | the derivative's spare targets against its placed slack, and its worst paths by class in both timers |
| `make DERIV=sq derivative-own-checks`, `views-derivative`, `grade-pictures` | the derivative's own checks, its views against release 1.4's, and its pictures |
| `make sq-release` | release 1.6 from release 1.4's netlist: layout to views, sign-off, own checks |
| `make DERIV=lp TARGET` | any target above on the low-power version, under `build/lp` |
| `make DERIV=lp lp-copy`, `lp-tree-trial`, `lp-tree-trial-repair`, `lp-tree-trial-levels` | the low-power version's patched sources, and its trial tree with the gates in place, repaired, judged and by level |
| `make DERIV=lp lp-own-checks`, `lp-loop-check`, `spare-detour`, `power-groups`, `views-grade` | its own checks, the loop and idle clock check at the macro pins, the spare detour on each class's worst path, power by group against release 1.4's, and its views against release 1.4's |
| `make refusal-check`, `refusal-check-bad` | refused allocations amid traffic on release 1.4's copy and the low-power copy, and the same bench on release 1.4's copy without its table port patch, which must fail |
| `make power-excerpt` | release 1.4's power by group, committed as `runs/release-1.4-power.txt` |
| `make lp-release` | release 1.7: the low-power version from its copy to views, sign-off, own checks |
| `make signoff` | releases 1.1 to 1.7 from a clean build, their sign-off runs with `--release`, own checks and view comparisons |

Each stage is redone when the content of its inputs changes. `make ci` runs
CI's `bash .ci/run`: the model tests and `make bench` on the RTL and the
patched copy, then synthesis, placement, its proof and sign-off's early
checks, the same for the 1.25 GHz grade, and for the square-slot derivative
its placement, proof, floorplan checks and early checks on release 1.4's
netlist, and for the low-power version its copy, synthesis, placement, proof,
floorplan checks and early checks, with the refused allocation bench on both
copies and its failing run.

## Tools

You need:

- `signoff`, the installed sign-off command, which judges every result.
- The synthesis, layout, simulation and equivalence tools, whose versions and
  steps the [Tools](tools/README.rst) guide gives. All that is bound to them
  stays in `tools/`.
- OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of
  OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), read in place.
- Python 3 with pytest, and `rumur` for `make model`.
