// Prediction stream writer

module gpm_pred_writer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            pred_valid,
  output logic            pred_ready,
  input  logic [79:0]     pred_data,

  input  logic [1:0]      src_held,
  input  logic [1:0][6:0] src_desc,

  input  logic [1:0]      bank_free,
  output logic [1:0]      bank_full,
  output logic [1:0]      wr_ce,
  output logic [7:0]      wr_addr,
  output logic [159:0]    wr_data,
  output logic            busy
);

  logic       cu_open;
  logic       cu_bank;
  logic [2:0] cand;
  logic [2:0] cand_last;
  logic [2:0] size_log;
  logic       streaming;
  logic       bank;
  logic [1:0] bank_taken;
  logic [9:0] beats_left;
  logic       open_cu;
  logic       start_cand;
  logic       accept;
  logic       last_beat;
  logic [1:0] filled;
  logic [6:0] desc;

  // Open CU k once source bank k%2 holds its descriptor
  // The bank cannot still hold CU k-2 here. CU k-1's last candidate needs
  // the prediction bank that CU k-2's last read frees together with its
  // source bank, which holds for every N of 2 or more.
  assign desc = src_desc[cu_bank];
  assign open_cu = !cu_open && src_held[cu_bank];

  // Start a candidate in the free bank
  assign start_cand = cu_open && !streaming && !bank_taken[bank];

  // Count the candidate's beats
  assign accept = pred_valid && streaming;
  assign last_beat = beats_left == 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_open <= 1'b0;
      cu_bank <= 1'b0;
      cand <= 3'd0;
      cand_last <= 3'd0;
      size_log <= 3'd0;
      streaming <= 1'b0;
      bank <= 1'b0;
      beats_left <= 10'd0;
    end else begin
      if (open_cu) begin
        cu_open <= 1'b1;
        cand <= 3'd0;
        cand_last <= desc[6:4] - 3'd1;
        size_log <= {1'b0, desc[1:0]} + {1'b0, desc[3:2]};
      end
      if (start_cand) begin
        streaming <= 1'b1;
        beats_left <= 10'd8 << size_log;
      end
      if (accept) begin
        beats_left <= beats_left - 10'd1;
      end
      if (accept && last_beat) begin
        streaming <= 1'b0;
        bank <= !bank;
        cand <= cand + 3'd1;
      end
      if (accept && last_beat && cand == cand_last) begin
        cu_open <= 1'b0;
        cu_bank <= !cu_bank;
      end
    end
  end

  // Track each bank from start to free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_taken <= 2'b00;
      bank_full <= 2'b00;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (bank_free[index]) begin
          bank_taken[index] <= 1'b0;
          bank_full[index] <= 1'b0;
        end else if (filled[index]) begin
          bank_full[index] <= 1'b1;
        end
      end
      if (start_cand) begin
        bank_taken[bank] <= 1'b1;
      end
    end
  end

  // Pair beats into words
  gpm_word_writer u_word_writer (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(accept),
    .beat_data(pred_data),
    .beat_bank(bank),
    .beat_last(last_beat),
    .wr_ce(wr_ce),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .filled(filled)
  );

  // Drop ready while the core is in reset
  assign pred_ready = streaming && rst_n;

  assign busy = cu_open || |bank_taken;

endmodule
