hold-01: library hold times of the D-pin class
==============================================

Release 1.1 has 4,229 hold buffers, and 3,502 of them pad D pins and gate
inputs. Before repair, the capture pins of that class read a median library
hold time of 21.8 ps in the router's hold path reports (closure-03), and the
cause was not traced. This run traces it. It was measured on release 1.1's
layout (final DEF md5 c7a37629), on ``cts.odb`` and ``scan_restitch.odb`` at
the FF corner in func mode with placement estimates, as ``make hold-paths``
reads them. No layout was changed, and nothing under ``build/`` was written.

``flow/checks/hold_library.tcl`` takes the endpoints of the hold path report
(hold slack below the 5 ps target) and writes, for each, the capture master
and pin, the data and clock edges, the data slew at the pin, the clock slew at
the clock pin, the library hold time of the path, and the hold constraint
that the Liberty tables give at those slews. That table value is the worst of
the cell's hold arcs for the edge, from the timer's delay calculation report,
with the table intervals it lies between. ``flow/checks/hold_library.py``
sums the rows by class, master and table entry. It reads the hold tables back
from the FF SEQ libraries of the three threshold voltages and fails unless
every lookup agrees within 0.01 ps. All 5,691 standard-cell capture pins of
``cts.odb`` agreed (worst 0.001 ps). The 97 SRAM pins have their own views and
were not read back.

Capture cells
-------------

Every flip-flop among these endpoints is an LVT ``SDFHx1`` or ``SDFHx2``, as
synthesis makes every flop LVT, so the D-pin class and the scan links are
captured by the same master. The clock gates among them are SLVT ``ICGx4``.
On ``cts.odb``, with hold times in ps as min / median / max:

.. list-table::
   :header-rows: 1

   * - Class
     - Capture pin
     - Paths
     - Reported hold
     - Table hold
     - Added, median
   * - D pin or gate input
     - ``SDFHx1_ASAP7_75t_L`` D
     - 1,862
     - 2.3 / 21.8 / 44.9
     - -8.6 / 4.9 / 6.9
     - 17.2
   * - D pin or gate input
     - ``SDFHx2_ASAP7_75t_L`` D
     - 20
     - 6.2 / 7.4 / 8.7
     - 4.1 / 5.2 / 6.0
     - 2.2
   * - D pin or gate input
     - ``ICGx4_ASAP7_75t_SL`` ENA
     - 5
     - 7.0 / 29.3 / 32.3
     - 5.7 / 13.8 / 16.8
     - 15.5
   * - scan link
     - ``SDFHx1_ASAP7_75t_L`` SI
     - 3,470
     - 0.5 / 7.7 / 27.2
     - 0.5 / 6.6 / 7.8
     - 1.3
   * - scan link
     - ``SDFHx2_ASAP7_75t_L`` SI
     - 31
     - 4.5 / 7.0 / 22.0
     - 4.5 / 6.6 / 7.1
     - 0.5
   * - SRAM input
     - ``fakeram7`` address, data and enable pins
     - 97
     - 63.6 / 77.3 / 84.0
     - 50.0 / 50.0 / 50.0
     - 27.3
   * - port
     - ``SDFHx1_ASAP7_75t_L`` D and SI, ``ICGx4_ASAP7_75t_SL`` ENA
     - 303
     - 6.1 / 24.0 / 46.8
     - -8.4 / 2.9 / 7.3
     - 21.2

``scan_restitch.odb`` gives the same picture. Its D-pin class has 1,859 paths,
a reported median of 21.7 ps, a table median of 4.9 ps and 17.1 ps added.

Slews and table entries
-----------------------

Slews at the capture pins on ``cts.odb``, as quartiles in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Data slew
     - Clock slew
   * - D pin or gate input
     - 13.4 / 24.0 / 37.4
     - 17.5 / 19.3 / 21.2
   * - scan link
     - 16.0 / 18.6 / 24.5
     - 18.5 / 20.6 / 21.9
   * - SRAM input
     - 38.7 / 48.4 / 58.8
     - 16.0 / 16.6 / 17.0
   * - port
     - 39.2 / 56.4 / 71.5
     - 20.0 / 20.4 / 20.8

Of the 1,887 D-class paths, 1,831 are checked on a falling data edge. The
falling hold of the D pin of ``SDFHx1_ASAP7_75t_L`` in the FF LVT library,
worst of its three arcs, in ps (rows by data slew, columns by clock slew, the
part of the 7 x 7 table that the paths read):

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Data slew
     - 5 ps
     - 10 ps
     - 20 ps
     - 40 ps
   * - 5 ps
     - 3.7
     - 4.8
     - 6.8
     - 7.7
   * - 10 ps
     - 3.3
     - 4.4
     - 6.4
     - 7.2
   * - 20 ps
     - 2.5
     - 3.5
     - 5.6
     - 5.3
   * - 40 ps
     - 1.3
     - 2.0
     - 4.1
     - 5.0
   * - 80 ps
     - -1.1
     - -0.5
     - 1.5
     - 5.2

The whole table tops out at 15.3 ps, at a clock slew of 320 ps. The rising
data edge reads -3.2 to -20.6 ps. The D paths mostly fall between 20 and 40 ps
of data slew and 10 and 20 ps of clock slew (569 paths, table median 4.7 ps),
then 20 to 40 and 20 to 40 ps (248 paths, 5.1 ps), 40 to 80 and 20 to 40 ps
(236 paths, 3.2 ps) and 5 to 10 and 10 to 20 ps (193 paths, 6.0 ps). At the
class's median slews (24.0 ps data, 19.3 ps clock) the tables give a falling
hold of 5.1 ps on the D pin and 6.5 ps on the SI pin. The RVT and SLVT twins
give 1.3 and 6.6 ps on the D pin.

