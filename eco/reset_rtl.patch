--- a/rtl/gpm.sv
+++ b/rtl/gpm.sv
@@ -47,6 +47,8 @@
   logic            hclk_int;
   logic            core_reset_n;
   logic            core_reset_hclk_n;
+  logic            core_ready;
+  logic            host_quiet_n;
 
   logic            desc_req;
   logic [6:0]      desc_data;
@@ -117,14 +119,18 @@
     .clk(core_clk),
     .test_mode(test_mode),
     .rst_in_n(core_rst_n),
-    .rst_out_n(core_reset_n)
+    .rst_out_n(core_reset_n),
+    .quiet_n(),
+    .ready(core_ready)
   );
 
   gpm_reset_sync u_host_reset_sync (
     .clk(hclk_int),
     .test_mode(test_mode),
     .rst_in_n(core_rst_n),
-    .rst_out_n(core_reset_hclk_n)
+    .rst_out_n(core_reset_hclk_n),
+    .quiet_n(host_quiet_n),
+    .ready()
   );
 
   // Serve the registers and send descriptors
@@ -143,6 +149,8 @@
     .hreadyout(hreadyout),
     .hresp(hresp),
     .core_busy(core_busy),
+    .core_ready(core_ready),
+    .request_open(host_quiet_n),
     .desc_ack(desc_ack),
     .desc_req(desc_req),
     .desc_data(desc_data)
--- a/rtl/gpm_host.sv
+++ b/rtl/gpm_host.sv
@@ -19,6 +19,8 @@
   output logic        hresp,
 
   input  logic        core_busy,
+  input  logic        core_ready,
+  input  logic        request_open,
   input  logic        desc_ack,
   output logic        desc_req,
   output logic [6:0]  desc_data
@@ -41,6 +43,7 @@
   logic        request;
   logic        ack_seen;
   logic        core_busy_seen;
+  logic        ready_seen;
   logic        error_seen;
 
   // Bring the core status into hclk
@@ -50,6 +53,13 @@
     .q({ack_seen, core_busy_seen})
   );
 
+  // Bring the core's release into hclk
+  gpm_sync2 #(.WIDTH(1)) u_ready_sync (
+    .clk(clk),
+    .d(core_ready),
+    .q(ready_seen)
+  );
+
   // Decode the address phase
   logic        transfer;
   logic        size_ok;
@@ -70,7 +80,10 @@
   logic [31:0] register_value;
 
   assign desc_free = !held_valid;
-  assign core_up = core_rst_n;
+  // Report the core up only once it leaves reset
+  // With a slow core_clk the hclk copy is released first, and a request
+  // raised before the core leaves reset would never be taken.
+  assign core_up = core_rst_n && ready_seen;
   assign busy = held_valid || request || ack_seen || core_busy_seen;
 
   // Select by haddr[3:2] alone
@@ -204,7 +217,10 @@
   assign hrdata = read_data;
   assign hreadyout = bus_ready;
   assign hresp = bus_error;
-  assign desc_req = request;
+  // Hold the request low through a core reset
+  // An OKAY just before the hclk copy clears the held descriptor raises the
+  // request for a cycle, which a fast core could take after its own reset.
+  assign desc_req = request && request_open;
   assign desc_data = held_descriptor;
 
 endmodule
--- a/rtl/gpm_pair_stage.sv
+++ b/rtl/gpm_pair_stage.sv
@@ -531,9 +531,24 @@
   a_units_busy_in_cu: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
     unit_valid && !unit_end |=> unit_valid);
 
+  // Count the cycles since the reset, up to the look-back below
+  // The disable term sees only the present cycle, so the look-back must not
+  // reach into a reset or the cycles before it.
+  logic [4:0] cycles_after_reset;
+
+  initial cycles_after_reset = 5'd0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      cycles_after_reset <= 5'd0;
+    else if (cycles_after_reset != 5'd18)
+      cycles_after_reset <= cycles_after_reset + 5'd1;
+  end
+
   // Keep them busy across the boundary when the next CU can start with group 7
   a_units_busy_across_cu: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
-    $past(seq_valid && seq_group == 3'd7 && seq_split == 3'd0 && !seq_half && fetch_start, 18) |-> unit_valid);
+    cycles_after_reset == 5'd18
+    && $past(seq_valid && seq_group == 3'd7 && seq_split == 3'd0 && !seq_half && fetch_start, 18) |-> unit_valid);
 
   // Only a full bank can be read
   a_read_full_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
--- a/rtl/gpm_reset_sync.sv
+++ b/rtl/gpm_reset_sync.sv
@@ -4,7 +4,9 @@
   input  logic clk,
   input  logic test_mode,
   input  logic rst_in_n,
-  output logic rst_out_n
+  output logic rst_out_n,
+  output logic quiet_n,
+  output logic ready
 );
 
   logic clear_meta;
@@ -31,6 +33,22 @@
     retime_second <= retime_first;
   end
 
+  // Mark the window from the pin's fall to the release
+  // clear_sync covers it up to its own release and retime_second from the
+  // 2nd edge after the fall, so quiet_n is low throughout without a gap.
+  assign quiet_n = clear_sync && retime_second;
+
+  // Announce the release one edge ahead
+  // A plain copy of retime_first could still hold 1 from before the fall
+  // when the other domain samples it, so this one is cleared by the pin.
+  always_ff @(posedge clk or negedge rst_in_n) begin
+    if (!rst_in_n) begin
+      ready <= 1'b0;
+    end else begin
+      ready <= clear_sync;
+    end
+  end
+
   // Bypass in scan
   // Kit cells keep the bypass a plain AND-OR, so that case analysis on
   // test_mode blocks the raw pin in func mode; synthesis had folded a
