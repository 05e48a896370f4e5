Galax-HARQ integration guide
============================

Galax-HARQ is one slice of the hybrid-ARQ soft-combining buffer, laid out flat
in ASAP7 as the hard block ``galax_harq``. You place six copies on the chip,
one beside each decoder cluster, chain them on the control ring and feed each
from the chip's bumps. The block is 488.484 um wide and 259.200 um tall. Its
16 bank SRAMs stand in one row along the south edge as eight facing pairs, the
table SRAM sits in the datapath band along the north edge, and the sensor
splits the bank row at 70% of the width. The timing, clock and IR figures in
this guide come from sign-off run closure-04, the outline and pin figures from
the layout that it signed (its copy ``layout/final.def`` in the run's folder),
and each picture names the run and the commit at which it was drawn. They
were drawn at aa17eac from a sign-off run of the same layout rebuilt from the
checkout (final DEF md5 c7a37629).

Release 1.2 takes a stored word with an uncorrectable syndrome as an erasure.
Its old LLRs are zero, so the decoder gets the new LLRs alone for that word,
and ``ECC_UNCORRECTABLE`` is still set (interface specification, section
"Erasure of uncorrectable words"). The change was made as a functional ECO on
release 1.1's routed layout: an inverter and a NAND2 at the root of the
word-read select's buffer tree, five nets routed again and 60 cells on paths
through the new cells taken to SLVT in place. Ports, pins, pin order, the
outline, the placement of every other cell and the clock tree are those of
release 1.1, and the timing models have the same pins and arcs. Section
"Release 1.2 views" lists what differs in the hand-off views. Every other
figure in this guide holds for both releases.

.. figure:: figures/layout.png

   Placement of run closure-04, drawn at commit 4e35a6d by ``make pictures``.
   Supply mesh, rails, routing, fill and taps are left out. The hatched ring
   is the sensor's placement blockage as built.

Outline and keep-out
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - As built
   * - die
     - (0, 0) to (488.484, 259.200) um
   * - core
     - (2.160, 2.160) to (486.324, 257.040) um
   * - banks ``fakeram7_2048x39``
     - 16, from y = 2.16 to 168.76 um, the left bank of each pair mirrored
   * - table ``fakeram7_64x28``
     - (84.618, 212.736) to (99.248, 218.736) um, pins facing east
   * - sensor ``pvt_sensor``
     - (326.928, 75.744) to (356.928, 105.744) um, centre (341.928, 90.744) um
   * - sensor placement blockage
     - (311.928, 60.744) to (371.928, 120.744) um, a 15 um ring around the sensor
   * - nearest cells to the sensor
     - standard cell (a tap) 15.02 um, clock buffer 15.22 um, banks 20.8 um
       west and 28.1 um east

The blockage is a hard placement blockage in the DEF, so no cell of yours can
be placed there either. The sensor blocks M1 to M4 over its body, its signal
pins are on M5 at its north edge and its supply pins are M6 straps across it.

Pins
----

Every signal pin sits on the die edge. The west and east pins are 0.084 by
0.024 um on M4, the north pins 0.024 by 0.084 um on M5. Positions are pin
centres, in um along the edge. The south edge carries no pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - west
     - ``in_llr[0]`` to ``in_llr[95]``, in bit order
     - M4
     - y = 173.004 to 219.804
   * - west
     - ``in_valid``, ``in_sop``, ``in_ready``
     - M4
     - y = 220.284, 220.764, 221.292
   * - west
     - ``in_hdr[0]`` to ``in_hdr[63]``
     - M4
     - y = 221.772 to 252.780
   * - east
     - ``out_llr[0]`` to ``out_llr[95]``
     - M4
     - y = 173.148 to 244.428
   * - east
     - ``out_sop``, ``out_eop``, ``out_id[5:0]``, ``out_valid``,
       ``out_active``, ``out_credit``
     - M4
     - y = 245.148 to 252.684
   * - north
     - ``scan_in[n]`` and ``scan_out[n]``, n = 0 to 15, west to east
     - M5
     - x = 110.076 to 338.940, a pair about every 15 um
   * - north
     - ``scan_mode``, ``scan_en``, ``clk``, ``rst_n``
     - M5
     - x = 242.316 to 245.196
   * - north
     - ``ring_in[7:0]``, ``ring_in_valid``, ``clk_ring``, ``rst_ring_n``,
       ``scan_in[16]``, ``scan_out[16]``, ``ring_out_valid``, ``ring_out[7:0]``
     - M5
     - x = 287.820 to 298.860
   * - north
     - ``scan_in[17]``, ``rst_sns_n``, ``clk_sns``, ``sns_alarm``,
       ``scan_out[17]``
     - M5
     - x = 339.996 to 343.836, above the sensor

Place the block with the rate dematcher at its west edge and the decoder at
its east edge, both beside the band between y = 173 and 253 um. The chain
pair of chain 12 (x = 292.140 and 294.540) straddles the ring group.

Supply and bumps
----------------

The block carries its own mesh on M8 and M9 over the whole die. M9 straps run
north to south and M8 straps east to west, 1.6 um wide, alternating VDD and
VSS every 25 um, so each net repeats on a 50 um pitch. Each bump is a 16 um pad
where an M9 strap crosses an M8 strap of the same net. Below the mesh, VDD and
VSS have rails on M1 and M2 and straps on M5, M6 and M7.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Centres (um)
     - Load
   * - VDD
     - 45
     - x = 41.928 + 50 *i* (*i* = 0 to 8), y = 15.744 + 50 *j* (*j* = 0 to 4)
     - the core
   * - VSS
     - 50
     - x = 16.928 + 50 *i* (*i* = 0 to 9), y = 40.744 + 50 *j* (*j* = 0 to 4)
     - the core and the sensor
   * - VDDS
     - 1
     - (341.928, 90.744), over the sensor centre
     - the sensor alone, 1 mA

VDDS is at the core voltage and feeds the sensor alone, through its own
straps from the bump on M9 down to the sensor's M6 pins. The core straps are
cut around it and no standard cell sits on it. Supply it from a bump of its
own, kept apart from the digital VDD, so that core switching noise stays off
the sensor. The abstract gives every bump as a supply pin of 1.6 by 16 um on
M9 at the bump centre.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The block uses M1 to M7 for its signals (the router's wires lie on M2 to M7,
and M1 holds the cell pins and rails), and M8 and M9 carry its own supply mesh
over the whole area. The abstract therefore obstructs M1 to M9 over the whole
die, with cut-outs only at the pins. You can not route over the block on any
layer from M1 to M9. What you can do is:

* connect your supply to the block's bumps from above M9, at the bump sites of
  the table above;
* route signals around the block and reach its pins at the edges.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
   * - ``clk``
     - 888.9 ps
     - 10 ns
   * - ``clk_ring``
     - 4 ns
     - 10 ns
   * - ``clk_sns``
     - 10 ns
     - 10 ns

The three clocks are asynchronous to each other. Uncertainty is 27 ps for
setup and 8 ps for hold on every clock in both modes. The block is timed at
the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation for setup, and
at the fast corner for hold.

Each port budget is the time that your side of the path takes, counted from
the mean clock arrival at the block's port registers, so the block's own
insertion delay cancels out of it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, your side
     - Load or driver
   * - ``in_valid``, ``in_sop``, ``in_llr``, ``in_hdr`` (in), ``in_ready`` (out)
     - ``clk``
     - 355 ps
     - ``in_ready`` 4 fF
   * - ``out_*`` (out), ``out_credit`` (in)
     - ``clk``
     - 445 ps
     - 10 fF
   * - ``ring_in``, ``ring_in_valid`` (in), ``ring_out``, ``ring_out_valid`` (out)
     - ``clk_ring``
     - 1.8 ns
     - 6 fF
   * - ``sns_alarm`` (out)
     - ``clk_sns``
     - 4 ns
     - 6 fF
   * - ``scan_in[0:15]``, ``scan_out[0:15]``
     - ``clk``
     - 445 ps
     - 4 fF
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk_ring``
     - 1.8 ns
     - 4 fF
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``clk_sns``
     - 4 ns
     - 4 fF

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R``. The resets are
asynchronous and carry no budget. Each is bounded to its synchronizer by
``set_max_delay`` (800 ps, 3.6 ns and 9 ns in func mode, 9 ns in shift mode).

Insertion delay
~~~~~~~~~~~~~~~

Balance your tree to the mean clock arrival at the block's registers, counted
from the clock port. These are the run's figures (``clock_arrival_*``), in
both modes alike. For ``clk`` they are 284.6 ps at SS, 217.6 ps at TT and
182.4 ps at FF, against 405.7, 303.1 and 245.3 ps in release 1.0, because the
clock trees were rebuilt.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 284.6 ps
     - 217.6 ps
     - 182.4 ps
   * - ``clk_ring``
     - 111.0 ps
     - 86.2 ps
     - 73.0 ps
   * - ``clk_sns``
     - 122.5 ps
     - 94.4 ps
     - 80.0 ps

The skew of ``clk`` over its registers is 36.7 ps at SS, 31.7 ps at TT and
35.8 ps at FF, and its port registers lie within 19.9 ps of the mean at SS
(the sign-off limit is 44.4 ps).

A BUFx24 root below the ``clk`` pin drives four BUFx24 hubs just above the
bank row, two at the dense middle of the band and two arms toward its ends.
Each hub feeds sub-taps over its part of the band and the bank channels
nearest to it. A sub-tap is placed at the centre of a cluster of about 400
registers, a clock gate counting as the registers behind it (24 sub-taps in
all). Each of the seven channels that hold registers has a mouth buffer at its
top, which feeds two heads, one for each half of the channel. The tree builder
makes the local trees below the sub-taps and heads. Every clock gate with more
than 96 registers, or with registers more than 60 um apart, is copied, one
copy per cluster of its registers, and delay buffers ahead of the sub-taps and
heads balance their groups. The hand-built nets of the root, the hubs and the
channel mouths are routed on M6 and M7.

Each SRAM clock pin has a BUFx12f of its own, fed from the nearest hub and
aimed 110 ps ahead of the registers at SS. At FF the router's clock report
gives a lead of 55.0 ps at the least, 66.6 ps on average and 74.2 ps at the
most over the 17 SRAMs. The tree is built in SLVT, and its last step trims the
driver of each group by threshold voltage, which left 10 sub-taps, 6 heads and
4 SRAM clock buffers in LVT or RVT. The router counts 672 buffers and 199
clock gates (138 of the netlist and 61 copies) on ``clk``. The picture below
shows the three trees.

.. figure:: ../runs/closure-04-clock-tree.png

   Clock trees of run closure-04 at commit 4e35a6d: 672 buffers and 199
   gates on ``clk``, 18 buffers on ``clk_ring``, 10 on ``clk_sns``.

Timing
------

Setup is given at the slow corner in func mode and hold at the fast corner,
both as the sign-off run measured them with the parasitics of the final
layout. Slack is in ps. The worst setup of the block is +88.8 ps and the worst
hold +11.9 ps.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, SS
     - Hold, FF
     - Worst setup path
   * - ``in_*`` inputs
     - +107.2
     - +46.2
     - ``in_valid`` to ``u_ingress.port_remaining[11]``
   * - ``in_ready``
     - +223.4
     - +77.6
     - ``u_rst_core.u_sync.q`` to ``in_ready``
   * - ``out_*`` outputs
     - +169.7
     - +53.1
     - ``u_egress.out_llr[58]`` to ``out_llr[58]``
   * - ``out_credit``
     - +145.1
     - +62.3
     - ``out_credit`` to ``u_egress.credit_in``
   * - ``ring_in*``
     - +1,631.7
     - +59.1
     - ``ring_in[7]`` to ``u_ring.u_node.frame_collect``
   * - ``ring_out*``
     - +1,846.3
     - +84.7
     - ``u_rst_ring.u_sync.q`` to ``ring_out_valid``
   * - ``sns_alarm``
     - +5,676.5
     - +82.8
     - ``u_rst_sns.u_sync.q`` to ``sns_alarm``
   * - ``scan_in`` (func)
     - +88.8
     - +37.0
     - ``scan_in[2]`` to ``u_header.g_id[48].row[21]/SI``
   * - ``scan_out`` (func)
     - +209.9
     - +52.2
     - ``u_issue.stage_eop[5]`` to ``scan_out[13]``
   * - internal, ``clk``
     - +140.0
     - +15.0
     - ``u_compress.distance[6][6][1]`` to ``u_compress.index[24]``
   * - internal, at SRAM pins (estimate)
     - +147.1
     - +34.6
     - ``u_header.select_entry[0][56]`` to ``u_table.u_ram/addr_in[4]``
   * - scan links, flip-flop to SI
     - +498.9
     - +11.9
     - hold: ``u_header.lookup_need[0]`` to ``u_header.check_need[0]/SI``
   * - crossings (``set_max_delay``)
     - +602.0
     - cut
     - ``u_ring.queue[41]`` to ``u_ring.cmd_write``
   * - resets (``set_max_delay``)
     - +725.6
     - cut
     - ``rst_n`` to ``u_rst_core.u_sync.capture``

The worst setup path of func mode runs from ``scan_in[2]`` to the SI pin of a
scan flip-flop (+88.8 ps), although ``scan_en`` is held at 0 by case analysis
in that mode. The flip-flop is an ``SDFHx1`` of the kit's SEQ library, whose
Liberty view gives the SI pin two setup arcs whose ``when`` conditions need SE
high and a third with no condition. The timer keeps such a default arc, so the
case analysis on ``scan_en`` does not disable it. The scan inputs keep their
input delay in both modes, because the common constraints set it. The worst
register-to-register path is +140.0 ps (``u_compress.distance[6][6][1]`` to
``u_compress.index[24]``), and the worst paths at the data ports are +107.2 ps
from ``in_valid`` and +169.7 ps to ``out_llr[58]``.

In shift mode every clock runs at 10 ns and the chains are timed as they
shift.

.. list-table::
   :header-rows: 1

   * - Paths, shift mode
     - Setup, SS
     - Hold, FF
     - Worst setup path
   * - ``scan_in``
     - +836.4
     - +37.0
     - ``scan_in[17]`` to ``u_sensor_ctrl.pvt_sel[0]/SI``
   * - scan links, flip-flop to SI
     - +4,822.5
     - +11.9
     - ``u_sensor_ctrl.pvt_start`` to ``u_ring.u_sensor_link.receive_ready/SI``
   * - ``scan_out``
     - +5,759.1
     - +52.2
     - ``u_rst_sns.u_sync.q`` to ``scan_out[17]``

Lines of the run's timing facts (``timing/func/SS/sta.tsv`` and
``timing/func/FF/sta.tsv``, columns: side, check, slack in ns, endpoint,
startpoint)::

    max  setup         0.088804  u_header.g_id[48].row[21]$_DFF_P_/SI  scan_in[2]
    max  setup         0.107191  u_ingress.port_remaining[11]$_DFF_P_/D  in_valid
    max  output setup  0.169685  out_llr[58]  u_egress.out_llr[58]$_DFF_P_/QN
    max  setup         0.139981  u_compress.index[24]$_DFF_P_/D  u_compress.distance[6][6][1]$_DFF_P_/QN
    max  setup         1.631697  u_ring.u_node.frame_collect$_DFFE_PP_/D  ring_in[7]
    min  hold          0.011855  u_header.check_need[0]$_DFF_P_/SI  u_header.lookup_need[0]$_DFF_P_/QN
    min  hold          0.046190  u_ingress.u_skid.g_entry[0].value[117]$_DFF_P_/D  in_hdr[23]
    min  output hold   0.053056  out_valid  u_egress.valid$_DFF_P_/QN

