deliberate test bug: the erasure comes from a second SEC-DED decoder whose code_valid is
stage3_read alone, not gated by forwarding, so a read that forwarding replaces is erased when
the stale bank word has an uncorrectable syndrome. ERROR still comes from the gated decoder.
The bench must fail.

--- a/build/eco/src/rtl/galax_harq.sv
+++ b/build/eco/src/rtl/galax_harq.sv
@@ -375,6 +375,19 @@
     .uncorrectable (ecc_uncorrectable)
   );
 
+  // deliberate test bug: the erase comes from a second decoder that forwarding does not gate
+  logic erase_any;
+
+  secded_dec u_erase_dec (
+    .clk           (clk),
+    .rst           (rst_core),
+    .code          (read_word),
+    .code_valid    (stage3_read),
+    .data          (),
+    .corrected     (),
+    .uncorrectable (erase_any)
+  );
+
   forward_unit u_forward (
     .clk         (clk),
     .rst         (rst_core),
@@ -401,7 +414,7 @@
     .load          (stage3_load_codebook),
     .load_codebook (stage3_old_codebook),
     .word          (stored_word),
-    .word_read     (stage4_read && !ecc_uncorrectable),
+    .word_read     (stage4_read && !erase_any),
     .llr           (old_llr)
   );
 
