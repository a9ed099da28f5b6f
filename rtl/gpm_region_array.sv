// Region array

module gpm_region_array
  import gpm_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  scan_en,
  input  logic                                                  chunk_valid,
  input  logic                                                  chunk_last,
  input  logic [2:0]                                            chunk_cand,
  input  logic [2:0]                                            chunk_n,
  input  logic                                                  chunk_cu_last,
  input  logic [SPLIT_GROUPS-1:0]                               chunk_first,
  input  logic [POSITION_SETS-1:0][1:0]                         position_log_w,
  input  logic [POSITION_SETS-1:0][1:0]                         position_log_h,
  input  logic [POSITION_SETS-1:0][5:0]                         position_row,
  input  logic [POSITION_SETS-1:0][COLUMN_BITS-1:0]             position_column,
  input  logic [RUN_SETS-1:0][LANES-1:0][PREFIX_BITS-1:0]       run_sums,
  output logic                                                  acc_done,
  output logic [(SPLITS+1)*SUM_BITS-1:0]                        acc_sum,
  output logic [2:0]                                            acc_cand,
  output logic [2:0]                                            acc_n,
  output logic                                                  acc_cu_last
);

  localparam int GROUP_UNITS = SPLITS / SPLIT_GROUPS;
  localparam int SET_UNITS = SPLITS / POSITION_SETS;

  logic [SPLIT_GROUPS-1:0] sum_valid;
  logic                    sum_last;
  logic [2:0]              sum_cand;
  logic [2:0]              sum_n;
  logic                    sum_cu_last;
  logic                    total_first_q;
  logic [SUM_BITS-1:0]     total_sum;

  // Pipeline the chunk flags to edge 2
  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= '0;
    else
      sum_valid <= {SPLIT_GROUPS{chunk_valid}};
  end

  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      sum_last <= chunk_last;
      sum_cand <= chunk_cand;
      sum_n <= chunk_n;
      sum_cu_last <= chunk_cu_last;
    end
  end

  // Split units, one clock gate pair per group
  for (genvar group = 0; group < SPLIT_GROUPS; group++) begin : g_group
    logic stage_clk;
    logic sum_clk;

    gpm_clock_gate u_stage_gate (
      .clk(clk),
      .enable(chunk_valid | !rst_n),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    gpm_clock_gate u_sum_gate (
      .clk(clk),
      .enable(sum_valid[group] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(sum_clk)
    );

    for (genvar unit = 0; unit < GROUP_UNITS; unit++) begin : g_unit
      localparam int SPLIT = group * GROUP_UNITS + unit;
      localparam int SET = SPLIT / SET_UNITS;

      gpm_split_unit #(
        .SPLIT(SPLIT)
      ) u_split (
        .stage_clk(stage_clk),
        .sum_clk(sum_clk),
        .log_w(position_log_w[SET]),
        .log_h(position_log_h[SET]),
        .row(position_row[SET]),
        .column(position_column[SET]),
        .first_chunk(chunk_first[group]),
        .run_sums(run_sums[SPLIT_RUN_SET[SPLIT]]),
        .sum(acc_sum[SUM_BITS*SPLIT +: SUM_BITS])
      );
    end

    // Total accumulator, clocked with the first group
    // It takes the chunk total from lane 0 of split 0's set, which is a set of
    // suffix sums because split 0 takes a right run.
    if (group == 0) begin : g_total
      always_ff @(posedge stage_clk) begin
        total_first_q <= chunk_first[0];
      end

      always_ff @(posedge sum_clk) begin
        total_sum <= (total_first_q ? '0 : total_sum) + SUM_BITS'(run_sums[SPLIT_RUN_SET[0]][0]);
      end
    end
  end

  assign acc_sum[SUM_BITS*SPLITS +: SUM_BITS] = total_sum;

  // Flag the final sums of a candidate
  always_ff @(posedge clk) begin
    if (!rst_n)
      acc_done <= 1'b0;
    else
      acc_done <= sum_valid[0] && sum_last;
  end

  always_ff @(posedge clk) begin
    if (sum_valid[0] && sum_last) begin
      acc_cand <= sum_cand;
      acc_n <= sum_n;
      acc_cu_last <= sum_cu_last;
    end
  end

endmodule