Sensor interface
~~~~~~~~~~~~~~~~

The sensor controller launches ``start`` and ``sel`` on the falling edge of
``clk_sns`` and captures the 12-bit result when the sensor raises ``valid``.
The alarm is retimed by two ``clk_sns`` flip-flops.

.. list-table::
   :header-rows: 1

   * - Path (func mode)
     - Setup, SS
     - Hold, FF
   * - ``u_sensor_ctrl.pvt_start`` to ``u_sensor/start``
     - +3,209.7
     - +4,799.6
   * - ``u_sensor_ctrl.pvt_sel`` to ``u_sensor/sel``
     - +3,224.4 (``sel[1]``)
     - +4,786.5 (``sel[0]``)
   * - result capture, ``u_sensor/valid`` to ``u_sensor_ctrl.result``
     - +6,849.9
     - +2,291.5 (to ``valid_previous``)
   * - alarm, ``u_sensor/alarm`` to ``u_sensor_ctrl.alarm_retimed``
     - +7,001.9
     -

Static IR drop
--------------

The sign-off run takes a static drop on each net with ideal supplies at three
feed points on each bump (135 on VDD, 150 on VSS, 3 on VDDS) at 0.7 V. It
takes the power of every cell and macro from the workload simulation at the
typical corner and adds the fixed figures below on the macros, 157.7 mW for
the whole block in all. The macros' figures are estimates.

