Galax-HARQ integration notes
============================

You place six copies of ``galax_harq`` on the chip, one beside each decoder
cluster. Each copy is a hard block with its own views, built by ``make views``
into ``build/layout/views/``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``galax_harq.gds``
   * - Abstract
     - ``galax_harq.lef``
   * - Timing, one corner a file
     - ``galax_harq_slow.lib``, ``galax_harq_typical.lib``, ``galax_harq_fast.lib``
   * - Netlist
     - ``galax_harq.v``
   * - Parasitics
     - ``galax_harq_slow.spef``, ``galax_harq_typical.spef``, ``galax_harq_fast.spef``
   * - Constraints
     - ``galax_harq.sdc`` with the block's clocks, budgets and exceptions
   * - Sensor macro
     - ``views/pvt_sensor.lef`` and ``views/pvt_sensor_*.lib`` from the
       repository

Each timing view is written in a session with only its own corner loaded and
from constraints without ``set_driving_cell``, so that the fast view carries
the fast clock-to-output delays. SRAM timing in every view rests on
typical-only SRAM models with a 10% derate, so the views are estimates for the
SRAM paths.

Placement and pins
------------------

The block is 488.484 um wide and 259.200 um tall. Place it with the dematcher
abutting its west edge and the decoder across a channel to its east. Ingress
pins (``in_*``) are on M4 along the west edge and egress pins (``out_*``) on
M4 along the east edge, both beside the datapath band in the north of the
block. The ring, clocks, resets, scan ports and ``sns_alarm`` are on M5 along
the north edge. ``clk`` enters at the middle of the north edge and ``clk_sns``
above the sensor. The block uses M1 to M7 for signals and M8 and M9 for
power, so you can route the top over it on the layers above M7 only.

Clocks and budgets
------------------

The port budgets count from the mean clock arrival at the block's port
registers. The ingress budget is 355 ps each way, the egress budget 445 ps, the
ring 1.8 ns and the alarm output 4 ns. Balance the top's clock tree to the
insertion delay given by the timing views (about 360 ps for ``clk`` at the
slow corner). ``clk_ring`` and ``clk_sns`` are asynchronous to ``clk`` and to
each other. In shift mode every clock runs at 10 ns with ``scan_en`` and
``scan_mode`` high.

Control ring
------------

Chain the six slices in a ring: ``ring_out`` and ``ring_out_valid`` of one slice
to ``ring_in`` and ``ring_in_valid`` of the next, with the host closing the
loop. Each node adds one ``clk_ring`` cycle. The host addresses a slice by the
hop count, 0 for the first slice after it.

Resets
------

Hold each reset port low for at least 100 ns with its clock running. The three
resets may be released in any order. After ``rst_n`` the decoder must return
its eight credits once ``out_active`` rises, and the host must allocate the
table entries and load the codebooks and thresholds again, since a core reset
loses every stored codeblock.

Power
-----

The block takes VDD and VSS from an M9 mesh under bumps on a 50 um pitch,
alternating VDD and VSS. The sensor takes its own rail VDDS, at the core
voltage, from one bump directly above it, and draws 1 mA. No digital cell sits
on VDDS, so you supply it from a dedicated quiet bump. The block's own static
IR drop is held to 3% on VDD and VSS and 2% on VDDS. The chip's budget is shared
between the levels, because their drops add, so the chip grid above the
bumps must keep its own part within what is left.

Alarm
-----

``sns_alarm`` is the sensor's over-temperature alarm retimed by two
``clk_sns`` flip-flops. It leaves the north edge with a 4 ns output budget.
Route it to the chip's alarm collector on the north side.
