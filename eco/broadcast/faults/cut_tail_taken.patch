deliberate test bug: a ring reset no longer makes the node skip the rest of the frame that it
cut, so bytes that arrive after the reset are taken as a new frame and passed on. A tail of
0xBF bytes then becomes a broadcast with an unknown command. The bench must fail.

--- a/build/broadcast/src/rtl/ring_node.sv
+++ b/build/broadcast/src/rtl/ring_node.sv
@@ -43,7 +43,7 @@
   // Skip the rest of a frame cut by a reset, so the next node never sees its tail as a frame
   always_ff @(posedge clk_ring) begin
     if (rst_ring)
-      skip <= 1'b1;
+      skip <= 1'b0;
     else if (!ring_in_valid)
       skip <= 1'b0;
   end