.. list-table::
   :header-rows: 1

   * - Load
     - Fixed power
     - Power in the analysis
   * - each of the 16 banks
     - 5 mW, which bounds any two active banks
     - 8.16 mW, with 3.16 mW from the bank's Liberty view
   * - table SRAM
     - 1 mW
     - 4.16 mW, with 3.16 mW from its Liberty view
   * - sensor, on VDDS
     - 1 mA at 0.7 V (0.7 mW)
     - 0.7 mW, on VDDS and VSS, since its Liberty views carry no power

The specification's limits are 3% on VDD and VSS and 2% on VDDS. Drops add
from the bump down, so what the block does not use is left for your grid
above its bumps and for the package.

.. list-table::
   :header-rows: 1

   * - Net
     - Block's worst drop
     - Where
     - Limit
     - Left for the levels above
   * - VDD
     - 11.2 mV (1.60%)
     - bank 15 (476.2, 85.5 um)
     - 3% (21.0 mV)
     - 9.8 mV (1.40%)
   * - VSS
     - 16.6 mV (2.37%)
     - table SRAM (91.9, 215.5 um)
     - 3% (21.0 mV)
     - 4.4 mV (0.63%)
   * - VDDS
     - 0.72 mV (0.10%)
     - sensor pin (341.9, 93.2 um)
     - 2% (14.0 mV)
     - 13.3 mV (1.90%)

