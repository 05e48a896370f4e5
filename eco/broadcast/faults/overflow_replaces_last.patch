deliberate test bug: a ring write that finds the core queue full overwrites the last queued
command instead of being dropped. OVERFLOW is still set and the queue depth still reads four,
but of the broadcast table writes sent behind a pending commit the last one lands in place of
an earlier one that had been accepted. The bench must fail.

--- a/build/broadcast/src/rtl/ring_regs.sv
+++ b/build/broadcast/src/rtl/ring_regs.sv
@@ -240,7 +240,7 @@
     end
 
     always_ff @(posedge clk_ring) begin
-      if (push && (queue_count - {2'd0, pop}) == 3'(i))
+      if ((push && (queue_count - {2'd0, pop}) == 3'(i)) || (core_overflow && i == QUEUE_DEPTH - 1))
         queue[i] <= incoming;
       else if (pop)
         queue[i] <= following;
