diff --git a/rtl/bank_sram.sv b/rtl/bank_sram.sv
--- a/rtl/bank_sram.sv
+++ b/rtl/bank_sram.sv
@@ -2,6 +2,8 @@
 
 module bank_sram (
   input  logic        clk,
+  input  logic        rst,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [10:0] addr,
@@ -9,8 +11,19 @@ module bank_sram (
   output logic [38:0] rdata
 );
 
+  logic ram_clk;
+
+  // Clock the macro only in a cycle that accesses it, and in every cycle while the core is reset, so that the macro
+  // sees the edges of reset as when it was clocked freely. Shift mode clocks it through the test enable.
+  memory_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce || rst),
+    .test_enable (scan_en),
+    .gated_clk   (ram_clk)
+  );
+
   fakeram7_2048x39 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff --git a/rtl/clock_gate.sv b/rtl/clock_gate.sv
--- a/rtl/clock_gate.sv
+++ b/rtl/clock_gate.sv
@@ -15,3 +15,22 @@ module clock_gate (
   );
 
 endmodule
+
+// Clock gate at an SRAM clock pin. Four times the drive of the register gates, so that the gated clock reaches the
+// macro's 25 fF clock pin within the slew limit at every corner.
+
+module memory_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  ICGx4_ASAP7_75t_R u_cell (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff --git a/rtl/galax_harq.sv b/rtl/galax_harq.sv
--- a/rtl/galax_harq.sv
+++ b/rtl/galax_harq.sv
@@ -250,6 +250,8 @@ module galax_harq
 
   table_sram u_table (
     .clk   (clk),
+    .rst   (rst_core),
+    .scan_en (scan_en),
     .ce    (table_ce),
     .we    (table_we),
     .addr  (table_addr),
@@ -343,6 +345,8 @@ module galax_harq
 
     bank_sram u_bank (
       .clk   (clk),
+      .rst   (rst_core),
+      .scan_en (scan_en),
       .ce    (bank_ce),
       .we    (bank_we),
       .addr  (bank_addr),
diff --git a/rtl/table_sram.sv b/rtl/table_sram.sv
--- a/rtl/table_sram.sv
+++ b/rtl/table_sram.sv
@@ -2,6 +2,8 @@
 
 module table_sram (
   input  logic        clk,
+  input  logic        rst,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [5:0]  addr,
@@ -9,8 +11,19 @@ module table_sram (
   output logic [27:0] rdata
 );
 
+  logic ram_clk;
+
+  // Clock the macro only in a cycle that accesses it, and in every cycle while the core is reset, so that the macro
+  // sees the edges of reset as when it was clocked freely. Shift mode clocks it through the test enable.
+  memory_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce || rst),
+    .test_enable (scan_en),
+    .gated_clk   (ram_clk)
+  );
+
   fakeram7_64x28 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