Cause
-----

None of the library's terms explains the 21.8 ps. The flop type does not,
because both classes share the master and its D pin needs less hold than its
SI pin. Slow data slews do not, because the falling hold drops as the data
slew grows (6.0 ps at 5 to 10 ps, 3.2 ps at 40 to 80 ps). The clock slew does
not, because it is about the same for both classes (median 19.3 against
20.6 ps). The threshold voltage does not either, because every flop is LVT.

The larger hold time is added by the router's timer on top of the table, with
a median of 17.2 ps at the D pins against 1.3 ps at the SI pins. It comes from
the timer's crosstalk estimate, which is part of its aim at sign-off. With
that estimate switched off in a one-off session, the hold time of every
endpoint that kept its data edge equals the table value within 0.031 ps
(5,733 endpoints on ``cts.odb``). In a further one-off look at the D pins of
``cts.odb``, the added part showed no correlation with the data slew or the
wire load of the D net (coefficients of 0.01 and -0.02). It varies with the
cell that drives the D pin:

.. list-table::
   :header-rows: 1

   * - Driver of the D pin
     - Paths
     - Added, min / median / max
   * - ``OAI22x1_ASAP7_75t_R``
     - 653
     - 13.6 / 17.2 / 27.3 ps
   * - ``INVx1_ASAP7_75t_R``
     - 246
     - 1.3 / 14.3 / 27.4 ps
   * - ``NAND2x1_ASAP7_75t_R``
     - 112
     - 1.3 / 2.2 / 14.3 ps
   * - ``BUFx2_ASAP7_75t_R``
     - 59
     - 2.9 / 27.3 / 27.3 ps
   * - ``INVx11_ASAP7_75t_R``
     - 39
     - 27.3 / 27.3 / 27.4 ps

With the table's hold time in place of the reported one and the arrivals as
they are, 1,269 of the 1,887 D-class endpoints reach the 5 ps target. The same
estimate also brings the early data arrivals forward. With it off altogether,
14 D-class endpoints stay below the target (1 violated) against 1,887
(1,424 violated) as reported. The median slack gain is then 33.9 ps, and the
part of it outside the hold time (arrival and clock times) has a median of
17.0 ps.

From the summary of ``cts.odb``::

    class                 paths   hold (ps)            table (ps)            added data slew clock slew  clear
    scan link              3501   0.5 / 7.7 / 27.2     0.5 / 6.6 / 7.8         1.3      18.6       20.6    456
    SRAM input               97   63.6 / 77.3 / 84.0   50.0 / 50.0 / 50.0     27.3      48.4       16.6     96
    D pin or gate input    1887   2.3 / 21.8 / 44.9    -8.6 / 4.9 / 16.8      17.2      24.0       19.3   1269
    port                    303   6.1 / 24.0 / 46.8    -8.4 / 2.9 / 7.3       21.2      56.4       20.4     18
    Liberty read back: 5691 of 5691 capture pins within 0.01 ps of the timer's table lookup, worst 0.001 ps

and two of its rows (slack, reported hold, table hold, data slew, clock slew,
table intervals, driver)::

    u_header.select_entry[1][2]$_DFFE_PP_/D  data  SDFHx1_ASAP7_75t_L  D   v ^  -24.793 33.159 5.895 10.860 17.962 10.000-20.000 10.000-20.000 OAI22x1_ASAP7_75t_R
    u_header.g_id[38].row[8]$_DFF_P_/SI      scan  SDFHx1_ASAP7_75t_L  SI  v ^  -43.251 22.078 6.587 23.912 23.598 20.000-40.000 20.000-40.000 SDFHx1_ASAP7_75t_L

Commands
--------

The scripts ran from the working tree on top of f335986 with the make flow's
layout variables, the router's batch command (``PNR_RUN``) and four threads,
one stage a session. The reports were written outside ``build/``::

    HOLD_STAGE=cts HOLD_CORNER=fast HOLD_WINDOW=0 SDC=constraints/galax_harq_func.sdc \
      HOLD_REPORT=cts.func.library.tsv $(PNR_RUN) -threads 4 flow/checks/hold_library.tcl
    HOLD_STAGE=scan_restitch ... HOLD_REPORT=scan_restitch.func.library.tsv ...
    python3 flow/checks/hold_library.py cts.func.library.tsv scan_restitch.func.library.tsv \
      --liberty $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_FF_nldm_220123.lib

Each stage took about four seconds. The checks were seen to fail on bad input.
A missing stage database stopped the router's session with exit code 1, and a
report cut to 1,000 lines, a missing report, a row with a lost tab and the SS
library in place of the FF one each gave exit code 2
(``997 rows for 5788 endpoints``, ``5658 table lookups differ from the Liberty
files``).

Not measured
------------

* The shift mode, the SS corner and the routed stages with extracted
  parasitics.
* Whether sign-off's own timer adds a like term at these pins. Sign-off was
  not run.
* How many hold buffers repair would insert against the table's hold time.
  Repair was not run.
* The rule behind the values of the added part. Only its spread by data edge
  and driving cell was read.
* The run with the crosstalk estimate off used a setting of the router that
  the repository's scripts do not carry, so it is not repeated by them.
* The 5.2 ps median of the other classes in closure-03 was not reproduced.
  These reports give 7.9 ps (6.6 ps by the tables) on ``cts.odb`` and 23.0 ps
  on ``scan_restitch.odb``, where far fewer scan links fall below the target.
* The SRAM pins' tables (a flat 50 ps in the macro views) were taken from the
  timer and not read back.
