// Pair cost unit

module gpm_cost_unit (
  input  logic        clk,
  input  logic [21:0] part0_first,
  input  logic [21:0] part1_first,
  input  logic [21:0] part0_second,
  input  logic [21:0] part1_second,
  input  logic        swap_part0,
  input  logic        swap_part1,
  output logic [21:0] cost
);

  logic [21:0] part0;
  logic [21:0] part1;

  // Pick partition 0 of one candidate and partition 1 of the other
  assign part0 = swap_part0 ? part0_second : part0_first;
  assign part1 = swap_part1 ? part1_first : part1_second;

  // Add without a carry out because the two partitions cover the CU once
  always_ff @(posedge clk) begin
    cost <= part0 + part1;
  end

endmodule
