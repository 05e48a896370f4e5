Release 1.8: table port checks and the planned size
===================================================

Release 1.8 changes no layout. Release 1.4's function takes a patch that
corrects two assertions of the header unit, the four locked limits files give
the planned size as 48,000 cells, and fifteen sentences of the interface
specification and the integration guide are corrected or completed. The
release commit is e3f6a75. The commits after it change records and documents
only.

Table port checks
-----------------

A refused allocation reads and writes no table, so ``ring_refuse`` has no
free-cycle term in the header unit. ``ring_execute`` includes it all the same,
and the two assertions under "check table port sharing" took
``ring_execute && !ring_length_access`` as a use of the table port. A refusal
that reached the header unit in a cycle that selected a header (``fire``) or
accepted one (``header_accept``) therefore stopped the simulation, although
``ERROR``, ``TABLE``, ``REFCOUNT`` and every egress word were right.

``eco/table_port/rtl.patch`` makes both assertions name the table read and the
table write instead. No other assertion or check takes ``ring_execute`` as a
use of the port. The patch follows release 1.4's patches, so four
configurations take it:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sources
     - Synthesized netlist, md5 before and after
   * - ``galax_harq_broadcast`` (release 1.4)
     - release 1.4's copy
     - 0decdb3e, unchanged
   * - ``galax_harq_1g25`` (release 1.5)
     - release 1.4's copy, synthesized at 800 ps
     - 67e3411d, unchanged
   * - ``galax_harq_sq`` (release 1.6)
     - release 1.4's netlist
     - 0decdb3e, unchanged
   * - ``galax_harq_lp`` (release 1.7)
     - the low-power copy, on release 1.4's patches
     - 9eea4613, unchanged

Since each netlist is the same file, no layout stage ran again: ``make final``
on every layout after the new synthesis started neither the router nor
synthesis. Releases 1.1 to 1.3 keep their sources as released, and their
header unit keeps the two assertions unmended (README, open items).

The test, ``make refusal-check``, streams codeblocks of 16 and 19 words with
every credit at the latest legal edge and sends one refused allocation at each
of 40 ``clk_ring`` offsets from the stream's start. It varies the refused
entry (the streaming one, another allocated one, a freed one, one never
allocated), the refused value (base 2047 with 249 or 2 stripes, base 2046 with
4, base 1793 with 256) and the kind of codeblock (new data or combining). It
checks ``ALLOC_REFUSED`` and its clear, the entry's table word and length, the
reference count, every egress word and that ingress never stalls. Both mended
copies pass with 8,155 egress words each, in about 2 s. Its failing run,
``make refusal-check-bad``, takes release 1.4's patches without the table port
patch::

    refusal check: assertion .../header_unit.sv:602 (check table port sharing) failed once, at offset 15
    refusal check: assertion .../header_unit.sv:603 (check table port sharing) failed 4 times, at offsets 18 19 25 32
      refusal check: PASS, 40 offsets, 8155 egress words
    refusal check: PASS the known fault failed the run in 1.1 s with the expected messages: assertions failed at 5 of 40 offsets, the bench's own checks at 0

The bench's own checks pass on the unmended copy too, which shows that only
the assertions were wrong. The failing offsets cover new data and combining,
the streaming entry, an entry with a stored codeblock and a freed entry, and
all four refused values. Both targets are in release 1.4's and the low-power
version's own checks and in CI. A probe with 120 offsets (``--offsets 120``,
not part of any target) passed on release 1.4's mended copy with 46,067 egress
words, and on the unmended copy the assertions fired at 11 of the 120 offsets
with the bench's own checks passing.

Planned size
------------

The locked limits gave ``cells = 96000``, so sign-off's size check allowed
144,000 synthesized cells where the requirements' 48,000 allow 72,000. The
four locked files now give 48,000 and are copied unchanged; the pending row
``limit-cells`` is gone. Run size-18 ran ``signoff run --only lock,size`` on
every configuration at e3f6a75:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lock
     - Synthesized cells
     - Counted by the size check (buffers and ties aside)
     - Bound
   * - ``galax_harq`` (1.1)
     - PASS
     - 34,290
     - 34,271
     - 72,000
   * - ``galax_harq_eco`` (1.2)
     - PASS
     - 34,240
     - 34,221
     - 72,000
   * - ``galax_harq_spares`` (1.3)
     - PASS
     - 34,240
     - 34,221
     - 72,000
   * - ``galax_harq_broadcast`` (1.4)
     - PASS
     - 34,340
     - 34,321
     - 72,000
   * - ``galax_harq_1g25`` (1.5)
     - PASS
     - 34,507
     - 34,488
     - 72,000
   * - ``galax_harq_sq`` (1.6)
     - PASS
     - 34,340
     - 34,321
     - 72,000
   * - ``galax_harq_lp`` (1.7)
     - PASS
     - 34,454
     - 34,435
     - 72,000

Layouts rebuilt (rebuild-18)
----------------------------

