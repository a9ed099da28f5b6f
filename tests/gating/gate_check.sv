// Clock gate activity check

module gate_check;

  localparam int SETS = 10;
  localparam int GROUPS = 4;
  localparam int BUFFERS = 2;
  localparam int CANDIDATES = 6;

  // gate numbers, in the order of the specification's table
  localparam int DIFFERENCE = 0;
  localparam int PREFIX = 1;
  localparam int STAGE = PREFIX + SETS;
  localparam int SUM = STAGE + GROUPS;
  localparam int HOLD = SUM + GROUPS;
  localparam int SUMS = HOLD + 1;
  localparam int TOTAL = SUMS + BUFFERS * CANDIDATES;
  localparam int SELECT = TOTAL + BUFFERS * CANDIDATES;
  localparam int SPLIT = SELECT + 1;
  localparam int COST = SPLIT + 1;
  localparam int LEVEL1 = COST + 1;
  localparam int LEVEL2 = LEVEL1 + 1;
  localparam int RUNNING = LEVEL2 + 1;
  localparam int GATES = RUNNING + 1;

  // The logic leaves reset at the 4th core_clk edge after core_rst_n rises, and counts start at the 5th.
  // A rise closer than 100 ps to an edge may be taken one edge late, which can add one edge to each count.
  // The gates are checked in reset only from the 4th edge after the fall to the 3rd after the rise, so
  // that a pin change close to an edge moves neither end.
  localparam int RELEASE_EDGES = 4;
  localparam int FALL_EDGES = 4;
  localparam int EDGE_LIMIT = 1000000;
  localparam realtime CLEAN_MARGIN = 0.1ns;
  localparam int REPORT_LIMIT = 10;

  string names [GATES];
  longint edges [GATES];
  longint idle_edges [GATES];
  bit ticked [GATES];
  int since_fall;
  int since_rise;
  realtime rise_time;
  bit rise_late;
  bit fall_seen;
  int resets;
  int first_counted;
  bit released;
  bit idle;
  longint reset_edges_due;
  longint reset_misses;
  int reported;

  // name the gates
  initial begin
    names[DIFFERENCE] = "difference";
    for (int set = 0; set < SETS; set++) begin
      names[PREFIX + set] = $sformatf("prefix[%0d]", set);
    end
    for (int group = 0; group < GROUPS; group++) begin
      names[STAGE + group] = $sformatf("stage[%0d]", group);
      names[SUM + group] = $sformatf("sum[%0d]", group);
    end
    names[HOLD] = "hold";
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        names[SUMS + buffer * CANDIDATES + candidate] = $sformatf("sums[%0d][%0d]", buffer, candidate);
        names[TOTAL + buffer * CANDIDATES + candidate] = $sformatf("total[%0d][%0d]", buffer, candidate);
      end
    end
    names[SELECT] = "select";
    names[SPLIT] = "split";
    names[COST] = "cost";
    names[LEVEL1] = "level1";
    names[LEVEL2] = "level2";
    names[RUNNING] = "running";
    since_fall = EDGE_LIMIT;
    since_rise = EDGE_LIMIT;
    resets = 0;
    first_counted = 0;
  end

  // follow the core reset pin
  always @(negedge gpm_tb.core_rst_n) begin
    since_fall = 0;
    fall_seen = 1'b1;
  end

  // Restart the counts at each release, not at the pin's first value. The testbench drops every CU
  // written before a release.
  always @(posedge gpm_tb.core_rst_n) begin
    if (fall_seen) begin
      since_rise = 0;
      rise_time = $realtime;
      resets++;
      first_counted = gpm_tb.plan_size;
      foreach (edges[i]) begin
        edges[i] = 0;
      end
    end
  end

  always @(posedge gpm_tb.core_clk) begin
    if (since_rise == 0) begin
      rise_late = $realtime - rise_time < CLEAN_MARGIN;
    end
    if (since_fall < EDGE_LIMIT) begin
      since_fall++;
    end
    if (since_rise < EDGE_LIMIT) begin
      since_rise++;
    end
  end

  // sample the block state between the gated edges
  always @(negedge gpm_tb.core_clk) begin
    released = gpm_tb.core_rst_n === 1'b1 && since_rise >= RELEASE_EDGES && since_rise < since_fall;
    idle = released && gpm_tb.src_pos == gpm_tb.plan_size && gpm_tb.pred_pos == gpm_tb.plan_size
           && gpm_tb.res_pos == gpm_tb.plan_size && gpm_tb.res_valid !== 1'b1;
  end

  // check that every gate passed the last edge inside a core reset
  always @(negedge gpm_tb.core_clk) begin
    if (gpm_tb.test_mode === 1'b0 && since_fall >= FALL_EDGES
        && (gpm_tb.core_rst_n === 1'b0 || (since_rise < RELEASE_EDGES && since_rise < since_fall))) begin
      foreach (ticked[i]) begin
        reset_edges_due++;
        if (!ticked[i]) begin
          reset_misses++;
          if (reported < REPORT_LIMIT) begin
            $display("GATE FAIL at %0.3f ns: gated clock %s stopped in core reset", $realtime, names[i]);
            reported++;
          end
        end
      end
    end
    foreach (ticked[i]) begin
      ticked[i] = 1'b0;
    end
  end

  task automatic edge_seen(int gate);
    ticked[gate] = 1'b1;
    if (released) begin
      edges[gate]++;
    end
    if (idle) begin
      idle_edges[gate]++;
      if (reported < REPORT_LIMIT) begin
        $display("GATE FAIL at %0.3f ns: gated clock %s toggles with the block idle", $realtime, names[gate]);
        reported++;
      end
    end
  endtask

  // probe the gated clocks
  always @(posedge gpm_tb.dut.u_region_path.u_front_end.difference_clk) edge_seen(DIFFERENCE);

  for (genvar set = 0; set < SETS; set++) begin : g_set
    always @(posedge gpm_tb.dut.u_region_path.u_front_end.g_set[set].prefix_clk) edge_seen(PREFIX + set);
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always @(posedge gpm_tb.dut.u_region_path.u_array.g_group[group].stage_clk) edge_seen(STAGE + group);
    always @(posedge gpm_tb.dut.u_region_path.u_array.g_group[group].sum_clk) edge_seen(SUM + group);
  end

  always @(posedge gpm_tb.dut.u_result_path.u_writer.hold_clk) edge_seen(HOLD);

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
    for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
      localparam int SLOT = buffer * CANDIDATES + candidate;

      always @(posedge gpm_tb.dut.u_result_path.u_pair.g_buffer[buffer].g_cand[candidate].sums_clk)
        edge_seen(SUMS + SLOT);
      always @(posedge gpm_tb.dut.u_result_path.u_pair.g_buffer[buffer].g_cand[candidate].total_clk)
        edge_seen(TOTAL + SLOT);
    end
  end

  always @(posedge gpm_tb.dut.u_result_path.u_pair.select_clk) edge_seen(SELECT);
  always @(posedge gpm_tb.dut.u_result_path.u_pair.split_clk) edge_seen(SPLIT);
  always @(posedge gpm_tb.dut.u_result_path.u_pair.cost_clk) edge_seen(COST);
  always @(posedge gpm_tb.dut.u_result_path.u_pair.level1_clk) edge_seen(LEVEL1);
  always @(posedge gpm_tb.dut.u_result_path.u_pair.level2_clk) edge_seen(LEVEL2);
  always @(posedge gpm_tb.dut.u_result_path.u_pair.running_clk) edge_seen(RUNNING);

  // edges of one gate for one CU, from the specification's table
  function automatic longint edges_per_cu(int gate, int candidates, int samples, int lanes, int parity);
    int slot;
    if (gate < HOLD) begin
      return candidates * samples / lanes;
    end
    if (gate == HOLD) begin
      return candidates;
    end
    if (gate < TOTAL) begin
      slot = gate - SUMS;
      return slot % CANDIDATES < candidates ? 4 : 0;
    end
    if (gate < SELECT) begin
      slot = gate - TOTAL;
      return slot % CANDIDATES < candidates && slot / CANDIDATES == parity ? 1 : 0;
    end
    if (gate == SELECT || gate == SPLIT) begin
      return 64;
    end
    return 128;
  endfunction

  // compare the counts since the last core reset with the CUs written after it
  final begin
    longint expected [GATES];
    int cu;
    int wrong;
    longint idle_total;

    foreach (expected[i]) begin
      expected[i] = 0;
    end
    for (int position = first_counted; position < gpm_tb.plan_size; position++) begin
      cu = gpm_tb.plan[position];
      for (int gate = 0; gate < GATES; gate++) begin
        expected[gate] += edges_per_cu(gate, gpm_tb.cu_n[cu], gpm_tb.cu_samples(cu), gpm_tb.lanes,
                                       (position - first_counted) % 2);
      end
    end

    wrong = 0;
    idle_total = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      idle_total += idle_edges[gate];
      $display("gate %s: %0d edges, %0d expected, %0d while idle", names[gate], edges[gate], expected[gate],
               idle_edges[gate]);
      if (edges[gate] != expected[gate] && !(rise_late && edges[gate] == expected[gate] + 1)) begin
        wrong++;
        $display("GATE FAIL: gated clock %s gave %0d edges, expected %0d", names[gate], edges[gate],
                 expected[gate]);
      end
    end

    $display("gate: %0d gates, %0d CUs after core reset %0d, %0d counts wrong, %0d idle edges", GATES,
             gpm_tb.plan_size - first_counted, resets, wrong, idle_total);
    $display("gate: %0d gated edges due in core reset, %0d missing", reset_edges_due, reset_misses);
    if (resets == 0 || wrong != 0 || idle_total != 0 || reset_misses != 0) begin
      $display("GATE FAIL");
    end else begin
      $display("GATE PASS");
    end
  end

endmodule

bind gpm_tb gate_check u_gate_check ();
