// Region pass controller

module gpm_region_ctrl
  import gpm_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      src_full,
  input  logic [1:0][6:0] src_desc,
  output logic [1:0]      src_free,
  input  logic [1:0]      pred_full,
  output logic [1:0]      pred_free,

  input  logic            rbank_ready,
  output logic            rbank_claim,

  output logic [1:0]      src_ce,
  output logic [1:0]      pred_ce,
  output logic [7:0]      rd_addr,

  output logic            rd_valid,
  output logic [7:0]      rd_word,
  output logic            rd_src_bank,
  output logic            rd_pred_bank,
  output logic            rd_first,
  output logic            rd_last,
  output logic [1:0]      rd_log_w,
  output logic [1:0]      rd_log_h,
  output logic [2:0]      rd_cand,
  output logic [2:0]      rd_n,
  output logic            rd_cu_last,

  output logic            busy
);

  localparam int PACE = 16 / LANES;

  logic       active;
  logic       cu_bank;
  logic       cand_bank;
  logic [2:0] cand;
  logic [7:0] word;
  logic       word_end;
  logic       cand_end;
  logic [1:0] wait_count;
  logic [6:0] desc;
  logic [1:0] log_w;
  logic [1:0] log_h;
  logic [2:0] cand_count;
  logic [7:0] word_last;
  logic       banks_ready;
  logic       issue;
  logic       cand_done;
  logic       cu_done;

  // Read the CU's descriptor from its source bank
  // The source writer holds it unchanged until the bank is freed, so no
  // copy is kept here.
  assign desc = src_desc[cu_bank];
  assign log_w = desc[1:0];
  assign log_h = desc[3:2];
  assign cand_count = desc[6:4];
  assign word_last = 8'((9'd4 << ({1'b0, log_w} + {1'b0, log_h})) - 9'd1);

  // Issue a read when the pace, both banks and a result bank allow
  // The bank and result checks are registered to keep the bank select off
  // the wide issue fan-out. They are one cycle old, which is safe because a
  // read never follows another in the next cycle, and the flags seen here
  // only fall after this controller's own frees and claims.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      banks_ready <= 1'b0;
    end else begin
      banks_ready <= src_full[cu_bank] && pred_full[cand_bank] && (active || rbank_ready);
    end
  end

  assign issue = wait_count == 2'd0 && banks_ready;
  assign cand_done = word_end;
  assign cu_done = word_end && cand_end;

  // Step word, candidate and CU
  // The last-word and last-candidate flags are worked out one read ahead,
  // which keeps the descriptor decode off the issue path. A candidate has at
  // least four words and a CU at least two candidates, so both flags start
  // low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      cu_bank <= 1'b0;
      cand_bank <= 1'b0;
      cand <= 3'd0;
      word <= 8'd0;
      word_end <= 1'b0;
      cand_end <= 1'b0;
      wait_count <= 2'd0;
    end else if (issue) begin
      active <= !cu_done;
      wait_count <= 2'(PACE - 1);
      word <= cand_done ? 8'd0 : word + 8'd1;
      word_end <= !cand_done && word + 8'd1 == word_last;
      if (cand_done) begin
        cand_bank <= !cand_bank;
        cand <= cu_done ? 3'd0 : cand + 3'd1;
        cand_end <= !cu_done && cand + 3'd1 == cand_count - 3'd1;
      end
      if (cu_done) begin
        cu_bank <= !cu_bank;
      end
    end else if (wait_count != 2'd0) begin
      wait_count <= wait_count - 2'd1;
    end
  end

  // Drive the bank reads, the frees and the claim
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_ce <= 2'b00;
      pred_ce <= 2'b00;
      src_free <= 2'b00;
      pred_free <= 2'b00;
      rbank_claim <= 1'b0;
    end else begin
      src_ce <= 2'b00;
      pred_ce <= 2'b00;
      src_free <= 2'b00;
      pred_free <= 2'b00;
      rbank_claim <= 1'b0;
      if (issue) begin
        src_ce <= cu_bank ? 2'b10 : 2'b01;
        pred_ce <= cand_bank ? 2'b10 : 2'b01;
        rbank_claim <= !active;
      end
      if (issue && cand_done) begin
        pred_free <= cand_bank ? 2'b10 : 2'b01;
      end
      if (issue && cu_done) begin
        src_free <= cu_bank ? 2'b10 : 2'b01;
      end
    end
  end

  // Present the read to the region path with the address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
      rd_cu_last <= 1'b0;
    end else begin
      rd_valid <= issue;
      rd_first <= issue && word == 8'd0;
      rd_last <= issue && cand_done;
      rd_cu_last <= issue && cu_done;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_word <= word;
      rd_src_bank <= cu_bank;
      rd_pred_bank <= cand_bank;
      rd_log_w <= log_w;
      rd_log_h <= log_h;
      rd_cand <= cand;
      rd_n <= cand_count;
    end
  end

  // Hold the checks off until a reset has reached this block
  // A random start state is undefined until then. The start value serves only
  // the checks, and synthesis drops the flop because nothing loads it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Check the registered bank flags against the live ones
  a_issue_full: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    issue |-> src_full[cu_bank] && pred_full[cand_bank]);

  a_issue_pace: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    issue |=> !issue);

  assign rd_addr = rd_word;
  assign busy = active;

endmodule
