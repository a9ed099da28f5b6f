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
  input  logic [LANES-1:0][PREFIX_BITS-1:0]   prefix,
  input  logic [PREFIX_BITS-1:0]              total,
  output logic [SUM_BITS-1:0]                 sum
);

  localparam bit RIGHT = split_right(SPLIT);

  logic [SELECT_BITS-1:0] select;
  logic [LANES-1:0]       pick;
  logic [LANES-1:0]       pick_q;
  logic                   first_q;
  logic [PREFIX_BITS-1:0] chosen;
  logic [SUM_BITS-1:0]    base;

  gpm_mask_gen #(
    .SPLIT(SPLIT)
  ) u_mask (
    .log_w(log_w),
    .log_h(log_h),
    .row(row),
    .column(column),
    .select(select)
  );

  // Decode the select index, k = 0 picks nothing
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pick
    assign pick[lane] = (select == SELECT_BITS'(lane + 1));
  end

  always_ff @(posedge stage_clk) begin
    pick_q <= pick;
    first_q <= first_chunk;
  end

  // Pick prefix[k]
  always_comb begin
    chosen = '0;
    for (int lane = 0; lane < LANES; lane++)
      chosen = chosen | (prefix[lane] & {PREFIX_BITS{pick_q[lane]}});
  end

  assign base = first_q ? '0 : sum;

  // Accumulate, a right run takes total - prefix[k] with the complement in the add
  always_ff @(posedge sum_clk) begin
    if (RIGHT)
      sum <= base + SUM_BITS'(total) + {{(SUM_BITS-PREFIX_BITS){1'b1}}, ~chosen} + SUM_BITS'(1);
    else
      sum <= base + SUM_BITS'(chosen);
  end

endmodule
