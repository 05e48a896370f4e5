xcheck-01: four-state reset check of the RTL and the routed netlist
===================================================================

``make reset-xcheck`` now runs ``tools/reset_xcheck.py`` on the RTL and on the
final netlist as it stands, in four cases each: ``rst_n`` alone, ``rst_ring_n``
alone, ``rst_sns_n`` alone and all three together, each held low for exactly
100 ns with ``clk`` at 0.889 ns, ``clk_ring`` at 4 ns and ``clk_sns`` at 10 ns,
``scan_en`` and ``scan_mode`` low, seeds 1 to 3 (the seed sets the phases of the
slow clocks and the random start). Each simulation has a time-out of 300 s.

* Check: the files of commit d65fcfc. HEAD moved to 4d2e4a6 by other work
  while the runs went, in commits that touch none of the check's files.
* Netlist: ``build/layout/final.v`` written at 06:16:39 UTC on 2026-12-25,
  15,248,599 bytes, md5 ``207279739c311038f653ef5d9714114e``, 262,844
  instances. Cells that hold state, by clock: 9,929 on ``clk`` (flip-flops,
  clock gates, 17 SRAMs), 468 on ``clk_ring``, 37 on ``clk_sns``. The layout
  had been rebuilt by other work a minute before the run. The previous ``final.v``
  (04:12 UTC, md5 ``96c6dd88...``) passed the same 24 runs at commit 12cd812.
* Models: the kit's cell models read in place with ``-nospecify`` (all of
  ``verilog/stdcell`` except ``dff.v``, which redefines three SEQ cells). The
  kit has RVT models only, so a copy of the netlist under
  ``build/checks/xcheck/netlist`` names the LVT and SLVT cells as RVT. The
  SRAMs and the sensor take the bench models in ``tb/models``.
* Time: 1 min 51 s for the 24 runs, on 4 CPUs.

Start state
-----------

Domains that a case resets start from X, as at power-up. Their ports stay
released for 20 ns, then the reset falls. Domains that the case does not reset
start from the simulator's random two-state start (seeded by the run, on their
part), so every one of their registers holds an independent random 0 or 1,
including states that no traffic reaches (a credit count of 10, for example).
Their reset synchronizer is held out of reset for its first four edges,
because a random synchronizer would otherwise reset the domain at time 0 in
about three starts out of four.

A clean reset followed by random traffic was not used. It leaves every
register known, those of the domain about to be reset included, so a single
reset would have no X to clear. It also reaches only states near reset.

The netlist's parts are cells: each flip-flop, clock gate and macro goes with
the clock port that its clock pin traces back to, and every combinational cell
stays in four states. The RTL's parts are module instances. An instance that
sees several clocks is opened. Its own registers stay in four states when the
case resets one of its clocks, so in each single case some registers of
running domains start from X rather than from a random value. That can only add
unknowns. These registers are in ``u_ring`` (the core command and response
registers, ``sns_req_sel`` and the ring registers) and in the two handshakes
``u_ring.u_core_link`` and ``u_ring.u_sensor_link``. The tool prints them for
each case.

What is judged
--------------

Every output is judged 50 ps after each rising edge of its own clock. Judging
starts at the fourth edge after the case's reset port falls.

.. list-table::
   :header-rows: 1

   * - Case
     - Outputs of the reset domains: judged through the reset, then until
       400, 300 or 200 cycles past the fourth edge after the release
     - Outputs of the domains not reset: judged until the reset domains are
       done
   * - ``rst_n``
     - ``in_ready``, ``out_valid``, ``out_sop``, ``out_eop``,
       ``out_active``
     - ``ring_out_valid``, ``sns_alarm``
   * - ``rst_ring_n``
     - ``ring_out_valid``
     - the five core outputs, ``sns_alarm``
   * - ``rst_sns_n``
     - ``sns_alarm``
     - the five core outputs, ``ring_out_valid``
   * - all three
     - all seven
     - none

The RTL also judges ``scan_out`` with the core, because it ties it low. On the
netlist the chain ends are data flip-flops that no reset clears, so
``scan_out`` is only counted: it held an X bit in 513 of 513 core samples
whenever the core was reset.

An output of a domain that was not reset counts as known because its
registers are two-state and always hold 0 or 1. Judging it therefore tests
only the four-state logic between those registers and the port: every
combinational cell on the netlist, and on the RTL the top's output gating and
the instances kept in four states. That is where an X from the reset domain
could still reach a running domain's port.

