Galax-HARQ plan
===============

Galax-HARQ is one slice of the base station's hybrid-ARQ soft-combining buffer.
It takes 16 six-bit LLRs a cycle from the rate dematcher, adds them to the soft
bits stored for the same codeblock, sends the sums to the decoder and writes
them back compressed to four bits for each LLR pair. The chip carries six
slices, one for each decoder cluster. The block is laid out flat in ASAP7 as one
level, ``galax_harq``, at 1.125 GHz (888.9 ps). Its ports and registers are
specified in the interface document (Galax-HARQ interface), and this plan gives
how the block is built.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function period
     - Shift period
     - Contents
   * - ``clk``
     - 0.8889 ns
     - 10 ns
     - ingress, header unit, datapath, banks, table, codebooks, egress
   * - ``clk_ring``
     - 4 ns
     - 10 ns
     - ring node, write queue, status, staged codebook, read register
   * - ``clk_sns``
     - 10 ns
     - 10 ns
     - sensor controller, sensor macro

The three clocks are asynchronous to each other. Each reset port is synchronized
to its clock by a two-stage synchronizer into a synchronous reset, because no
ASAP7 scan flip-flop has an asynchronous reset. In scan mode the synchronizers
are bypassed. Only control state is reset. Datapath registers, codebooks,
thresholds and bank contents are not.

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at 10 ns,
``scan_en`` and ``scan_mode`` are 1. Uncertainty is 27 ps for setup and 8 ps
for hold on every clock in both modes. Timing is signed off at the slow corner
(SS, 0.63 V, 100 C) with 5% on-chip variation, and hold also at the fast
corner. The SRAM Liberty views are typical only, so SRAM timing is an estimate
and carries a 10% derate.

Crossings
~~~~~~~~~

Every crossing between clocks is a request and acknowledge handshake on
two-flop synchronizers, with the data held by the sender while the request is
high. The ring domain crosses to the core for register writes and reads and to
the sensor domain for conversions. In the SDC each crossing is bounded by
``set_max_delay -ignore_clock_latency`` at the destination clock's period, with
its hold check cut, and each reset input likewise. The bound is about 90% of
the destination clock's period (800 ps into ``clk``, 3.6 ns into ``clk_ring``,
9 ns into ``clk_sns``), so that a held word is stable a full cycle before the
synchronized request can take it.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``ingress``
     - two-entry skid buffer, so that ``in_ready`` comes from a register
   * - ``header_unit``
     - table read, header checks, codebook select, table write; per-ID
       allocated, stored, codebook and length flip-flops; ring table accesses
   * - ``issue_ctrl``
     - word and bank address, credit and hazard interlock, stall
   * - ``bank_slot`` (16)
     - per-bank logic beside the macro: read data register, write register and
       its forward, address and write select
   * - ``read_mux``
     - 16:1 read data selection across the bank field
   * - ``secded_dec``, ``secded_enc``
     - (39,32) Hsiao correction and encoding
   * - ``forward_unit``
     - replaces read data by the youngest write of the same address that the
       bank had not performed when it was read
   * - ``decompress``
     - eight lanes, index to codebook point through the old codebook
   * - ``combine``
     - 16 saturating adds
   * - ``compress``
     - eight lanes of 16 L1 distance units and a 16-way minimum
   * - ``codebook_regs``
     - codebooks in clock-gated flip-flops, thresholds, reference counts,
       commit sequence, error register, core register map
   * - ``egress``
     - output FIFO, credit counter, output register, ``out_active``
   * - ``ring_node``, ``ring_regs``
     - ring frame handling, write queue, status, read register, crossings
   * - ``sensor_ctrl``
     - start, select and result capture on ``clk_sns``, alarm retiming
   * - ``cdc_handshake``, ``sync_cell``, ``reset_sync``, ``clock_gate``
     - wrappers for crossings, synchronizers, reset synchronizers and clock
       gates
   * - ``bank_sram``, ``table_sram``
     - wrappers of the bank and table macros

Read-modify-write loop
~~~~~~~~~~~~~~~~~~~~~~