VSS leaves the least room, 4.4 mV at its worst point, so give the VSS bumps
near the table SRAM (x = 66.9 to 116.9 um, y = 190.7 to 240.7 um) your
lowest-resistance connections.

Release 1.0 gave 1.44 mV on VDDS, because the sensor's Liberty views then
carried its 0.7 mW as leakage as well and the analysis counted the 1 mA twice.

.. figure:: ../runs/closure-04-ir-VDD.png

   VDD drop of run closure-04, drawn at commit 4e35a6d. Each 2 um bin shows
   its worst node, and each macro, which the analysis ties to one node, shows
   as a square at that node. Open squares are the VDD bumps.

.. figure:: ../runs/closure-04-ir-VSS.png

   VSS rise above 0 V of run closure-04, drawn at commit 4e35a6d, in the same
   form as VDD.

.. figure:: ../runs/closure-04-ir-VDDS.png

   VDDS of run closure-04, drawn at commit 4e35a6d, with the sensor's 0.7 mW
   counted once. The analysis gives one node on this rail, the sensor pin, so
   the picture shows the current in each resistor of the rail over its straps
   in place of a voltage map.

Resets
------

Each reset port is asynchronous and active low, and is synchronized to its own
clock inside. Hold every reset low for at least 100 ns with its clock running.
A domain enters reset at the second or third rising edge of its clock after
its port falls and leaves it at the second or third edge after the port rises.

The resets can be released in any order. At power-up, assert all three
together and release them once the 100 ns have passed with every clock
running. Send ring frames only when all three domains are out of reset,
because a core register access that arrives while the core is seen in reset,
and a sensor read that arrives while the sensor domain is seen in reset, are
dropped without an error bit.

After a core reset the block's credit counter is 0. ``out_active`` rises in the
first cycle after the core leaves reset, and the decoder must then return one
credit for each free entry of its buffer, eight in all, by holding
``out_credit`` high for one cycle per credit. The block never holds more than
eight credits and ignores a ninth. For full rate a credit must reach the
block's credit register by edge *t* + 7, where *t* is the edge that launches the
beat it pays for, after which ``out_valid`` and ``out_llr`` carry it.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - What it does
     - What you do afterwards
   * - ``rst_n``
     - clears every stored codeblock, the allocated and stored flags,
       reference counts, error bits and credits, and empties the pipeline.
       Codebooks, thresholds, table words (``TABLE[id]`` bits 27:0) and bank
       contents keep their values. The ring side empties its queue, cancels a
       pending core read and sets ``CORE_RESET``.
     - return the eight credits, allocate the table entries again, and send
       the codeblocks in flight again as new data
   * - ``rst_ring_n``
     - clears the ring node, the queue, ``STATUS0`` and ``STATUS1``
       (``READ_VALID`` and ``READ_SEQ`` included), the staged codebook and the
       read register, and abandons a pending command, codebook commit and
       sensor read. Datapath traffic goes on.
     - read back what you need to know, since a command that had already
       crossed may still be carried out once
   * - ``rst_sns_n``
     - clears the sensor controller, holds ``sns_alarm`` low and cancels a
       pending sensor read
     - start the sensor read again

The full rules, including where a reset meets a request in flight, are in the
interface specification (Galax-HARQ interface, section Resets).

Control ring
------------

Chain the six slices in one ring on a common ``clk_ring``: ``ring_out`` and
``ring_out_valid`` of each slice drive ``ring_in`` and ``ring_in_valid`` of the
next, and the host closes the loop. Each node passes every byte on one
``clk_ring`` cycle later, so a frame reaches the host again after six cycles.
Each node decrements the hop count and the node that receives it as 0 takes
the frame, so the host addresses the first slice after it with hop count 0 and
the sixth with 5.

From release 1.4 a frame whose hop count lies in 0x80 to 0xBF is taken by
every slice it passes (interface specification, section "Broadcast"). Send a
broadcast with hop count 0xBF. On the ring of six it comes back to you with
count 0xB9, after every slice has acted on it. A broadcast ``COLLECT`` comes
back with the sixth slice's reply only, so pace a broadcast by every slice:

#. Read each slice's ``STATUS0`` by unicast ``COLLECT`` (hop counts 0 to 5).
#. Send at most 4 - *d* broadcast writes and reads of core registers, where *d*
   is the largest queue depth of the six.
#. Before broadcasting ``STAGE`` writes, wait until no slice reports a codebook
   commit pending (``STATUS0`` bit 7).
