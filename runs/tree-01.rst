tree-01: the release 1.0 clock tree and its hold repair
=======================================================

This run measures the clk tree and the hold repair of release 1.0 (commit
853c1cb, the closure-02 layout, final DEF md5 8399140e) before anything was
changed. It read the saved stage databases of that layout with the project's
own scripts at commit b652b35:

* ``make clock-levels`` (``flow/checks/clock_levels.tcl``) on ``cts.odb``
  with placement estimates and on ``final.odb`` with extracted parasitics, at
  SS and at FF, one corner a session;
* ``make hold-paths`` on ``cts.odb`` and ``scan_restitch.odb`` at FF in both
  modes, and ``make hold-buffers`` on ``final.odb``;
* the power, insertion and skew figures of the release's sign-off run
  (signoff-02, ``report.json`` and the sink arrivals in ``timing/*/sta.tsv``).

The router's timer aims at sign-off with its own margins, so its arrivals read
about 8% above sign-off's (437.7 ps against 405.7 ps at SS). The tables below
say which timer each figure comes from.

Tree by level
-------------

The tree has 1,100 buffers and 138 clock gates for 9,774 registers and 17 SRAM
clock pins. Levels 1 to 9 are nearly a chain: the builder balanced the eight
trunk taps of the hand-built trunk against their subtrees and rebuilt the
trunk with delay on the shallow branches. Arrival at each level's inputs, and
the mean delay of a level to its loads, routed and extracted:

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Gates
     - Input SS (ps)
     - Input FF (ps)
     - Stage SS (ps)
   * - 1
     - 1
     - 0
     - 16.0
     - 8.0
     - 46.9
   * - 2
     - 1
     - 0
     - 62.9
     - 38.9
     - 38.2
   * - 3
     - 2
     - 0
     - 101.0
     - 63.2
     - 29.9
   * - 4
     - 2
     - 0
     - 130.9
     - 81.7
     - 26.4
   * - 5
     - 5
     - 0
     - 157.2
     - 97.7
     - 27.8
   * - 6
     - 6
     - 0
     - 185.4
     - 115.3
     - 32.7
   * - 7
     - 11
     - 0
     - 217.6
     - 135.1
     - 29.0
   * - 8
     - 15
     - 0
     - 247.3
     - 153.2
     - 26.0
   * - 9
     - 33
     - 0
     - 275.9
     - 170.1
     - 18.6
   * - 10
     - 36
     - 19
     - 304.4
     - 187.1
     - 32.0
   * - 11
     - 92
     - 41
     - 333.2
     - 203.7
     - 35.2
   * - 12
     - 229
     - 73
     - 378.8
     - 227.9
     - 35.7
   * - 13
     - 451
     - 5
     - 402.4
     - 242.3
     - 29.1
   * - 14
     - 192
     - 0
     - 410.7
     - 248.2
     - 26.7
   * - 15
     - 23
     - 0
     - 413.3
     - 251.3
     - 22.1
   * - 16
     - 1
     - 0
     - 432.7
     - 255.6
     - 24.6

Sink groups, stages from the port (min / mean / max) and mean arrival, routed:

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Stages
     - SS (ps)
     - FF (ps)
   * - gated registers, band
     - 7,268
     - 12 / 12.8 / 15
     - 437.7
     - 261.6
   * - gated registers, bank row
     - 1,257
     - 12 / 13.3 / 15
     - 433.7
     - 261.5
   * - ungated registers, band
     - 1,210
     - 14 / 14.0 / 16
     - 442.4
     - 265.6
   * - ungated registers, bank row
     - 39
     - 13 / 14.6 / 15
     - 430.2
     - 262.9
   * - SRAM clock pins
     - 17
     - 10 / 11.0 / 13
     - 396.5
     - 236.7

Insertion delay and skew
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - insertion delay, mean of the register arrivals (sign-off)
     - 405.7 ps
     - 303.1 ps
     - 245.3 ps
   * - skew, spread of the register arrivals (sign-off)
     - 32.9 ps
     - 21.2 ps
     - 18.1 ps
   * - gated / ungated mean before repair (router, placement estimate)
     - 468.2 / 474.3 ps
     -
     - 280.2 / 284.3 ps
   * - gated / ungated mean, routed (router, extracted)
     - 437.1 / 442.1 ps
     -
     - 261.6 / 265.6 ps

Hold paths before repair
------------------------

Endpoints below the 5 ps repair target on ``cts.odb`` at FF, with the number
that violate in brackets:

.. list-table::
   :header-rows: 1

   * - Class
     - func
     - shift
     - func after the restitch
   * - scan link
     - 5,507 (3,345)
     - 5,560 (3,413)
     - 549 (348)
   * - SRAM input
     - 683 (670)
     - 683 (670)
     - 692 (668)
   * - D pin or gate input
     - 1,115 (639)
     - 1,227 (820)
     - 1,090 (613)
   * - crossing
     - 0
     - 0
     - 0
   * - port
     - 294 (292)
     - 295 (292)
     - 295 (292)

For the D-pin class in func mode (min / median / max), the launch clock has
50.5 / 148.8 / 199.2 ps and the capture clock 66.1 / 172.3 / 226.8 ps of
latency below the last common pin, 323.2 ps in sum at the median. The 5% OCV
takes 0.05 x launch / 0.95 + 0.05 x capture / 1.05 of that, a derate loss of
5.8 / 16.1 / 21.1 ps. No pair shares a leaf buffer: all 1,115 sit under
different leaves, 1,009 of them under different clock gates. Without the
derate loss, 1,047 of the 1,115 would meet the 5 ps target.

Hold buffers of the routed layout, each counted once by the class of what it
reaches: 765 on scan links, 1,084 on SRAM inputs, 5,367 on D pins and gate
inputs and 33 on ports, 7,249 in all.

SRAM clock lead
---------------

The lead is the mean clock arrival of the registers that drive an SRAM's
inputs less the arrival at its clock pin (min / mean / max over the 17 SRAMs):

.. list-table::
   :header-rows: 1

   * - Database
     - SS
     - FF
   * - ``cts.odb``, placement estimate
     - 16.8 / 39.3 / 96.5 ps
     - 12.7 / 25.1 / 55.9 ps
   * - ``final.odb``, extracted
     - 12.4 / 38.4 / 98.4 ps
     - 11.5 / 24.5 / 57.4 ps

The SRAMs need 50 ps of input hold plus 8 ps of uncertainty. Before repair the
worst SRAM-pin hold slack at FF was -51.6 ps (the table), and 14 of the 17
SRAMs had a pin with negative slack. The worst SRAM-pin setup slack at SS
before repair was -89.3 ps (bank 14); sign-off's routed figure was +159.2 ps.

Power at the typical corner
---------------------------

From signoff-02, on the sustained workload:

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - clock network
     - 5.75
   * - registers
     - 7.92
   * - combinational
     - 9.79
   * - macros (SRAM and sensor estimates)
     - 136.14
   * - total
     - 159.61
   * - total without the macros
     - 23.47
   * - leakage, within the total
     - 2.98

Cell area was 7,669.7 um2. The macro group holds the SRAMs' and the sensor's
Liberty power plus the fixed loads that the power table adds for the IR
analysis (5 mW a bank, 1 mW on the table, 0.7 mW on the sensor), so it is an
estimate. It also counts the sensor's 0.7 mW twice, once from its Liberty
leakage and once as the fixed load; see the VDDS section of tree-03.