The loop is counted in clock edges from the edge at which ``issue_ctrl`` loads
its request register (the read issue, i0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - address across the field, captured by the bank at i1 straight from the
       issue register
   * - 2
     - SRAM access (218 ps typical, +10%) into the slot's read data register
   * - 3
     - 16:1 selection across the field into the central read register
   * - 4
     - SEC-DED correction, then the forwarding select
   * - 5
     - decompression and combining
   * - 6
     - 128 L1 distances
   * - 7
     - 16-way minimum as two levels of four-way compares, into the index
       register
   * - 8
     - SEC-DED encoding and broadcast into the slot's write register
   * - 9
     - bank write at i9 from the write register

The loop is nine cycles, and ten when a write waits one cycle. Within one
codeblock a read and a write never meet on a bank, because the write of word
*k* trails the read of word *k* + 8. At a codeblock boundary they can. The read
then wins and the write waits one cycle in its slot's write register, which
also forwards to a read of its own address. Two rules keep that register to one
write. A read aimed at a bank whose write has already waited is stalled, and so
is a read that would make a write wait while another write to the same bank
arrives in the next cycle. For codeblocks of 16 words or more neither costs an
issue cycle.

Forwarding compares the read address at cycle 4 with every write that its bank
had not yet performed when it was read. It is done centrally, against the index
register and a history of the last four writes after it, youngest first, which
covers the slot write registers and the last three performed writes. A read
whose data is replaced by forwarding sets no ECC error bit, because the stale
bank word can hold anything after power-up. The forwarded word is the compressed word, so it
equals what the bank would return after a long gap. Two reads of one word issue
at least four cycles apart, so that the first one's index is registered when
the second reaches cycle 4.

The old codebook for cycle 5 and the new one for cycle 6 are selected one
cycle ahead and registered, so the 8:1 codebook select is off the loop. The sum
leaves cycle 5 in a register and enters the egress FIFO a cycle later.

Header pipeline
~~~~~~~~~~~~~~~

A header is looked up while its beats wait in a six-entry FIFO between ingress
and issue, so that a codeblock's first word can issue in the cycle after the
last word of the one before. The table is read in the cycle in which the header
is accepted. The next cycle looks up the per-ID flip-flops (allocated, stored,
codebook, magnitude and length) and forwards from headers still in the
pipeline. The cycle after that checks the header, rounds the magnitude and
compares it with the thresholds. The select stage then writes the table, moves
the reference counts and queues the codeblock for issue. Codebook select and
table write happen in the same cycle, so no header has selected a codebook
without having written it. A header held by a pending commit does not count as
using that codebook, or the commit could never finish. A header of an ID that is still between
its table read and its table write takes codebook, magnitude and stored flag
from the header pipeline. The reference counts move in the cycle of the select.
Ring accesses to the table take the cycles in which no header uses it.

Codebook select
~~~~~~~~~~~~~~~

The sum of the stored magnitude (5.1) and the incoming one (5.3) is formed at
full width in eighths, rounded to halves with ties upward and saturated at 63
(31.5). The rounded value is compared with the thresholds and is also what the
table stores and the header pipeline forwards. A version that follows its
predecessor with no gap therefore selects the codebook that it would select after
a long gap.

.. list-table:: Queues
   :header-rows: 1

   * - Queue
     - Depth
     - Reason
   * - ingress skid buffer
     - 2
     - ``in_ready`` from a register
   * - beat FIFO
     - 6
     - covers the header lookup; 5 is the least that keeps 16 LLRs a cycle
   * - codeblock queue
     - 2
     - two codeblocks between select and issue
   * - egress FIFO
     - 8
     - 7 entries gave 15.1 and 6 gave 14.1 LLRs a cycle
   * - write history
     - 4
     - the writes a read can miss between the index register and cycle 4

Egress and credits
~~~~~~~~~~~~~~~~~~

The egress FIFO holds every word issued but not yet sent. Issue stops when the
credits and the free FIFO entries no longer cover the words in flight. Credits
are spent at the output register. A credit returned by the decoder passes the
credit input register, which feeds the spend decision directly, so a beat that
leaves at edge *t* can be followed by the beat that its credit pays for at edge
*t* + 8. Eight credits therefore keep the output busy in every cycle.

Size
----

The size estimate is 48,000 cells. The held codebooks move it most, at 192
flip-flops each with their select and fan-out to 128 distance units.
``NUM_CODEBOOKS`` is the sizing parameter, from 4 to 8. Throughput does not
depend on it.

Floorplan
---------

The banks stand in one row across the south of the die, and the datapath band
runs along the north.

.. list-table:: Macro area
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 16
     - 54,191.7
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 1
     - 87.8
   * - ``pvt_sensor``
     - 30.0 x 30.0
     - 1
     - 900.0
   * - total
     -
     -
     - 55,179.5

Bank row
~~~~~~~~

The banks form eight facing pairs. The left bank of each pair is mirrored (MY),
so both pin edges face a 10 um channel that holds the two bank slots. A pair is
2 x 20.33 + 10 = 50.66 um wide, and pairs abut back to back. The sensor splits
the row at 70% of the die width, with six pairs (303.96 um) to its west and two
(101.32 um) to its east, and at least 16 um between the sensor and the nearest
bank. That puts 303.96 + 16 + 30 + 16 + 101.32 = 467.3 um in the row before
margins. The banks stand flush with the south and side edges of the core, and
the sensor centre lands at (341.9, 90.7) um, 20.8 um from the nearest bank to
its west and 28.1 um from the nearest to its east. The die-to-core margin is
2.16 um.

Sensor
~~~~~~

``pvt_sensor`` is a 30 x 30 um black box that blocks M1 to M4. Its centre is
fixed at 70% of the die width and 35% of its height from the lower-left corner.
A hard placement blockage 15 um wide surrounds it, so no standard cell comes
within 8 um of its edge and no clock buffer within 15 um. Its signal pins are
on M5 at its north edge and its supply pins are M6 straps across its body.

Datapath band
~~~~~~~~~~~~~

The band runs along the north edge. Ingress sits at its west end, next to the
ingress pins, and the header unit east of it. The table stands at the top of
the band at x = 106 um, over the header unit, with its pins facing east. At the
very west end it was 127 um from the header unit and gave the worst placed path
(-54.7 ps). The read-modify-write datapath
sits over the bank centroid, and egress at the east end next to the egress
pins. The ring node and the sensor controller sit near their pins on the north
edge, ``clk`` enters at the middle of the north edge, and ``clk_sns`` above the
sensor.

Clock structure
---------------

``clk`` enters at the middle of the north edge. A root buffer just below the
band's south edge drives four hubs: two over the dense middle of the band,
where the datapath crowds between x = 120 and 250 um, and two arms towards its
ends. The hand-built nets from the root to the hubs and on to the channels are
routed on M6 and M7.

Each hub feeds sub-taps over its part of the band and the bank channels nearest
it. A sub-tap stands at the centre of a cluster of about 400 registers, a clock
gate counting as the registers behind it. Each channel has a mouth buffer at its
top and two heads, one for each half of its height. The tree builder makes the
local trees below the sub-taps and heads, and nothing above them. A clock gate
with more than 96 registers, or with registers more than 60 um apart, is
copied, one copy for each cluster of its registers, so that no gated branch
needs more than one leaf level below its gate.

Delay buffers ahead of the sub-taps and heads bring every group to the latest
one. The channel heads are aimed 6 ps later than the sub-taps, because their
long feeds come out about 9 ps faster at the slow corner once routed than the
placement estimate says, and relatively slower at the fast corner, where wire
delay does not shrink with the cells.

The SRAM clock pins are taken off the macro tree. Each gets a buffer of its own,
fed from the nearest hub and aimed 110 ps ahead of the registers at the slow
corner. The lead shrinks to about 0.65 of that at the fast corner, which still
covers the SRAMs' 50 ps input hold and the 8 ps hold uncertainty, and the SRAM
inputs keep most of a cycle for setup at the slow corner.

The ``clk`` tree is built in SLVT, which takes about 15% off its insertion
delay for under 2% of the cells. Only the driver of a group may end in LVT or
RVT, where the last trim of the balancing finds that nearer its aim. Clock gates sit on the codebook
registers, the bank slots and pipeline stages. ``clk_ring`` and ``clk_sns``
have small local trees, and no clock buffer comes within 15 um of the sensor.

Power
-----

VDD and VSS have rails on M1 and M2, straps on M5, M6 and M7, and an M8 and M9
mesh under bumps on a 50 um pitch, alternating VDD and VSS. M5 straps cross each
bank to reach its M4 supply pins. The sensor's own rail VDDS, at the core
voltage, has its own straps from its bump on M9 down to the sensor's M6 pins,
and the core straps are cut around it. No standard cell sits on VDDS.

The M5 and M6 straps are 0.216 and 0.288 um wide on a 5.4 um pitch, the M7
straps 0.544 um on a 5.4 um pitch, which is twice the kit's stock density on M5
and M7. The table gets its own M5 straps on a 1.08 um pitch, because its 1 mW
enters on a body only 14.6 um wide. The M8 and M9 mesh alternates VDD and VSS
every 25 um, so each net's bumps stand on a 50 um grid: 45 VDD and 50 VSS
bumps, each fed at three points along its 16 um pad, and one VDDS bump over
the sensor's centre.

Static IR drop is held to 3% on VDD and VSS and 2% on VDDS. The IR run takes
5 mW on every bank, which bounds any two active banks, and 1 mW on the table.

Scan
----

Every flip-flop is a scan flip-flop. The chains are stitched by location after
global placement and by clock domain, with no chain mixing clocks: 16 chains on
``clk``, one on ``clk_ring`` and one on ``clk_sns``. The falling-edge
flip-flops of ``sensor_ctrl`` head the ``clk_sns`` chain. No chain ends on a
synchronizer's first stage. Every clock gate has its test enable on
``scan_en``, and ``scan_en`` has its own buffer tree.

Once the clock tree is built, the chains are stitched again by clock leaf. The
``clk`` flip-flops are shared among their 16 chains by whole leaf groups in
order of x, so a group is cut only where one chain ends and the next begins,
and the chains stay within one flip-flop of each other. Each chain runs down
the west half of its slice and back up the east half, group by group, so that
both ends stay at the north edge beside their ports. A scan link between two
flip-flops on one leaf buffer sees only the leaf wire's skew, where a link
between leaves sees about 12 ps after CRPR, and the link's 25 ps of data delay
at the fast corner must cover that skew, the 8 ps hold uncertainty and the
scan input's hold time of about 6 ps.

Hold repair aims at 5 ps of slack beyond what the repair foresees of sign-off.
With no margin, the flow's own timing of the routed block read -2.2 ps of hold
at the fast corner, and the margin costs only about 300 hold buffers. Flat
timing of the chip also reads hold inside a block a few picoseconds worse than
the block's own timing, so the margin is kept for the integration.

Spare cells
-----------

Release 1.3 adds spare cell groups to release 1.2's routed layout, so that a
later fix can be made in metal alone. A group holds the cells below, within a
10 x 10 um window, so that one patch can use several of them with short wires.

.. list-table:: Spare group
   :header-rows: 1

   * - Cell
     - Count
     - Threshold voltage
     - Use
   * - ``TIELOx1``
     - 1
     - LVT
     - ties every input of the group
   * - ``INVx2``
     - 2
     - SLVT
     - inversion on a critical path
   * - ``NAND2x1``
     - 2
     - SLVT
     - gating on a critical path
   * - ``NOR2x1``
     - 2
     - LVT
     - gating
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - LVT
     - a two-input mux with an inverter
   * - ``XOR2xp5``
     - 1
     - LVT
     - compare
   * - ``BUFx4f``
     - 1
     - LVT
     - repeater or a small drive fix
   * - ``HB4xp67``
     - 1
     - LVT
     - hold delay for a new short path
   * - ``SDFHx1``
     - 1
     - LVT
     - a new register, the design's scan flip-flop

The inverters and NAND2 gates are SLVT because a metal-only change cannot
change an implant, and the datapath, which is mostly LVT, needs its fastest
cells on the critical path. Every input of a group, including the flip-flop's
clock, scan enable and scan input, is tied to the group's ``TIELOx1``, and every
output is left open. The spares carry ``dont_touch``. A group has 13 cells, so
the 151 groups hold 1,963 cells, about 4% of the placed cells.

Spacing follows from the wire delay of a patch against the slack of the
register loops. At SS a detour to a spare 40 um away and back is two wires of
about 14 fF, which costs about 75 ps, about half of the worst
register-to-register slack of +140 ps. At 20 um it costs about 35 ps. The band
therefore gets a grid of about 20 x 20 um (24 columns and four rows over the
band's 484 x 86 um), which leaves every cell within about 21 um of a group
centre. Each bank channel gets one group every 40 um (four along its 167 um),
which keeps every cell of a 10 um wide channel within about 24 um. The sensor's
surround (between banks 11 and 12) gets the band's 20 um grid outside the
sensor clearance, 23 groups. The distance check holds at least 95% of the logic
cells and flip-flops of every region within 25 um of a complete group, and
every one within 50 um.

A spare replaces filler and decap cells only, never a cell of the design, and
stays out of the SRAM halos, 15 um clear of the sensor's edge (a spare buffer
can become a clock buffer, which the sensor keep-out bars) and 2 um clear of
any clock buffer or clock gate, so that the leaf clusters keep their decap and
pin access. Within about 6 um of its target (1 um along a channel, whose 40 um pitch
leaves no more margin on the 25 um distance) a group
takes the window with the least M2 and M3 wire around it, and each cell takes
a place whose tie pins have a free M2 track overhead, because the router may
move no held wire to make room.

The tie nets are routed on M2 and M3 only. The router moves neighbouring wires
to make way even under ``dont_touch``, so the tie nets are routed in a scratch
copy of the layout in which every other net is special wiring, and their wires
are spliced into the layout. The stage then compares every net, wire and cell
with release 1.2's DEF and stops on any difference but the spares, their tie
nets and the fill around them.

A spare flip-flop is brought into use on the ungated ``clk`` leaf net that
drives the registers it will talk to, not on a gated leaf (the codebook
registers) or a ``clk_ring`` leaf that happens to be nearer, because a gated
leaf captures only while its enable is high and another clock makes a
crossing. The change that uses it lists it under the clock tree in its frozen
exceptions, checks hold at FF in both modes (with the group's ``HB4xp67`` where
the new path is short), and runs the crossing check and the scan shift
simulation. The spare list that comes with the hand-off views names, for each
spare flip-flop, the nearest ungated ``clk`` leaf net and its distance.

Release 1.4: ring broadcast
---------------------------

The six slices of a chip share one ring, and the host loads the same
codebooks, thresholds and stage points into each of them. Release 1.4 lets a
frame be taken by every node: a node takes a frame whose hop count is 0, as
before, or lies in 0x80 to 0xBF. The take condition at byte 0 becomes
``(ring_in == 0) || (ring_in[7:6] == 2'b10)``, which is
``!ring_in[6] && (ring_in[7] || ring_in[5:0] == 0)``. No register is added,
and the change stays in the ``clk_ring`` domain (4 ns period, ring inputs
1.8 ns), far from any critical path.

Bit 7 alone cannot mark a broadcast. A node that takes a unicast frame at
count 0 passes it on as 0xFF, so with bit 7 as the mark every later node would
take it too, and a table allocation meant for one slice would re-allocate the
entry in the slices after it and lose their stored soft bits. A forwarded
unicast frame runs from 0xFF down through 0xC0, which takes 64 nodes, before
it could reach 0xBF, so the range 0x80 to 0xBF keeps unicast and broadcast
apart on any ring of up to 64 nodes. The host sends 0xBF, which stays in the
range across the same 64 nodes. The host's pacing rule, which reads every node
by unicast before a broadcast, is in the interface specification, because the
last node's reply to a broadcast ``COLLECT`` says nothing of the others.

The change is made in metal alone on release 1.3's spare layout. In the routed
netlist, ``taken`` loads from an OR5 whose inputs are the hold term, the ring
reset and three terms that together say ``ring_in != 0``. The nets that the new
rule needs already exist: bit 7 behind its hold buffer, ``ring_in[5:0] == 0``
from the count decrement, and ``!ring_in[6]`` inside the bit's input buffer. One
spare ``OAI22x1`` of the group 8 um north of the OR5 makes the complement of
the rule from them, with its fourth input left tied low, and drives the three
count inputs of the OR5 in place of the old terms. No spare flip-flop is used.

Every net that the patch does not name stays held. A net that gains a spare
input keeps all its wiring, and the new connection is routed as a two-pin net
from the spare's pin to the net's nearest pin, on M2 and M3 with V1 and V2, in
a scratch copy in which every other net is special wiring, and is spliced into
the net. A pin that leaves a net loses only its own via and the stub to the
first junction. The masks that change are therefore M1 to M3, V1 and V2, and
the stage compares every cell, net and wire with release 1.3's DEF. Ports,
pins, the outline, the placement, the fill, the clock trees, the timing
budgets, the register map, the queue, the erasure, the combining and
throughput do not change.

Release 1.5: a 1.25 GHz speed grade
-----------------------------------

Release 1.5 adds a second speed grade of release 1.4's slice, ``1g25``, in
which ``clk`` runs at 800 ps (1.25 GHz), or 20 G LLRs a second for each slice.
The function is release 1.4's, the base RTL with the erasure and broadcast
patches, taken from the same patched copy that release 1.4's equivalence check
reads. No RTL change is planned. The grade is laid out afresh in the same
outline (488.484 x 259.200 um), with the same ports, pin positions and layers,
the same macro and sensor placement and keep-out, and the same power grid and
bumps, so that a chip can take either grade into one slot. ``make GRADE=1g25``
builds it under ``build/1g25``. Without ``GRADE`` the flow is unchanged, and
releases 1.1 to 1.4 rebuild byte for byte.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets keep their absolute values, because they are the neighbours'
own output and input paths, which do not shrink with this block's period.

.. list-table:: Port budgets of both grades
   :header-rows: 1

   * - Ports
     - Budget
   * - ingress (``in_*``)
     - 355 ps
   * - egress (``out_*``)
     - 445 ps
   * - ring (``ring_*``)
     - 1.8 ns
   * - alarm (``sns_alarm``)
     - 4 ns

Everything else in the timing set-up above also stays: the uncertainty, the 5%
OCV, SS for setup and FF for hold, and the ``clk_ring``, ``clk_sns`` and scan
shift periods. So do the throughput of 16 LLRs a cycle, the limit of 32% SLVT
cells, the static IR limits of 3% on VDD and VSS and 2% on VDDS, and signal
routing on M1 to M7. The read-modify-write loop stays nine cycles, ten with a
waiting write. The architecture allows ten at most, so no stage can be added,
and the same logic must close in less time.

The grade's locked limits differ from the base's in the ``clk`` period alone.
Its functional constraints are the base's with 800 ps in place of 888.9 ps and
one new exception on the scan inputs (below). Its shift mode is the base's.
The IR run scales the macros' dynamic power by 1.25/1.125 from the base's
bounds, to 5.56 mW on every bank and 1.11 mW on the table. The sensor keeps
0.7 mW.

Budget at 800 ps
~~~~~~~~~~~~~~~~

The block's share of a port path is the period less the neighbour's budget.
At the ingress it falls from 888.9 - 355 = 533.9 ps to 800 - 355 = 445 ps, and
at the egress from 443.9 ps to 800 - 445 = 355 ps. From every path the setup
uncertainty takes 27 ps, and the 5% OCV on cells and nets takes about 35 ps on
a 700 ps path. Release 1.1 measured 36.7 ps of clock skew at SS, which is 4.6%
of 800 ps.

Every path class loses 88.9 ps against release 1.1's sign-off (run
signoff-03):

.. list-table:: Worst setup slack by class, SS
   :header-rows: 1

   * - Class
     - Worst path in release 1.1
     - At 888.9 ps
     - At 800 ps
   * - register to register
     - compress distance to index
     - +140.0 ps
     - +51 ps
   * - SRAM input pins
     - table address
     - +147.1 ps
     - +58 ps
   * - ingress input
     - ``in_valid`` to the port counter
     - +107.2 ps
     - +18 ps
   * - egress input
     - ``out_credit`` to its input register
     - +145.1 ps
     - +56 ps
   * - egress output
     - ``out_llr`` from its output register
     - +169.7 ps
     - +81 ps
   * - scan input, func mode
     - ``scan_in`` to the first flip-flop's SI
     - +88.8 ps
     - about 0 ps

Scan inputs in functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In functional mode ``scan_en`` is held low, so every scan flip-flop takes D.
The kit's SDFH cells still keep an SI setup arc with no condition beside the
conditional ones, and the timer times it. The grade's functional constraints
therefore cut setup, and setup only, from the scan input ports::

    set_false_path -setup -from [get_ports {scan_in[*]}]

Hold stays, because sign-off keeps the hold check of every clocked port. The
exception names the ports and not the chain heads, so that it still matches
after the chains are restitched. These paths are never fixed by sizing.

Two checks prove the exception. ``make GRADE=1g25 scan-in-paths`` shows that
each ``scan_in`` port reaches SI pins and nothing else, and that ``scan_en``
alone drives every SE pin. The routed netlist's equivalence with the RTL, with
``scan_en`` held at 0, shows that no scan input changes a register or a port.

Timer correlation
~~~~~~~~~~~~~~~~~

The layout stages repair against the router's timer with its aim at sign-off.
The aim adds a crosstalk estimate, a share factor of 1.04 on late data and a
stacked-input term. Run timers-01 found that the aim read the 20 worst paths
45 to 82 ps below sign-off (median 58 ps) and one patch path 136 ps below.
With the aim off, the router's timer agreed with sign-off within -3.6 to
+1.3 ps. In release 1.1 the router read -0.3 ps at global route where sign-off
later read +88.8 ps. At 800 ps the same repair would chase +89 ps of sign-off
slack. It would close the grade at about 711 ps with needless SLVT swaps and
upsizing, and the hand-off Liberty, whose minimum period follows the router's
reading, would state about 886 ps.

For the grade alone, the stages repair against the aim without its crosstalk
estimate and its fitted terms, with a setup margin of 18 ps. A margin of 15 to
20 ps covers the spread that timers-01 measured and the changes that come
after each repair. The base keeps its settings, so that releases 1.1 to 1.4
still rebuild byte for byte.

Each class is judged in sign-off's timer on the placed and on the
global-routed database (``make GRADE=1g25 judge JUDGE_STAGE=...``), and the
grade's views must state a minimum period that agrees with sign-off. On the
placed grade (placement estimate, ideal clocks) the grade's reading equals
the aim-off reading, +33.4 ps at worst, and sign-off's timer reads +35.5 ps on
the same wires.

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade carries release 1.3's spare group of 13 cells, with the same cells.
The grade's flow places the groups after the placement repair and before the
clock tree (stage ``spares_early``), so the main router routes their tie nets
and no scratch route around held wires is needed.

The spacing rule is release 1.3's. A detour costs about 1.875 ps for each um
at SS (about 75 ps for 40 um), and it may cost at most half of the class's
worst register slack. At 800 ps the table's +51 ps allows about 14 um, and
release 1.3's 25 um would spend most of that slack. The distance of each class
is taken from the grade's own placed slack in sign-off's timer:

.. list-table:: Spare distance by class
   :header-rows: 1

   * - Class
     - Placed slack
     - Distance
   * - compress lanes
     - +35.5 ps
     - 9.5 um
   * - ingress
     - +43.6 ps
     - 11.6 um
   * - other ``clk`` logic
     - +51.5 ps
     - 13.7 um

At least 95% of the cells of a class must lie within its distance of a
complete group, and every cell within twice that distance. The clock tree and
the repairs add cells where none stood at placement, so the plan also puts a
group within 17 um of every open point of the band, the channels and the
sensor's surround (the least far distance, 19 um, less 2 um for legalisation).
The release record gives the number of groups in each class.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The clock tree keeps release 1.1's structure. Skew, the insertion delay at SS,
TT and FF and the SRAM clock lead at FF are measured on the grade and
reported. Hold is repaired at its cause, class by class as in release 1.1, to
+5 ps at FF and SS in both modes.

The grade's own tree targets are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - ``clk`` skew at SS and FF
     - at most 40 ps
     - 5% of the period, about what release 1.1's tree gives (36.7 ps)
   * - ``clk`` insertion delay at SS
     - at most 330 ps
     - release 1.1's 284.6 ps and about 15% for a new tree; TT and FF are
       reported for the chip's balancing
   * - least SRAM clock lead at FF
     - at least 40 ps
     - most of the SRAM pins' hold need, so that few hold buffers sit on the
       SRAM inputs

If 800 ps is not met after three different, well-founded attempts, the best
period and what limits it go into the pending list and the README, and the
views and the release go out from the best routed database.

Release 1.6: a derivative for a square slot
-------------------------------------------

Release 1.6 adds a derivative of release 1.4's slice, ``sq``, for a chip that
sets its six slices in two rows of three, which gives each slice a square slot
of 356.0 x 356.0 um. The function is release 1.4's, built from the same
patched copy and synthesized netlist as release 1.4. It is laid out afresh at
1.125 GHz in its own outline, with its own floorplan, grid, clock tree and
spares. ``make DERIV=sq`` builds it under ``build/sq``. Without ``DERIV`` the
flow is unchanged, and releases 1.1 to 1.5 rebuild byte for byte.

What stays
~~~~~~~~~~

Clocks, modes, uncertainty, OCV, corners, port budgets (355 ps, 445 ps,
1.8 ns and 4 ns), the SLVT limit, the routing layers, the IR limits and the IR
inputs (5 mW on every bank, 1 mW on the table, 0.7 mW on the sensor) are the
base's, and so are the functional and shift constraints. No RTL change is
planned, and the read-modify-write loop stays nine cycles, ten when a write
waits. The sensor's centre stays at 70% across and 35% up, with the base's
15 um placement blockage, 8 um cell keep-out, 15 um clock-cell keep-out, its
own rail and bump. Every edge keeps its pins: ingress west, egress east, and
clocks, resets, ring, scan and alarm north. Scan stays 16 chains on ``clk``,
one on ``clk_ring`` and one on ``clk_sns``, restitched by location.

The derivative's locked limits are the base's, with the die area bounded by
the slot (126,000 to 126,736 um2). Side lengths and aspect are checked by the
derivative's floorplan check.

Outline
~~~~~~~

.. list-table:: Outline of the derivative
   :header-rows: 1

   * - Figure
     - Die
     - Core
   * - side (um)
     - 355.860
     - 351.540
   * - area (um2)
     - 126,636.3
     - 123,580.4
   * - rows and sites
     -
     - 1,302 rows of 0.27 um, 6,510 sites of 0.054 um
   * - utilization
     -
     - 49.9% (macros 55,179.4 um2, cells with scan 6,496.8 um2)

The sensor's body spans x 234.096 to 264.096 um and y 109.551 to 139.551 um,
its centre at (249.096, 124.551) um. Its x is on the M5 track grid, as in the
base, because its pins are on M5.

Floorplan
~~~~~~~~~

Sixteen upright banks in one row need 16 x 20.33 + 8 x 10 = 405 um of width,
more than the core's 351.5 um, so the banks cannot stand in one row as in the
base. The first arrangement turned every bank a quarter turn (its LEF allows
it), so that two columns of four facing pairs would stand across the south of
the die. A trial on that floorplan (run sq-01) found no access point for any
of the 1,472 bank pins, with the pins on M4 and M5 tracks and with no power
grid at all. A turned bank's pins are 24 nm squares on M4 along a horizontal
edge, under the bank's M1 to M4 obstruction. M4 runs along that edge, so no
M4 track leaves the pin, and a V4 cut needs M4 enclosure beyond the pin,
inside the obstruction. The banks therefore stay upright, and the arrangement
changed.

The banks stand upright in two tiers of 166.6 um, with an 18.3 um spine
between the tiers (y 168.760 to 187.088 um). Each pair is a bank with its pins
east, a 10 um channel and a bank with its pins west, as in the base. The west
column holds two pairs in each tier (x 2.16 to 103.48 um). The east column
holds two pairs in the north tier (x 177.436 to 278.756 um), and in the south
tier one pair on each side of the sensor, 6.0 um from its body with their back
edges toward it (x 177.436 to 228.096 um and 270.096 to 320.756 um). The
sensor so sits among the south-east banks, and the nearest channel is 26.3 um
from its body. The north tier is flipped, so that every bank has its clock and
address pins at the spine.

The datapath band runs north to south between the columns (x 103.480 to
177.436 um, 74 um wide) and crosses the spine at the die's middle. Ingress,
the header unit and the table sit in the band at the spine, the
read-modify-write datapath along the band, and egress in the open block at the
north-east (x 278.8 to 353.7 um, y 187.1 to 353.7 um). Every bank pin is
reached by M4 from its channel, as in the base, and the floorplan check
requires an access point on each. Each bank's pins lie on M4 tracks.

.. list-table:: Open areas for logic
   :header-rows: 1

   * - Area
     - Size
   * - band
     - 74.0 x 351.5 um
   * - spine
     - 351.5 x 18.3 um
   * - north-east block
     - 74.9 x 166.6 um
   * - south-east strip
     - 32.9 x 166.6 um
   * - beside the sensor
     - 42 um wide above and below it, outside the keep-out
   * - eight channels
     - 10 x 166.6 um each, 6 um of it outside the macro halos

Every bank pin is at most about 330 um from the band's middle (the far end of
the south-east pair's channel), against about 340 um in the base.

Pins
~~~~

Ingress (163 pins) is on M4 along 116 um of the west edge centred on the spine,
and its wires reach the band along the spine and over the west column on M5 to
M7. Egress (107 pins) is on M4 along the east edge of the north-east block.
North, on M5 as in the base: ``clk``, the resets and the scan control at the
middle, the 16 ``clk`` chains' scan pins spread about the middle, the ring
group between the middle and the sensor's x, and the sensor group above the
sensor. The integration guide gives the pin map.

Power
~~~~~

The grid is the base's, with two changes. The core M5 strap pairs stand
4.8 um apart in place of 5.4 um, so that at least four pairs cross every bank
wherever it stands, each joining all of the bank's M4 supply stripes. Every
bank so gets 1,736 to 2,170 supply vias, against 1,302 to 1,736 in the base.

The M8 and M9 mesh keeps the base's 25 um strap step, with its phase half a
step off the sensor's centre (straps at x = 11.596 + 25k and
y = 12.051 + 25k um). A bump stands where two straps of one net cross. Every
16 um pad lies wholly inside the die, at least 2 um from its edge, and the
VDDS pad at the sensor's centre lies over its body. The two crossings inside
the sensor's window, where the M9 straps are cut for VDDS, carry no bump. That
leaves 48 VDD, 48 VSS and one VDDS bump. The IR run takes these bumps as its
feed points, written by the floorplan script into the derivative's own power
file. The limits are the base's: 3% on VDD and VSS, 2% on VDDS.

