release-1.4: ring broadcast by metal-only change
================================================

Release 1.4 adds a broadcast to the control ring (interface specification,
section "Control ring"): a frame whose hop count lies in 0x80 to 0xBF is taken
by every node that receives it. The change is made in metal alone on release
1.3's spare layout (commit a0000fa, sign-off run signoff-07, spare DEF md5
c65e3a0e), with one spare gate and no cell added, removed, moved or resized,
fill included. Releases 1.1, 1.2 and 1.3 are built as before.

The plan as stated before the run
---------------------------------

The patch is written at net level on the spare layout's netlist in
``flow/metal/broadcast.json``. In the routed netlist the register ``taken`` is
loaded from an OR5 (``_61084_``) whose output, inverted, is the load term of
its enable mux. The OR5 takes the hold term, the ring reset and three terms
that together say ``ring_in != 0``: ``_37184_`` (bits 7 to 4), ``_23460_``
(bits 3 to 1) and ``_23432_`` (bit 0). The new rule is
``!ring_in[6] && (ring_in[7] || ring_in[5:0] == 0)``, and every term it needs
already exists as a net: ``net14415`` is bit 7 behind its hold buffer,
``_23469_`` is ``ring_in[5:0] == 0`` (the decrement's borrow into bit 6), and
``net5836`` is ``!ring_in[6]`` between the two inverters of the bit's input
buffer. One spare OAI22 makes the complement of the rule, and it replaces the
three count terms at the OR5. No spare flip-flop is used.

``make broadcast-plan`` checks the base (md5 c65e3a0e), finds each leaving
pin's own via and stub by walking the net's wiring from the pin to the first
junction, checks that each net still joins its remaining pins, picks the
nearest pin of each net that gains a spare input, and writes the statement
below (``flow/metal/plan.py``). Its output, shortened:

.. code-block:: text

    Spares used:
      spare_band_r3c09_oai22: Y = !((A1 | A2) & (B1 | B2)) with A1 = ring_in[7],
        A2 = (ring_in[5:0] == 0), B1 = !ring_in[6] and B2 left tied low

    _23432_               loses _61084_/D; wiring kept 41 shapes, removed M1 ( 195291 244161 ) VIA12
    _23460_               loses _61084_/C; wiring kept 10 shapes, removed M1 ( 195237 244269 ) VIA12
    _37184_               loses _61084_/B; wiring kept 13 shapes, removed
                            M2 ( 195183 244305 ) ( 195345 * ), M2 ( 195345 244305 ) VIA23,
                            M1 ( 195183 244305 ) VIA12
    _23469_               gains spare_band_r3c09_oai22/A2; kept 11 shapes, added a link
                            to _50059_/Y (10.976 um) on M2 and M3 with V1 and V2
    net14415              gains spare_band_r3c09_oai22/A1; kept 3 shapes, added a link
                            to _61047_/D (9.588 um)
    net5836               gains spare_band_r3c09_oai22/B1; kept 11 shapes, added a link
                            to rebuffer5837/A (8.114 um)
    spare_band_r3c09_low  loses spare_band_r3c09_oai22/A1, A2 and B1; kept 73 shapes,
                            removed 3 VIA12, 3 M2 stubs and 1 VIA23
    eco_broadcast_skip    new: spare_band_r3c09_oai22/Y, _61084_/B, C and D, all wiring new

    Expected nets_rerouted: 8
    Masks that change: M1, M2, M3, V1, V2; M4 to M9 and V3 to V8 unchanged

Predicted sign-off figures: cells_added, cells_removed, cells_resized and
cells_moved all 0, nets_rerouted 8, no change on M4 to M9 or V3 to V8. Setup
and hold of ``clk`` in both modes within 1 ps of release 1.3, and the clock
arrival of ``clk`` and ``clk_ring`` at SS, TT and FF equal to signoff-07's,
since no wire of a clock net and no cell moves. The spare OAI22's group,
``band_r3c09``, is no longer complete and leaves the distance count.

The plan above was written by the plan script at the same working state as a
first trial of the two stages in the working tree, which routed the links and
passed the stage's own comparison with exactly these nets and shapes; no
sign-off run had been made.
