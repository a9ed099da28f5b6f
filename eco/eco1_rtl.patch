--- a/rtl/gpm_host.sv
+++ b/rtl/gpm_host.sv
@@ -41,6 +41,7 @@
   logic        request;
   logic        ack_seen;
   logic        core_busy_seen;
+  logic        error_seen;
 
   // Bring the core status into hclk
   gpm_sync2 #(.WIDTH(2)) u_status_sync (
@@ -79,7 +80,7 @@
     case (haddr[3:2])
       ADDR_ID[3:2]: register_value = {BLOCK_CODE, 8'(LANES)};
       ADDR_MODE[3:2]: register_value = {29'd0, mode_n};
-      ADDR_STATUS[3:2]: register_value = {29'd0, busy, core_up, desc_free};
+      ADDR_STATUS[3:2]: register_value = {28'd0, error_seen, busy, core_up, desc_free};
       default: register_value = 32'd0;
     endcase
   end
@@ -140,6 +141,30 @@
     end
   end
 
+  // Keep the sticky error flag of STATUS (from release 1.2)
+  // It sets at the edge that ends the first cycle of every ERROR response,
+  // the one cycle with bus_ready 0 and bus_error 1, and a STATUS read that
+  // gets OKAY clears it at the edge that loads its read data. A transfer is
+  // taken only while bus_ready is 1, so the flag never sets and clears at
+  // one edge. Set comes first all the same. A core reset leaves the flag as
+  // it is. The read is the response's OKAY branch: taken, no write pending,
+  // no write and no access error (write_pending and bus_ready are never 1
+  // together, and the term keeps the flag's logic the response's own).
+  logic        status_read;
+
+  assign status_read = transfer && bus_ready && !write_pending && !hwrite && !access_error
+    && haddr[3:2] == ADDR_STATUS[3:2];
+
+  always_ff @(posedge clk) begin
+    if (!bus_rst_n) begin
+      error_seen <= 1'b0;
+    end else if (bus_error && !bus_ready) begin
+      error_seen <= 1'b1;
+    end else if (status_read) begin
+      error_seen <= 1'b0;
+    end
+  end
+
   // Remember the write target
   always_ff @(posedge clk) begin
     if (transfer && bus_ready) begin
