Release 1.2: the testbench expects the erasure of uncorrectable stored words

The bench reference adds zero old LLRs for a stored word with an uncorrectable
syndrome. The bank model gets a one-shot fault (flip_once: only read number
flip_once_skip of flip_row since the fault was armed, in issue order), which
the reference applies to the same read, and which combines with the stale-only
fault. The secded run adds three-bit and check-bit-only errors and erasure
tests with one-shot faults: first, 16th and last word of a codeblock, a
codeblock shorter than one word, the padding word of an early close, a
one-word codeblock erased and then forwarded to the next version back to back
(also with double errors on the stale reads), and a new-data version over an
armed fault. The cases run reads the copy's regenerated cases through
+case_dir, which design.json passes.

--- a/design.json
+++ b/design.json
@@ -82,7 +82,7 @@
       "+test=workload",
       "+test=short",
       "+test=gaps",
-      "+test=cases",
+      "+test=cases +case_dir=build/eco/src/tests/cases/",
       "+test=errors",
       "+test=ring",
       "+test=codebook",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -51,7 +51,13 @@
 stalls or timing. Header checks, early closes, orphan beats and lanes past the
 length follow the specification. Only the stored words that a word combines
 with can set ``ECC_CORRECTED`` or ``ECC_UNCORRECTABLE``; new-data words, which
-read nothing, set neither.
+read nothing, set neither. A stored word with an uncorrectable syndrome is an
+erasure (release 1.2): it adds zero LLRs, so the word sent and written back is
+the new LLRs alone, saturated and masked. A syndrome that equals a data bit's
+column or has one bit set is corrected as a single error and not erased. The
+reference applies the bank model's faults to the reads that it expects to be
+used: every read of the faulty row, or the one read that a one-shot fault
+spoils, but never the stale reads that forwarding replaces.
 
 Decoder and host
 ~~~~~~~~~~~~~~~~
@@ -88,7 +94,11 @@
        ``flip_row`` return the word with ``flip_mask`` applied while
        ``flip_enable`` is set. With ``flip_stale_only`` only stale reads are
        spoilt: those of a row whose earlier read still waits for its write-back,
-       whose data the block must replace by forwarding. Each write-back must
+       whose data the block must replace by forwarding. With ``flip_once``
+       only one read is spoilt: read number ``flip_once_skip`` (0 for the
+       first) of ``flip_row`` in any bank since the fault was armed, counted in
+       issue order, which is the order of the reads. ``flip_stale_only`` may
+       be set with it to spoil the stale reads besides. Each write-back must
        follow its read within the ten-cycle read-modify-write loop.
    * - ``fakeram7_64x28``
      - The same access rules, without faults.
@@ -160,9 +170,10 @@
        must give the same egress, and both must match the reference.
      - 10 us
    * - ``+test=cases``
-     - The reference model's cases in ``tests/cases/`` (``mixed``, ``gaps``,
-       ``gaps_idle`` and ``errors``), checked against their expected egress.
-       ``gaps`` and ``gaps_idle`` must also give the same egress.
+     - The reference model's cases in ``tests/cases/``, or in the folder that
+       ``+case_dir`` names (``mixed``, ``gaps``, ``gaps_idle`` and
+       ``errors``), checked against their expected egress. ``gaps`` and
+       ``gaps_idle`` must also give the same egress.
      - 60 us
    * - ``+test=errors``
      - Length 0, reserved bits, an unallocated ID, over-allocation, no stored
@@ -213,10 +224,23 @@
      - A single-bit error in each of the 39 bits of the word, then double-bit
        errors in data and check bits, injected by the bank model. Egress and
        ``ECC_CORRECTED`` or ``ECC_UNCORRECTABLE`` must follow the syndrome
-       table. A new-data version over a faulty row reads no bank word and sets
-       no error bit, and double-bit errors on the stale reads of one-word
-       versions back to back, which forwarding replaces, set none either.
-     - 16 us
+       table: an uncorrectable word is erased, so its egress is the new LLRs
+       alone. Three-bit errors whose syndrome is a data bit's column or a
+       single bit are corrected (wrongly) and not erased, one with a syndrome
+       of five bits is erased; check bits alone: one is corrected, two erase
+       intact data, three are taken for data bit 0. A new-data version over a
+       faulty row reads no bank word and sets no error bit, and double-bit
+       errors on the stale reads of one-word versions back to back, which
+       forwarding replaces, set none either and erase nothing. With one-shot
+       faults: the first word, word 15 and the last (partial) word of a
+       17-word codeblock erased alone, the word of a 5-LLR codeblock, the
+       padding word of an early close, a one-word codeblock whose first
+       version is erased and whose next version, back to back, forwards the
+       erased word's write-back (also with double errors on the stale reads
+       of three versions back to back), and a fault armed across a new-data
+       version, which reads nothing, that then erases the next combining
+       version's word. Zero versions then read the scrubbed words back clean.
+     - 23 us
    * - ``+test=sensor``
      - ``SENSOR[s]`` reads for every select, a second sensor read while one is
        pending (``OVERFLOW``), sensor and core reads in flight together in