This machine started with no build. From an empty build folder at 8ef30ce,
the commit before this release's changes, the layouts of every release were
rebuilt in four chains side by side (releases 1.1 to 1.4, the grade, the
derivative, the low-power version), in 52 minutes. Each DEF came out byte for
byte as released:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF md5
   * - release 1.1, ``final``
     - c7a37629
   * - release 1.2, ``eco_erasure``
     - cb280c86
   * - release 1.3, ``spares``
     - c65e3a0e
   * - release 1.4, ``broadcast``
     - 5d1291dd
   * - ``1g25``, ``final``
     - e998ca30
   * - ``sq``, ``final``
     - e04e75b7
   * - ``lp``, ``final``
     - 1bb35db5

Sign-off (signoff-18)
---------------------

The four configurations that take the patch were signed off at e3f6a75 with
``--release`` on these layouts, one run at a time:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout, DEF md5
     - Sign-off with ``--release``
     - Setup at SS, ps
     - Hold at FF / SS, ps
     - Power at TT, mW
     - Mutants, all / control
   * - ``galax_harq_broadcast`` (1.4)
     - 5d1291dd
     - PASS, 32 checks, record included
     - +88.8
     - +11.9 / +31.9
     - 157.68
     - 93.3% / 90.0%
   * - ``galax_harq_1g25`` (1.5)
     - e998ca30
     - PASS, 31 checks, record included
     - +37.7
     - +5.8 / +24.1
     - 173.87
     - 93.3% / 90.0%
   * - ``galax_harq_sq`` (1.6)
     - e04e75b7
     - PASS, 31 checks, record included
     - +36.4
     - +6.3 / +22.7
     - 157.60
     - 93.3% / 90.0%
   * - ``galax_harq_lp`` (1.7)
     - 1bb35db5
     - PASS, 31 checks, record included
     - +32.7
     - +13.4 / +37.3
     - 110.61
     - 90.0% / 90.0%

Every figure equals its release's, and sign-off's record check held each
configuration's main figures to ``runs/signoff.csv`` without a new record. The
mutant scores did not move. The bench lines of each run read
``PASS  bench  17 of 17 items passed`` and ``PASS  faults`` with every planted
fault caught. Power and IR are estimates on typical-only SRAM views. The low-power
version's hold at SS is 37.345 ps, which release 1.7's record gives as
+37.4 ps.

After each sign-off the same steps as ``make signoff`` ran on the working
build: release 1.4's own checks (13 of 13, the refused allocation check and its
failing run among them), its DRC windows and its views against the run; the
grade's final judge, views, own checks (13 of 13) and views against release
1.4's; the derivative's final judge, views, own checks (11 of 11) and views
against release 1.4's; and the low-power version's final judge, views, own
checks (22 of 22, the refused allocation check and its failing run among
them) and views against release 1.4's. Every one passed, and each failing
run that these targets hold failed as it should.

What was not run
----------------

* Releases 1.1 to 1.3 were not signed off again outside the release run,
  since their sources and netlists did not change; their lock and size checks
  ran (size-18). Their header unit keeps the two assertions unmended.
* The refused allocation bench runs on the RTL only, since the assertions are
  not in a netlist, with codebook 0 alone and one phase between ``clk`` and
  ``clk_ring``. Resets, broadcasts and other queued ring commands during the
  sweep, and credits earlier than the latest legal edge, are not tried.
* CI was not run on this machine; it runs on the landing.

Release run (rel-18)
--------------------

A clean clone of e3f6a75 beside the locked files, with ``build/`` linked to an
empty folder, started ``make signoff`` (``--release`` on every sign-off run)
at 08:44. It shared the machine with the last two sign-offs above until 09:12
and with their own checks until 09:34, and ran alone from then on. A first
start at 07:59 was stopped by hand at 08:19, before its first sign-off, so
that the sign-offs above would not run beside one of its own.

At 12:08, when this record was written, the run had reached the following.
Every step between the sign-off runs, as ``make signoff`` lists them, passed
up to there. The run stops at the first failure, so a step that failed would
have ended it.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Release
     - DEF md5
     - Sign-off with ``--release``
     - Own checks
   * - 1.1
     - c7a37629
     - PASS, 30 checks
     - 5 of 5
   * - 1.2
     - cb280c86
     - PASS, 32 checks
     - 7 of 7
   * - 1.3
     - c65e3a0e
     - PASS, 31 checks
     - 8 of 8
   * - 1.4
     - 5d1291dd
     - PASS, 32 checks
     - 13 of 13, the refused allocation check and its failing run among them
   * - 1.5 (``1g25``)
     - e998ca30
     - PASS, 31 checks
     - not reached at 12:08
   * - 1.6 (``sq``)
     - not reached at 12:08
     - not reached
     - not reached
   * - 1.7 (``lp``)
     - not reached at 12:08
     - not reached
     - not reached

In the clean clone, synthesis gave the same netlists as above: md5 0decdb3e
for release 1.4's patched copy and 67e3411d for the grade. The views, the views diffs
against the release before and the views compare passed for releases 1.1 to
1.4. The grade's own checks and views, and the derivative's and the low-power
version's whole steps, were not seen in the clean clone. They passed in the
working build on the same layouts and sources (signoff-18).
