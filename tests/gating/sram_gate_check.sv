// SRAM clock gate check

module sram_gate_check;

  localparam int MACROS = 10;
  localparam int BANKS = 2;
  localparam int WORD_SAMPLES = 16;
  localparam int RESULT_WORDS = 8;

  // The enables reach every macro by the 3rd core_clk edge after the first core_rst_n fall, so the
  // check starts at the 4th. Before that the enables are unknown from power-on.
  localparam int FALL_EDGES = 4;
  localparam int EDGE_LIMIT = 1000000;

  // Count accesses from the 4th core_clk edge after core_rst_n rises until it falls again. The enable
  // registers are still in reset at that edge, and at the 5th after a rise closer than 100 ps, so the
  // count is exact either way and needs no late-rise allowance, because ce_in does not include the reset.
  // A short pulse reaches the enable registers only after the pin has risen, and the accesses of the
  // dropped CUs in that gap come before the 4th edge.
  localparam int RELEASE_EDGES = 4;
  localparam int REPORT_LIMIT = 10;

  string names [MACROS];
  wire [MACROS-1:0] ram_clk;
  wire [MACROS-1:0] ram_ce;

  // probe the macros' pins
  assign ram_clk[0] = gpm_tb.dut.u_src_bank0.u_ram_lo.clk;
  assign ram_clk[1] = gpm_tb.dut.u_src_bank0.u_ram_hi.clk;
  assign ram_clk[2] = gpm_tb.dut.u_src_bank1.u_ram_lo.clk;
  assign ram_clk[3] = gpm_tb.dut.u_src_bank1.u_ram_hi.clk;
  assign ram_clk[4] = gpm_tb.dut.u_pred_bank0.u_ram_lo.clk;
  assign ram_clk[5] = gpm_tb.dut.u_pred_bank0.u_ram_hi.clk;
  assign ram_clk[6] = gpm_tb.dut.u_pred_bank1.u_ram_lo.clk;
  assign ram_clk[7] = gpm_tb.dut.u_pred_bank1.u_ram_hi.clk;
  assign ram_clk[8] = gpm_tb.dut.u_result_path.g_bank[0].u_bank.u_ram.clk;
  assign ram_clk[9] = gpm_tb.dut.u_result_path.g_bank[1].u_bank.u_ram.clk;

  assign ram_ce[0] = gpm_tb.dut.u_src_bank0.u_ram_lo.ce_in;
  assign ram_ce[1] = gpm_tb.dut.u_src_bank0.u_ram_hi.ce_in;
  assign ram_ce[2] = gpm_tb.dut.u_src_bank1.u_ram_lo.ce_in;
  assign ram_ce[3] = gpm_tb.dut.u_src_bank1.u_ram_hi.ce_in;
  assign ram_ce[4] = gpm_tb.dut.u_pred_bank0.u_ram_lo.ce_in;
  assign ram_ce[5] = gpm_tb.dut.u_pred_bank0.u_ram_hi.ce_in;
  assign ram_ce[6] = gpm_tb.dut.u_pred_bank1.u_ram_lo.ce_in;
  assign ram_ce[7] = gpm_tb.dut.u_pred_bank1.u_ram_hi.ce_in;
  assign ram_ce[8] = gpm_tb.dut.u_result_path.g_bank[0].u_bank.u_ram.ce_in;
  assign ram_ce[9] = gpm_tb.dut.u_result_path.g_bank[1].u_bank.u_ram.ce_in;

  // state of the cycle being judged
  logic ce_at_edge [MACROS];
  logic ce_seen [MACROS];
  int rises [MACROS];
  realtime rise_time [MACROS];
  bit unknown [MACROS];
  realtime edge_time;
  bit checking;

  // figures of the run
  longint clocked [MACROS];
  longint accessed [MACROS];
  longint counted [MACROS];
  longint open_idle [MACROS];
  longint shut_accessed [MACROS];
  longint off_edge [MACROS];
  longint unknown_cycles [MACROS];
  longint changed_at_edge [MACROS];
  longint released [MACROS];
  bit fall_seen;
  int edges_after_fall;
  int since_fall;
  int since_rise;
  int resets;
  int first_counted;
  int reported;

  initial begin
    names[0] = "u_src_bank0.u_ram_lo";
    names[1] = "u_src_bank0.u_ram_hi";
    names[2] = "u_src_bank1.u_ram_lo";
    names[3] = "u_src_bank1.u_ram_hi";
    names[4] = "u_pred_bank0.u_ram_lo";
    names[5] = "u_pred_bank0.u_ram_hi";
    names[6] = "u_pred_bank1.u_ram_lo";
    names[7] = "u_pred_bank1.u_ram_hi";
    names[8] = "u_result_path.g_bank[0].u_bank.u_ram";
    names[9] = "u_result_path.g_bank[1].u_bank.u_ram";
    edges_after_fall = 0;
    since_fall = EDGE_LIMIT;
    since_rise = EDGE_LIMIT;
    resets = 0;
    first_counted = 0;
    edge_time = -1.0;
  end

  function automatic void report(int macro, string message);
    if (reported < REPORT_LIMIT) begin
      $display("SRAM GATE FAIL at %0.3f ns: %s %s", edge_time, names[macro], message);
      reported++;
    end
  endfunction

  // follow the core reset pin
  always @(negedge gpm_tb.core_rst_n) begin
    fall_seen = 1'b1;
    since_fall = 0;
  end

  // Restart the access counts at each release. The testbench drops every CU written before it.
  always @(posedge gpm_tb.core_rst_n) begin
    if (fall_seen) begin
      since_rise = 0;
      resets++;
      first_counted = gpm_tb.plan_size;
      foreach (released[macro]) begin
        released[macro] = 0;
      end
    end
  end

  // Take ce_in at the core_clk edge, before the enable registers load. The gate and the macro model
  // have no delay, so the macro clock rises in the same time step and the macro reads this value too.
  // The value read at the macro clock edge is kept as well and must agree.
  always @(posedge gpm_tb.core_clk) begin
    if (fall_seen && edges_after_fall < EDGE_LIMIT) begin
      edges_after_fall++;
    end
    if (since_fall < EDGE_LIMIT) begin
      since_fall++;
    end
    if (since_rise < EDGE_LIMIT) begin
      since_rise++;
    end
    checking = edges_after_fall >= FALL_EDGES && gpm_tb.test_mode === 1'b0 && gpm_tb.scan_en === 1'b0;
    edge_time = $realtime;
    for (int macro = 0; macro < MACROS; macro++) begin
      ce_at_edge[macro] = ram_ce[macro];
      if ($isunknown(ram_ce[macro]) || $isunknown(ram_clk[macro])) begin
        unknown[macro] = 1'b1;
      end
    end
  end

  // record each rise of a macro clock and the enable that the macro reads with it
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    always @(posedge ram_clk[macro]) begin
      rises[macro]++;
      rise_time[macro] = $realtime;
      ce_seen[macro] = ram_ce[macro];
      if (ram_clk[macro] !== 1'b1) begin
        unknown[macro] = 1'b1;
      end
    end

    always @(ram_clk[macro] or ram_ce[macro]) begin
      if ($isunknown({ram_clk[macro], ram_ce[macro]})) begin
        unknown[macro] = 1'b1;
      end
    end
  end

  // Judge each cycle at the falling edge, when every event of the rising edge has settled. A rise at
  // any time since the last falling edge belongs to this cycle.
  always @(negedge gpm_tb.core_clk) begin
    if (checking) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        counted[macro]++;
        if (unknown[macro] || $isunknown(ce_at_edge[macro])) begin
          unknown_cycles[macro]++;
          report(macro, "clk or ce_in unknown in the cycle");
        end else if (rises[macro] > 1 || (rises[macro] == 1 && rise_time[macro] != edge_time)) begin
          off_edge[macro]++;
          report(macro, $sformatf("clock rose %0d times in the cycle, last at %0.3f ns", rises[macro],
                                  rise_time[macro]));
        end else if (rises[macro] == 1 && ce_seen[macro] !== ce_at_edge[macro]) begin
          changed_at_edge[macro]++;
          report(macro, $sformatf("ce_in %b at the core_clk edge but %b at the macro clock edge", ce_at_edge[macro],
                                  ce_seen[macro]));
        end else if (rises[macro] == 1 && !ce_at_edge[macro]) begin
          open_idle[macro]++;
          report(macro, "clocked with ce_in 0 (gate open while idle)");
        end else if (rises[macro] == 0 && ce_at_edge[macro]) begin
          shut_accessed[macro]++;
          report(macro, "not clocked with ce_in 1 (gate shut while accessed)");
        end
        if (rises[macro] == 1 && rise_time[macro] == edge_time) begin
          clocked[macro]++;
        end
        if (ce_at_edge[macro] === 1'b1) begin
          accessed[macro]++;
        end
      end
    end

    // count the accesses since the last release
    if (gpm_tb.core_rst_n === 1'b1 && since_rise >= RELEASE_EDGES && since_rise < since_fall) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (ce_at_edge[macro] === 1'b1) begin
          released[macro]++;
        end
      end
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      rises[macro] = 0;
      unknown[macro] = 1'b0;
    end
  end

  // Sum the accesses of the CUs written after the last release. The source and result banks alternate
  // by CU from bank 0. The prediction banks alternate by candidate, and the turn runs on across CUs (an
  // odd N starts the next CU in bank 1) until a core reset returns it to bank 0.
  function automatic void expect_accesses(output longint expected [MACROS]);
    longint source [BANKS];
    longint prediction [BANKS];
    longint result [BANKS];
    int cu;
    int words;
    int candidates;
    int parity;
    int candidate_bank;

    foreach (source[bank]) begin
      source[bank] = 0;
      prediction[bank] = 0;
      result[bank] = 0;
    end
    candidate_bank = 0;
    for (int position = first_counted; position < gpm_tb.plan_size; position++) begin
      cu = gpm_tb.plan[position];
      words = gpm_tb.cu_samples(cu) / WORD_SAMPLES;
      candidates = gpm_tb.cu_n[cu];
      parity = (position - first_counted) % BANKS;

      // write the source once, read it once per candidate
      source[parity] += words * (1 + candidates);

      // write and read each candidate once
      for (int candidate = 0; candidate < candidates; candidate++) begin
        prediction[candidate_bank] += 2 * words;
        candidate_bank = 1 - candidate_bank;
      end

      // drain and fetch eight words per candidate
      result[parity] += 2 * RESULT_WORDS * candidates;
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      expected[2 * bank] = source[bank];
      expected[2 * bank + 1] = source[bank];
      expected[4 + 2 * bank] = prediction[bank];
      expected[4 + 2 * bank + 1] = prediction[bank];
      expected[8 + bank] = result[bank];
    end
  endfunction

  // print the figures of each macro and the verdict
  final begin
    longint failures;
    longint edges;
    longint expected [MACROS];
    int wrong;

    failures = 0;
    edges = 0;
    wrong = 0;
    expect_accesses(expected);
    for (int macro = 0; macro < MACROS; macro++) begin
      failures += open_idle[macro] + shut_accessed[macro] + off_edge[macro] + unknown_cycles[macro]
                  + changed_at_edge[macro];
      edges += counted[macro];
      $display("sram gate: %s: %0d clocked edges, %0d accessed cycles, %0d core_clk edges, %0.1f%% clocked, %0d accesses since release, %0d expected",
               names[macro], clocked[macro], accessed[macro], counted[macro],
               counted[macro] == 0 ? 0.0 : 100.0 * clocked[macro] / counted[macro], released[macro],
               expected[macro]);
      if (released[macro] != expected[macro]) begin
        wrong++;
        $display("SRAM GATE FAIL: %s: %0d accesses since the last release, expected %0d", names[macro],
                 released[macro], expected[macro]);
      end
      if (open_idle[macro] + shut_accessed[macro] + off_edge[macro] + unknown_cycles[macro]
          + changed_at_edge[macro] != 0) begin
        $display("SRAM GATE FAIL: %s: %0d open while idle, %0d shut while accessed, %0d off the edge, %0d unknown, %0d ce_in changed at the edge",
                 names[macro], open_idle[macro], shut_accessed[macro], off_edge[macro], unknown_cycles[macro],
                 changed_at_edge[macro]);
      end
    end

    $display("sram gate: %0d macros, %0d core_clk edges checked, %0d failing cycles", MACROS, counted[0], failures);
    $display("sram gate: %0d CUs after core reset %0d, %0d access counts wrong", gpm_tb.plan_size - first_counted,
             resets, wrong);
    if (resets == 0) begin
      $display("SRAM GATE FAIL: no core reset release, so no access count to check");
    end
    if (edges == 0 || failures != 0 || resets == 0 || wrong != 0) begin
      $display("SRAM GATE FAIL");
    end else begin
      $display("SRAM GATE PASS");
    end
  end

endmodule

bind gpm_tb sram_gate_check u_sram_gate_check ();