Repair and margins
~~~~~~~~~~~~~~~~~~

The stages repair against the 1.25 GHz grade's reading, which agreed with
sign-off within -0.5 to +3.7 ps on the register, SRAM and input classes, with
its setup margin of 18 ps. The base's aim reads 58 to 89 ps pessimistic and
would spend SLVT and area that sign-off does not need. That reading read hold
2.3 ps optimistic at FF in the grade (+8.1 against +5.8 ps), so hold is
repaired with a margin of 8 ps, the 5 ps goal and that optimism, rounded up.
Each class is judged in sign-off's timer on the placed and on the
global-routed database (``make DERIV=sq judge JUDGE_STAGE=...``), with the
SLVT share, the hold estimate and the congestion at the spine, the channel
ends and the band, before the tree and detailed routing run.

Clock tree
~~~~~~~~~~

Release 1.1's tree missed its skew aims for two causes (runs tree-02). Inside
each local tree the gated branches came out up to 17 ps later than the
ungated ones after routing, which left 36.2 ps with every group's mean
aligned. And the wire-heavy channel branches tracked the corners differently
from the cell-heavy band branches, so that a tree balanced at SS came out 10 to
20 ps apart at FF.

The first plan for the derivative kept release 1.1's hand-built trunk, hubs,
channel heads and sub-taps, with groups of one kind each (clock gates or
registers), gated groups aimed 8 ps early and the trunk at double width. Trials
of it on the repaired placement, routed to the end without spares (run sq-02),
gave 64 ps of register skew at SS. The split into kinds made many small groups
that the balancing padded with chains of up to six delay buffers, and those
chains and the larger sub-taps came out late once routed. The tree is
therefore built as follows, with the method for each cause:

.. list-table:: Tree method by cause
   :header-rows: 1

   * - Cause
     - Method
   * - Gated branches later than ungated ones after routing
     - The tree builder builds the whole ``clk`` tree below the port, clock
       gates included, and balances the gated branches against the rest
       itself, with its skew bounded at 20 ps on its own estimate. Release
       1.1's gate split stays (at most 96 registers and 60 um a gate). In the
       last trial the gated and ungated means came out 0.7 ps apart at SS.
   * - Wire-heavy branches tracking the corners apart from cell-heavy ones
     - The register tree is the builder's, of SLVT buffers with short leaf
       wires. The SRAM clock pins share the builder's trunk instead of long
       feeds of their own across the die: each tier of each column, and the
       table, has a hub at the centre of its SRAM clock pins, fed by a tap
       buffer beside the driver of an early trunk net. The net is chosen by
       its arrival plus 0.6 ps for each um to the hub. A tap adds one short
       stub to the register tree, and a buffer stands beside each SRAM pin.
       Each pin is aimed 110 ps ahead of the registers' mean at SS.

In trials, the SRAMs on a separate tree from a second root below the pin
first lost their lead at FF on unrepeated feeds of up to 300 um (24.1 ps), and
with the feeds repeated the routed west column still lost 30 ps against the
estimate. With the taps the last trial gave, in the router's extraction,
25.1 ps of register skew at SS and 16.8 ps at FF, 292 ps of insertion at SS
and a least SRAM clock lead of 54.2 ps at FF. ``clk_ring`` and ``clk_sns`` keep small local trees, and no
clock cell stands within 15 um of the sensor.

