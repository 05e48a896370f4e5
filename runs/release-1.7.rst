Release 1.7: the low-power version
==================================

Release 1.7 lays release 1.4's function out afresh at 1.125 GHz in release
1.4's slot, with a clock gate at each SRAM clock pin, as the low-power version
``lp`` (``make DERIV=lp``, under ``build/lp``). The plan's section "Release
1.7: power recovery in release 1.4's slot" gives the gating, the enable
estimate and the tree method.

Reason
------

Release 1.4's sign-off power at TT on the workload, by group, from
``runs/release-1.4-power.txt`` (made by ``make power-excerpt`` from release
1.4's sign-off run):

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Group
     - mW
   * - Fixed loads of the power table (16 x 5.0, 1.0, 0.7)
     - 81.700
   * - Macro leakage
     - 2.191
   * - Macro clock pin energy (17 macros on the free-running clk)
     - 51.519
   * - Macro switching
     - 0.034
   * - Clock network
     - 4.811
   * - Registers
     - 7.938
   * - Combinational logic
     - 9.489
   * - Total
     - 157.683

Each of the 17 macros draws 3.03 mW of clock pin energy, although a cycle
accesses at most two banks.

Prediction
----------

Stated before the spare stage, the real clock tree and its detailed routing
ran on ``build/lp/layout``. Placed figures are with ideal clocks. The trial
tree is the lp tree stage on the same placement without spares
(``make DERIV=lp lp-tree-trial lp-tree-trial-repair``, then the whole flow in
``build/lp/trial2`` with ``CTS_START=place_repair``). Setup at SS in
sign-off's timer on the router's wires, ps:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - Placed
     - Trial tree, repaired
     - Trial global route
   * - compress distance to index
     - +46.4
     - +41.7
     - +25.6
   * - other register to register
     - +61.9
     - +58.0
     - +38.0
   * - SRAM input pins
     - +120.4
     - +146.9
     - +45.2
   * - SRAM gate enable
     - +224.4
     - +150.6
     - +80.0
   * - ingress input
     - +55.9
     - +49.9
     - +36.3
   * - egress output
     - +67.8
     - +106.6
     - +127.2

The SRAM gate enable class keeps at least +80 ps at every stage, well above
the 18 ps repair margin, so the gates take their enable straight from the chip
enable and the core reset. Hold at FF in sign-off's timer was +20.4 ps after
the trial's repair (276 hold buffers) and +30.4 ps at its global route. SLVT
was 2.91% of cells placed and 5.95% in the trial's final layout (release 1.4:
13.12%). The trial's global route had no overflow, 5.94% of the tracks used
and its tightest gcell at 93%.

Trial tree, router's figures:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Placement estimate
     - Routed trial (extraction)
   * - Skew SS / FF
     - 15.1 / 19.5 ps
     - 22.4 / 19.2 ps
   * - Insertion SS / FF
     - 367.3 / 248.9 ps
     - 334.8 / 225.5 ps
   * - Least SRAM lead SS / FF, at the macro pins
     - 115.6 / 85.8 ps
     - 75.8 / 50.3 ps

On the derivative the router's routed insertion read 291.2 ps where sign-off
read 273.2 ps, so the trial predicts about 314 ps at SS against the 320 ps
target: insertion is the tree figure to watch. Skew and lead have margin. In
the routed trial the router read +30.3 ps of setup at SS and +5.0 ps of hold at
FF.

Spare targets, from the trial tree's repaired slack in sign-off's timer
(``flow/spares/lp_targets.json``, ``make DERIV=lp spares-class-slack``):
ingress 13.3 / 26.6 um (+49.9 ps), compress 11.1 / 22.2 um (+41.7 ps), other
15.4 / 30.8 um (+58.0 ps). The early plan places 246 groups. The trial's
global route reads less slack on the compress lanes (+25.6 ps), so the final
check of a detour on each class's worst path is the one that decides.

Power at TT, predicted by group: fixed loads 81.7 mW and macro leakage
2.19 mW as in release 1.4; macro clock pin energy about 5.3 mW (about 1.7
bank accesses a cycle at 3.03 mW, and the table's few); standard cells about
23 mW (release 1.4's 22.2 mW, the 17 gates clocked every cycle and the spare
groups' leakage); about 112 mW in all against the 118.0 mW goal.
