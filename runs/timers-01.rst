timers-01: the router's timer against sign-off's on release 1.2
==================================================================

Release 1.2 adds the erasure patch (``eco_erase_read`` and
``eco_erase_select``) to release 1.1's routed layout. Before its setup repair,
the router's timer read the worst path through the patch at -34.1 ps at the
slow corner, and sign-off read +111.2 ps on a trial layout of the same patch
("release-1.2: uncorrectable words as erasures, by functional ECO", sections
"Result" and "Paths through the new cells"). The
repair then took 60 cells to SLVT. This run measures where the 145 ps go. No
layout was changed and nothing under ``build/layout`` or ``build/signoff`` was
written.

Both timers read the same routed layout, the ECO's DEF as sign-off run
galax_harq_eco exported it (md5 cb280c86, the same file as
``eco_erasure.def``). Each timer was run with each of two SPEF files: the
router's own extraction of the ECO (``eco_erasure.spef``) and sign-off's SS
extraction (``parasitics/SS.spef`` of galax_harq_eco). Every session read the
SS libraries of the three threshold voltages with the SRAM and slow sensor
views, the committed functional constraints and propagated clocks. The
router's timer ran with its aim at sign-off, as the layout stages set it,
and then with parts of that aim taken off. Each reading was repeated
without the derates. The patch was timed once more with the 60 repaired cells
put back on their release 1.1 masters (swapped in the session only), which
stands for the layout before the repair, because the repair kept every pin and
wire.

The paths are those of sign-off's timer on sign-off's parasitics: the worst
setup path through ``eco_erase_select/Y`` (``u_secded_dec.uncorrectable`` to
``u_combine.sum[74]``) and the 20 worst setup endpoints in func mode. That
session reproduces sign-off's own timing table of galax_harq_eco exactly (all
20 endpoints within 0.000 ps, worst +88.8 ps) and its patch path report
(+150.7 ps).

Cause
-----

The two timers calculate delays alike. With its aim off, the router's timer
reads the patch path 0.2 ps below sign-off's timer on the same SPEF, and the
20 worst paths within -3.6 to +1.3 ps. The two extractions differ little as
well. Sign-off's timer loses 7.9 ps on the patch path with the router's SPEF,
and a median of 2.6 ps on the 20 paths.

The gap is the router's aim at sign-off. It adds three terms to late data
and none to the clocks, in ps:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Term of the aim
     - Patch path
     - 20 worst paths, median
   * - Crosstalk estimate
     - 83.8
     - 49.6
   * - Share factor of 1.04 on late data
     - 27.5
     - 10.6
   * - Gates whose other inputs switch too (stacked inputs)
     - 17.0
     - 0.0 (at most 5.1)

The stacked-input term hits the full adders and AO gates of the patch path
and hardly the 20 paths, which pass mostly buffers.

The crosstalk estimate has no line or column of its own in the path reports.
It is folded into the arc and wire delays, so you find it only by timing
again without it. The flag flop's output arc and the last wire of the patch
path, with and without it (run timers-01, ``router.eco_erasure.rpt``)::

    aim:           4.582   60.910  120.572  417.972 v u_secded_dec.uncorrectable$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    no crosstalk:  4.582   60.910   86.495  383.895 v u_secded_dec.uncorrectable$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    aim:                   63.171   15.694 1095.681 ^ u_combine.sum[74]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
    no crosstalk:          63.171    1.051 1011.848 ^ u_combine.sum[74]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)

and sign-off's timer on its own SPEF::

    4.347   58.695   81.677  381.036 v u_secded_dec.uncorrectable$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
            59.694    1.091  961.466 ^ u_combine.sum[74]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)

The flag flop drives long wires to the ``ERROR[9]`` logic and a scan input,
and the estimate adds 34 ps to that one arc. Unlike the hold times of run
hold-01, the library setup times are untouched by it. Both timers apply the
same 5% derates on cells and nets. They cost 45.4 ps on the patch path in
sign-off's timer and 52.7 ps in the router's, because they scale the delay
that the aim adds. On the patch path, clock latencies, reconvergence
pessimism removal, uncertainty and library setup times differ by 2 ps at
most, all of it from extraction.

