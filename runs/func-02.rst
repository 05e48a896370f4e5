func-02: function checks on the final commit
============================================

After signoff-01 the testbench gained checks for surviving mutants and one RTL
assertion was changed (commits 8dd769a and 22431e0). Neither changes the
synthesized logic, so the layout of signoff-01 stands. The sign-off command
ran lock, design, bench, coverage, mutants, rtl, gatesim and goals on commit
22431e0 with that layout, and all passed::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01
     - func-02
   * - lines covered
     - 98.8%
     - 99.3%
   * - branches covered
     - 98.4%
     - 99.1%
   * - mutants caught, all
     - 86.7%
     - 93.3%
   * - mutants caught, control
     - 85.0%
     - 90.0%

Of the seven survivors of the first mutant run, three now fail a run: the ring
reset no longer clearing a pending sensor read, the codebook use counter
counting down on its own, and a commit that ignores words in flight. Each was
applied by hand to a copy of the RTL and seen to fail before the check was
kept.

Four survivors remain. Each changes no port-visible behaviour under any input
that the interface allows, so no test can catch them, and none was forced:

* The clock of egress FIFO entry 5 inverted. The entry then loads half a cycle
  early, which shows only if it is written and read as the head in one cycle.
  That needs a full FIFO with a push, and the credit rule keeps the FIFO from
  filling.
* The ring queue's entry 0 loaded while the queue is empty. The core copies the
  head within 2.7 ns of the request, and entry 0 cannot change again for 8 ns.
* ``tbl_req_done`` held one more cycle after a table read. The requester is
  already idle and ignores it.
* A reference count decremented below zero or past 127. A decrement only
  comes from an entry that is counted, and 64 entries cannot reach 127.

The new check of TABLE and LENGTH reads while headers flow found that the
header unit's port-sharing assertion fired on a LENGTH read in the cycle of a
header's table write, although a LENGTH read uses the per-ID flip-flops and not
the table port. The assertion was corrected (commit 22431e0) and the check
kept.