.. list-table:: Tree targets at sign-off
   :header-rows: 1

   * - Figure
     - Target
   * - ``clk`` skew at SS and at FF
     - at most 35 ps
   * - least SRAM clock lead at FF
     - at least 40 ps
   * - ``clk`` insertion delay at SS
     - at most 320 ps
   * - clock cells near the sensor
     - none within 15 um

A target missed after three different, well-founded attempts goes into the
pending list with its best figure and what limits it.

Spares
~~~~~~

The derivative carries release 1.3's 13-cell group, placed before the tree by
the grade's stage. The spacing rule is the grade's: a detour costs about
1.875 ps for each um at SS and may cost at most half of the class's placed
slack. Each class's slack is the worst ``clk`` setup path ending at its cells,
in sign-off's timer on the repaired placement (``make DERIV=sq judge
JUDGE_STAGE=place_repair``, then ``make DERIV=sq spares-class-slack``):

.. list-table:: Spare distance by class
   :header-rows: 1

   * - Class
     - Placed slack
     - Near (95%)
     - Far (every cell)
   * - ingress
     - +74.8 ps
     - 19.9 um
     - 39.8 um
   * - compress lanes
     - +86.4 ps
     - 23.0 um
     - 46.0 um
   * - other ``clk`` logic
     - +82.1 ps
     - 21.9 um
     - 43.8 um

