// Result writer

module gpm_result_writer (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           acc_done,
  input  logic [1429:0]  acc_sum,
  input  logic [2:0]     acc_cand,
  input  logic [2:0]     acc_n,
  input  logic           acc_cu_last,

  output logic           write_valid,
  output logic [5:0]     write_addr,
  output logic [255:0]   write_data,
  output logic           write_cu_done,
  output logic [2:0]     write_cu_n
);

  logic           hold_clk;
  logic [1429:0]  held_sums;
  logic [2:0]     held_cand;
  logic [2:0]     held_n;
  logic           held_cu_last;
  logic           drain_active;
  logic [2:0]     drain_group;
  logic           drain_end;
  logic [7:0][7:0] drain_select;
  logic           drain_total;

  // Gate the holding register to its load cycle
  gpm_clock_gate u_hold_gate (
    .clk(clk),
    .enable(acc_done || !rst_n),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  // Load without an enable because the gate only opens for a load or for reset
  always_ff @(posedge hold_clk) begin
    held_sums <= acc_sum;
    held_cand <= acc_cand;
    held_n <= acc_n;
    held_cu_last <= acc_cu_last;
  end

  // Drain eight words, starting on the edge after the load
  assign drain_end = drain_active && drain_group == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_group <= 3'd0;
    end else if (acc_done) begin
      drain_active <= 1'b1;
      drain_group <= 3'd0;
    end else if (drain_end) begin
      drain_active <= 1'b0;
    end else if (drain_active) begin
      drain_group <= drain_group + 3'd1;
    end
  end

  // Keep one group select per field so that no select flop drives more than 22 gates
  // A load comes only when the previous drain is idle or in its last group, so
  // shifting acc_done in gives the same one-hot as a reload, and acc_done then
  // feeds one bit per field instead of all 64.
  always_ff @(posedge clk) begin
    drain_total <= acc_done;
    for (int field = 0; field < 8; field++) begin
      drain_select[field] <= {drain_select[field][6:0], acc_done};
    end
  end

  // Form word 8c+g, with the total in word 8c only
  always_comb begin
    write_data = '0;
    for (int field = 0; field < 8; field++) begin
      for (int group = 0; group < 8; group++) begin
        write_data[22*field +: 22] |= {22{drain_select[field][group]}} & held_sums[22*(8*group+field) +: 22];
      end
    end
    write_data[197:176] = {22{drain_total}} & held_sums[1429:1408];
  end

  assign write_valid = drain_active;
  assign write_addr = {held_cand, drain_group};
  assign write_cu_done = drain_end && held_cu_last;
  assign write_cu_n = held_n;

  // Hold the checks off until a reset has reached this block
  // A random start state is undefined until then. The start value serves only
  // the checks, and synthesis drops the flop because nothing loads it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // A candidate must not finish before the previous one has drained
  a_no_overrun: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    acc_done |-> !drain_active || drain_end);

endmodule
