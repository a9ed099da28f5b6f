// Result queue

module gpm_result_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [32:0] push_key,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [5:0]  res_split,
  output logic [4:0]  res_pair,
  output logic [21:0] res_cost
);

  logic        head_valid;
  logic [32:0] head_key;
  logic        tail_valid;
  logic [32:0] tail_key;
  logic        pop;

  assign pop = head_valid && res_ready;

  // Keep the port side in the head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_key <= '0;
    end else if (!head_valid || pop) begin
      if (tail_valid) begin
        head_valid <= 1'b1;
        head_key <= tail_key;
      end else begin
        head_valid <= push;
        head_key <= push_key;
      end
    end
  end

  // Park a second result behind the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else if (push && head_valid && !pop) begin
      tail_valid <= 1'b1;
    end else if (push && tail_valid) begin
      tail_valid <= 1'b1;
    end else if (!head_valid || pop) begin
      tail_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (tail_valid || (head_valid && !pop))) begin
      tail_key <= push_key;
    end
  end

  assign res_valid = head_valid;
  assign res_cost = head_key[32:11];
  assign res_split = head_key[10:5];
  assign res_pair = head_key[4:0];

  // Hold the checks off until a reset has reached this block
  // A random start state is undefined until then. The start value serves only
  // the checks, and synthesis drops the flop because nothing loads it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // The pair stage reserves a place before it starts a CU
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    push |-> !tail_valid || pop);

endmodule