Ingress stays idle. After a core reset the bench acts as the decoder and
returns its eight credits once ``out_active`` has risen, so that the egress
count and credits reach ``out_valid``. After a ring reset two frames pass
(``ring_out_valid`` was high in 20 samples of every run that reset the ring): one for a later node, then a
COLLECT that this node takes. RTL assertions are on only in the all-three case,
once every domain is past its fourth edge after the release. In the single
cases a running domain's random state could break them. None fired in a trial
with them on, seeds 1 to 3.

Results
-------

.. list-table::
   :header-rows: 1

   * - Design
     - Case
     - Seeds 1, 2, 3
     - Samples (seed 1), in reset, unknown: clk / clk_ring / clk_sns
   * - RTL
     - all three
     - PASS PASS PASS
     - 513, 110, 0 / 325, 22, 0 / 210, 7, 0
   * - RTL
     - ``rst_n``
     - PASS PASS PASS
     - 513, 110, 0 / 112, -, 0 / 44, -, 0
   * - RTL
     - ``rst_ring_n``
     - PASS PASS PASS
     - 1478, -, 0 / 325, 22, 0 / 130, -, 0
   * - RTL
     - ``rst_sns_n``
     - PASS PASS PASS
     - 2398, -, 0 / 531, -, 0 / 210, 7, 0
   * - netlist
     - all three
     - PASS PASS PASS
     - 513, 110, 0 / 325, 22, 0 / 210, 7, 0
   * - netlist
     - ``rst_n``
     - PASS PASS PASS
     - 513, 110, 0 / 112, -, 0 / 44, -, 0
   * - netlist
     - ``rst_ring_n``
     - PASS PASS PASS
     - 1478, -, 0 / 325, 22, 0 / 130, -, 0
   * - netlist
     - ``rst_sns_n``
     - PASS PASS PASS
     - 2398, -, 0 / 531, -, 0 / 210, 7, 0

``reset xcheck: PASS no control output unknown after reset in 24 runs``, exit
code 0. Logs are in ``build/checks/xcheck.log`` and
``build/checks/xcheck/{rtl,netlist}/CASE-seedN/sim.log``.

Bad input
---------

The command was
``python3 tools/reset_xcheck.py --cut-reset 'u_egress.u_words.count[0]$_DFFE_PP_'``.
It ran on the same netlist, with its output in ``build/checks/xcheck-cut``. It
copies the seven cells between the core's reset tree and that FIFO count bit's
D input for that flip-flop alone. The reset-tree input of each copy is tied to
its value out of reset, so that bit powers up X and stays X, while every
other flip-flop keeps its reset::

    CUT u_egress.u_words.count[0]$_DFFE_PP_: pin B of its copy of _40249_ (AND2x2_ASAP7_75t_R) tied to 1'b1, was core reset net net8775
    CUT u_egress.u_words.count[0]$_DFFE_PP_: pin B of its copy of _53242_ (AND2x2_ASAP7_75t_R) tied to 1'b1, was core reset net net4807
    CUT u_egress.u_words.count[0]$_DFFE_PP_: pin C of its copy of _60814_ (OR3x1_ASAP7_75t_R) tied to 1'b0, was core reset net net8967
    CUT u_egress.u_words.count[0]$_DFFE_PP_: pin A2 of its copy of _60817_ (AO32x1_ASAP7_75t_R) tied to 1'b1, was core reset net net8770
    xcheck: 124.954 ns, unknown after reset: out_valid out_sop out_eop
    xcheck: clk domain, reset, 513 samples (110 in reset), 399 with an unknown output
    XCHECK FAIL case all seed 1, 1 domains
    netlist  all     rst_n + rst_ring_n + rst_sns_n     1  FAIL
    netlist  core    rst_n                              1  FAIL
    reset xcheck: FAIL 6 of 12 runs left a control output unknown

The all-three case and the ``rst_n`` case failed for all three seeds, and the
run exited with code 1. The ``rst_ring_n`` and ``rst_sns_n`` cases passed, as
they should: the core is not reset in those cases and starts from two-state
values. A temporary copy of the bench with the credits held at 0, as the
former idle bench had them, passed the cut copy. With no credits the FIFO count
never reaches ``out_valid``, which is why the bench now returns them.

Not run
-------

* Timed simulation. The netlist ran with zero delays and no specify blocks, and
  LVT and SLVT cells ran on RVT models.
* Scan mode, and resets shorter than 100 ns. Also not run: two of the three
  resets together, staggered or overlapping resets, and resets during traffic.
* Ingress traffic and sensor reads after reset. Codebooks, thresholds and bank
  contents have no reset, and no codeblock is sent through them.
* Data outputs (``out_llr``, ``out_id``, ``ring_out``) are not judged, and
  neither is ``scan_out`` on the netlist.
* Only three seeds, and the core clock's phase is the same for all of them.