@@ -291,6 +315,9 @@
    * - ``+cases=A,B``
      - ``mixed,gaps,gaps_idle,errors``
      - The cases that ``+test=cases`` runs
+   * - ``+case_dir=DIR/``
+     - ``tests/cases/``
+     - The folder of the case files, with its trailing slash
    * - ``+limit_ns=T``
      - per run
      - Watchdog time
--- a/tb/galax_harq_tb.sv
+++ b/tb/galax_harq_tb.sv
@@ -141,6 +141,7 @@
   logic [95:0]  ref_sums [int];
   logic [9:0]   ref_error = '0;
   egress_beat_t expected_egress [$];
+  int unsigned  ref_once_reads = 0;
 
   // Codeblock open at ingress
   bit           open_active = 0;
@@ -178,14 +179,28 @@
       if (!open_new_data) begin
         logic [38:0] code = ref_bank.exists(key) ? ref_bank[key] : 'x;
         int          status;
-        if (flip_enable && !flip_stale_only && (open_base + k / 16) == int'(flip_row))
-          code ^= flip_mask;
+
+        // Faults on the reads of flip_row: every read, or one read counted in issue order since the
+        // one-shot fault was armed. Stale reads, which forwarding replaces, change nothing here.
+        if (flip_enable && (open_base + k / 16) == int'(flip_row)) begin
+          if (flip_once) begin
+            if (ref_once_reads == flip_once_skip)
+              code ^= flip_mask;
+            ref_once_reads++;
+          end else if (!flip_stale_only)
+            code ^= flip_mask;
+        end
         status = hsiao_decode(code, data);
         if (status == 1)
           ref_error[ECC_CORRECTED] = 1'b1;
         if (status == 2)
           ref_error[ECC_UNCORRECTABLE] = 1'b1;
-        old_llr = decompress_word(open_old_points, data);
+
+        // An uncorrectable word is an erasure (release 1.2): its pairs decompress to zero
+        if (status == 2 && !$isunknown(code))
+          old_llr = '0;
+        else
+          old_llr = decompress_word(open_old_points, data);
       end
 
       for (int j = 0; j < 16; j++)
@@ -1617,15 +1632,18 @@
     return 1'b1;
   endfunction
 
+  // Folder of the case files, with its trailing slash; a patched copy of the sources names its own
+  string case_dir = "tests/cases/";
+
   task automatic run_case(string name, output egress_list_t egress);
-    string prefix = {"tests/cases/", name};
+    string prefix = {case_dir, name};
     int    inputs = 0;
     int    outputs = 0;
     bit    ended;
 
     if (!case_file_exists({prefix, ".setup.hex"}) || !case_file_exists({prefix, ".in.hex"})
         || !case_file_exists({prefix, ".out.hex"})) begin
-      fail($sformatf("case %s: files missing under tests/cases", name));
+      fail($sformatf("case %s: files missing under %s", name, case_dir));
       return;
     end
     for (int i = 0; i < 4096; i++)
@@ -1726,6 +1744,8 @@
     bit           have_idle;
 
     void'($value$plusargs("cases=%s", list));
+    void'($value$plusargs("case_dir=%s", case_dir));
+    note($sformatf("cases from %s", case_dir));
     for (int i = 0; i <= list.len(); i++)
       if (i == list.len() || list[i] == ",") begin
         if (name.len() > 0)
@@ -2655,6 +2675,120 @@
     check_error(what);
   endtask
 
+  // Erasure of uncorrectable words (release 1.2)
+
+  // Arm a one-shot fault on read number skip (0 for the first) of a row in any bank, counted in issue
+  // order from now; with stale_too, the stale reads of the row are spoilt besides
+  task automatic arm_flip_once(int row, logic [38:0] mask, int skip = 0, bit stale_too = 1'b0);
+    flip_row = 11'(row);
+    flip_mask = mask;
+    flip_once_skip = skip;
+    flip_once_reads = 0;
+    ref_once_reads = 0;
+    flip_stale_only = stale_too;
+    flip_once = 1'b1;
+    flip_enable = 1'b1;
+  endtask
+
+  // Disarm it: the banks saw the reads of the row that the reference counted, and spoilt one of them
+  task automatic disarm_flip_once(int unsigned once_before, int spoilt, string what);
+    flip_enable = 1'b0;
+    flip_once = 1'b0;
+    flip_stale_only = 1'b0;
+    expect_value({what, ": bank reads of the faulty row"}, flip_once_reads, ref_once_reads);
+    expect_value({what, ": one-shot faults"}, once_flips - once_before, spoilt);
+  endtask
+
+  // One version of extreme LLRs (-32 saturates alone) with a one-shot fault, then ERROR
+  task automatic erase_trial(int id, int row, int skip, logic [38:0] mask, string what);
+    int unsigned once_before = once_flips;
+    note(what);
+    arm_flip_once(row, mask, skip);
+    queue_codeblock(id, 1, 0, int'(ref_length[id]), random_range(0, 40), 20, 2);
+    wait_idle();
+    disarm_flip_once(once_before, 1, what);
+    check_error(what);
+  endtask
+
+  task automatic test_erasure();
+    logic [38:0] data_pair = (39'h1 << 4) | (39'h1 << 17);
+    logic [38:0] mixed_pair = (39'h1 << 5) | (39'h1 << 35);
+    int unsigned once_before;
+    int unsigned stale_before;
+
+    allocate(9, 320, 2);
+    allocate(10, 330, 1);
+    allocate(11, 340, 1);
+    ring_sync();
+    queue_codeblock(9, 0, 1, 17 * 16 - 3, 30);
+    queue_codeblock(10, 0, 1, 5, 30);
+    queue_codeblock(11, 0, 1, 16, 30);
+    wait_idle();
+    check_error("codeblocks for the erasure tests");
+
+    // One word of a codeblock erased, the others combined
+    erase_trial(9, 320, 0, data_pair, "erased first word of a 17-word codeblock");
+    erase_trial(9, 320, 15, mixed_pair, "erased word 15, the last of the first row");
+    erase_trial(9, 321, 0, mixed_pair, "erased last word of a 17-word codeblock, 13 lanes");
+    erase_trial(10, 330, 0, data_pair, "erased word of a 5-LLR codeblock");
+
+    note("erased padding word of an early close");
+    once_before = once_flips;
+    arm_flip_once(321, data_pair);
+    queue_codeblock(9, 1, 0, 17 * 16 - 3, random_range(0, 40), 20, 2, 3);
+    queue_codeblock(10, 1, 1, 5, 12, 0, 2);
+    wait_idle();
+    disarm_flip_once(once_before, 1, "erased padding word");
+    check_error("erased padding word");
+
+    // V2 reads V1's write-back through forwarding, so it combines with the erased word's new LLRs
+    note("one-word codeblock: V1 erased, V2 back to back forwards its write-back");
+    once_before = once_flips;
+    arm_flip_once(340, data_pair);
+    queue_codeblock(11, 1, 0, 16, random_range(0, 40), 20, 2);
+    queue_codeblock(11, 2, 0, 16, random_range(0, 40), 0, 0);
+    wait_idle();
+    disarm_flip_once(once_before, 1, "V1 erased, V2 forwarded");
+    check_error("V1 erased, V2 forwarded");
+
+    note("V1 erased, V2 to V4 back to back with double errors on their stale reads");
+    once_before = once_flips;
+    stale_before = stale_flips;
+    arm_flip_once(340, mixed_pair, 0, 1'b1);
+    for (int v = 1; v <= 4; v++)
+      queue_codeblock(11, v, 0, 16, random_range(0, 40), (v == 1) ? 20 : 0, (v == 1) ? 2 : 0);
+    wait_idle();
+    disarm_flip_once(once_before, 1, "V1 erased, stale reads forwarded");
+    checks++;
+    if (stale_flips == stale_before)
+      fail("V1 erased, stale reads forwarded: no read of V2 to V4 was stale");
+    note($sformatf("%0d of 3 reads were behind a pending write-back", stale_flips - stale_before));
+    check_error("V1 erased, stale reads forwarded");
+
+    note("new-data version over a row with an armed fault, then a combining version");
+    once_before = once_flips;
+    arm_flip_once(330, data_pair);
+    queue_codeblock(10, 2, 1, 5, 20, 20, 2);
+    wait_idle();
+    expect_value("bank reads of a new-data version", flip_once_reads, 0);
+    check_error("new data over an armed fault");
+    queue_codeblock(10, 3, 0, 5, 20, 20, 2);
+    wait_idle();
+    disarm_flip_once(once_before, 1, "combining version after new data");
+    check_error("combining version after new data");
+
+    // Zero versions read the scrubbed words back, clean
+    note("zero versions read the scrubbed words back");
+    queue_codeblock(9, 2, 0, 17 * 16 - 3, 0, 20, 1);
+    queue_codeblock(10, 4, 0, 5, 0, 20, 1);
+    queue_codeblock(11, 5, 0, 16, 0, 20, 1);
+    wait_idle();
+    check_error("scrubbed words read back");
+    check_refcounts();
+    for (int id = 9; id < 12; id++)
+      check_entry(id);
+  endtask
+
   task automatic test_secded();
     int id = 7;
     int pairs [12] = '{0, 1, 7, 30, 2, 33, 32, 38, 31, 32, 15, 36};
@@ -2682,6 +2816,14 @@
       flip_trial(id, (39'h1 << pairs[2 * i]) | (39'h1 << pairs[2 * i + 1]),
                  $sformatf("double error in bits %0d and %0d", pairs[2 * i], pairs[2 * i + 1]));
 
+    // Erased unless the syndrome is that of a single error (release 1.2)
+    note("three-bit and check-bit-only errors");
+    flip_trial(id, 39'h10_0000_0003, "data bits 0 and 1 and check bit 4, taken for data bit 9");
+    flip_trial(id, 39'h00_0000_0007, "data bits 0 to 2, taken for check bit 0");
+    flip_trial(id, 39'h00_8000_0003, "data bits 0, 1 and 31, a syndrome of five bits");
+    flip_trial(id, 39'h07_0000_0000, "check bits 0 to 2, taken for data bit 0");
+    flip_trial(id, 39'h0c_0000_0000, "check bits 2 and 3 over intact data");
+
     // New-data words do not read their bank, so a faulty row sets no error bit
     note("new-data version over a faulty row");
     flips_before = flips_done;
@@ -2709,8 +2851,13 @@
     flip_enable = 1'b0;
     flip_stale_only = 1'b0;
     note($sformatf("%0d of 12 reads were behind a pending write-back", stale_flips - flips_before));
+    checks++;
+    if (stale_flips == flips_before)
+      fail("errors on forwarded reads: no read was behind a pending write-back");
     check_error("errors on forwarded reads");
 
+    test_erasure();
+
     queue_codeblock(id, 2, 0, 256, 0, 20, 1);
     queue_codeblock(8, 13, 0, 16, 0, 20, 1);
     wait_idle();
@@ -2887,6 +3034,7 @@
       "reset_sweep": return 170000.0;
       "ring": return 70000.0;
       "resets": return 45000.0;
+      "secded": return 60000.0;
       "sensor": return 16000.0;
       default: return 40000.0;
     endcase
--- a/tb/galax_harq_tb_pkg.sv
+++ b/tb/galax_harq_tb_pkg.sv
@@ -65,6 +65,13 @@
   logic [38:0] flip_mask = '0;
   int unsigned flips_done = 0;
   int unsigned stale_flips = 0;
+
+  // One-shot fault: with flip_once, only read number flip_once_skip (0 for the first) of flip_row in any bank
+  // since the fault was armed is spoilt. flip_stale_only may be set as well, to spoil stale reads besides.
+  bit          flip_once = 0;
+  int unsigned flip_once_skip = 0;
+  int unsigned flip_once_reads = 0;
+  int unsigned once_flips = 0;
   bit          core_resetting = 1'b1;
   int unsigned bank_models = 0;
 
--- a/tb/models/fakeram7_2048x39.sv
+++ b/tb/models/fakeram7_2048x39.sv
@@ -31,6 +31,7 @@
   int unsigned edges = 0;
   int unsigned read_edges [int][$];
   bit          stale;
+  bit          spoil;
 
   always @(posedge clk) begin
     edges++;
@@ -50,11 +51,22 @@
         stale = read_edges.exists(int'(addr_in)) && read_edges[int'(addr_in)].size() > 0;
         if (!core_resetting)
           read_edges[int'(addr_in)].push_back(edges);
-        if (flip_enable && addr_in == flip_row && (stale || !flip_stale_only)) begin
-          rd_out <= memory[addr_in] ^ flip_mask;
-          flips_done++;
-          if (stale)
-            stale_flips++;
+        if (flip_enable && addr_in == flip_row) begin
+          // Reads come one per cycle over all banks, so the count of a one-shot fault is their issue order
+          spoil = flip_once ? flip_once_reads == flip_once_skip : !flip_stale_only;
+          if (flip_once) begin
+            if (spoil)
+              once_flips++;
+            flip_once_reads++;
+          end
+          if (flip_stale_only && stale)
+            spoil = 1'b1;
+          if (spoil) begin
+            rd_out <= memory[addr_in] ^ flip_mask;
+            flips_done++;
+            if (stale)
+              stale_flips++;
+          end
         end
       end
     end else if (ce_in !== 1'b0) begin
