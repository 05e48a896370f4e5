Release 1.4: broadcast on the control ring

Specification change that lifts the RTL freeze for this one condition. A frame
whose hop count lies in 0x80 to 0xBF (bits 7:6 are 10) is taken by every node
that receives it and is passed on with the count decremented, as before. A
count of 0 is still taken. A unicast frame leaves the node that takes it with
count 0xFF and runs down through 0xC0 before it could reach the range, so no
later node of a ring of up to 64 nodes takes it. The range stops at 0xBF for
that reason: a range that included 0xFF would make every unicast frame a
broadcast after its target. No register is added and the change stays in the
clk_ring domain.

--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -65,7 +65,7 @@
 
   assign frame_bytes = byte_count;
 
-  // Take the frame at hop 0 and decode its command
+  // Take the frame at hop 0 or in the broadcast range 0x80 to 0xBF, and decode its command
   always_ff @(posedge clk_ring) begin
     if (rst_ring) begin
       taken <= 1'b0;
@@ -73,7 +73,7 @@
       frame_read <= 1'b0;
       frame_collect <= 1'b0;
     end else if (accept && byte_index == 4'd0) begin
-      taken <= (ring_in == 8'd0);
+      taken <= (ring_in == 8'd0) || (ring_in[7:6] == 2'b10);
       frame_write <= 1'b0;
       frame_read <= 1'b0;
       frame_collect <= 1'b0;