Patch path, repaired netlist (ps, run timers-01):

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Term
     - Sign-off
     - Sign-off's timer, router's SPEF
     - Router's timer, sign-off's SPEF
     - Router
   * - Launch clock latency
     - 299.4
     - 297.4
     - 299.4
     - 297.4
   * - Cell delay (17 cells)
     - 654.5
     - 662.5
     - 761.0
     - 776.1
   * - Wire delay
     - 7.6
     - 7.5
     - 22.2
     - 22.2
   * - Capture clock latency
     - 260.1
     - 258.7
     - 260.1
     - 258.6
   * - Reconvergence pessimism removal
     - 19.0
     - 18.8
     - 19.0
     - 18.8
   * - Uncertainty
     - -27.0
     - -27.0
     - -27.0
     - -27.0
   * - Library setup time
     - -28.9
     - -29.2
     - -28.9
     - -29.3
   * - Slack
     - +150.7
     - +142.8
     - +29.6
     - +14.4
   * - Of which the 5% derates
     - -45.4
     - -45.8
     - -53.8
     - -52.7

The router's worst path through the patch ends at ``u_combine.sum[30]`` and
reads +0.4 ps, the figure that ended the ECO's repair. Taken step by step from
sign-off's reading to the router's, the patch path's 136.4 ps are:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Step
     - Slack
     - Cell delay
     - Wire delay
     - Clocks and setup, in slack
   * - Extraction (sign-off's timer, router's SPEF)
     - -7.9
     - +7.9
     - -0.1
     - -0.1
   * - Delay calculation (router's timer, aim off)
     - -0.2
     - +0.1
     - 0.0
     - -0.1
   * - Stacked-input term
     - -17.0
     - +17.0
     - 0.0
     - 0.0
   * - Share factor on late data
     - -27.5
     - +27.2
     - +0.3
     - 0.0
   * - Crosstalk estimate
     - -83.8
     - +69.4
     - +14.5
     - 0.0
   * - Total
     - -136.4
     - +121.5
     - +14.7
     - -0.2

The delay columns give the added delay, which takes as much off the slack.
With the repaired cells back on their release 1.1 masters, the router's timer
reads the worst path through the patch at -34.1 ps (to ``u_combine.sum[27]``),
exactly the stage's figure, and sign-off's timer reads +109.7 ps (to
``u_combine.sum[28]``). The +111.2 ps of the release record came from trial
run eco-timing-1, whose DEF (md5 ebd2af81) is another layout of the same
patch. On the router's worst
path, in a one-off session with the same script, sign-off's timer reads
+110.4 ps, and the 144.5 ps between the two split as 88.9 ps crosstalk
estimate, 29.6 ps share factor, 15.8 ps stacked inputs and 10.2 ps extraction
with delay calculation.

The 20 worst setup paths
------------------------

All 20 start at ports and pass one to four hold buffers. Eleven run from
``scan_in`` to SI pins and nine from ``in_valid`` and ``in_hdr[12]`` to D
pins. Slack in ps as min / median / max (run timers-01):

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Session or step
     - Slack or change
   * - Sign-off
     - 88.8 / 119.3 / 132.0
   * - Sign-off's timer, router's SPEF
     - 86.5 / 118.8 / 129.0
   * - Router's timer, sign-off's SPEF
     - 37.3 / 55.6 / 80.3
   * - Router
     - 35.4 / 50.5 / 76.5
   * - Extraction
     - -4.1 / -2.6 / +3.2
   * - Delay calculation
     - -3.6 / +1.2 / +1.3
   * - Stacked-input term
     - -5.1 / 0.0 / 0.0
   * - Share factor
     - -13.3 / -10.6 / -8.8
   * - Crosstalk estimate
     - -69.2 / -49.6 / -35.7
   * - Total, router less sign-off
     - -81.7 / -58.2 / -45.3

The total adds a median of 43.0 ps to cell delays and 17.4 ps to wire
delays. The launch latency of these paths is the latency of the register that
the port budgets count from, which each session picks as the one nearest its
own mean clock arrival. It differs by 1.3 to 2.8 ps between the sessions, and
that is most of the delay calculation step here. Capture latencies differ by
up to 3.5 ps with the extraction, and the stacked-input term adds 5.5 ps of
library setup time at one endpoint (``u_ingress.ready``).

Which reading gates a metal-only change
---------------------------------------

Sign-off's reading should gate a metal-only change. It is the reading by which
the release passes or fails, with the specification's 5% derates and 27 ps
uncertainty, and the router's timer gives the same figures once its aim is
off. The whole gap is that aim, a forecast with its own margins, most of it a
crosstalk estimate that the project's sign-off does not make. A metal-only
change can rewire spares but cannot take cells to SLVT, so a change gated by
the router's reading would have been refused for release 1.2 although sign-off
gives the same path +110 ps. The crosstalk estimate still marks the wires
worth watching. The new wires of a metal-only patch couple to routed
neighbours, and sign-off checks no coupling, so the estimate is the only
figure for it in the flow.

The hand-off Liberty is written by the router's timer with its aim on, so its
``minimum_period`` follows the router's reading and not sign-off's. It is the
period less the worst setup slack of ``clk`` in the session that writes the
view, whose constraints leave out the port driving cells. In that session the
worst path is the patch path to ``u_combine.sum[30]`` at +16.5 ps, which gives
the 872.4 ps of the slow model (888.9 - 16.5). In one-off sessions with the
same constraints, sign-off's timer reads the worst ``clk`` path at +102.2 ps
(786.7 ps), the router's timer with its aim off at +100.3 ps, and with its aim
on before the repair at -18.0 ps, which by the same relation would have put
``minimum_period`` at 906.9 ps, above the period. So a metal-only change that passes sign-off can
still leave a timing model that claims the block misses its clock. If such a
change is to be released, the views should be written with the aim off or the
minimum period taken from sign-off's reading. Neither was done here.

Commands
--------

From the working tree on top of bc0fa6a, with four threads per session::

    make -f Makefile -f flow/checks/timers.mk timer-compare

``flow/checks/timers.tcl`` runs in both timers. The router's readings, the
only part that uses the router's own commands, are in
``tools/timer_readings.tcl``. The target lists the 60 repaired cells by
comparing the netlists of sign-off runs galax_harq and galax_harq_eco
(``timers.py swaps``). It runs sign-off's timer as ``$(OPENROAD)`` on
sign-off's SPEF first, which picks the paths, then on the router's SPEF, then
the router's timer as ``$(PNR_RUN)`` on both, and tabulates the four reports
with ``timers.py table`` into ``build/checks/timers/timers.txt``. The target
took about 2 minutes 10 seconds, of which about 55 seconds for each of
sign-off's timer sessions (47 seconds of it reading the DEF) and 5 seconds
for each of the router's.

The tabulator reads every line of the path reports and fails on any it does
not know. The terms of each path must add up to the reported arrival and
required times, every reading must hold every path, and sign-off's own table
of galax_harq_eco must give the same 20 endpoints and slacks. The target, its
tabulator or its timer script was seen to fail on each of these inputs:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - router's SPEF missing (make exit code 2)
     - ``timer compare: FAIL no build/layout/no_such.spef``
   * - a line added to a path report
     - ``unexpected line in required: 12.0   extra term``
   * - a warning inside a path report
     - ``unparsed line: [WARNING STA-1010] No common period ...``
   * - a report cut short
     - ``unparsed line: Path Ty``
   * - a report without its end line
     - ``... stops before its end line``
   * - a report with its last readings cut out and the end line kept
     - ``... lacks reading no_share/underated or its paths patch_own patch worst1 ...``
   * - one delay changed
     - ``terms add up to 1016.073 / 1102.209, the report gives 1015.744 / 1102.209``
   * - sign-off's table with one slack 10 ps lower
     - ``the reference session differs from sign-off's table by up to 10.000 ps``
   * - a report missing
     - ``cannot read ...: No such file or directory``
   * - release 1.1's netlist given as the ECO's
     - ``no cell of ... changed its threshold voltage``
   * - release 1.1's layout given to a timer session (exit code 1)
     - ``timers: no cell eco_erase_read in .../galax_harq/layout/final.def``

The tabulator exits with code 2 on each of its failures.

The one-off sessions ran the same script by hand with other inputs: the
router's worst pre-repair path as the only path, the view's constraints and
SPEF, and a first split of the aim. They were not made part of the target.

Not run or weak
---------------

* Only setup at SS in func mode was timed. Hold, the FF and TT corners and the
  shift mode were not.
* The router's timer needs the layout for its estimate. Read from the Verilog
  netlist without the DEF, in a one-off session, it gave the patch +12.8 ps
  instead of +0.4 ps. Both timers therefore read the DEF here.
* The split of the aim into steps depends on their order. With the aim's
  other terms taken off first, in a one-off session, the crosstalk estimate
  cost the patch path 77.3 ps instead of 83.8 ps.
* How the crosstalk estimate arrives at its figures was not traced. It is not
  checked against any timer that models coupling, because none is in the flow.
  Why the view's constraints move the router's aimed patch reading from +0.4
  to +16.5 ps (and not its reading with the aim off) was not traced either.
* The pre-repair figures use the repaired layout's SPEF with the base masters,
  which is the layout before the repair only because the repair kept every pin
  and wire. The SPEF files carry no pin capacitances, so this holds for them.
* 58 drivers have no parasitics in sign-off's SPEF and 55 in the router's.
  Those of sign-off's SPEF are three unused input ports and full-adder outputs
  that drive nothing. The router's were not listed.
* SRAM timing rests on typical-only views. None of the paths timed here ends
  or starts at an SRAM.