The band, the spine, the north-east block, the south-east strip, the sensor's
surround and the eight channels are each a region of the plan, and a group
stands within 37.8 um of every open point (the least far distance less 2 um).
The targets are in ``flow/spares/sq_targets.json``, committed before the spare
stage runs.

Expected limiters
~~~~~~~~~~~~~~~~~

The compress lanes stay the worst register path. The bank address and the
16:1 read selection cross up to about 330 um from the band's middle, against
about 340 um in the base, so the SRAM class is expected near release 1.1's
+147 ps. Ingress wires are about 100 um longer than in the base, which may
cost the ingress class (+107 ps in release 1.1) some 20 ps. Any RTL change
would go into ``eco/`` as a patch with its report as the reason and pass the
locked bench. Any violation left after routing is fixed by a scripted ECO
stage on the routed database.

Release 1.7: power recovery in release 1.4's slot
-------------------------------------------------

Release 1.7 adds a low-power version of release 1.4's slice, ``lp``, for the
same slot. Each SRAM macro is clocked only in the cycles that access it, and
the slice is laid out afresh at 1.125 GHz in release 1.4's outline. The level
is ``galax_harq_lp``, and ``make DERIV=lp`` builds it under ``build/lp``.
Without ``DERIV`` the flow is unchanged, and releases 1.1 to 1.6 rebuild as
released.

