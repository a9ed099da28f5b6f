--- a/tb/gpm_tb.sv
+++ b/tb/gpm_tb.sv
@@ -43,6 +43,14 @@
   localparam int DESC_FREE_FROM = 5;
   localparam int BUSY_LOW_FROM = 7;
 
+  // hclk edges from the 3rd core_clk edge after core_rst_n rises to STATUS.core_up
+  localparam int CORE_UP_LOW_AFTER_CORE = 2;
+  localparam int CORE_UP_HIGH_AFTER_CORE = 4;
+
+  // last hclk edge after core_rst_n falls at which a CU_SIZE write is answered OKAY and dropped
+  localparam int DROPPED_UNTIL_EDGE = 2;
+  localparam longint NEVER = 64'sd1 << 60;
+
   // design ports
   logic core_clk;
   logic core_rst_n;
@@ -85,29 +93,40 @@
   int errors;
   int lanes;
   bit check_known;
+  longint watchdog_us;
 
   // clocks
   real core_period_ns;
   int hclk_phase_ps;
+  bit core_hold;
 
+  // Tests may change core_clk's period, or hold it low for a while, with the design idle.
   initial begin
     core_period_ns = 1.0;
+    core_hold = 1'b0;
     void'($value$plusargs("period_ns=%f", core_period_ns));
     core_clk = 1'b0;
     forever begin
       #(core_period_ns / 2.0 * 1ns);
       core_clk = ~core_clk;
+      if (!core_clk && core_hold) begin
+        wait (!core_hold);
+      end
     end
   end
 
-  // Keep hclk at exactly 2.0 ns. Only its phase against core_clk moves between runs.
+  int hclk_period_ps;
+
+  // Keep hclk at 2.0 ns unless a test slows the bus. Its period is an even number of ps, so that
+  // both half periods are equal.
   initial begin
     hclk_phase_ps = 300;
+    hclk_period_ps = 2000;
     void'($value$plusargs("hclk_phase_ps=%d", hclk_phase_ps));
     hclk = 1'b0;
     #(hclk_phase_ps * 1ps);
     forever begin
-      #1ns;
+      #((hclk_period_ps / 2) * 1ps);
       hclk = ~hclk;
     end
   end
@@ -269,6 +288,11 @@
   int rise_edges;
   realtime fall_time;
   int fall_late;
+  realtime rise_time;
+  int rise_late;
+  int restart_plan;
+  bit ready_reported;
+  longint pred_done_cycle [MAX_PLAN];
 
   // hclk edge numbers of reset, result and CU_SIZE events, for the STATUS checks
   longint hcycle;
@@ -276,6 +300,13 @@
   longint core_rise_hcycle;
   longint idle_hcycle;
   longint okay_hcycle;
+  longint core_early_hcycle;
+  longint core_late_hcycle;
+  bit hclk_fall_late;
+  int dropped_writes;
+
+  // hclk edges that cover one core_clk period when core_clk is the slower clock
+  int core_lag;
 
   // STATUS.error as the responses seen so far leave it
   bit error_flag;
@@ -283,9 +314,13 @@
   int error_flag_checks;
 
   // Restart both streams at the next CU boundary. Every CU written before core_rst_n rises is
-  // dropped, because CU_SIZE is answered ERROR until the hclk copy of the reset ends.
+  // dropped, and so is a write that ends after the rise when dropped_write says so. Later writes
+  // are answered ERROR until the hclk copy of the reset ends.
   always @(posedge core_rst_n) begin
     rise_edges = 0;
+    rise_time = $realtime;
+    core_early_hcycle = NEVER;
+    core_late_hcycle = NEVER;
     restart_request = 1'b1;
   end
 
@@ -336,10 +371,21 @@
     if (fall_edges < 1000000) begin
       fall_edges++;
     end
+    if (rise_edges == 0) begin
+      rise_late = $realtime - rise_time < CLEAN_MARGIN;
+    end
     if (rise_edges < 1000000) begin
       rise_edges++;
     end
 
