--- a/tb/gpm_tb.sv
+++ b/tb/gpm_tb.sv
@@ -15,6 +15,8 @@
   localparam int IDLE = 2;
   localparam int BUSY = 3;
   localparam int SEQ = 4;
+  localparam int IDLE_READ = 5;
+  localparam int BUSY_READ = 6;
 
   // responses as data-phase codes, one letter per hclk cycle
   localparam string OKAY = "O";
@@ -275,6 +277,11 @@
   longint idle_hcycle;
   longint okay_hcycle;
 
+  // STATUS.error as the responses seen so far leave it
+  bit error_flag;
+  int error_responses;
+  int error_flag_checks;
+
   // Restart both streams at the next CU boundary. Every CU written before core_rst_n rises is
   // dropped, because CU_SIZE is answered ERROR until the hclk copy of the reset ends.
   always @(posedge core_rst_n) begin
@@ -492,6 +499,11 @@
     return transfer_next - 1;
   endfunction
 
+  function automatic bit reads_status(int id);
+    return (transfer_kind[id] == READ || transfer_kind[id] == SEQ) && transfer_addr[id] == STATUS_ADDR
+           && transfer_size[id] == 3'd2;
+  endfunction
+
   function automatic string response_code(logic ready, logic response);
     if (ready === 1'b0 && response === 1'b0) return "W";
     if (ready === 1'b0 && response === 1'b1) return "E";
@@ -535,6 +547,9 @@
       fail($sformatf("hresetn low: expected hreadyout 1 and hresp 0, saw %b %b", hreadyout, hresp));
     end
     bus_low_before = hresetn === 1'b0;