What stays
~~~~~~~~~~

``lp`` keeps release 1.4's outline (488.484 x 259.200 um), ports, pin positions
and layers, the macro and sensor places and their keep-outs, the bumps and the
power grid, so that a chip can take it into release 1.4's slot. Clocks, modes,
uncertainty, OCV, corners, port budgets, the SLVT limit, the IR limits and the
IR inputs are the base's. The function is checked by the same locked
testbench. The configuration is ``signoff/galax_harq_lp.toml``, whose limits
are the base's with a goal of at most 118.0 mW on ``power_mw``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.4's sign-off reads 157.68 mW at TT on the workload.

.. list-table:: Power of release 1.4, TT, workload
   :header-rows: 1

   * - Share
     - Power
     - Made of
   * - fixed loads of the power table
     - 81.7 mW
     - 5.0 mW on every bank, 1.0 mW on the table and 0.7 mW on the sensor
   * - macro leakage
     - 2.19 mW
     - 128.9 uW on each of the 17 macros
   * - macro clock pins
     - about 51.5 mW
     - 1.345 pJ for each clock edge in the SRAM Liberty, two edges a cycle,
       which is 3.03 mW for each macro at 1.125 GHz
   * - standard cells
     - 22.2 mW
     - clock network 4.81 mW, registers 7.94 mW, logic 9.49 mW

All 17 macros hang on the free-running ``clk`` and are clocked in every cycle,
while a cycle accesses at most two banks. The fixed loads stay in ``lp``'s
power table as in release 1.4's, so the goal must be met by the design and not
by the loads. With the macros clocked only when they are accessed, at 1.7 bank
accesses a cycle, the clock pins are expected to take at most about 6.5 mW and
the slice about 113 mW.

SRAM clock gating
~~~~~~~~~~~~~~~~~

Each bank wrapper (``bank_sram``) and the table wrapper (``table_sram``) drives
its macro's clock pin through a clock gate, ``memory_clock_gate``, an
``ICGx4`` cell. The gate's enable is the macro's chip enable or the core reset
(``rst_core``). Its test enable is ``scan_en``, as on every clock gate of the
block.

.. list-table:: Macro clock by mode
   :header-rows: 1

   * - Mode
     - Macro clocked
     - Reason
   * - function
     - in a cycle whose chip enable is high
     - A stopped macro holds its contents and its read data, so the function
       does not change.
   * - core reset
     - in every cycle, with the chip enable low
     - The macro sees the edges of reset as in release 1.4 and accesses
       nothing. The locked bank model needs these edges to clear its pending
       reads.
   * - shift
     - in every cycle
     - The shift constraints hold every clock gate open, and they stay true.

The change is ``eco/lp/rtl.patch``, applied after release 1.4's patches in a
copy of the sources of its own (``make DERIV=lp lp-copy``).

The patch adds the 17 gates and their enables and changes nothing else, so
every register, every macro input other than the clock, and every output has
release 1.4's logic, which sign-off's equivalence and RTL items prove for the
netlist against ``lp``'s RTL. What differs is whether a macro sees an edge in
a cycle, and the function stays release 1.4's cycle by cycle:

* With the chip enable high, the enable is set by registers launched at the
  previous edge and is steady through the low phase in which the gate's latch
  is open, so the macro sees the edge and makes the same access.
* With the chip enable low, out of reset and shift, the macro sees no edge. In
  release 1.4 it saw one, but an SRAM whose chip enable is low neither reads
  nor writes, and its read data and contents hold, as its model and Liberty
  state. Both states are therefore the same after the cycle.
* In reset and in shift the gate is open, so the macro sees every edge, as in
  release 1.4.

The locked bench passes on ``lp``'s RTL and netlists in sign-off, which a
missing access would break, and the idle clock check below holds the second
case at the macro pins in every bench run.

Gate drive
~~~~~~~~~~

The register gates' cell, ``ICGx1`` in RVT, cannot drive a macro's clock pin.
The pin takes 25 fF, about 30 fF with its wire, and the kit's SS table gives
the ``ICGx1`` 329 ps of transition at 23 fF and 653 ps at 46 fF, against the
320 ps limit. The ``ICGx4``, which the tree stage turns to SLVT as it does every
clock cell, gives 62 to 120 ps of transition and 43 to 68 ps of delay at SS over the
same loads. No buffer follows the gate.

Enable timing
~~~~~~~~~~~~~

