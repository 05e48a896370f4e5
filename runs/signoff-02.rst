signoff-02: make signoff from a clean checkout of the closure
=============================================================

A fresh clone of commit 853c1cb, with ``build/`` linked to an empty folder,
ran ``make signoff``: synthesis, every layout stage to GDS with the chains
restitched by clock leaf, the hand-off views and their load check, the
equivalence proofs of the synthesized and routed netlists, the whole sign-off
command, the project's own checks and the comparison of the timing views with
the sign-off timing. Everything passed. The final DEF is byte for byte that of
closure-02 (md5 8399140e), so its figures repeat, and the record check passed
19 of 19 figures against ``runs/signoff.csv``.

::

    Verdict: EQUIVALENT (exit 0) ... register by register, assuming inputs held at constants: scan_en=0, scan_mode=0
    views check: 18 passed, 0 failed
    PASS  slack        36 of 36 items passed, 155 s
    PASS  ir           3 of 3 items passed, 684 s
    PASS  drc          3 of 3 items passed, 748 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS galax_harq: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN PASS 18 chains
    reset xcheck: PASS no control output unknown after reset in 24 runs
    vdds drop: PASS VDDS drop 0.205% is within 2%
    final targets: PASS every target met
    own checks: 4 passed, 0 failed
    views compare: 7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area
   * - GDS, full sign-off, own checks
     - +79.1 ps
     - 0
     - +12.1 ps
     - 0 in the final congestion report
     - 0
     - 48,041 placed (34,290 synthesized)
     - 7,669.7 um2

The die is 488.484 x 259.200 um (126,615 um2, the frozen outline), inside the
die-area goal of 126,614 to 126,616 um2.

Worst paths
-----------

The three worst paths of the sign-off timing reports, setup at SS and hold at
FF, in each mode (``flow/checks/worst_paths.py``)::

    func setup at SS (timing/func/SS/setup.rpt):
        +79.1 ps  scan_in[15] -> u_egress.out_id[2]$_DFFE_PP_  [clk]
        +89.0 ps  scan_in[2] -> u_header.g_id[39].row[16]$_DFF_P_  [clk]
        +97.3 ps  scan_in[3] -> u_header.g_id[41].row[18]$_DFF_P_  [clk]
    func hold at FF (timing/func/FF/hold.rpt):
        +12.1 ps  u_ring.queue[97]$_DFFE_PP_ -> u_ring.queue[96]$_DFFE_PP_  [clk_ring]
        +12.2 ps  g_bank[5].u_slot.pending_data[23]$_DFF_P_ -> g_bank[5].u_slot.pending_data[22]$_DFF_P_  [clk]
        +12.2 ps  u_sensor_ctrl.result[6]$_DFFE_PP_ -> u_sensor_ctrl.result[8]$_DFFE_PP_  [clk_sns]
    shift setup at SS (timing/shift/SS/setup.rpt):
       +834.3 ps  scan_in[17] -> u_sensor_ctrl.pvt_start$_DFF_N_  [clk_sns]
      +3180.1 ps  u_sensor_ctrl.pvt_start$_DFF_N_ -> u_sensor  [clk_sns]
      +3190.1 ps  u_sensor_ctrl.pvt_sel[1]$_DFF_N_ -> u_sensor  [clk_sns]
    shift hold at FF (timing/shift/FF/hold.rpt):
        +12.1 ps  u_ring.queue[97]$_DFFE_PP_ -> u_ring.queue[96]$_DFFE_PP_  [clk_ring]
        +12.2 ps  g_bank[5].u_slot.pending_data[23]$_DFF_P_ -> g_bank[5].u_slot.pending_data[22]$_DFF_P_  [clk]
        +12.2 ps  u_sensor_ctrl.result[6]$_DFFE_PP_ -> u_sensor_ctrl.result[8]$_DFFE_PP_  [clk_sns]

The worst func setup path enters at a scan input, which keeps the core's
445 ps budget in func mode. The worst hold paths are scan links and a
functional shift of ``pending_data``. None of these paths passes an SRAM; the
SRAM paths rest on typical-only views with a 10% derate and are estimates.

Static IR
---------

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Specification
   * - VDD
     - 11.2 mV, 1.60%
     - 3%
   * - VSS
     - 16.6 mV, 2.37%
     - 3%
   * - VDDS (own check)
     - 1.44 mV, 0.21%
     - 2%

The analysis takes the workload's activity at the typical corner, 5 mW on
every bank, 1 mW on the table and 0.7 mW on the sensor. The macro figures are
estimates.

Not run
-------

The ECO stage was not run, since nothing failed. The scan shift simulation
runs without delays, and the reset check runs without timing at the
specification's minimum reset length only.
