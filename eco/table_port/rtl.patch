diff --git a/rtl/header_unit.sv b/rtl/header_unit.sv
--- a/rtl/header_unit.sv
+++ b/rtl/header_unit.sv
@@ -599,7 +599,7 @@ module header_unit
   assert property (@(posedge clk) disable iff (rst !== 1'b0) !(block_pop && !queue_valid[0]));
 
   // check table port sharing
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fire && ring_execute && !ring_length_access));
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(header_accept && ring_execute && !ring_length_access));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fire && (ring_table_read || ring_table_write)));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(header_accept && (ring_table_read || ring_table_write)));
 
 endmodule
