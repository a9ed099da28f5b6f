// Pair stage

module gpm_pair_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       bank_full,
  input  logic [1:0][2:0]  bank_n,
  output logic [1:0]       bank_release,

  output logic             read_valid,
  output logic             read_bank,
  output logic [5:0]       read_addr,
  input  logic [255:0]     bank0_rdata,
  input  logic [255:0]     bank1_rdata,

  output logic             push,
  output logic [32:0]      push_key,
  input  logic             result_taken,
  output logic             active
);

  localparam int UNITS = 15;

  // Unordered pair of each cost unit, first candidate below the second
  localparam int UNIT_FIRST [UNITS] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 3, 3, 4};
  localparam int UNIT_SECOND [UNITS] = '{1, 2, 3, 4, 5, 2, 3, 4, 5, 3, 4, 5, 4, 5, 5};

  // Fetch state
  logic        next_bank;
  logic [2:0]  next_group;
  logic        next_buffer;
  logic        next_cu_parity;
  logic [2:0]  next_n;
  logic [1:0]  reserved;
  logic        fetch_start;
  logic        cu_start;
  logic        fetch_active;
  logic        fetch_bank;
  logic [1:0]  fetch_bank_copy;
  logic [2:0]  fetch_group;
  logic [2:0]  fetch_cand;
  logic [2:0]  fetch_n;
  logic        fetch_buffer;
  logic        fetch_cu_parity;
  logic        fetch_last;

  // Capture state
  logic        capture_valid;
  logic [26:0] capture_bank;
  logic [2:0]  capture_cand;
  logic        capture_buffer;
  logic        capture_cu_parity;
  logic        capture_first_group;
  logic        capture_last;
  logic [197:0] capture_data;

  // Group buffers and totals
  logic [175:0] buffer_sums [2][6];
  logic [21:0]  cu_totals [2][6];
  logic [1:0]   buffer_ready;
  logic [2:0]   buffer_group [2];
  logic [2:0]   buffer_n [2];
  logic         buffer_cu_parity [2];

  // Split sequencer
  logic        seq_valid;
  logic        seq_buffer;
  logic        seq_select_buffer;
  logic [2:0]  seq_split;
  logic        seq_half;
  logic        seq_group_end;
  logic [2:0]  seq_group;

  // Select stage
  logic        select_clk;
  logic        select_valid;
  logic [3:0]  select_half;
  logic [5:0]  select_s;
  logic [2:0]  select_n;
  logic        select_load;
  logic        select_end;
  logic [15:0] select_onehot [6];
  logic [1:0]  select_total [6];
  logic [21:0] total_select [6];

  // Split registers
  logic        split_clk;
  logic [21:0] part0_select [6];
  logic [21:0] split_part0 [6];
  logic [21:0] split_part1 [6];

  // Unit stage
  logic        unit_valid;
  logic [UNITS-1:0][1:0] unit_forward;
  logic [UNITS-1:0][1:0] unit_reverse;
  logic        unit_half;
  logic [5:0]  unit_s;
  logic [2:0]  unit_n;
  logic        unit_load;
  logic        unit_end;

  // Cost stage
  logic        cost_clk;
  logic [21:0] unit_cost [UNITS];
  logic        cost_valid;
  logic [3:0]  cost_half;
  logic [UNITS-1:0][1:0] cost_present;
  logic [5:0]  cost_s;
  logic        cost_load;
  logic        cost_end;
  logic [14:0][32:0] cost_keys;

  // Tree and running minimum
  logic        level1_clk;
  logic        level2_clk;
  logic        running_clk;
  logic        level1_valid;
  logic        level1_load;
  logic        level1_end;
  logic        level2_valid;
  logic        level2_load;
  logic        level2_end;
  logic [32:0] tree_minimum;
  logic [32:0] running_minimum;
  logic [32:0] merged_minimum;

  // Start a fetch into a free buffer, and a new CU only with a place in the queue
  assign cu_start = next_group == 3'd0 && bank_full[next_bank] && reserved != 2'd2;
  assign fetch_start = !fetch_active && !buffer_ready[next_buffer] && (next_group != 3'd0 || cu_start);
  assign next_n = next_group == 3'd0 ? bank_n[next_bank] : fetch_n;
  assign fetch_last = fetch_active && fetch_cand == fetch_n - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_bank <= 1'b0;
      next_group <= 3'd0;
      next_buffer <= 1'b0;
      next_cu_parity <= 1'b0;
      fetch_active <= 1'b0;
      fetch_bank <= 1'b0;
      fetch_bank_copy <= 2'b00;
      fetch_group <= 3'd0;
      fetch_cand <= 3'd0;
      fetch_n <= 3'd2;
      fetch_buffer <= 1'b0;
      fetch_cu_parity <= 1'b0;
    end else if (fetch_start) begin
      next_group <= next_group + 3'd1;
      next_buffer <= !next_buffer;
      if (next_group == 3'd7) begin
        next_bank <= !next_bank;
        next_cu_parity <= !next_cu_parity;
      end
      fetch_active <= 1'b1;
      fetch_bank <= next_bank;
      fetch_bank_copy <= {2{next_bank}};
      fetch_group <= next_group;
      fetch_cand <= 3'd0;
      fetch_n <= next_n;
      fetch_buffer <= next_buffer;
      fetch_cu_parity <= next_cu_parity;
    end else if (fetch_last) begin
      fetch_active <= 1'b0;
    end else if (fetch_active) begin
      fetch_cand <= fetch_cand + 3'd1;
    end
  end

  // Count CUs from their first fetch until their result has left the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 2'd0;
    end else if (fetch_start && cu_start && !result_taken) begin
      reserved <= reserved + 2'd1;
    end else if (!(fetch_start && cu_start) && result_taken) begin
      reserved <= reserved - 2'd1;
    end
  end

  assign active = reserved != 2'd0;

  // Issue the reads and free a bank at its last read
  assign read_valid = fetch_active;
  assign read_bank = fetch_bank;
  assign read_addr = {fetch_cand, fetch_group};
  assign bank_release[0] = fetch_last && fetch_group == 3'd7 && !fetch_bank;
  assign bank_release[1] = fetch_last && fetch_group == 3'd7 && fetch_bank;

  // Record what each buffer will hold
  always_ff @(posedge clk) begin
    if (fetch_start) begin
      buffer_group[next_buffer] <= next_group;
      buffer_n[next_buffer] <= next_n;
      buffer_cu_parity[next_buffer] <= next_cu_parity;
    end
  end

  // Follow each read to its capture in the cycle after the bank samples it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      capture_valid <= fetch_active;
      capture_last <= fetch_last;
    end
  end

  // Copy the bank select three times per field
  // Each bit of the select mux loads the select and its inverse, so one copy
  // serves at most eight bits to stay within 32 loads through the inverter.
  // Two copies of fetch_bank feed the 27 flops, which would otherwise load
  // fetch_bank beyond the limit together with the read port.
  always_ff @(posedge clk) begin
    capture_bank <= {{13{fetch_bank_copy[1]}}, {14{fetch_bank_copy[0]}}};
    capture_cand <= fetch_cand;
    capture_buffer <= fetch_buffer;
    capture_cu_parity <= fetch_cu_parity;
    capture_first_group <= fetch_group == 3'd0;
  end

  always_comb begin
    capture_data = '0;
    for (int bit_index = 0; bit_index < 198; bit_index++) begin
      capture_data[bit_index] = capture_bank[3*(bit_index/22)+(bit_index%22)/8] ? bank1_rdata[bit_index] : bank0_rdata[bit_index];
    end
  end

  // Load each buffer word and total through its own clock gate
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar cand = 0; cand < 6; cand++) begin : g_cand
      logic sums_enable;
      logic sums_clk;
      logic total_enable;
      logic total_clk;
      logic [175:0] sums;
      logic [21:0] total;

      assign sums_enable = capture_valid && capture_buffer == 1'(buffer) && capture_cand == 3'(cand);
      assign total_enable = capture_valid && capture_first_group && capture_cu_parity == 1'(buffer) && capture_cand == 3'(cand);

      gpm_clock_gate u_sums_gate (
        .clk(clk),
        .enable(sums_enable || !rst_n),
        .test_enable(scan_en),
        .gated_clk(sums_clk)
      );

      gpm_clock_gate u_total_gate (
        .clk(clk),
        .enable(total_enable || !rst_n),
        .test_enable(scan_en),
        .gated_clk(total_clk)
      );

      // Load without an enable, since the gate opens only for this word or for reset
      always_ff @(posedge sums_clk) begin
        sums <= capture_data[175:0];
      end

      always_ff @(posedge total_clk) begin
        total <= capture_data[197:176];
      end

      assign buffer_sums[buffer][cand] = sums;
      assign cu_totals[buffer][cand] = total;
    end
  end

  // Mark a buffer ready at its last capture and free it after its last split
  assign seq_group = buffer_group[seq_buffer];
  assign seq_group_end = seq_valid && seq_split == 3'd7 && seq_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_ready <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (capture_valid && capture_last && capture_buffer == 1'(buffer)) begin
          buffer_ready[buffer] <= 1'b1;
        end else if (seq_group_end && seq_buffer == 1'(buffer)) begin
          buffer_ready[buffer] <= 1'b0;
        end
      end
    end
  end

  // Step through eight splits, two halves each, then the other buffer
  // seq_select_buffer is a copy of seq_buffer for the split decode, which
  // would otherwise take seq_buffer over 32 loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_buffer <= 1'b0;
      seq_select_buffer <= 1'b0;
      seq_split <= 3'd0;
      seq_half <= 1'b0;
    end else if (seq_group_end) begin
      seq_valid <= buffer_ready[!seq_buffer];
      seq_buffer <= !seq_buffer;
      seq_select_buffer <= !seq_buffer;
      seq_split <= 3'd0;
      seq_half <= 1'b0;
    end else if (seq_valid) begin
      seq_half <= !seq_half;
      if (seq_half) begin
        seq_split <= seq_split + 3'd1;
      end
    end else begin
      seq_valid <= buffer_ready[seq_buffer];
    end
  end

  // Register the split selects, one copy per candidate and two of each total
  // select, one per half word
  gpm_clock_gate u_select_gate (
    .clk(clk),
    .enable((seq_valid && !seq_half) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int cand = 0; cand < 6; cand++) begin
      select_onehot[cand] <= 16'd1 << {seq_select_buffer, seq_split};
      select_total[cand] <= {2{buffer_cu_parity[seq_buffer]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= seq_valid;
    end
  end

  // Copy the half four times, one per four cost units
  always_ff @(posedge clk) begin
    select_half <= {4{seq_half}};
    select_s <= {seq_group, seq_split};
    select_n <= buffer_n[seq_buffer];
    select_load <= seq_valid && seq_group == 3'd0 && seq_split == 3'd0 && !seq_half;
    select_end <= seq_valid && seq_group == 3'd7 && seq_split == 3'd7 && seq_half;
  end

  // Form both partition sums of every candidate for the split
  gpm_clock_gate u_split_gate (
    .clk(clk),
    .enable((select_valid && !select_half[0]) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(split_clk)
  );

  always_comb begin
    for (int cand = 0; cand < 6; cand++) begin
      part0_select[cand] = '0;
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int split = 0; split < 8; split++) begin
          part0_select[cand] |= {22{select_onehot[cand][8*buffer+split]}} & buffer_sums[buffer][cand][22*split +: 22];
        end
      end
    end
  end

  // Pick each total by the select copy of its half word
  always_comb begin
    for (int cand = 0; cand < 6; cand++) begin
      total_select[cand][10:0] = cu_totals[select_total[cand][0]][cand][10:0];
      total_select[cand][21:11] = cu_totals[select_total[cand][1]][cand][21:11];
    end
  end

  always_ff @(posedge split_clk) begin
    for (int cand = 0; cand < 6; cand++) begin
      split_part0[cand] <= part0_select[cand];
      split_part1[cand] <= total_select[cand] - part0_select[cand];
    end
  end

  // Follow the splits into the unit stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_valid <= 1'b0;
    end else begin
      unit_valid <= select_valid;
    end
  end

  // Carry the half to every unit as select flops, one per order and half word
  // Each flop drives one input of a result bit's AND-OR, so no inverter adds
  // to its load.
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_forward[unit] <= {2{!select_half[unit/4]}};
      unit_reverse[unit] <= {2{select_half[unit/4]}};
    end
    unit_half <= select_half[0];
    unit_s <= select_s;
    unit_n <= select_n;
    unit_load <= select_valid && select_load;
    unit_end <= select_valid && select_end;
  end

  // Cost every ordered pair in two cycles
  gpm_clock_gate u_cost_gate (
    .clk(clk),
    .enable(unit_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(cost_clk)
  );

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    gpm_cost_unit u_cost (
      .clk(cost_clk),
      .part0_first(split_part0[UNIT_FIRST[unit]]),
      .part1_first(split_part1[UNIT_FIRST[unit]]),
      .part0_second(split_part0[UNIT_SECOND[unit]]),
      .part1_second(split_part1[UNIT_SECOND[unit]]),
      .take_forward(unit_forward[unit]),
      .take_reverse(unit_reverse[unit]),
      .cost(unit_cost[unit])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= unit_valid;
    end
  end

  // Register each unit's presence twice, one copy per half key
  always_ff @(posedge clk) begin
    cost_half <= {4{unit_half}};
    for (int unit = 0; unit < UNITS; unit++) begin
      cost_present[unit] <= {2{3'(UNIT_SECOND[unit]) < unit_n}};
    end
    cost_s <= unit_s;
    cost_load <= unit_valid && unit_load;
    cost_end <= unit_valid && unit_end;
  end

  // Build the keys, with every pair that names an absent candidate above any real one
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_key
    localparam logic [4:0] PAIR_FORWARD = 5'(5 * UNIT_FIRST[unit] + UNIT_SECOND[unit] - 1);
    localparam logic [4:0] PAIR_REVERSE = 5'(5 * UNIT_SECOND[unit] + UNIT_FIRST[unit]);
    localparam int GROUP = unit / 4;

    logic [4:0]  pair;
    logic [32:0] key;

    assign pair = cost_half[GROUP] ? PAIR_REVERSE : PAIR_FORWARD;
    assign key = {unit_cost[unit], cost_s, pair};
    assign cost_keys[unit][32:16] = cost_present[unit][1] ? key[32:16] : '1;
    assign cost_keys[unit][15:0] = cost_present[unit][0] ? key[15:0] : '1;
  end

  // Reduce the fifteen keys in two levels
  gpm_clock_gate u_level1_gate (
    .clk(clk),
    .enable(cost_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(level1_clk)
  );

  gpm_clock_gate u_level2_gate (
    .clk(clk),
    .enable(level1_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(level2_clk)
  );

  gpm_min_tree u_tree (
    .level1_clk(level1_clk),
    .level2_clk(level2_clk),
    .keys(cost_keys),
    .minimum(tree_minimum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_valid <= 1'b0;
      level2_valid <= 1'b0;
    end else begin
      level1_valid <= cost_valid;
      level2_valid <= level1_valid;
    end
  end

  always_ff @(posedge clk) begin
    level1_load <= cost_valid && cost_load;
    level1_end <= cost_valid && cost_end;
    level2_load <= level1_valid && level1_load;
    level2_end <= level1_valid && level1_end;
  end

  // Load the running minimum on split 0's first half, compare whole keys after that
  gpm_clock_gate u_running_gate (
    .clk(clk),
    .enable(level2_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(running_clk)
  );

  assign merged_minimum = (level2_load || tree_minimum < running_minimum) ? tree_minimum : running_minimum;

  always_ff @(posedge running_clk) begin
    running_minimum <= merged_minimum;
  end

  assign push = level2_valid && level2_end;
  assign push_key = merged_minimum;

  // Hold the checks off until a reset has reached this block
  // A random start state is undefined until then. The start value serves only
  // the checks, and synthesis drops the flop because nothing loads it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Keep the cost units busy within a CU
  a_units_busy_in_cu: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    unit_valid && !unit_end |=> unit_valid);

  // Keep them busy across the boundary when the next CU can start with group 7
  a_units_busy_across_cu: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $past(seq_valid && seq_group == 3'd7 && seq_split == 3'd0 && !seq_half && fetch_start, 18) |-> unit_valid);

  // Only a full bank can be read
  a_read_full_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    read_valid |-> bank_full[read_bank]);

endmodule
