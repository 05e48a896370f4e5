route-03: frozen RTL, dense straps over the table
=================================================

The frozen RTL (commit 613800a) was synthesized (34,290 cells) and taken to
GDS with the flow at commit 93d60e7, which gives the table SRAM its own M5
straps on a 1.08 um pitch. The whole sign-off command gave 28 passed checks
and one failure::

    FAIL  ir           drop/VDD: 3.5693 % (at most 3), 25 mV at u_table.u_ram (113.317, 252.144)

.. list-table:: Worst VDD drop (mV) in 25 x 20 um tiles at the top of the band, x from 0
   :header-rows: 1

   * - y (um)
     - 50-75
     - 75-100
     - 100-125
     - 125-150
     - 150-175
   * - 240-259
     - 4.8
     - 10.9
     - 25.0
     - 12.8
     - 8.2
   * - 220-240
     - 4.2
     - 8.5
     - 11.5
     - 10.2
     - 8.2

The denser straps took only 2.9 mV off, so the local straps were not the main
cause. The table stood at the top edge of the band, 35 um above the last row
of VDD bumps (y = 215.7 um), and the drop around it was twice that of the rest
of the band. The fix moves the table onto the VDD bump nearest to its planned
spot, at (91.9, 215.7) um (commit f1e78e9), see route-04.

Setup was +81.1 ps at the slow corner and hold +11.6 ps at the fast corner.
Coverage reached 99.3% of lines and 99.1% of branches, and 93% of mutants were
caught, 90% of those in control logic.