#. Afterwards, check the sticky bits of every slice (``OVERFLOW``,
   ``CORE_RESET``, ``FRAME_ERROR`` and ``ERROR``) by unicast frames.

A slice that discards a broadcast write, because its queue is full or a commit
is pending, reports it only in its own sticky bits. Unicast frames behave as
before, and no count that the host sends to address a slice (0 to 5) or that a
forwarded unicast frame carries (0xFF down to 0xFA on this ring) lies in the
broadcast range.

A link between two slices is the first slice's output path, the wire and the
second slice's input path. At SS the slices' own parts are 0.33 ns on
``ring_out`` and 0.54 ns on ``ring_in`` (4 ns less the 27 ps uncertainty, the
1.8 ns budget and the slacks of 1.85 and 1.63 ns). The wire and the
``clk_ring`` skew between the two slices can therefore take up to 1.3 ns while
both slices stay within their budgets, and about 3.1 ns if you time the ring
flat.

Scan
----

Every flip-flop is a scan flip-flop, on 18 chains that never mix clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 15
     - ``clk``
     - 610 to 612 flip-flops
   * - 16
     - ``clk_ring``
     - 468
   * - 17
     - ``clk_sns``
     - 36, the three falling-edge flip-flops of the sensor controller first

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. In shift mode
hold ``scan_en`` and ``scan_mode`` high and run every clock at 10 ns, which
takes 612 cycles to load the longest chain. ``scan_en`` is also the test
enable of every clock gate, and ``scan_mode`` bypasses the reset
synchronizers, so the tester drives the resets directly. In functional use
hold both low.

Hand-off views
--------------

``make views`` writes the views into ``build/layout/views/`` from the final
database, and ``make views-check`` loads each of them in the tool that reads
it. On the closure-04 layout every view loaded, and a small top routed to all
333 pins of the abstract with no routing marker.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - ``galax_harq.gds``, with the kit's standard cells merged
   * - abstract
     - ``galax_harq.lef``
   * - timing, one corner each
     - ``galax_harq_slow.lib``, ``galax_harq_typical.lib``,
       ``galax_harq_fast.lib``
   * - parasitics
     - ``galax_harq_slow.spef``, ``galax_harq_typical.spef``,
       ``galax_harq_fast.spef``
   * - netlists
     - ``galax_harq.v`` (logical), ``galax_harq_pg.v`` (with supplies, for LVS)
   * - constraints
     - ``constraints/galax_harq_func.sdc``, ``constraints/galax_harq_shift.sdc``
       and ``constraints/galax_harq_common.sdc`` as committed, with their
       reasons, and ``galax_harq_func.sdc``, ``galax_harq_shift.sdc`` as
       resolved on the layout
   * - sensor
     - ``pvt_sensor.lef``, ``pvt_sensor_slow.lib``,
       ``pvt_sensor_typical.lib``, ``pvt_sensor_fast.lib``, ``pvt_sensor.sv``

In the GDS each of the 16 banks, the table and the sensor is an empty cell of
the macro's own name (``fakeram7_2048x39``, ``fakeram7_64x28``,
``pvt_sensor``), placed with the DEF's location and orientation. It holds no
outline, pin or obstruction, so your merge must read each macro's own layout
under that name. The kit ships no SRAM layout and the sensor's layout comes
from its supplier, so neither was merged here. The block's own wiring and
straps lie over those cells in the top cell.

The abstract has the 333 signal pins on M4 (west and east) and M5 (north),
one supply port per bump on M9 (45 VDD, 50 VSS, 1 VDDS) and obstructions over
M1 to M9 on the whole die, opened two pitches around each signal pin and one
M9 pitch around each bump. It has no antenna data and no ``SYMMETRY``, so
place the block unmirrored.

Each timing model was written in a session with its own corner alone, from
constraints without ``set_driving_cell``. The clock insertion is inside every
arc (``clk`` 123.6 to 253.1 ps in the slow model, 89.5 to 181.8 ps in the
fast one). Against the timing of closure-04, the models are pessimistic at
every compared port and check but one, by up to 101 ps at the ingress
(``in_valid`` setup) and up to 207 ps on the ring inputs, because the database
carries the margins that the router adds to foretell sign-off. The one
optimistic figure is the setup of ``out_valid``, by 10.3 ps at the slow corner,
7.2 ps at the typical and 4.2 ps at the fast one. Time the chip flat with the
netlist and SPEF where that pessimism costs you. The resolved SDC files name
the slow libraries in their macro derates, so use the committed constraints at
the typical and fast corners. No shift-mode timing model was written.

Release 1.2 views
-----------------

``make views VIEW_STAGE=eco_erasure VIEW_DIR=build/eco/views`` writes release
1.2's views from the ECO database, and ``make views-diff`` holds them against
release 1.1's. Ports, LEF pins and obstructions, the outline, the Liberty pins,
arcs and pin capacitances and all constraint files are the same. What differs:

.. list-table::
   :header-rows: 1

   * - View
     - Difference
     - Reason
   * - netlists
     - ``eco_erase_read`` (``INVx2_ASAP7_75t_SL``) and ``eco_erase_select``
       (``NAND2x1_ASAP7_75t_SL``) added, 60 cells changed to their SLVT
       version; the netlist with supplies also has two decap fillers
       replaced by smaller ones around the new cells
     - the patch and its setup repair
   * - parasitics
     - two new nets (``eco_read``, ``eco_word_read_n``); other nets' totals
       move by coupling to the new wires
     - five nets routed again
   * - timing models
     - the ``minimum_period`` of ``clk`` only: 850.3 to 872.4 ps in the slow
       model, 605.8 to 622.4 ps in the typical, 490.0 to 492.2 ps in the fast;
       every other arc has the same values
     - the router's timer reads the paths through the patch as the block's
       worst (see below)
   * - GDS
     - the new cells, wires and fill
     - the patch

