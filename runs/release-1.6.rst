Release 1.6: the square-slot derivative
=======================================

Release 1.6 lays release 1.4's function out afresh at 1.125 GHz in a square
slot of 356.0 x 356.0 um, as the derivative ``sq`` (``make DERIV=sq``, under
``build/sq``). The plan's section "Release 1.6: a derivative for a square slot"
gives the floorplan and its reasons. Runs sq-01 (the turned banks that the
router could not reach) and sq-02 (the clock tree trials) came before it.

Prediction
----------

Stated before the spare stage, the derivative's clock tree and its detailed
routing ran on ``build/sq/layout``, at commit ecc8613. The figures come from
the derivative's placement and from trial E of run sq-02 (the same flow
without spares, ``LAYOUT_DIR=build/sq/trial``, ``CTS_START=place_repair``),
judged with ``make DERIV=sq judge``: the router's reading and sign-off's
timer on the router's wires, setup at SS, ps.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - Placed, router
     - Placed, sign-off's timer
     - Trial global route, router
     - Trial global route, sign-off's timer
   * - compress distance to index
     - +86.1
     - +86.4
     - +19.9
     - +20.5
   * - other register to register
     - +74.6
     - +74.8
     - +35.8
     - +35.9
   * - SRAM input pins
     - +171.4
     - +171.8
     - +69.3
     - +69.7
   * - ingress input
     - +71.7
     - +76.8
     - +37.6
     - +43.0
   * - egress output
     - +83.0
     - +82.1
     - +101.6
     - +127.0

The placed figures are with ideal clocks. The trial's tree costs the classes
their share of skew and insertion, and the repair stops at the reading's
18 ps margin. In the trial's final stage the router read +35.1 ps of setup at
SS and +8.9 ps of hold at FF, and the tree gave 25.4 ps of skew at SS,
16.7 ps at FF, 329 ps of insertion at SS and a least SRAM lead of 56.8 ps at
FF (router's extraction). SLVT was 5.84% of cells.

Prediction for the derivative with spares (147 groups, 1,911 cells):

* sign-off's setup slack at SS lies between +15 and +30 ps in func mode, on
  the compress lanes;
* hold at FF and SS meets +5 ps in both modes, between +5 and +10 ps at FF,
  since the stages repair to 8 ps in a reading that was 2.3 ps optimistic;
* ``clk`` skew at sign-off is within 35 ps at SS and FF, insertion at SS
  within 320 ps, and the least SRAM clock lead at FF at least 40 ps;
* SLVT stays under 10% of cells with the spares' SLVT cells counted;
* routing ends with 0 markers, and every bank pin is reached;
* static IR stays under 3% on VDD and VSS and under 2% on VDDS, from the
  derivative's own 97 bumps;
* every class meets its spare target on the final layout.