+    // note the hclk edge count at the 3rd core_clk edge after the rise, for core_up
+    if (rise_edges == 3) begin
+      core_early_hcycle = hcycle;
+    end
+    if (rise_edges == 3 + rise_late) begin
+      core_late_hcycle = hcycle;
+    end
+
     // check the stream ports through a core reset
     if (fall_edges >= READY_LOW_FROM_EDGE + fall_late
         && (core_rst_n === 1'b0 || rise_edges <= READY_LOW_UNTIL_EDGE)) begin
@@ -377,6 +423,7 @@
       pred_beat++;
       last_progress = core_cycle;
       if (pred_beat == cu_samples(plan[pred_pos]) / 8 * cu_n[plan[pred_pos]]) begin
+        pred_done_cycle[pred_pos] = core_cycle;
         pred_pos++;
         pred_beat = 0;
       end
@@ -399,6 +446,8 @@
       pred_pos = plan_size;
       pred_beat = 0;
       res_pos = plan_size;
+      restart_plan = plan_size;
+      ready_reported = 1'b0;
       src_valid <= 1'b0;
       pred_valid <= 1'b0;
     end else begin
@@ -434,6 +483,15 @@
       end
     end
 
+    // Check that no beat is taken after a core reset before a CU written after it. Its descriptor
+    // can reach the core only after the write has ended with OKAY.
+    if (core_rst_n === 1'b1 && plan_size == restart_plan && (src_ready === 1'b1 || pred_ready === 1'b1)
+        && !ready_reported) begin
+      fail($sformatf("src_ready %b pred_ready %b at core_clk edge %0d after core_rst_n rose, with no CU written since",
+                     src_ready, pred_ready, rise_edges));
+      ready_reported = 1'b1;
+    end
+
     res_ready <= !res_hold && !chance(res_stall);
   end
 
@@ -540,6 +598,9 @@
     bit issue;
 
     hcycle++;
+    if (hcycle == core_fall_hcycle + 1) begin
+      hclk_fall_late = $realtime - fall_time < CLEAN_MARGIN;
+    end
     if (check_known && ^{hreadyout, hresp} === 1'bx) begin
       fail($sformatf("unknown bus output: hreadyout %b hresp %b", hreadyout, hresp));
     end
@@ -584,9 +645,15 @@
           transfer_done_cycle[data_id] = hcycle;
           transfer_done_time[data_id] = $realtime;
           if (!transfer_error[data_id] && transfer_plan_cu[data_id] >= 0) begin
-            plan[plan_size] = transfer_plan_cu[data_id];
-            plan_size++;
-            okay_hcycle = hcycle;
+            if (dropped_write(hcycle - 1)) begin
+              dropped_writes++;
+              $display("CU_SIZE write checked at hclk edge %0d after core_rst_n fell: OKAY, dropped",
+                       hcycle - 1 - core_fall_hcycle);
+            end else begin
+              plan[plan_size] = transfer_plan_cu[data_id];
+              plan_size++;
+              okay_hcycle = hcycle;
+            end
           end
           if (data_to_dut && reads_status(data_id) && !transfer_error[data_id]) begin
             if (check_known) begin
@@ -677,6 +744,12 @@
     core_fall_hcycle = hcycle;
   end
 
+  // A CU_SIZE write checked up to the 2nd hclk edge after the fall is dropped with the queued CUs,
+  // even when it ends after core_rst_n has risen.
+  function automatic bit dropped_write(longint check_edge);
+    return check_edge > core_fall_hcycle && check_edge <= core_fall_hcycle + DROPPED_UNTIL_EDGE + hclk_fall_late;
+  endfunction
+
   always @(posedge core_rst_n) begin
     core_rise_hcycle = hcycle;
   end
@@ -706,14 +779,20 @@
                        address_edge - core_fall_hcycle));
       end
     end
-    if (!in_reset && address_edge >= rise + CORE_UP_HIGH_FROM && status[1] !== 1'b1) begin
+    if (!in_reset && address_edge > rise && address_edge >= core_fall_hcycle + CORE_UP_LOW_FROM
+        && address_edge <= core_early_hcycle + CORE_UP_LOW_AFTER_CORE && status[1] !== 1'b0) begin
+      fail($sformatf("STATUS %h at hclk edge %0d after core_rst_n rose, core logic not yet out of reset: %s",
+                     status, address_edge - rise, "expected core_up 0"));
+    end
+    if (!in_reset && address_edge >= rise + CORE_UP_HIGH_FROM
+        && address_edge >= core_late_hcycle + CORE_UP_HIGH_AFTER_CORE && status[1] !== 1'b1) begin
       fail($sformatf("STATUS %h at hclk edge %0d after core_rst_n rose: expected core_up 1", status,
                      address_edge - rise));
     end
     if (address_edge == okay_hcycle && (status[0] !== 1'b0 || status[2] !== 1'b1)) begin
       fail($sformatf("STATUS %h right after a CU_SIZE OKAY: expected desc_free 0 and busy 1", status));
     end
-    if (res_pos == plan_size && idle_hcycle > okay_hcycle && address_edge >= idle_hcycle + BUSY_LOW_FROM
+    if (res_pos == plan_size && idle_hcycle > okay_hcycle && address_edge >= idle_hcycle + BUSY_LOW_FROM + core_lag
         && status[2] !== 1'b0) begin
       fail($sformatf("STATUS %h at hclk edge %0d after the last result or core reset: expected busy 0",
                      status, address_edge - idle_hcycle));
@@ -972,10 +1051,10 @@
     end
   endtask
 
-  task automatic expect_idle(string what);
+  task automatic expect_idle(string what, int idle_limit = 10000);
     logic [31:0] status;
-    wait_results();
-    wait_hclk(30);
+    wait_results(idle_limit);
+    wait_hclk(30 + core_lag);
     bus_read(STATUS_ADDR, status, OKAY, "STATUS read");
     if ((status & ~32'h8) !== 32'h3) begin
       fail($sformatf("%s: expected STATUS 3 (desc_free, core_up, not busy) with any error bit, saw %h", what,
@@ -1000,14 +1079,35 @@
     res_stall = result_stall;
   endtask
 
+  task automatic update_core_lag();
+    core_lag = 0;
+    if (core_period_ns * 1000.0 > hclk_period_ps) begin
+      core_lag = int'($ceil(core_period_ns * 1000.0 / hclk_period_ps));
+    end
+  endtask
+
+  // change both clock periods with the design idle and let the new periods settle
+  task automatic set_clocks(real core_ns, int hclk_ps);
+    if (core_ns == core_period_ns && hclk_ps == hclk_period_ps) begin
+      return;
+    end
+    core_period_ns = core_ns;
+    hclk_period_ps = hclk_ps;
+    wait_hclk(4);
+    wait_core(4);
+    update_core_lag();
+    $display("clocks: core_clk %0.3f ns, hclk %0d ps", core_ns, hclk_ps);
+  endtask
+
   // bring-up after the power-on resets
   task automatic bring_up();
     logic [31:0] id_value;
+    update_core_lag();
     wait_hclk(6);
     #0.37ns;
     core_rst_n = 1'b1;
     wait_bus_reset_done(0);
-    wait_status(32'h2, 50, "core_up after power-on");
+    wait_status(32'h2, 50 + 4 * core_lag, "core_up after power-on");
     bus_read(ID_ADDR, id_value, OKAY, "ID read");
     lanes = int'(id_value[7:0]);
     if (id_value[31:8] !== BLOCK_CODE || !(lanes == 4 || lanes == 8)) begin
@@ -1190,10 +1290,12 @@
     return "falling";
   endfunction
 
-  // core reset alone: mid-traffic, short pulse, and CU_SIZE writes around both edges
+  // core reset alone: mid-traffic, short pulse, CU_SIZE writes around both edges, races at other
+  // clock periods and a reset in the pair stage
   task automatic test_core_reset();
     int first;
     int count;
+    real run_period_ns;
     int cu_a;
     int cu_b;
     int cu_c;
@@ -1209,6 +1311,7 @@
     load_cases("smoke", first, count);
     bring_up();
     stream_settings(0, 0, 0);
+    run_period_ns = core_period_ns;
     cu_a = small_cu(first, count, -1, -1);
     cu_b = small_cu(first, count, cu_a, -1);
     cu_c = small_cu(first, count, cu_a, cu_b);
@@ -1416,6 +1519,19 @@
     submit_cu(cu_b);
     submit_cu(cu_c);
     expect_idle("CUs after test mode");
+
+    // race CU_SIZE against a short core reset at the grade's clocks and with a slower hclk
+    reset_race(first, count, 0.833, 2000);
+    reset_race(first, count, run_period_ns, 2300);
+    reset_race(first, count, run_period_ns, 5000);
+
+    // write CU_SIZE right after core_up at slow core clocks
+    reset_slow(first, count, 9.0);
+    reset_slow(first, count, 100.0);
+
+    // reset the pair stage with results held
+    set_clocks(run_period_ns, 2000);
+    reset_pair_stage(first, count);
   endtask
 
   // hresetn alone: mid-traffic, right after CU_SIZE OKAY, and the first cycle after release
@@ -2116,13 +2232,216 @@
     $display("error flag: random ERROR traffic with %0d hresetn pulses", bus_reset_count - resets);
   endtask
 
-  // watchdog
+  // first 8x8 CU of a range, preferring N 6, else the first CU
+  function automatic int cu_8x8(int first, int count);
+    int found;
+    found = first;
+    for (int cu = first + count - 1; cu >= first; cu--) begin
+      if (cu_log_w[cu] == 0 && cu_log_h[cu] == 0 && (cu_log_w[found] + cu_log_h[found] > 0 || cu_n[cu] == 6)) begin
+        found = cu;
+      end
+    end
+    return found;
+  endfunction
+
+  // Race a CU_SIZE write, checked at the 1st or 2nd hclk edge after a short core reset falls,
+  // against the reset, then run a CU of another size once core_up reads 1. Every trial restarts
+  // core_clk at one of seven phases against hclk, because the race is decided by that phase and
+  // the two clocks are close to commensurate at some of the periods used here.
+  task automatic reset_race(int first, int count, real core_ns, int hclk_ps);
+    int cu_drop;
+    int cu_next;
+    int id;
+    int length_ps;
+    int offset_ps;
+    int phase_ps;
+    int trials;
+    int failed;
+    int errors_before;
+    int offsets [4];
+    longint fall_edge;
+    real release_ps;
+    string line;
+
+    set_clocks(core_ns, hclk_ps);
+    watchdog_us += 100;
+    cu_drop = cu_8x8(first, count);
+    cu_next = small_cu(first, count, cu_drop, -1);
+    offsets = '{11, 31, 60, 140};
+    $display("reset race: hclk %0d ps, core_clk %0.3f ns, dropped %s, next %s", hclk_ps, core_ns,
+             cu_name(cu_drop), cu_name(cu_next));
+    trials = 0;
+    failed = 0;
+
+    for (int check = 1; check <= 2; check++) begin
+      line = "";
+      foreach (offsets[k]) begin
+        for (int step = 0; step < 7; step++) begin
+          errors_before = errors;
+          offset_ps = offsets[k];
+          length_ps = hclk_ps + 10 + 50 * step;
+          phase_ps = int'(core_ns * 1000.0 * ((step + 2 * k) % 7) / 7.0) + 37;
+
+          // schedule the write so that its wait state ends at hclk edge check after the fall
+          set_mode(cu_n[cu_drop]);
+          wait_status(32'h3, 40, "desc_free and core_up before the race");
+          fall_edge = hcycle + 6;
+          id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd2, size_code(cu_drop), cu_drop);
+          transfer_start[id % RING] = fall_edge + check - 2;
+
+          // hold core_clk low, then let it rise phase_ps after the hclk edge before the fall
+          core_hold = 1'b1;
+          @(negedge core_clk);
+          wait (hcycle >= fall_edge - 1);
+          release_ps = hclk_ps + phase_ps - core_ns * 500.0;
+          while (release_ps >= core_ns * 1000.0) begin
+            release_ps -= core_ns * 1000.0;
+          end
+          #(release_ps * 1ps);
+          core_hold = 1'b0;
+
+          // pulse core_rst_n
+          wait (hcycle >= fall_edge);
+          #(offset_ps * 1ps);
+          core_rst_n = 1'b0;
+          #(length_ps * 1ps);
+          core_rst_n = 1'b1;
+          wait_transfer(id);
+          check_response(id, WAIT_OKAY, $sformatf("CU_SIZE write checked at hclk edge %0d after the fall", check));
+          if (transfer_done_cycle[id % RING] - 1 - core_fall_hcycle != check) begin
+            fail($sformatf("race: write checked at hclk edge %0d after the fall, not %0d",
+                           transfer_done_cycle[id % RING] - 1 - core_fall_hcycle, check));
+          end
+
+          // give a stale descriptor time to show, then write the next CU
+          wait_status(32'h3, 40 + 4 * core_lag, "desc_free and core_up after the race");
+          wait_core(40);
+          submit_cu(cu_next);
+          expect_idle($sformatf("race at hclk edge %0d, fall %0d ps after the edge, low %0d ps, core_clk %0d ps after",
+                                check, offset_ps, length_ps, phase_ps));
+          trials++;
+          if (errors != errors_before) begin
+            failed++;
+            line = {line, $sformatf(" %0d/%0d/%0d", offset_ps, length_ps, phase_ps)};
+          end
+        end
+      end
+      $display("reset race, write checked at hclk edge %0d: failed at fall offset/low time/core_clk phase (ps):%s",
+               check, line == "" ? " none" : line);
+    end
+    $display("reset race: %0d of %0d trials failed, %0d writes dropped so far", failed, trials, dropped_writes);
+  endtask
+
+  // Write CU_SIZE as soon as core_up reads 1 after a 6 ns core reset, with core_clk slower than hclk
+  task automatic reset_slow(int first, int count, real core_ns);
+    int cu_first;
+    int cu_other;
+    int id;
+    int idle_limit;
+    longint up_cycle;
+
+    set_clocks(core_ns, 2000);
+    watchdog_us += longint'(core_ns * 4.0);
+    cu_first = cu_8x8(first, count);
+    cu_other = small_cu(first, count, cu_first, -1);
+    idle_limit = 3000;
+    $display("slow core: core_clk %0.3f ns, hclk %0d ps, first %s, then %s", core_ns, hclk_period_ps,
+             cu_name(cu_first), cu_name(cu_other));
+
+    for (int trial = 0; trial < 3; trial++) begin
+      set_mode(cu_n[cu_first]);
+      wait_status(32'h3, 40 + 4 * core_lag, "desc_free and core_up before the core reset");
+
+      // move the fall by a third of a core_clk period each time
+      @(posedge core_clk);
+      #(core_ns * 1000.0 * trial / 3.0 * 1ps + 0.37ns);
+      core_rst_n = 1'b0;
+      #6ns;
+      core_rst_n = 1'b1;
+
+      // poll core_up and write CU_SIZE in the next transfer
+      wait_status(32'h2, 200 + 8 * core_lag, "core_up after a 6 ns core reset");
+      up_cycle = hcycle;
+      id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd2, size_code(cu_first), cu_first);
+      wait_transfer(id);
+      check_response(id, WAIT_OKAY, "CU_SIZE write right after core_up");
+      $display("slow core, trial %0d: core_up read 1 at hclk edge %0d after the rise, CU_SIZE %s", trial,
+               up_cycle - core_rise_hcycle, transfer_shape[id % RING]);
+      expect_idle("CU written right after core_up", idle_limit);
+
+      // write more CUs
+      submit_cu(cu_other);
+      submit_cu(cu_first);
+      expect_idle("CUs after the first one", idle_limit);
+    end
+  endtask
+
+  // core reset while the pair stage runs with res_ready low, 140 to 160 cycles after the first
+  // CU's last prediction beat
+  task automatic reset_pair_stage(int first, int count);
+    int cu_eight;
+    int cu_other;
+    int start;
+    int delay_first;
+    int delay_last;
+    longint limit;
+
+    watchdog_us += 50;
+    cu_eight = cu_8x8(first, count);
+    cu_other = small_cu(first, count, cu_eight, -1);
+    delay_first = 140;
+    delay_last = 160;
+    $display("pair stage reset: three of %s, reset %0d to %0d cycles after the first CU's predictions",
+             cu_name(cu_eight), delay_first, delay_last);
+
+    for (int delay = delay_first; delay <= delay_last; delay++) begin
+      res_hold = 1'b1;
+      start = plan_size;
+      for (int k = 0; k < 3; k++) begin
+        submit_cu(cu_eight);
+      end
+
+      // wait for the first CU's last prediction beat
+      limit = core_cycle + 20000;
+      while (pred_pos <= start && core_cycle < limit) begin
+        @(posedge core_clk);
+      end
+      if (pred_pos <= start) begin
+        fail("pair stage reset: the first CU's predictions never ended");
+      end
+      while (core_cycle < pred_done_cycle[start] + delay) begin
+        @(posedge core_clk);
+      end
+
+      // check the state that the reset must meet
+      $display("pair stage reset at %0d cycles: res_valid %b, CUs with every beat taken: source %0d, prediction %0d",
+               delay, res_valid, src_pos - start, pred_pos - start);
+      if (pred_pos < start + 2 || src_pos < start + 2) begin
+        fail($sformatf("pair stage reset at %0d cycles: expected the second CU complete on both streams", delay));
+      end
+      #0.3ns;
+      core_rst_n = 1'b0;
+      #2ns;
+      core_rst_n = 1'b1;
+      res_hold = 1'b0;
+
+      // run CUs after the reset
+      wait_status(32'h3, 40, "desc_free and core_up after the core reset");
+      submit_cu(cu_eight);
+      submit_cu(cu_other);
+      submit_cu(cu_eight);
+      expect_idle($sformatf("CUs after a core reset %0d cycles after the first CU's predictions", delay));
+    end
+  endtask
+
+  // watchdog, which long parts of a test extend
   initial begin
-    longint limit_us;
-    limit_us = 200;
-    void'($value$plusargs("watchdog_us=%d", limit_us));
-    #(limit_us * 1us);
-    $display("BENCH FAIL: watchdog after %0d us", limit_us);
+    watchdog_us = 200;
+    void'($value$plusargs("watchdog_us=%d", watchdog_us));
+    while ($realtime < watchdog_us * 1us) begin
+      #(watchdog_us * 1us - $realtime);
+    end
+    $display("BENCH FAIL: watchdog after %0d us", watchdog_us);
     $finish;
   end
 
@@ -2174,6 +2493,15 @@
     fall_time = 0;
     fall_late = 0;
     rise_edges = 1000000;
+    rise_time = 0;
+    rise_late = 0;
+    restart_plan = 0;
+    ready_reported = 1'b0;
+    core_early_hcycle = NEVER;
+    core_late_hcycle = NEVER;
+    hclk_fall_late = 1'b0;
+    dropped_writes = 0;
+    core_lag = 0;
     transfer_next = 0;
     transfer_issue = 0;
     transfer_completed = 0;