The ``minimum_period`` of ``clk`` in each model is the router's own reading of
the worst internal path, which carries its margins over sign-off. The router
read the worst path through the patch 34 ps short of the period before the
repair, while sign-off timed the same path with 111 ps to spare. The repair
took the cells on the failing paths to SLVT until the router met the period
too, so the slow model's 872.4 ps stays below the 888.9 ps period. Use the
sign-off figures for the block's internal timing.

Estimates
---------

Two parts of the timing and power rest on views that are not signed-off
models, and every figure that touches them is an estimate.

* The SRAM Liberty views exist at the typical corner only. Every path that
  starts or ends at an SRAM pin (the bank read data, address and write data,
  the table), and the row "internal, at SRAM pins" above, is timed with these
  views and a 10% derate (0.90 early, 1.10 late) at every corner.
* The sensor is an abstract model with one figure for every corner and a 10%
  derate. The sensor interface slacks, the VDDS current and the alarm path
  rest on it.
* The macros' power in the IR analysis is only the fixed figures above and
  what their Liberty views state, so the drops are estimates as well.

Release 1.3 spares and views
----------------------------

Release 1.3 adds 151 spare cell groups to release 1.2's routed layout, so that
a later change can be made in metal alone. It changes no function, port, pin,
arc or the outline. The groups, their spacing and their tie rule are set out in
the plan (Galax-HARQ plan, section "Spare cells"). Every input of a group is on
its tie net ``spare_<group>_low`` (a ``TIELOx1``), every output is open, and
every spare carries ``dont_touch``.

``make views VIEW_STAGE=spares VIEW_DIR=build/spares/views`` writes release
1.3's views from the spare database, and ``make spare-list`` writes
``galax_harq_spares.tsv`` beside them, one spare a line:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``name``, ``master``, ``vt``
     - instance, cell and threshold voltage (LVT or SLVT)
   * - ``x_um``, ``y_um``, ``centre_x_um``, ``centre_y_um``, ``orient``
     - lower-left corner and centre in um, and orientation
   * - ``group``, ``region``
     - the group (``band_r<row>c<column>``, ``chan<k>_<index>`` or
       ``sensor_r<row>c<column>``) and its region (band, bank channel 0 to 7,
       sensor surround)
   * - ``clock_leaf_net``, ``clock_leaf_driver``, ``clock_leaf_distance_um``
     - for a spare flip-flop only, the nearest ungated ``clk`` leaf net, its
       driver and the Manhattan distance to its nearest pin

To use a spare, find it by region and distance in the list, connect its
inputs in metal and take them off the tie net. A spare flip-flop goes on the
ungated ``clk`` leaf that drives the registers it talks to, whatever leaf is
nearer, and the change then needs FF hold in both modes, the crossing check and
the scan shift simulation (the flop joins no chain unless the change stitches
it in).

``make views-diff`` holds release 1.3's views against release 1.2's (run
signoff-07). Ports, LEF pins and obstructions, the outline, the Liberty pins and
arcs, the ``clk`` minimum period (872.4 ps in the slow model) and every
constraint file are the same. What differs:

.. list-table::
   :header-rows: 1

   * - View
     - Difference
     - Reason
   * - netlists
     - 1,963 spare cells added; the netlist with supplies also has 1,637
       decap and filler cells taken out and 3,113 new ones in the gaps around
       the spares
     - the spares, which replace fill only
   * - parasitics
     - 151 new tie nets; 1,257 other nets change their total capacitance by
       at most 0.17 fF
     - coupling to the tie wires on M2 and M3
   * - timing models
     - 494 of 524 arcs in the slow model move, the largest 12.6 ps faster
       (``clk`` to ``out_llr[39]``, the slower of its two arcs), 6.2 ps in the
       fast model; 11 pin capacitances move by at most 0.02 fF; 19 arcs have
       other load breakpoints and are compared on the union of both
     - the router's timer writes the models, and its crosstalk estimate
       follows the neighbouring wires; sign-off's timing of the same layout
       gives every slack of release 1.2 unchanged
   * - GDS
     - other content
     - the spare cells, their tie wires and the new fill

The 38 tables that move by more than 2 ps are all late clock-to-output arcs,
and none moves without the router's crosstalk estimate: the estimate reacts to
the parasitics of the tie nets near the output paths. After a metal-only
release, re-time every path through the block's ports with the new timing
models, not only the paths near the changed cells.

Release 1.4 broadcast and views
-------------------------------

Release 1.4 adds the ring broadcast (section "Control ring" above) in metal
alone on release 1.3's layout. One spare ``OAI22x1`` (``spare_band_r3c09_oai22``)
is in use, and no cell is added, removed, moved or resized. The masks that
change are M1, M2, M3, V1 and V2; M4 to M9 and V3 to V8 are the same as in
release 1.3. Ports, pins, the outline, the cell lists of both netlists, the
constraints and every clock's minimum period are unchanged.

``make views VIEW_STAGE=broadcast VIEW_DIR=build/broadcast/views`` writes
release 1.4's views, and the spare list beside them has a column
``in_use_on``: ``-`` for a spare still tied, or the nets that a spare in use
joins. Its group, ``band_r3c09``, is no longer complete.

``make views-diff`` against release 1.3's views (run signoff-09) finds the
same ports, pins, arcs and constraints. What differs:

