Release 1.2: an uncorrectable stored word is an erasure

Specification change that lifts the RTL freeze of release 1.1 for this one
line. A stored word whose syndrome is neither zero, a data bit's column nor a
single check bit decompresses to zero LLRs, so the combined word is the new
LLRs alone. ECC_UNCORRECTABLE is still set. Two or more bit errors decode to
wrong codebook indices, and adding them would give the decoder confident wrong
soft bits, while zero is the neutral LLR.

The registered uncorrectable flag is set on the same edge as the stored word
that decompression expands, and it is already cleared for reads that
forwarding replaces. It joins the stage-4 word-read select, which forces zero
for new data. No register is added and no stage moves.

--- a/rtl/galax_harq.sv
+++ b/rtl/galax_harq.sv
@@ -391,6 +391,7 @@
     .word        (stored_word)
   );
 
+  // old LLRs, zero for new data and uncorrectable words
   decompress #(
     .NUM_CODEBOOKS (NUM_CODEBOOKS)
   ) u_decompress (
@@ -400,7 +401,7 @@
     .load          (stage3_load_codebook),
     .load_codebook (stage3_old_codebook),
     .word          (stored_word),
-    .word_read     (stage4_read),
+    .word_read     (stage4_read && !ecc_uncorrectable),
     .llr           (old_llr)
   );
 
