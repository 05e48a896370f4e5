deliberate test bug: the erasure is dropped, so the copy's RTL is back to release 1.1
(.word_read (stage4_read)) and an uncorrectable stored word adds its uncorrected indices.
The bench must fail.

--- a/build/eco/src/rtl/galax_harq.sv
+++ b/build/eco/src/rtl/galax_harq.sv
@@ -401,7 +401,7 @@
     .load          (stage3_load_codebook),
     .load_codebook (stage3_old_codebook),
     .word          (stored_word),
-    .word_read     (stage4_read && !ecc_uncorrectable),
+    .word_read     (stage4_read),
     .llr           (old_llr)
   );
 