.. list-table::
   :header-rows: 1

   * - View
     - Difference
     - Reason
   * - netlists
     - the spare's pins on four nets, three inputs of an OR5 on the new net
       ``eco_broadcast_skip``
     - the patch
   * - parasitics
     - ``eco_broadcast_skip`` added; 34 nets change by at most 1.08 fF
     - the three links and the new net
   * - timing models
     - 26 arcs of 524 in the slow model take other values; the ``clk_ring``
       setup arcs of ``ring_in[0]`` to ``ring_in[3]`` grow by up to 106 ps
       at SS (49 ps at FF), ``ring_in[4]``'s by 55 ps
     - the count bits now reach ``taken`` through the spare
   * - GDS
     - other content on M1 to M3
     - the links, the new net and the removed stubs

With release 1.4, sign-off's worst ``ring_in`` path reads +1.59 ns of setup
slack at SS, so the slice's own part of a ring link on ``ring_in`` grows from
0.54 ns to about 0.58 ns in sign-off's timing, which takes about 0.04 ns from
the link allowances given under "Control ring". Time the ring links again with
release 1.4's models.

Speed grades
------------

The block comes in two grades that take the same slot: the base at 1.125 GHz
(``clk`` at 888.9 ps, releases 1.1 to 1.4) and ``1g25`` at 1.25 GHz (``clk``
at 800 ps, release 1.5). The outline, pins, layers, macro and sensor places,
keep-out, power grid and bumps are the same, and so are every port budget in
ps, the ``clk_ring``, ``clk_sns`` and scan shift periods and the function,
release 1.4's. Your floorplan and bump plan take either grade unchanged.

The clock insertion delay and the supply current are not the same, so balance
your tree and share your IR budget by the grade that you place.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Base, release 1.4 (signoff-09)
     - ``1g25``, release 1.5 (signoff-12)
   * - ``clk`` insertion delay at SS / TT / FF
     - 284.6 / 217.6 / 182.4 ps
     - 276.5 / 212.1 / 178.5 ps
   * - ``clk_ring`` insertion delay at SS / TT / FF
     - 111.0 / 86.2 / 73.0 ps
     - 111.9 / 89.5 / 77.7 ps
   * - ``clk_sns`` insertion delay at SS / TT / FF
     - 122.5 / 94.4 / 80.0 ps
     - 114.6 / 88.1 / 74.1 ps
   * - ``clk`` skew at SS / FF
     - 36.7 / 35.8 ps
     - 42.7 / 31.1 ps
   * - power at TT, sustained workload (estimate)
     - 157.7 mW
     - 173.9 mW
   * - current from VDD at 0.7 V (estimate)
     - 225 mA
     - 248 mA
   * - worst static IR drop, VDD or VSS (estimate)
     - 2.37%
     - 2.64%
   * - worst setup slack of ``clk`` at SS
     - +88.8 ps
     - +37.7 ps
   * - worst hold slack at FF
     - +11.9 ps
     - +5.8 ps
   * - views
     - ``build/broadcast/views`` (release 1.4)
     - ``build/1g25/layout/views`` (release 1.5)

The insertion delays are sign-off's mean arrival at the registers counted
from the clock port, through its driving cell. The power and current are
estimates, since the SRAMs and the sensor have typical views alone, and the
banks and table take 5.56 mW and 1.11 mW in the grade against 5 mW and 1 mW in
the base. The grade's current is about 10% higher through the same bumps.

``make GRADE=1g25 views`` writes the grade's views from its sign-off run's
extraction, so its SPEF files are sign-off's and its slow model states a
``clk`` minimum period of 767.6 ps, 5.3 ps above sign-off's 762.3 ps (800 ps
less +37.7 ps). ``make GRADE=1g25 views-grade`` compares them with release
1.4's: the abstract's pins and obstructions, the die, the macro places and the
netlist ports are the same, and every arc fits its port budget at 800 ps. The
arcs themselves differ, since the layout is new. Take them as information,
not as a direction. A faster early arc is the hold risk at your side, and the
``clk_ring`` and ``clk_sns`` arcs move with no timing pressure on them. The
least hold margins of the slow model, counted from the mean register arrival,
are 47.1 ps at ``in_hdr``, 50.2 ps at ``in_llr``, 33.3 ps at ``scan_in[16]``
and 77.2 ps at ``ring_in_valid``. Re-time the links to the block with the
grade's models and insertion delays before you take the grade.

Against release 1.4's slow model, 640 arcs move by more than 2 ps and the 18
``scan_in`` setup arcs of the functional model are gone, because the grade's
functional constraints cut them. At the operating point the early outputs of
``out_llr`` come up to 46 ps sooner, ``out_active`` 31 ps and ``scan_out[17]``
30 ps, and the hold constraints of ``in_llr``, ``in_hdr`` and ``scan_in[16]``
grow by up to 75, 57 and 70 ps. The setup arcs shrink by up to 224 ps at
``in_hdr`` and the late outputs by up to 148 ps at ``out_llr``, because the
grade's models follow a reading that agrees with sign-off, where release
1.4's carry the router's margins. ``build/1g25/checks/views_grade.log`` lists
every move.

Derivatives
-----------

The square-slot derivative ``sq`` (release 1.6) is release 1.4's function,
ports and timing in a square outline of 355.860 x 355.860 um, for a chip that
gives each slice a slot of 356.0 x 356.0 um. Every port keeps its edge and
layer, and the Galax-HARQ interface specification, section "Derivatives",
gives the pin map. Inside, the banks stand upright in two tiers around a
north-south datapath band, with the sensor between the two south-east pairs,
so the sensor's centre stays at 70% across and 35% up.

For the chip, the following differ from release 1.4:

* the outline, the pin positions along each edge and the macro places;
* the bumps: the M8 and M9 mesh keeps its 25 um step, with its phase half a
  step off the sensor's centre, so the block has 48 VDD, 48 VSS and one VDDS
  bump, every 16 um pad at least 3.6 um inside the die, and the VDDS pad at
  (249.096, 124.551) um over the sensor;
