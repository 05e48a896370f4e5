tree-02: rebuilding the clk tree
================================

Every try below started from the release 1.0 placement (``place_repair.odb``
of closure-02, the same netlist) and ran the clock tree stage, and most ran on
through routing to ``final.odb``, in scratch folders under ``/var/cache``.
Each took about three minutes. The figures are the router's own, read by
``flow/checks/clock_levels.tcl`` on the extracted routes, one corner a session.
They read about 8% above sign-off for the insertion delay (tree-01), so they
rank the tries but are not the release figures. The flow scripts of the tries
were working copies between commits b652b35 and c0e9e50; only the last one was
committed.

What limited the 1.0 tree
-------------------------

The builder rebuilt the hand-laid trunk above its eight taps and balanced the
taps by chains of buffers (tree-01, levels 1 to 9), and it builds binary
levels of about 30 ps at SS each over dense regions. Left to itself on the
whole clock, with the trunk removed, it still gave 452 ps at the placement
estimate and 784 buffers, and none of its options (longer buffer distance,
bigger clusters, copies of clock gates, no insertion delay) shortened the
tree. The top therefore has to be laid by hand, with the builder kept to the
local trees below it.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Structure
     - Insertion SS / FF
     - Skew SS / FF
     - Clock buffers
     - Hold buffers
   * - H-tree
     - root, two arms, four and eight column taps, 2 x 3 sub-taps a column;
       the builder below, delay buffers balance the sub-taps
     - 401 ps at the estimate
     - not routed
     - 702
     - not routed
   * - hubs, LVT
     - root and four hubs; sub-taps of 400 registers at cluster centres; two
       heads and a mouth buffer a channel; clock gates copied to 96 registers
       and 60 um; SRAM clocks in the balancing
     - 347.1 / 205.5 ps
     - 68.1 / 36.3 ps
     - 680
     - 4,307
   * - hubs, SLVT
     - the same in SLVT
     - 302.5 / 191.3 ps
     - 42.2 / 23.5 ps
     - 663
     - 2,732
   * - channel bias 9 ps
     - channel heads aimed 9 ps later than sub-taps
     - 297.0 / 188.1 ps
     - 40.8 / 30.2 ps
     - 650
     - 2,916
   * - bias 6 ps, trunk on M6-M7
     - bias 6 ps, SRAM buffers BUFx12f, hand-built nets routed on M6 and M7
     - 298.2 / 189.6 ps
     - 38.7 / 35.7 ps
     - 649
     - 3,269
   * - risers
     - the same with a repeater halfway down to each lower channel head
     - 320.2 / 202.6 ps
     - 43.9 / 36.1 ps
     - 724
     - 4,476

The H-tree took 205 ps at the estimate to reach its column taps, because the
sinks crowd between x = 120 and 250 um under the clk pin while the tree sends
every path out along the arms; the hubs feed the dense middle from close to
the root. SLVT took 45 ps off the insertion delay at SS. The last but one try
is the committed flow (c0e9e50). The SRAM clock pins sit at the top of each
bank, in the channel, so a BUFx12f at each pin fed from the nearest hub reaches
a lead of about 100 ps at SS. A separate memory line from the clk port (13 to
42 ps late at the estimate), SRAM buffers placed at the hubs (up to 67 ps
late) and, for the SRAMs more than 40 um from their hub, two far feeds from the
root did worse; the far feeds loaded the root, left the channel heads up to
46 ps late and gave 57.4 / 50.4 ps of skew and 6,870 hold buffers.

Leakage was tried once more on the committed flow: recovering setup slack by
threshold voltage alone at global route, with the clock network held, changed
nothing, because the router's worst path (``in_hdr[12]`` to
``u_ingress.ready``) stood at -0.3 ps and left no slack to give.

The same flow gave a different layout once the sensor's Liberty leakage was
set to zero (commit b15bef1), although the synthesized netlist was identical:
the router read 303.1 / 193.2 ps, skew 43.9 / 38.2 ps and 4,085 hold buffers.
That layout is closure-03, and tries of this kind move by about 5 ps and
several hundred hold buffers from such small changes.

Skew
----

Skew stayed above release 1.0's in every try. Three kinds of fix were tried:

1. Balancing at the placement estimate (the tries above). Groups leave the
   clock stage within about 4 ps of their aim, but after routing their means
   spread by 20 ps, because the channel heads' long feeds come out faster at
   SS than the estimate says. Aiming the channel heads later (bias 6 and 9 ps)
   aligned them at SS, and made them later at FF, where wire delay does not
   shrink with the cells (their FF/SS ratio is 0.64 to 0.67 against 0.62 to
   0.64 for the sub-taps). The builder's own skew limit at 10 ps instead of
   20 ps gave 45.0 / 31.6 ps.
2. Trimming the routed tree by threshold voltage, which keeps every footprint
   and every route. Trimming each group's driver and delay buffers at SS cut
   the SS skew from 42.2 to 37.1 ps, raised FF from 23.5 to 26.5 ps and the
   insertion by 7 ps. Trimming every leaf cell towards the 80th percentile cut
   SS from 40.8 to 31.0 ps, but FF only from 30.2 to 27.0 ps, for 3 ps more
   insertion; an aim taken at both corners gave 33.7 / 26.9 ps.
3. Changing the channel feeds (bias, risers, M6-M7 routing), with the results
   in the table.

On the SLVT try, aligning every group's mean exactly would still leave
36.2 ps at SS and 23.1 ps at FF: inside a group, branches behind a clock gate
come out up to 17 ps later than the ungated registers of the same sub-tree
after routing, and the channels' wire-heavy branches track the corners unlike
the band's. Skew therefore stays open (see release-1.1).
