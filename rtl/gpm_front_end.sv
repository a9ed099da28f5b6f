// Region front end

module gpm_front_end
  import gpm_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  scan_en,
  input  logic                                                  rd_valid,
  input  logic [7:0]                                            rd_word,
  input  logic                                                  rd_src_bank,
  input  logic                                                  rd_pred_bank,
  input  logic                                                  rd_first,
  input  logic                                                  rd_last,
  input  logic [1:0]                                            rd_log_w,
  input  logic [1:0]                                            rd_log_h,
  input  logic [2:0]                                            rd_cand,
  input  logic [2:0]                                            rd_n,
  input  logic                                                  rd_cu_last,
  input  logic [159:0]                                          src0_rdata,
  input  logic [159:0]                                          src1_rdata,
  input  logic [159:0]                                          pred0_rdata,
  input  logic [159:0]                                          pred1_rdata,
  output logic                                                  chunk_valid,
  output logic                                                  chunk_last,
  output logic [2:0]                                            chunk_cand,
  output logic [2:0]                                            chunk_n,
  output logic                                                  chunk_cu_last,
  output logic [SPLIT_GROUPS-1:0]                               chunk_first,
  output logic [POSITION_SETS-1:0][1:0]                         position_log_w,
  output logic [POSITION_SETS-1:0][1:0]                         position_log_h,
  output logic [POSITION_SETS-1:0][5:0]                         position_row,
  output logic [POSITION_SETS-1:0][COLUMN_BITS-1:0]             position_column,
  output logic [RUN_SETS-1:0][LANES-1:0][PREFIX_BITS-1:0]       run_sums
);

  localparam int SHIFTED_LANES = 16 - LANES;

  logic                     read_valid;
  logic [7:0]               read_word;
  logic                     read_first;
  logic                     read_last;
  logic [1:0]               read_log_w;
  logic [1:0]               read_log_h;
  logic [2:0]               read_cand;
  logic [2:0]               read_n;
  logic                     read_cu_last;
  logic [31:0]              src_select;
  logic [31:0]              pred_select;
  logic [SHIFTED_LANES-1:0] load_lane;

  logic [15:0][9:0]         difference;
  logic [15:0][9:0]         held;
  logic                     difference_clk;

  logic [CHUNK_BITS-1:0]    chunk_index;
  logic                     chunk_word_last;
  logic                     chunk_final;
  logic                     advance;
  logic                     next_valid;
  logic [CHUNK_BITS-1:0]    next_index;
  logic [11:0]              next_raster;
  logic [5:0]               next_row;
  logic [COLUMN_BITS-1:0]   next_column;

  logic [LANES-1:0][PREFIX_BITS-1:0] partial;
  logic [LANES-1:0][PREFIX_BITS-1:0] partial_suffix;

  // Capture the read request at edge 0
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= rd_valid;
  end

  // Copy the bank selects once per five bits, without an enable because the
  // difference is used only in the cycle after a read
  always_ff @(posedge clk) begin
    load_lane <= {SHIFTED_LANES{rd_valid}};
    src_select <= {32{rd_src_bank}};
    pred_select <= {32{rd_pred_bank}};
    if (rd_valid) begin
      read_word <= rd_word;
      read_first <= rd_first;
      read_last <= rd_last;
      read_log_w <= rd_log_w;
      read_log_h <= rd_log_h;
      read_cand <= rd_cand;
      read_n <= rd_n;
      read_cu_last <= rd_cu_last;
    end
  end

  // Select the banks and take the absolute difference
  for (genvar lane = 0; lane < 16; lane++) begin : g_difference
    logic [9:0] source;
    logic [9:0] predicted;

    assign source[4:0] = src_select[2*lane] ? src1_rdata[10*lane +: 5] : src0_rdata[10*lane +: 5];
    assign source[9:5] = src_select[2*lane+1] ? src1_rdata[10*lane+5 +: 5] : src0_rdata[10*lane+5 +: 5];
    assign predicted[4:0] = pred_select[2*lane] ? pred1_rdata[10*lane +: 5] : pred0_rdata[10*lane +: 5];
    assign predicted[9:5] = pred_select[2*lane+1] ? pred1_rdata[10*lane+5 +: 5] : pred0_rdata[10*lane+5 +: 5];
    assign difference[lane] = (source >= predicted) ? source - predicted : predicted - source;
  end

  // Load the difference registers at edge 1, then shift one chunk per cycle
  assign chunk_final = (chunk_index == CHUNK_BITS'(CHUNKS - 1));
  assign advance = chunk_valid && !chunk_final;

  gpm_clock_gate u_difference_gate (
    .clk(clk),
    .enable(read_valid | advance | !rst_n),
    .test_enable(scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      if (lane < SHIFTED_LANES)
        held[lane] <= load_lane[lane] ? difference[lane] : held[lane+LANES];
      else
        held[lane] <= difference[lane];
    end
  end

  // Step through the chunks of the word. The read registers hold until the
  // next read, which comes after the last chunk, so only the chunk index
  // needs a load select.
  assign next_valid = read_valid || advance;
  assign next_index = read_valid ? '0 : chunk_index + CHUNK_BITS'(1);
  assign next_raster = {read_word, 4'b0000} | 12'(next_index * LANES);
  assign next_row = 6'(next_raster >> (3 + read_log_w));
  assign next_column = COLUMN_BITS'((next_raster & ((12'd8 << read_log_w) - 12'd1)) >> LANE_BITS);

  always_ff @(posedge clk) begin
    if (!rst_n)
      chunk_valid <= 1'b0;
    else
      chunk_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    chunk_first <= {SPLIT_GROUPS{read_valid && read_first}};
    chunk_word_last <= read_last;
    chunk_cand <= read_cand;
    chunk_n <= read_n;
    chunk_cu_last <= read_cu_last;
    if (next_valid) begin
      chunk_index <= next_index;
      position_log_w <= {POSITION_SETS{read_log_w}};
      position_log_h <= {POSITION_SETS{read_log_h}};
      position_row <= {POSITION_SETS{next_row}};
      position_column <= {POSITION_SETS{next_column}};
    end
  end

  assign chunk_last = chunk_word_last && chunk_final;

  // Sum the chunk lanes, each prefix and suffix as one multi-operand add
  // Suffix k is the run from lane k to the right edge, so suffix 0 is the
  // chunk total. Forming it here keeps the subtraction of a right run out of
  // the accumulate, which is the longer of the two stages.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_prefix
    always_comb begin
      partial[lane] = '0;
      for (int term = 0; term <= lane; term++)
        partial[lane] = partial[lane] + PREFIX_BITS'(held[term]);
    end

    always_comb begin
      partial_suffix[lane] = '0;
      for (int term = lane; term < LANES; term++)
        partial_suffix[lane] = partial_suffix[lane] + PREFIX_BITS'(held[term]);
    end
  end

  // Register the sums at edge 2 in clone sets, each of one run side
  for (genvar set = 0; set < RUN_SETS; set++) begin : g_set
    logic prefix_clk;

    gpm_clock_gate u_prefix_gate (
      .clk(clk),
      .enable(chunk_valid | !rst_n),
      .test_enable(scan_en),
      .gated_clk(prefix_clk)
    );

    if (run_set_right(set)) begin : g_right
      logic [LANES-1:0][PREFIX_BITS-1:0] suffix_q;

      always_ff @(posedge prefix_clk) begin
        suffix_q <= partial_suffix;
      end

      assign run_sums[set] = suffix_q;
    end else begin : g_left
      logic [LANES-1:0][PREFIX_BITS-1:0] prefix_q;

      always_ff @(posedge prefix_clk) begin
        prefix_q <= partial;
      end

      assign run_sums[set] = prefix_q;
    end
  end

endmodule
