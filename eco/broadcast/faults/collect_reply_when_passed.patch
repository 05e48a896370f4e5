deliberate test bug: the node writes its status and read register into bytes 4 to 9 of every
COLLECT, also one at a count that it passes on, so a reply meant for a later node is
overwritten. The bench must fail.

--- a/build/broadcast/src/rtl/ring_node.sv
+++ b/build/broadcast/src/rtl/ring_node.sv
@@ -107,7 +107,7 @@
   end
 
   // Select the COLLECT byte
-  assign replace = taken && frame_collect && byte_index >= 4'd4 && byte_index <= 4'd9;
+  assign replace = frame_collect && byte_index >= 4'd4 && byte_index <= 4'd9;
 
   always_comb begin
     case (byte_index)
