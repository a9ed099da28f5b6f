// Split unit

module gpm_split_unit
  import gpm_pkg::*;
#(
  parameter int SPLIT = 0
) (
  input  logic                                stage_clk,
  input  logic                                sum_clk,
  input  logic [1:0]                          log_w,
  input  logic [1:0]                          log_h,
  input  logic [5:0]                          row,
  input  logic [COLUMN_BITS-1:0]              column,
  input  logic                                first_chunk,
  input  logic [LANES-1:0][PREFIX_BITS-1:0]   run_sums,
  output logic [SUM_BITS-1:0]                 sum
);

  localparam bit RIGHT = split_right(SPLIT);

  logic [SELECT_BITS-1:0] select;
  logic [LANES-1:0]       pick;
  logic [LANES-1:0]       pick_q;
  logic                   first_q;
  logic [PREFIX_BITS-1:0] chosen;
  logic [SUM_BITS-1:0]    base;
  logic [PREFIX_BITS:0]   low;
  logic [SUM_BITS-PREFIX_BITS-1:0] high;
  logic [SUM_BITS-PREFIX_BITS-1:0] high_carry;

  gpm_mask_gen #(
    .SPLIT(SPLIT)
  ) u_mask (
    .log_w(log_w),
    .log_h(log_h),
    .row(row),
    .column(column),
    .select(select)
  );

  // Decode the select index k. A left run takes prefix[k] and picks nothing
  // at k = 0, a right run takes suffix[k] and picks nothing at k = LANES.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pick
    assign pick[lane] = (select == SELECT_BITS'(RIGHT ? lane : lane + 1));
  end

  always_ff @(posedge stage_clk) begin
    pick_q <= pick;
    first_q <= first_chunk;
  end

  // Pick the run sum
  always_comb begin
    chosen = '0;
    for (int lane = 0; lane < LANES; lane++)
      chosen = chosen | (run_sums[lane] & {PREFIX_BITS{pick_q[lane]}});
  end

  assign base = first_q ? '0 : sum;

  // Accumulate, with the upper bits chosen by the carry out of the run sum
  // The carry select keeps the ripple to the width of a run sum, because a
  // plain 22-bit add was the longest path of the array at placement.
  assign low = {1'b0, base[PREFIX_BITS-1:0]} + {1'b0, chosen};
  assign high = base[SUM_BITS-1:PREFIX_BITS];
  assign high_carry = high + 1'b1;

  always_ff @(posedge sum_clk) begin
    sum <= {low[PREFIX_BITS] ? high_carry : high, low[PREFIX_BITS-1:0]};
  end

endmodule
