deliberate test bug: the table's clock gate is always enabled, so the codeblock table macro is clocked in every
clk cycle, accessed or not. The macro does nothing while ce_in is low, so the function is unchanged: the bench passes
and the mutation run leaves such a mutant alive. Only the idle clock check at the macro pins sees it.

--- a/build/lp/src/rtl/table_sram.sv
+++ b/build/lp/src/rtl/table_sram.sv
@@ -17,7 +17,7 @@
   // sees the edges of reset as when it was clocked freely. Shift mode clocks it through the test enable.
   memory_clock_gate u_gate (
     .clk         (clk),
-    .enable      (ce || rst),
+    .enable      (1'b1 || rst),
     .test_enable (scan_en),
     .gated_clk   (ram_clk)
   );
