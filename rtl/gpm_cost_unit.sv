// Pair cost unit

module gpm_cost_unit (
  input  logic        clk,
  input  logic [21:0] part0_first,
  input  logic [21:0] part1_first,
  input  logic [21:0] part0_second,
  input  logic [21:0] part1_second,
  input  logic [1:0]  take_forward,
  input  logic [1:0]  take_reverse,
  output logic [21:0] cost
);

  logic [21:0] forward;
  logic [21:0] reverse;

  // Cost both orders of the pair and pick one by the half, a select copy per half word
  // Adding before the select keeps the half flops and their buffers off the
  // adder inputs. There is no carry out because the two partitions cover the
  // CU once.
  assign forward = part0_first + part1_second;
  assign reverse = part0_second + part1_first;

  always_ff @(posedge clk) begin
    cost[10:0] <= ({11{take_forward[0]}} & forward[10:0]) | ({11{take_reverse[0]}} & reverse[10:0]);
    cost[21:11] <= ({11{take_forward[1]}} & forward[21:11]) | ({11{take_reverse[1]}} & reverse[21:11]);
  end

endmodule
