deliberate test bug (release 1.4's fault on the low-power copy): the node takes a frame on bit 7 of the count alone, so it also takes
counts 0xC0 to 0xFF, among them the 0xFF with which a unicast frame leaves the node that
took it. The bench must fail.

--- a/build/lp/src/rtl/ring_node.sv
+++ b/build/lp/src/rtl/ring_node.sv
@@ -73,7 +73,7 @@
       frame_read <= 1'b0;
       frame_collect <= 1'b0;
     end else if (accept && byte_index == 4'd0) begin
-      taken <= (ring_in == 8'd0) || (ring_in[7:6] == 2'b10);
+      taken <= (ring_in == 8'd0) || ring_in[7];
       frame_write <= 1'b0;
       frame_read <= 1'b0;
       frame_collect <= 1'b0;