* the clock insertion delays, of ``clk_ring`` above all;
* the timing models and the SPEF, whose arcs all move (listed as
  information).

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Release 1.4 (signoff-09)
     - ``sq``, release 1.6 (sq-05)
   * - ``clk`` insertion delay at SS / TT / FF
     - 284.6 / 217.6 / 182.4 ps
     - 273.2 / 213.8 / 182.7 ps
   * - ``clk_ring`` insertion delay at SS / TT / FF
     - 111.0 / 86.2 / 73.0 ps
     - 153.2 / 121.6 / 105.1 ps
   * - ``clk_sns`` insertion delay at SS / TT / FF
     - 122.5 / 94.4 / 80.0 ps
     - 137.2 / 110.3 / 96.2 ps
   * - ``clk`` skew at SS / FF
     - 36.7 / 35.8 ps
     - 22.0 / 17.5 ps
   * - power at TT, sustained workload (estimate)
     - 157.7 mW
     - 157.6 mW
   * - current from VDD at 0.7 V (estimate)
     - 225 mA
     - 225 mA
   * - worst static IR drop, VDD / VSS (estimate)
     - 2.37% (worst rail)
     - 1.40% / 2.56%
   * - worst setup slack of ``clk`` at SS
     - +88.8 ps
     - +36.4 ps
   * - worst hold slack at FF
     - +11.9 ps
     - +6.3 ps
   * - views
     - ``build/broadcast/views``
     - ``build/sq/layout/views``

The ``clk_ring`` tree is 42 ps later at SS than release 1.4's, because its
468 registers now sit in the band, about 150 um below the ring pins. Balance
your ring links to the derivative's figure. The IR share takes the
derivative's own bumps, and its worst VSS drop lies at the table, which draws
its 1 mW through the band's straps. The power and current are estimates, since
the SRAMs and the sensor have typical views alone.

``make DERIV=sq views`` writes the derivative's views from its sign-off run's
extraction. Its slow model states a ``clk`` minimum period of 852.9 ps, 0.4 ps
above sign-off's 852.5 ps. ``make DERIV=sq views-derivative`` compares them
with release 1.4's: the pin names, obstruction layers, SRAM and sensor names
and netlist ports are the same, every arc fits its port budget at 888.9 ps,
and the outline, pin shapes and macro places are listed, since the derivative
sets them afresh. In the slow model 659 arcs move by more than 2 ps. The least
hold margins, counted from the mean register arrival, are 56.5 ps at
``in_hdr``, 60.1 ps at ``in_sop``, 69.1 ps at ``in_llr`` and 84.1 ps at
``in_valid``. Re-time the links to the block with the derivative's models and
insertion delays before you place it.

Low-power version
-----------------

The low-power version ``lp`` (release 1.7) takes release 1.4's place in the
same slot: the outline, ports, pin shapes and layers, macro and sensor places,
keep-outs, bumps and power grid are release 1.4's, so the chip's floorplan does
not change. Inside, each SRAM is clocked through a clock gate of its own,
opened by its chip enable, by the core reset and by ``scan_en``. The Galax-HARQ
interface specification, section "Low-power version", gives the macro clock in
each state.

For the chip, the following differ from release 1.4:

* the clock insertion delays, of ``clk`` above all, which the chip's tree must
  balance to;
* the supply current, which falls by about a third;
* the timing models and the SPEF, whose arcs move (listed as information).

For test, the SRAMs are clocked only in a cycle that accesses them, in every
cycle while the core is reset and in every cycle of shift, so scan shift and
capture see the same SRAM clocks as in release 1.4.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Release 1.4 (signoff-09)
     - ``lp``, release 1.7 (lp-02)
   * - ``clk`` insertion delay at SS / TT / FF
     - 284.6 / 217.6 / 182.4 ps
     - 319.9 / 252.2 / 216.8 ps
   * - ``clk_ring`` insertion delay at SS / TT / FF
     - 111.0 / 86.2 / 73.0 ps
     - 129.5 / 101.2 / 86.2 ps
   * - ``clk_sns`` insertion delay at SS / TT / FF
     - 122.5 / 94.4 / 80.0 ps
     - 129.3 / 102.1 / 88.2 ps
   * - ``clk`` skew (worst corner)
     - 36.7 ps
     - 24.2 ps
   * - power at TT, sustained workload (estimate)
     - 157.7 mW
     - 110.6 mW
   * - current from VDD at 0.7 V (estimate)
     - 225 mA
     - 158 mA
   * - worst static IR drop, VDD / VSS / VDDS (estimate)
     - 1.60% / 2.37% / 0.10%
     - 1.43% / 1.31% / 0.10%
   * - worst setup slack of ``clk`` at SS
     - +88.8 ps
     - +32.7 ps
   * - worst hold slack at FF
     - +11.9 ps
     - +13.4 ps
   * - views
     - ``build/broadcast/views``
     - ``build/lp/layout/views``

The ``clk`` tree is 35 ps later at SS than release 1.4's: it is the tree
builder's bounded tree over every register, as in release 1.6, which brings
the skew down from 36.7 to 24.2 ps. Balance the chip's clock to the low-power
version's figures. The power, current and IR shares are estimates, since the
SRAMs and the sensor have typical views alone, and they keep the power table's
fixed loads on every macro (81.7 mW), as release 1.4's do.

``make DERIV=lp views`` writes the low-power version's views from its sign-off
run's extraction. Its slow model states a ``clk`` minimum period of 858.2 ps,
2.0 ps above sign-off's 856.2 ps. ``make DERIV=lp views-grade`` compares them
with release 1.4's: the outline, pin shapes, pin names, obstruction layers,
macro places and netlist ports are the same, and every arc fits its port
budget at 888.9 ps. In the slow model 659 arcs move by more than 2 ps, which
the check lists. Re-time the links to the block with these models and
insertion delays.
