release-1.2: uncorrectable words as erasures, by functional ECO
===============================================================

Release 1.2 takes a stored word with an uncorrectable syndrome as an erasure
(interface specification, section "Erasure of uncorrectable words"). It is a
functional ECO on release 1.1's routed layout: commit d21868b, sign-off run
signoff-03, final DEF md5 c7a37629. The RTL, testbench, model and case
changes are patches in ``eco/`` on a copy of the sources, and ``rtl/``,
``tb/``, ``tests/cases/``, the model, ``design.json`` and every layout stage up
to ``final`` are those of release 1.1, so make still rebuilds release 1.1's
database and its configuration still signs it off.

The patch as stated before the run
----------------------------------

The RTL change makes the decompressor's word-read select
``stage4_read && !ecc_uncorrectable``. In release 1.1's routed netlist the
stage-4 select is the flop ``u_issue.stage_read[4]$_DFF_P_``, whose inverted
output (net ``_01086_``) feeds one buffer, ``rebuffer10650`` (BUFx6f), the root
of a tree that reaches 69 functional loads and one scan input,
``u_issue.stage_valid[6]$_DFF_P_/SI``, two buffers down on net ``net10472``.
The flag is ``u_secded_dec.uncorrectable$_DFF_P_``, whose inverted output (net
``_10237_``) feeds the ``ERROR[9]`` logic and a scan input. The scan flops have
no true output, so the new select at the root is
``NAND2(INV(stage_read QN), uncorrectable QN)``, the inverted select with the
erase folded in.

The stage ``flow/stages/eco_erasure.tcl`` was stated to make exactly these
changes, and it stops if the pins of any other net change:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells or nets
   * - cells added
     - ``eco_erase_read`` (INVx2_ASAP7_75t_SL, input ``_01086_``),
       ``eco_erase_select`` (NAND2x1_ASAP7_75t_SL, inputs ``eco_read`` and
       ``_10237_``)
   * - nets whose pins change
     - ``_01086_`` (loses the root buffer, gains the inverter and the scan
       input), ``_10237_`` (gains the NAND2), ``net10472`` (loses the scan
       input), and the new ``eco_read`` and ``eco_word_read_n`` (to
       ``rebuffer10650/A``): five nets, each routed again and no other
   * - cells removed or moved
     - none but the decap fillers under the two new cells, which are filled
       again around them
   * - erase input of the patch
     - ``eco_erase_select/B``, active low, held at 1 by the own proof

The scan input leaves the tree for the select flop's own output, so the chain
shifts what it shifted in release 1.1 whatever the flag holds. Any setup or
hold repair was limited to paths through the new cells, by taking cells on
them to their SLVT version in place, which keeps their pins and wires.

Trial runs of the stage on the working tree, before this record, showed that
the router moves neighbouring wires to make way (ten nets rerouted where five
were stated) unless every other net is held by ``dont_touch``, and that the
router's timer, with its margins over sign-off, read the worst path through
the patch at -34.1 ps where sign-off read +111.2 ps. The stage therefore holds
every other wire and repairs to the router's reading.
