deliberate test bug: a write that reaches a bank slot whose bank has had no other read since the write's own read is
held two more cycles, with the macro disabled, unless another write to the bank arrives first. It lands ten clk
cycles after its read at the bank pins, one past the ten-cycle loop. In long codeblocks no read of the same row comes
in those cycles, so the data stays right and only the loop check at the bank pins sees it on a netlist. On RTL the
loop assertions fail as well; the bank model, which counts the edges of its gated clock, does not see it.

--- a/build/lp/src/rtl/bank_slot.sv
+++ b/build/lp/src/rtl/bank_slot.sv
@@ -31,6 +31,9 @@
   logic                 write_pending;
   logic                 write_waited;
   logic                 write_perform;
+  logic                 write_ready;
+  logic [1:0]           write_hold;
+  logic [2:0]           read_age;
   logic                 read_done;
   logic [ROW_BITS-1:0]  pending_row;
   logic [CODE_BITS-1:0] pending_data;
@@ -38,8 +41,9 @@
   logic                 read_clk;
 
   // drive the macro, reads first
-  assign write_perform = write_pending && !read_select;
-  assign bank_ce = read_select || write_pending;
+  assign write_ready = write_pending && (write_hold == 2'd0 || write_select);
+  assign write_perform = write_ready && !read_select;
+  assign bank_ce = read_select || write_ready;
   assign bank_we = write_perform;
   assign bank_addr = read_select ? read_row : pending_row;
   assign bank_wdata = pending_data;
@@ -48,6 +52,8 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       write_pending <= 1'b0;
+      write_hold <= 2'd0;
+      read_age <= 3'd7;
       write_waited <= 1'b0;
       read_done <= 1'b0;
       read_valid <= 1'b0;
@@ -56,6 +62,11 @@
       write_waited <= !write_select && write_pending && !write_perform;
       read_done <= read_select;
       read_valid <= read_done;
+      read_age <= read_select ? 3'd0 : read_age + 3'(read_age != 3'd7);
+      if (write_select)
+        write_hold <= (read_age >= 3'd6 && !read_select) ? 2'd2 : 2'd0;
+      else if (write_hold != 2'd0)
+        write_hold <= write_hold - 2'd1;
     end
   end
 