The enable path was estimated from the Liberty before the patch. In release
1.4's sign-off at SS the chip enable pins had +286 to +538 ps of setup slack on
the banks and +170 ps on the table. The gate captures its enable at its own
clock pin, which is ahead of the macro pin by the gate's delay, about 50 ps at
SS. The gate's enable setup of about 41 ps takes the place of the macro's
50 ps chip enable setup, and the SRAM clock lead is aimed about 25 ps above
release 1.4's. That leaves about +100 ps on the table and more than +200 ps on
the banks, well above the 18 ps repair margin. The enable is therefore taken
straight from the chip enable and the core reset, and no flip-flop makes it a
cycle ahead.

The enable class is judged in sign-off's timer from placement on
(``make DERIV=lp judge JUDGE_STAGE=...``). Its figures are given in the record
of release 1.7.

Loop check
~~~~~~~~~~

The locked bank model counts its own clock edges. Because the gates are open
through reset, the model still clears its pending reads there. In functional mode,
though, its ten-edge bound on the read-modify-write loop counts the bank's
accesses and not cycles, so a write-back delayed on a quiet bank would pass.
The RTL's loop assertion stays, and a further check, ``eco/lp/loop_check.sv``,
is bound by module name into every bank macro and the table. It counts edges of
the free-running ``clk`` from a row's read to its write-back at the macro pins
and fails a write-back later than nine cycles at the pins, which is the
ten-cycle loop counted from the issue. It also fails a macro clock edge with the
chip enable low outside reset and shift, so that a gate left open is seen.
Sign-off's design check takes any ``bind`` in a bench file for reaching inside
the design, so the check is not one of sign-off's bench files. It runs in the
project's own simulations of the same locked bench, on the RTL and on the final
netlist (``make DERIV=lp lp-loop-check``), and must see a delayed write-back
(``eco/lp/faults/late_write_back.patch``, ``make DERIV=lp lp-loop-check-bad``)
and a table clocked in every cycle (``make DERIV=lp lp-idle-check-bad``) fail.

Clock tree
~~~~~~~~~~

The tree follows release 1.6's method. The tree builder builds a bounded tree
over every register and register gate, with its skew held to 20 ps on its own
estimate, and a clock gate with more than 96 registers or spread over more
than 60 um is split into copies.

The 17 SRAM gates are taken off the builder's tree. Each is sized and stood
beside its macro's clock pin and fed from a hub, one for every four banks
along the row and one for the table. Each hub is fed by a tap buffer on the
builder's trunk, on the net chosen by its arrival plus 0.6 ps for each um to
the hub. Each macro pin, behind its gate, is aimed 110 ps ahead of the
registers' mean at SS, and delay buffers and threshold voltage trims balance the
SRAM groups. ``clk_ring`` and ``clk_sns`` keep small local trees.

A trial tree with the gates in place runs first. Its figures are given in the
record of release 1.7, stated there before the real tree is built.

.. list-table:: Tree targets at sign-off
   :header-rows: 1

   * - Figure
     - Target
   * - ``clk`` skew at SS and at FF
     - at most 35 ps
   * - least SRAM clock lead at FF, at the macro pins
     - at least 40 ps
   * - ``clk`` insertion delay at SS
     - at most 320 ps
   * - clock cells near the sensor
     - none within 15 um

A target missed after three different, well-founded attempts goes into the
pending list with its best figure and what limits it.

Repair and margins
~~~~~~~~~~~~~~~~~~

The stages repair against release 1.6's reading with its 18 ps setup margin,
and hold is repaired with an 8 ps margin. Buffering the scan enables before the
tree did not hold in release 1.6, where run sq-04 read 39 pins over the slew
limit (at most 0.41 ns), and ``lp`` adds 17 gate test enables on ``scan_en``.
Slew on ``scan_en`` and ``scan_mode`` is therefore repaired with their case
analysis lifted, at the end of the tree stage, where the gate copies are made,
and again on the routed layout in the final stage. The final stage also repairs hold on the routed layout's extraction with a
margin 2 ps above the flow's, because on the first layout (run lp-01) the
router's extraction read the worst hold at FF 2.1 ps above sign-off's.

Spares
~~~~~~

``lp`` carries release 1.3's 13-cell group, placed before the tree. The
spacing rule is release 1.6's. A detour costs about 1.875 ps for each um at SS
and may cost at most half of its class's slack. The slack of each class is
read on the trial tree after its repair and not on the placement with ideal
clocks, because the tree costs every class its share of skew and insertion. The distances by class
(``flow/spares/lp_targets.json``) are given in the record of release 1.7,
stated before the spare stage runs.

Checks
~~~~~~

``lp`` is released on SIGNOFF PASS of ``signoff/galax_harq_lp.toml`` with
``--record`` and ``--release``. Its own checks are the base's and release
1.6's, and each is seen to fail once on a bad input.

.. list-table:: Own checks of ``lp``
   :header-rows: 1

   * - Check
     - Passes when
   * - scan shift
     - every chain of the final netlist shifts at the shift clock
   * - four-state reset
     - the control outputs are known after the least reset of each domain,
       on the RTL and on the final netlist
   * - VDDS
     - the sensor's rail stays within its drop limit
   * - final targets
     - the final layout keeps the outline, the Vt mix and the sensor's
       keep-outs
   * - floorplan
     - the floorplan equals release 1.4's
   * - tree targets
     - the figures meet the tree targets above
   * - spare distance
     - the groups meet the stated distances, and a detour to the farthest
       group on each class's worst path fits its slack
   * - loop check
     - the check above passes in the project's simulations of the bench on the
       RTL and the final netlist
   * - power by group (``make DERIV=lp power-groups``)
     - the standard cells take at most 22.2 mW plus the new gates' own

The views are compared with release 1.4's. ``make signoff`` builds releases
1.1 to 1.6 and then ``lp`` from one clean clone at one commit.

RTL freeze
----------

The RTL is frozen at commit 613800a. Its first synthesis gave 35,147 cells with
``NUM_CODEBOOKS`` = 8, which is the value nearest to the 48,000-cell estimate
in the allowed range of 4 to 8, so the parameter stays at 8. With scan, clock
tree and repair buffers the routed block holds about 48,000 cells, of which
about 7,400 are hold buffers.

The outline is fixed from the frozen netlist's cell area with scan,
6,496.8 um2, and the macros' 55,179.4 um2, at 50% utilization and an aspect
near 1.9.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Die
     - Core
   * - width (um)
     - 488.484
     - 484.164
   * - height (um)
     - 259.200
     - 254.880
   * - area (um2)
     - 126,615.1
     - 123,403.7
   * - aspect (width over height)
     - 1.885
     - 1.900

After the freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit.
