route-02: committed RTL through the whole flow
==============================================

The RTL of commit 95659e9, which closes the ports with the synchronized resets
and has the core fixes, was synthesized (34,408 cells) and taken to GDS with the
flow as of the same commit, which includes the clock tree's nets named apart
from their buffers (commit 7cd2690). The whole sign-off command then ran on it.

The netlist reader now accepted the layout, so equivalence, the RTL check,
parasitics and power passed. Setup was +71.3 ps at the slow corner and hold
+11.4 ps at the fast corner. Five checks failed::

    FAIL  rebuilt      signoff/galax_harq.power.toml: differs from build/layout/power_sources.toml
    FAIL  structure    3 unread inputs not listed: in_hdr[25], in_hdr[6], in_hdr[7]
    FAIL  crossings    1632 crossings with no [[crossing]] entry
    FAIL  bench        15 of 17 items passed
    FAIL  ir           drop/VDD: 3.9844 % (at most 3), 27.9 mV at u_table.u_ram (113.317, 252.144)

.. list-table:: Causes and fixes
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - rebuilt
     - The outline followed the netlist's area, so the bump points moved.
     - The outline is fixed from the frozen cell area (commit f017e45).
   * - structure
     - The redundancy version and the magnitude's lowest bit are never read.
     - Listed under ``[[allow]]`` with their reasons.
   * - crossings
     - No crossing was listed.
     - Reset synchronizers, handshakes and held data listed; the check then
       passed 11 of 11 items.
   * - bench
     - The ``errors`` run cleared ``ERROR`` without waiting for the clear,
       and ``THRESHOLD[0]`` accepted writes.
     - The testbench waits for the clear; the RTL refuses the write.
   * - ir
     - The table's 1 mW entered through two core straps per net at the top
       edge of the band (27.9 mV, against about 12 mV around it).
     - Dense M5 straps over the table (commit 9b7c6f0), see route-03.