+    if (hresetn === 1'b0) begin
+      error_flag = 1'b0;
+    end
 
     issue = 1'b1;
     if (bus_reset_left > 0) begin
@@ -559,6 +574,10 @@
           code = response_code(other_ready, 1'b0);
         end
         transfer_shape[data_id] = {transfer_shape[data_id], code};
+        if (data_to_dut && code == "E") begin
+          error_flag = 1'b1;
+          error_responses++;
+        end
         if (hready === 1'b1) begin
           transfer_error[data_id] = data_to_dut && hresp === 1'b1;
           transfer_rdata[data_id] = hrdata;
@@ -569,9 +588,11 @@
             plan_size++;
             okay_hcycle = hcycle;
           end
-          if (data_to_dut && transfer_kind[data_id] == READ && transfer_addr[data_id] == STATUS_ADDR
-              && transfer_size[data_id] == 3'd2 && !transfer_error[data_id] && check_known) begin
-            check_status(hrdata, hcycle - 1);
+          if (data_to_dut && reads_status(data_id) && !transfer_error[data_id]) begin
+            if (check_known) begin
+              check_status(hrdata, hcycle - 1);
+            end
+            error_flag = 1'b0;
           end
           if (transfer_reset_after[data_id] >= 0) begin
             bus_reset_at = hcycle + transfer_reset_after[data_id];
@@ -642,7 +663,7 @@
         hsize <= transfer_size[id];
         case (transfer_kind[id])
           READ, WRITE: htrans <= 2'b10;
-          IDLE: htrans <= 2'b00;
+          IDLE, IDLE_READ: htrans <= 2'b00;
           SEQ: htrans <= 2'b11;
           default: htrans <= 2'b01;
         endcase
@@ -667,6 +688,14 @@
     longint rise;
     in_reset = core_rst_n === 1'b0 || core_rise_hcycle < core_fall_hcycle;
     rise = in_reset ? 64'sd1 << 60 : core_rise_hcycle;
+    error_flag_checks++;
+    if (status[3] !== error_flag) begin
+      fail($sformatf("STATUS %h: expected error %b from the responses since the last OKAY STATUS read or hresetn",
+                     status, error_flag));
+    end
+    if (status[31:4] !== '0) begin
+      fail($sformatf("STATUS %h: expected bits 31 to 4 at 0", status));
+    end
     if (address_edge >= core_fall_hcycle + CORE_UP_LOW_FROM && address_edge <= rise + CORE_UP_LOW_UNTIL) begin
       if (status[1] !== 1'b0) begin
         fail($sformatf("STATUS %h at hclk edge %0d after core_rst_n fell: expected core_up 0", status,
@@ -742,6 +771,99 @@
     end
   endtask
 
+  task automatic expect_error_bit(logic expected, string what);
+    logic [31:0] status;
+    bus_read(STATUS_ADDR, status, OKAY, what);
+    if (status[3] !== expected) begin
+      fail($sformatf("%s: expected STATUS.error %b, saw STATUS %h", what, expected, status));
+    end
+  endtask
+
+  // read STATUS twice, expecting error 1 and then 0
+  task automatic expect_error_set(string what);
+    int errors_before;
+    errors_before = errors;
+    expect_error_bit(1'b1, {"STATUS read after ", what});
+    expect_error_bit(1'b0, {"second STATUS read after ", what});
+    if (errors == errors_before) begin
+      $display("error flag set by %s, cleared by the next STATUS read", what);
+    end
+  endtask
+
+  // one transfer answered ERROR, then two STATUS reads
+  task automatic error_case(int kind, logic [11:0] address, logic [2:0] size, logic [31:0] data, string expected,
+                            string what);
+    int id;
+    id = push_transfer(kind, 1'b1, address, size, data, -1);
+    wait_transfer(id);
+    check_response(id, expected, what);
+    expect_error_set(what);
+  endtask
+
+  // Queue a STATUS read right behind a transfer answered ERROR. Its address phase waits through the
+  // first ERROR cycle and is taken in the last one, so it must return the error that is being answered.
+  task automatic error_meets_status(int kind, logic [11:0] address, logic [2:0] size, logic [31:0] data,
+                                    string expected, string what);
+    int id;
+    int status_id;
+    int errors_before;
+    errors_before = errors;
+    id = push_transfer(kind, 1'b1, address, size, data, -1);
+    status_id = push_transfer(READ, 1'b1, STATUS_ADDR, 3'd2, '0, -1);
+    wait_transfer(status_id);
+    check_response(id, expected, what);
+    check_response(status_id, OKAY, {"STATUS read right behind ", what});
+    if (transfer_done_cycle[status_id % RING] != transfer_done_cycle[id % RING] + 1) begin
+      fail($sformatf("STATUS read right behind %s: address phase not in the last ERROR cycle", what));
+    end
+    if (transfer_rdata[status_id % RING][3] !== 1'b1) begin
+      fail($sformatf("STATUS read in the last ERROR cycle of %s: expected error 1, saw STATUS %h", what,
+                     transfer_rdata[status_id % RING]));
+    end
+    expect_error_bit(1'b0, {"second STATUS read after ", what});
+    if (errors == errors_before) begin
+      $display("error flag: STATUS read in the last ERROR cycle of %s read 1, the next read 0", what);
+    end
+  endtask
+
+  // Send transfers that must leave STATUS.error as it is: IDLE and BUSY, hsel low, reads of the
+  // other registers and writes answered OKAY. The MODE write keeps MODE at its value.
+  task automatic leave_error_flag();
+    int ids [$];
+    string shapes [$];
+    ids.push_back(push_transfer(IDLE_READ, 1'b1, STATUS_ADDR, 3'd2, '0, -1));
+    shapes.push_back(OKAY);
+    ids.push_back(push_transfer(BUSY_READ, 1'b1, STATUS_ADDR, 3'd2, '0, -1));
+    shapes.push_back(OKAY);
+    ids.push_back(push_transfer(IDLE, 1'b1, STATUS_ADDR, 3'd2, '0, -1));
+    shapes.push_back(OKAY);
+    ids.push_back(push_transfer(IDLE_READ, 1'b1, 12'h010, 3'd0, '0, -1));
+    shapes.push_back(OKAY);
+    ids.push_back(push_transfer(BUSY, 1'b1, MODE_ADDR, 3'd1, 32'd7, -1));
+    shapes.push_back(OKAY);
+    ids.push_back(push_transfer(READ, 1'b0, STATUS_ADDR, 3'd2, '0, -1));
+    transfer_other_waits[ids[$] % RING] = 2;
+    shapes.push_back("WWO");
+    ids.push_back(push_transfer(READ, 1'b0, 12'h010, 3'd0, '0, -1));
+    shapes.push_back(OKAY);
+    ids.push_back(push_transfer(WRITE, 1'b0, ID_ADDR, 3'd2, '0, -1));
+    shapes.push_back(OKAY);
+    ids.push_back(push_transfer(WRITE, 1'b0, MODE_ADDR, 3'd2, 32'd7, -1));
+    shapes.push_back(OKAY);
+    ids.push_back(push_transfer(READ, 1'b1, ID_ADDR, 3'd2, '0, -1));
+    shapes.push_back(OKAY);
+    ids.push_back(push_transfer(SEQ, 1'b1, MODE_ADDR, 3'd2, '0, -1));
+    shapes.push_back(OKAY);
+    ids.push_back(push_transfer(READ, 1'b1, CU_SIZE_ADDR, 3'd2, '0, -1));
+    shapes.push_back(OKAY);
+    ids.push_back(push_transfer(WRITE, 1'b1, MODE_ADDR, 3'd2, mode_shadow, -1));
+    shapes.push_back(WAIT_OKAY);
+    wait_transfer(ids[$]);
+    foreach (ids[k]) begin
+      check_response(ids[k], shapes[k], $sformatf("transfer %0d of those that leave STATUS.error", k));
+    end
+  endtask
+
   // One transfer clocked by core_clk, which runs the register slave in test mode. Inputs change and
   // outputs are sampled at the falling edge, away from the derived clock's rising edge.
   task automatic test_mode_transfer(bit write, logic [11:0] address, logic [31:0] data, string expected,
@@ -855,8 +977,9 @@
     wait_results();
     wait_hclk(30);
     bus_read(STATUS_ADDR, status, OKAY, "STATUS read");
-    if (status !== 32'h3) begin
-      fail($sformatf("%s: expected STATUS 3 (desc_free, core_up, not busy), saw %h", what, status));
+    if ((status & ~32'h8) !== 32'h3) begin
+      fail($sformatf("%s: expected STATUS 3 (desc_free, core_up, not busy) with any error bit, saw %h", what,
+                     status));
     end
   endtask
 
@@ -901,6 +1024,7 @@
   task automatic finish_run();
     expect_idle("end of run");
     #0.13ns;
+    $display("error flag: %0d ERROR responses seen, %0d STATUS reads checked", error_responses, error_flag_checks);
     if (errors == 0) begin
       $display("%s: %0d CUs checked, %0d bus transfers", test_name, res_pos, transfer_completed);
       $display("BENCH PASS");
@@ -1102,6 +1226,7 @@
     if (res_valid !== 1'b1) begin
       fail("no result waiting before the core reset");
     end
+    bus_write(MODE_ADDR, 32'd1, WAIT_ERROR, "MODE write 1 before the core reset");
     #0.37ns;
     core_rst_n = 1'b0;
     wait_hclk(4);
@@ -1109,11 +1234,29 @@
     if (status[1] !== 1'b0) begin
       fail($sformatf("core reset: expected STATUS.core_up 0, saw STATUS %h", status));
     end
+    if (status[3] !== 1'b1) begin
+      fail($sformatf("core reset: expected STATUS.error 1 kept from before the reset, saw STATUS %h", status));
+    end
     bus_write(CU_SIZE_ADDR, size_code(cu_a), WAIT_ERROR, "CU_SIZE write in core reset");
     wait_hclk(3);
     #0.61ns;
     core_rst_n = 1'b1;
     res_hold = 1'b0;
+
+    // read STATUS in the first hclk cycle after core_rst_n rises
+    id = push_transfer(READ, 1'b1, STATUS_ADDR, 3'd2, '0, -1);
+    wait_transfer(id);
+    check_response(id, OKAY, "STATUS read in the first cycle after the core reset");
+    if (transfer_done_cycle[id % RING] != core_rise_hcycle + 3) begin
+      fail($sformatf("STATUS read after the core reset: expected completion at hclk cycle %0d, saw %0d",
+                     core_rise_hcycle + 3, transfer_done_cycle[id % RING]));
+    end
+    if (transfer_rdata[id % RING][3] !== 1'b1) begin
+      fail($sformatf("STATUS read right after the core reset: expected error 1 from the CU_SIZE write, saw %h",
+                     transfer_rdata[id % RING]));
+    end
+    expect_error_bit(1'b0, "second STATUS read after the core reset");
+    $display("error flag: kept through a core reset in mid-traffic, set by the CU_SIZE write in it");
     wait_status(32'h2, 20, "core_up after the core reset");
     wait_core(400);
     expect_idle("after the core reset, before new CUs");
@@ -1122,6 +1265,30 @@
     end
     expect_idle("CUs after the core reset");
 
+    // hold core_rst_n low with the error flag set and the bus quiet
+    bus_write(ID_ADDR, 32'h0, ERROR, "ID write before a quiet core reset");
+    wait_hclk(2);
+    #0.43ns;
+    core_rst_n = 1'b0;
+    wait_hclk(12);
+    #0.91ns;
+    core_rst_n = 1'b1;
+    id = push_transfer(READ, 1'b1, STATUS_ADDR, 3'd2, '0, -1);
+    wait_transfer(id);
+    check_response(id, OKAY, "STATUS read in the first cycle after a quiet core reset");
+    if (transfer_done_cycle[id % RING] != core_rise_hcycle + 3) begin
+      fail($sformatf("STATUS read after a quiet core reset: expected completion at hclk cycle %0d, saw %0d",
+                     core_rise_hcycle + 3, transfer_done_cycle[id % RING]));
+    end
+    if (transfer_rdata[id % RING][3] !== 1'b1) begin
+      fail($sformatf("STATUS read right after a quiet core reset: expected error 1, saw %h",
+                     transfer_rdata[id % RING]));
+    end
+    expect_error_bit(1'b0, "second STATUS read after a quiet core reset");
+    $display("error flag: kept through a core reset with no access, read 1 in the first cycle after");
+    wait_status(32'h3, 40, "desc_free and core_up after a quiet core reset");
+    expect_idle("after a quiet core reset");
+
     // pulse core_rst_n for one hclk period with a descriptor held
     $display("short core reset with a descriptor held");
     streams_on = 1'b0;
@@ -1286,6 +1453,11 @@
     submit_cu(cu_x);
     streams_on = 1'b1;
     wait_core(20);
+
+    // set the error flag, read it, and set it again just before hresetn
+    bus_write(MODE_ADDR, 32'd7, WAIT_ERROR, "MODE write 7 in mid-traffic");
+    expect_error_bit(1'b1, "STATUS read after a MODE write 7 in mid-traffic");
+    bus_write(12'h020, 32'h1, ERROR, "write of offset 020 right before hresetn");
     resets = bus_reset_count;
     reset_cycle = hcycle + 1;
     request_bus_reset(reset_cycle, 3);
@@ -1297,6 +1469,8 @@
     if (transfer_rdata[read_id % RING] !== 32'd6) begin
       fail($sformatf("MODE after hresetn: expected 6, saw %h", transfer_rdata[read_id % RING]));
     end
+    expect_error_bit(1'b0, "STATUS read after hresetn in mid-traffic");
+    $display("error flag: set before hresetn in mid-traffic, read 0 after");
     expect_idle("queued CUs after hresetn");
 
     // assert hresetn 0 to 3 cycles after a CU_SIZE OKAY, queue empty
@@ -1348,6 +1522,54 @@
       expect_read(STATUS_ADDR, 32'h3, "STATUS after a CU_SIZE write abandoned by hresetn");
     end
 
+    // Assert hresetn one to four cycles after an ERROR transfer's address phase, and read STATUS
+    // in the first cycle after release. The later resets meet the flag already set.
+    for (int late = 1; late <= 8; late++) begin
+      int error_id;
+      int status_id;
+      longint start;
+      string error_kind;
+      resets = bus_reset_count;
+      start = hcycle + 4;
+      if (late <= 4) begin
+        error_kind = "read";
+        error_id = push_transfer(READ, 1'b1, 12'h100, 3'd2, '0, -1);
+      end else begin
+        error_kind = "write";
+        error_id = push_transfer(WRITE, 1'b1, MODE_ADDR, 3'd2, 32'd1, -1);
+      end
+      transfer_start[error_id % RING] = start;
+      reset_cycle = start + 1 + (late - 1) % 4;
+      request_bus_reset(reset_cycle, 2);
+      status_id = push_transfer(READ, 1'b1, STATUS_ADDR, 3'd2, '0, -1);
+      transfer_start[status_id % RING] = reset_cycle + 2;
+      wait_bus_reset_done(resets + 1);
+      wait_transfer(status_id);
+      check_response(status_id, OKAY, "STATUS read in the first cycle after hresetn");
+      if (transfer_done_cycle[status_id % RING] != reset_cycle + 4) begin
+        fail($sformatf("STATUS read after hresetn: expected completion at hclk cycle %0d, saw %0d",
+                       reset_cycle + 4, transfer_done_cycle[status_id % RING]));
+      end
+      if (transfer_rdata[status_id % RING][3] !== 1'b0) begin
+        fail($sformatf("STATUS read in the first cycle after hresetn: expected error 0, saw %h",
+                       transfer_rdata[status_id % RING]));
+      end
+      $display("error flag: hresetn from hclk edge %0d of an ERROR %s, response %s, then STATUS %h", reset_cycle - start,
+               error_kind, transfer_shape[error_id % RING] == "" ? "none" : transfer_shape[error_id % RING],
+               transfer_rdata[status_id % RING]);
+    end
+
+    // answer an ERROR in the first cycle after hresetn rises
+    resets = bus_reset_count;
+    reset_cycle = hcycle + 2;
+    request_bus_reset(reset_cycle, 2);
+    read_id = push_transfer(READ, 1'b1, 12'h800, 3'd2, '0, -1);
+    transfer_start[read_id % RING] = reset_cycle + 2;
+    wait_bus_reset_done(resets + 1);
+    wait_transfer(read_id);
+    check_response(read_id, ERROR, "read of offset 800 in the first cycle after hresetn");
+    expect_error_set("a read of offset 800 in the first cycle after hresetn");
+
     // write and read MODE from the first cycle after hresetn rises
     for (int value = 2; value <= 5; value++) begin
       reset_cycle = hcycle + 2;
@@ -1449,7 +1671,7 @@
     // write the two illegal CU sizes
     bus_write(CU_SIZE_ADDR, 32'h3, WAIT_ERROR, "CU_SIZE write 64x8");
     bus_write(CU_SIZE_ADDR, 32'hC, WAIT_ERROR, "CU_SIZE write 8x64");
-    expect_read(STATUS_ADDR, 32'h3, "STATUS after illegal CU_SIZE writes");
+    expect_read(STATUS_ADDR, 32'hB, "STATUS after illegal CU_SIZE writes");
 
     // access other offsets and sizes
     foreach (other_offsets[k]) begin
@@ -1478,7 +1700,7 @@
     bus_write(ID_ADDR, 32'h0, ERROR, "ID write");
     bus_write(STATUS_ADDR, 32'h0, ERROR, "STATUS write");
     expect_read(ID_ADDR, {BLOCK_CODE, 8'(lanes)}, "ID after a write");
-    expect_read(STATUS_ADDR, 32'h3, "STATUS after a write");
+    expect_read(STATUS_ADDR, 32'hB, "STATUS after a write");
 
     // send IDLE and BUSY transfers
     id = push_transfer(IDLE, 1'b1, MODE_ADDR, 3'd2, 32'd2, -1);
@@ -1513,7 +1735,117 @@
     cancel_next = 1'b0;
     mode_shadow = 5;
     expect_read(MODE_ADDR, 32'd5, "MODE after cancelled transfers");
-    expect_read(STATUS_ADDR, 32'h3, "STATUS after IDLE, BUSY and cancelled transfers");
+    expect_read(STATUS_ADDR, 32'hB, "STATUS after IDLE, BUSY and cancelled transfers");
+
+    // set the error flag with one ERROR of each kind
+    $display("error flag: one ERROR of each kind, each followed by two STATUS reads");
+    foreach (other_offsets[k]) begin
+      error_case(READ, other_offsets[k], 3'd2, '0, ERROR, $sformatf("read of offset %h", other_offsets[k]));
+      error_case(WRITE, other_offsets[k], 3'd2, 32'h5, ERROR, $sformatf("write of offset %h", other_offsets[k]));
+    end
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        error_case(READ, ID_ADDR, size, '0, ERROR, $sformatf("ID read with hsize %0d", size));
+        error_case(READ, STATUS_ADDR, size, '0, ERROR, $sformatf("STATUS read with hsize %0d", size));
+        error_case(WRITE, MODE_ADDR, size, 32'd3, ERROR, $sformatf("MODE write with hsize %0d", size));
+        error_case(WRITE, CU_SIZE_ADDR, size, size_code(cu_p), ERROR, $sformatf("CU_SIZE write with hsize %0d", size));
+      end
+    end
+    error_case(WRITE, ID_ADDR, 3'd2, '0, ERROR, "ID write");
+    error_case(WRITE, STATUS_ADDR, 3'd2, 32'hF, ERROR, "STATUS write");
+    error_case(WRITE, MODE_ADDR, 3'd2, 32'd0, WAIT_ERROR, "MODE write 0");
+    error_case(WRITE, MODE_ADDR, 3'd2, 32'd1, WAIT_ERROR, "MODE write 1");
+    error_case(WRITE, MODE_ADDR, 3'd2, 32'd7, WAIT_ERROR, "MODE write 7");
+    error_case(WRITE, CU_SIZE_ADDR, 3'd2, 32'h3, WAIT_ERROR, "CU_SIZE write 64x8");
+    error_case(WRITE, CU_SIZE_ADDR, 3'd2, 32'hC, WAIT_ERROR, "CU_SIZE write 8x64");
+    expect_read(MODE_ADDR, mode_shadow, "MODE after the error flag cases");
+
+    // take a STATUS read in the last cycle of each ERROR shape
+    error_meets_status(READ, 12'h010, 3'd2, '0, ERROR, "a read of offset 010");
+    error_meets_status(WRITE, ID_ADDR, 3'd2, '0, ERROR, "an ID write");
+    error_meets_status(WRITE, MODE_ADDR, 3'd2, 32'd7, WAIT_ERROR, "a MODE write 7");
+    error_meets_status(WRITE, CU_SIZE_ADDR, 3'd2, 32'h3, WAIT_ERROR, "a CU_SIZE write 64x8");
+    error_meets_status(READ, STATUS_ADDR, 3'd0, '0, ERROR, "a STATUS read with hsize 0");
+    error_meets_status(SEQ, STATUS_ADDR, 3'd3, '0, ERROR, "a SEQ STATUS read with hsize 3");
+
+    // read STATUS with a bad hsize while the flag is set
+    bus_write(MODE_ADDR, 32'd0, WAIT_ERROR, "MODE write 0");
+    id = push_transfer(READ, 1'b1, STATUS_ADDR, 3'd1, '0, -1);
+    wait_transfer(id);
+    check_response(id, ERROR, "STATUS read with hsize 1");
+    expect_error_set("a MODE write 0 and a STATUS read with hsize 1");
+
+    // read STATUS twice back to back, so the second read follows the clear by one edge
+    bus_write(ID_ADDR, 32'h0, ERROR, "ID write");
+    id = push_transfer(READ, 1'b1, STATUS_ADDR, 3'd2, '0, -1);
+    next_id = push_transfer(SEQ, 1'b1, STATUS_ADDR, 3'd2, '0, -1);
+    wait_transfer(next_id);
+    check_response(id, OKAY, "first of two back-to-back STATUS reads");
+    check_response(next_id, OKAY, "second of two back-to-back STATUS reads");
+    if (transfer_rdata[id % RING][3] !== 1'b1 || transfer_rdata[next_id % RING][3] !== 1'b0
+        || transfer_done_cycle[next_id % RING] != transfer_done_cycle[id % RING] + 1) begin
+      fail($sformatf("back-to-back STATUS reads after an ERROR: expected error 1 then 0, saw %h then %h",
+                     transfer_rdata[id % RING], transfer_rdata[next_id % RING]));
+    end else begin
+      $display("error flag: back-to-back STATUS reads after an ERROR read 1 then 0");
+    end
+
+    // answer an ERROR right behind the STATUS read that clears the flag
+    bus_write(STATUS_ADDR, 32'h0, ERROR, "STATUS write");
+    id = push_transfer(READ, 1'b1, STATUS_ADDR, 3'd2, '0, -1);
+    next_id = push_transfer(READ, 1'b1, 12'h014, 3'd2, '0, -1);
+    wait_transfer(next_id);
+    check_response(id, OKAY, "STATUS read right before an ERROR");
+    check_response(next_id, ERROR, "read of offset 014 right behind a STATUS read");
+    if (transfer_rdata[id % RING][3] !== 1'b1) begin
+      fail($sformatf("STATUS read after a STATUS write: expected error 1, saw %h", transfer_rdata[id % RING]));
+    end
+    expect_error_set("a read of offset 014 right behind a STATUS read");
+
+    // read STATUS right behind writes answered OKAY
+    bus_write(MODE_ADDR, 32'd1, WAIT_ERROR, "MODE write 1");
+    id = push_transfer(WRITE, 1'b1, MODE_ADDR, 3'd2, mode_shadow, -1);
+    next_id = push_transfer(READ, 1'b1, STATUS_ADDR, 3'd2, '0, -1);
+    wait_transfer(next_id);
+    check_response(id, WAIT_OKAY, "MODE write right before a STATUS read");
+    check_response(next_id, OKAY, "STATUS read right behind a MODE write");
+    if (transfer_rdata[next_id % RING][3] !== 1'b1) begin
+      fail($sformatf("STATUS read right behind an OKAY MODE write: expected error 1, saw %h",
+                     transfer_rdata[next_id % RING]));
+    end
+    expect_error_bit(1'b0, "STATUS read after the one right behind a MODE write");
+
+    // send transfers that leave the flag alone, with the flag set and then clear
+    $display("error flag: IDLE, BUSY, hsel low, other reads and OKAY writes leave it alone");
+    bus_write(MODE_ADDR, 32'd7, WAIT_ERROR, "MODE write 7");
+    leave_error_flag();
+    expect_error_set("a MODE write 7 and transfers that leave the flag alone");
+    leave_error_flag();
+    expect_error_bit(1'b0, "STATUS read after transfers that leave the flag alone");
+
+    // hold a STATUS read's address phase through another slave's wait states
+    bus_write(MODE_ADDR, 32'd7, WAIT_ERROR, "MODE write 7");
+    id = push_transfer(READ, 1'b0, MODE_ADDR, 3'd2, '0, -1);
+    transfer_other_waits[id % RING] = 3;
+    next_id = push_transfer(READ, 1'b1, STATUS_ADDR, 3'd2, '0, -1);
+    wait_transfer(next_id);
+    check_response(id, "WWWO", "read from another slave");
+    check_response(next_id, OKAY, "STATUS read behind another slave's wait states");
+    if (transfer_rdata[next_id % RING][3] !== 1'b1) begin
+      fail($sformatf("STATUS read held by hready low: expected error 1, saw %h", transfer_rdata[next_id % RING]));
+    end
+    expect_error_bit(1'b0, "STATUS read after the one held by hready low");
+    $display("error flag: a STATUS read held by another slave's wait states read 1, the next read 0");
+
+    // write CU_SIZE with OKAY while the flag is set
+    set_mode(cu_n[cu_p]);
+    wait_status(32'h3, 40, "desc_free and core_up before a CU_SIZE write");
+    bus_write(CU_SIZE_ADDR, 32'hC, WAIT_ERROR, "CU_SIZE write 8x64");
+    id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd2, size_code(cu_p), cu_p);
+    wait_transfer(id);
+    check_response(id, WAIT_OKAY, "CU_SIZE write with the error flag set");
+    expect_error_set("a CU_SIZE write 8x64 and a CU_SIZE write answered OKAY");
+    expect_idle("CU written with the error flag set");
 
     // hold hready low while another slave inserts wait states
     id = push_transfer(WRITE, 1'b0, MODE_ADDR, 3'd2, 32'd2, -1);
@@ -1540,6 +1872,7 @@
     wait_transfer(next_id);
     check_response(id, WAIT_OKAY, "first of two back-to-back CU_SIZE writes");
     check_response(next_id, WAIT_ERROR, "second of two back-to-back CU_SIZE writes");
+    expect_error_set("the second of two back-to-back CU_SIZE writes");
     streams_on = 1'b1;
     expect_idle("two back-to-back CU_SIZE writes");
 
@@ -1547,6 +1880,7 @@
     streams_on = 1'b0;
     fill_queue(cu_p, taken);
     bus_write(CU_SIZE_ADDR, size_code(cu_q), WAIT_ERROR, "CU_SIZE write with desc_free 0");
+    expect_error_set("a CU_SIZE write with desc_free 0");
     streams_on = 1'b1;
     expect_idle("queue full");
 
@@ -1572,7 +1906,7 @@
       if (accepted != taken + 1) begin
         fail($sformatf("back-to-back CU_SIZE writes: expected %0d OKAY, saw %0d", taken + 1, accepted));
       end
-      expect_read(STATUS_ADDR, 32'h6, "STATUS after back-to-back CU_SIZE writes");
+      expect_read(STATUS_ADDR, 32'hE, "STATUS after back-to-back CU_SIZE writes");
       streams_on = 1'b1;
       expect_idle("back-to-back CU_SIZE writes");
     end
@@ -1643,6 +1977,45 @@
     res_hold = 1'b0;
   endtask
 
+  // One ERROR of a random kind, with a STATUS read or an IDLE or BUSY read of STATUS queued right
+  // behind it when asked, some behind another slave's wait states, and hresetn 0 to 3 cycles after
+  // it when reset_after is not negative.
+  // The monitor checks the error bit of every STATUS read.
+  task automatic random_error(bit follow, int reset_after);
+    int id;
+    int kind;
+    int next_kind;
+    int resets;
+    string expected;
+    kind = int'(next_random() % 6);
+    case (kind)
+      0: id = push_transfer(READ, 1'b1, 12'h010 + 12'(next_random() % 16) * 4, 3'd2, '0, -1);
+      1: id = push_transfer(READ, 1'b1, next_random() % 2 ? ID_ADDR : STATUS_ADDR, 3'(next_random() % 2), '0, -1);
+      2: id = push_transfer(WRITE, 1'b1, next_random() % 2 ? ID_ADDR : STATUS_ADDR, 3'd2, next_random(), -1);
+      3: id = push_transfer(WRITE, 1'b1, MODE_ADDR, 3'd2, next_random() % 2 ? 32'd7 : 32'(next_random() % 2), -1);
+      4: id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd2, next_random() % 2 ? 32'h3 : 32'hC, -1);
+      default: id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd3, '0, -1);
+    endcase
+    expected = kind == 3 || kind == 4 ? WAIT_ERROR : ERROR;
+    if (follow) begin
+      next_kind = int'(next_random() % 4);
+      if (next_kind == 3) begin
+        void'(push_transfer(READ, 1'b0, STATUS_ADDR, 3'd2, '0, -1));
+        transfer_other_waits[(transfer_next - 1) % RING] = 1 + int'(next_random() % 3);
+        next_kind = 0;
+      end
+      void'(push_transfer(next_kind == 0 ? READ : next_kind == 1 ? IDLE_READ : BUSY_READ, 1'b1, STATUS_ADDR, 3'd2,
+                          '0, -1));
+    end
+    transfer_reset_after[id % RING] = reset_after;
+    resets = bus_reset_count;
+    wait_transfer(transfer_next - 1);
+    check_response(id, expected, $sformatf("random ERROR transfer of kind %0d", kind));
+    if (reset_after >= 0) begin
+      wait_bus_reset_done(resets + 1);
+    end
+  endtask
+
   // handshake at one hclk phase: random traffic, hresetn after CU_SIZE, CU_SIZE around core_rst_n rising
   task automatic test_handshake();
     int first;
@@ -1723,6 +2096,24 @@
       wait_status(32'h3, 40, "desc_free and core_up after a core reset");
       expect_idle("random core reset");
     end
+
+    // mix ERROR responses into random traffic, some with hresetn right behind them
+    $display("random traffic with ERROR responses");
+    resets = bus_reset_count;
+    for (int k = 0; k < 3 * count; k++) begin
+      if (chance(50)) begin
+        submit_cu(first + int'(next_random() % count));
+      end
+      random_error(chance(50), chance(20) ? int'(next_random() % 4) : -1);
+      if (chance(40)) begin
+        bus_read(STATUS_ADDR, data, OKAY, "STATUS read");
+      end
+      if (chance(20)) begin
+        wait_hclk(int'(next_random() % 20));
+      end
+    end
+    expect_idle("random traffic with ERROR responses");
+    $display("error flag: random ERROR traffic with %0d hresetn pulses", bus_reset_count - resets);
   endtask
 
   // watchdog
@@ -1804,6 +2195,9 @@
     core_rise_hcycle = -1;
     idle_hcycle = 0;
     okay_hcycle = -10;
+    error_flag = 1'b0;
+    error_responses = 0;
+    error_flag_checks = 0;
     withdraw = 0;
     result_waiting = 1'b0;
     result_held = '0;
