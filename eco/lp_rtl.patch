--- a/rtl/gpm.sv
+++ b/rtl/gpm.sv
@@ -202,6 +202,7 @@
   // the address.
   gpm_sample_bank u_src_bank0 (
     .clk(core_clk),
+    .scan_en(scan_en),
     .ce(src_wr_ce[0] || src_rd_ce[0]),
     .we(src_wr_ce[0]),
     .addr(src_wr_ce[0] ? src_wr_addr : rd_addr),
@@ -211,6 +212,7 @@
 
   gpm_sample_bank u_src_bank1 (
     .clk(core_clk),
+    .scan_en(scan_en),
     .ce(src_wr_ce[1] || src_rd_ce[1]),
     .we(src_wr_ce[1]),
     .addr(src_wr_ce[1] ? src_wr_addr : rd_addr),
@@ -220,6 +222,7 @@
 
   gpm_sample_bank u_pred_bank0 (
     .clk(core_clk),
+    .scan_en(scan_en),
     .ce(pred_wr_ce[0] || pred_rd_ce[0]),
     .we(pred_wr_ce[0]),
     .addr(pred_wr_ce[0] ? pred_wr_addr : rd_addr),
@@ -229,6 +232,7 @@
 
   gpm_sample_bank u_pred_bank1 (
     .clk(core_clk),
+    .scan_en(scan_en),
     .ce(pred_wr_ce[1] || pred_rd_ce[1]),
     .we(pred_wr_ce[1]),
     .addr(pred_wr_ce[1] ? pred_wr_addr : rd_addr),
--- a/rtl/gpm_result_bank.sv
+++ b/rtl/gpm_result_bank.sv
@@ -2,6 +2,7 @@
 
 module gpm_result_bank (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [5:0]   addr,
@@ -9,12 +10,22 @@
   output logic [255:0] rdata
 );
 
+  logic ram_clk;
+
+  // Clock the macro only in the cycles that access it
+  gpm_clock_gate u_gate (
+    .clk(clk),
+    .enable(ce),
+    .test_enable(scan_en),
+    .gated_clk(ram_clk)
+  );
+
   fakeram7_64x256 u_ram (
     .rd_out(rdata),
     .addr_in(addr),
     .we_in(we),
     .wd_in(wdata),
-    .clk(clk),
+    .clk(ram_clk),
     .ce_in(ce)
   );
 
--- a/rtl/gpm_result_path.sv
+++ b/rtl/gpm_result_path.sv
@@ -127,6 +127,7 @@
 
     gpm_result_bank u_bank (
       .clk(clk),
+      .scan_en(scan_en),
       .ce(write_here || read_here),
       .we(write_here),
       .addr(write_here ? write_addr : read_addr),
--- a/rtl/gpm_sample_bank.sv
+++ b/rtl/gpm_sample_bank.sv
@@ -2,6 +2,7 @@
 
 module gpm_sample_bank (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -9,12 +10,30 @@
   output logic [159:0] rdata
 );
 
+  logic clk_lo;
+  logic clk_hi;
+
+  // Clock each macro only in the cycles that access it
+  gpm_clock_gate u_gate_lo (
+    .clk(clk),
+    .enable(ce),
+    .test_enable(scan_en),
+    .gated_clk(clk_lo)
+  );
+
+  gpm_clock_gate u_gate_hi (
+    .clk(clk),
+    .enable(ce),
+    .test_enable(scan_en),
+    .gated_clk(clk_hi)
+  );
+
   fakeram_256x128 u_ram_lo (
     .rd_out(rdata[127:0]),
     .addr_in(addr),
     .we_in(we),
     .wd_in(wdata[127:0]),
-    .clk(clk),
+    .clk(clk_lo),
     .ce_in(ce)
   );
 
@@ -23,7 +42,7 @@
     .addr_in(addr),
     .we_in(we),
     .wd_in(wdata[159:128]),
-    .clk(clk),
+    .clk(clk_hi),
     .ce_in(ce)
   );
 
