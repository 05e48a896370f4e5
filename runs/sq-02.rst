sq-02: clock tree trials of the square-slot derivative
======================================================

Source: flow/stages/cts_sq.tcl in the working tree after 3cc70dc, on the
derivative's repaired placement (place_repair, the same database as the real
flow), with the tree started from the placement repair instead of the spare
stage, in a scratch layout folder. Each trial ran the tree, the restitch, the
repairs, global and detailed routing and the final stage (about 90 s), then
``make clock-levels`` on the final layout. The figures below are that
report's, in the router's extraction: skew is the spread of every register's
``clk`` arrival, and the lead is the least SRAM clock lead. They were made to
choose the tree's method before the real flow ran. None is a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Skew SS
     - Skew FF
     - Insertion SS
     - Lead FF
   * - A
     - Hand-built trunk, hubs, channel heads and sub-taps; groups of one kind
       each; gated groups aimed 8 ps early; trunk at double width
     - 64.0 ps
     - 60.6 ps
     - 325.6 ps
     - 50.1 ps
   * - B
     - A with heads of at most 200 registers within 45 um and sub-taps of at
       most 400 within 50 um, kinds mixed, no gated aim
     - 65.7 ps
     - 64.7 ps
     - 356.4 ps
     - 56.9 ps
   * - C
     - The tree builder over every ``clk`` sink, skew bound 20 ps; SRAM
       buffers hung on tree nets of the right arrival
     - 44.6 ps
     - 40.1 ps
     - 321.6 ps
     - 38.0 ps
   * - D
     - C with the SRAMs on a tree of their own from a second root, one hub for
       each tier of each column
     - 24.0 ps
     - 18.8 ps
     - 328.2 ps
     - 24.1 ps
   * - E
     - D with the SRAM feeds repeated at least every 60 um
     - 25.4 ps
     - 16.7 ps
     - 329.0 ps
     - 56.8 ps

A: the split into kinds made many groups of 1 to 25 registers. The balancing
padded them with chains of up to six delay buffers to the latest group, and
after routing those chains came out 10 to 25 ps late. Gated registers averaged
324.4 ps and ungated ones 334.2 ps, the opposite of release 1.1's lateness, so
the 8 ps aim made the spread wider. B needed 700 delay buffers and was no
better.

C: the builder alone reported a spread of 15 ps, but each SRAM buffer added
load and wire to one branch of the register tree and slowed its registers. A
bound of 15 ps gave the same tree as 20 ps.

D: on their own tree the SRAMs left the register tree as the builder made it.
Gated and ungated registers came out 0.2 ps apart at SS. Its unrepeated SRAM
feeds, up to 300 um from the root below the pin, lost lead at FF, where wire
delay does not shrink with the cells.

E is the method that the plan states for the derivative's tree. The real flow
builds it on the placement with the spare groups.

The first layout with spares (run sq-03) built tree E: skew and insertion
held, but its least SRAM lead at FF was 36.2 ps, at the table, whose pin
shared a hub with four banks 100 um away, and the SRAM groups came out 44 to
63 ps later than aimed at SS. Three more trials then ran on a copy of that
layout's spare stage (``LAYOUT_DIR=build/sq/trial2``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Skew SS
     - Skew FF
     - Insertion SS
     - Lead FF
   * - F
     - E with the table on a hub of its own, the feeds repeated every 90 um
       with BUFx24 and routed at twice the width and spacing
     - 26.8 ps
     - 17.1 ps
     - 301.6 ps
     - 32.4 ps
   * - G
     - The SRAM hubs fed by tap buffers on the register tree's trunk, the
       nearest early enough net
     - 25.3 ps
     - 17.1 ps
     - 291.4 ps
     - 38.7 ps
   * - H
     - G with the trunk net chosen by its arrival plus 0.6 ps for each um to
       the hub
     - 25.1 ps
     - 16.8 ps
     - 292.0 ps
     - 54.2 ps

F: the estimate at the tree gave the west column 84 ps of lead at FF, and the
routed feeds took 50 ps of it back. G and H share the builder's trunk, whose
wires are already on the upper layers, so the SRAM feeds are short. H is the
method that the plan states; sq-04 builds it.
