deliberate test bug (release 1.4's fault on the low-power copy): the take rule of release 1.3, so the node takes a frame at count 0
alone and every count from 0x80 to 0xBF is passed on untaken. A broadcast WRITE, READ,
COLLECT or COMMIT does nothing at the node. The bench must fail.

--- a/build/lp/src/rtl/ring_node.sv
+++ b/build/lp/src/rtl/ring_node.sv
@@ -73,7 +73,7 @@
       frame_read <= 1'b0;
       frame_collect <= 1'b0;
     end else if (accept && byte_index == 4'd0) begin
-      taken <= (ring_in == 8'd0) || (ring_in[7:6] == 2'b10);
+      taken <= (ring_in == 8'd0);
       frame_write <= 1'b0;
       frame_read <= 1'b0;
       frame_collect <= 1'b0;
