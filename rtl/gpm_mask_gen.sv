// Split mask generator

module gpm_mask_gen
  import gpm_pkg::*;
#(
  parameter int SPLIT = 0
) (
  input  logic [1:0]             log_w,
  input  logic [1:0]             log_h,
  input  logic [5:0]             row,
  input  logic [COLUMN_BITS-1:0] column,
  output logic [SELECT_BITS-1:0] select
);

  localparam int STEP_X = split_step_x(SPLIT);
  localparam int STEP_Y = split_step_y(SPLIT);
  localparam int SHIFT = split_shift(SPLIT);
  localparam int ROW_STEP = (STEP_X > 0) ? -2 * STEP_Y : 2 * STEP_Y;
  localparam int COLUMN_STEP = (STEP_X > 0) ? 2 * STEP_X * LANES : -2 * STEP_X * LANES;
  localparam logic [16*BIAS_BITS-1:0] BIAS = bias_table(SPLIT);

  logic [1:0]                  bias_log_w;
  logic [1:0]                  bias_log_h;
  logic signed [BIAS_BITS-1:0] bias;
  logic signed [BIAS_BITS-1:0] level;
  logic signed [BIAS_BITS-1:0] run;

  // Look up the size term
  // A split with no x step has the same bias at every width, and one with no
  // y step the same at every height, so that size is read as 0. Synthesis
  // removes the position registers behind such a read, and the
  // register-paired proof of the final netlist needs them unread here too.
  assign bias_log_w = (STEP_X == 0) ? 2'b00 : log_w;
  assign bias_log_h = (STEP_Y == 0) ? 2'b00 : log_h;
  assign bias = BIAS[BIAS_BITS*{bias_log_w, bias_log_h} +: BIAS_BITS];

  // Add the row and column terms
  assign level = BIAS_BITS'(int'(bias) + ROW_STEP * int'(row) - COLUMN_STEP * int'(column));
  assign run = level >>> SHIFT;

  // Clamp the run to the chunk
  always_comb begin
    if (STEP_X == 0)
      select = level[BIAS_BITS-1] ? SELECT_BITS'(0) : SELECT_BITS'(LANES);
    else if (run[BIAS_BITS-1])
      select = SELECT_BITS'(0);
    else if (run > BIAS_BITS'(LANES))
      select = SELECT_BITS'(LANES);
    else
      select = run[SELECT_BITS-1:0];
  end

endmodule
