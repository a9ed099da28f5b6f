// Source stream writer

module gpm_src_writer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            src_valid,
  output logic            src_ready,
  input  logic [79:0]     src_data,

  input  logic            desc_valid,
  input  logic [6:0]      desc_data,
  output logic            desc_pop,

  input  logic [1:0]      bank_free,
  output logic [1:0]      bank_held,
  output logic [1:0]      bank_full,
  output logic [1:0][6:0] bank_desc,
  output logic [1:0]      wr_ce,
  output logic [7:0]      wr_addr,
  output logic [159:0]    wr_data,
  output logic            busy
);

  logic       streaming;
  logic       bank;
  logic [9:0] beats_left;
  logic [2:0] size_log;
  logic       accept;
  logic       last_beat;
  logic [1:0] filled;

  // Allocate the next bank with the next descriptor
  assign desc_pop = desc_valid && !streaming && !bank_held[bank];
  assign size_log = {1'b0, desc_data[1:0]} + {1'b0, desc_data[3:2]};

  // Count the CU's beats
  assign accept = src_valid && streaming;
  assign last_beat = beats_left == 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      bank <= 1'b0;
      beats_left <= 10'd0;
    end else if (desc_pop) begin
      streaming <= 1'b1;
      beats_left <= 10'd8 << size_log;
    end else if (accept) begin
      beats_left <= beats_left - 10'd1;
      if (last_beat) begin
        streaming <= 1'b0;
        bank <= !bank;
      end
    end
  end

  // Keep each bank's state and descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_held <= 2'b00;
      bank_full <= 2'b00;
      bank_desc <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (bank_free[index]) begin
          bank_held[index] <= 1'b0;
          bank_full[index] <= 1'b0;
        end else if (filled[index]) begin
          bank_full[index] <= 1'b1;
        end
      end
      if (desc_pop) begin
        bank_held[bank] <= 1'b1;
        bank_desc[bank] <= desc_data;
      end
    end
  end

  // Pair beats into words
  gpm_word_writer u_word_writer (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(accept),
    .beat_data(src_data),
    .beat_bank(bank),
    .beat_last(last_beat),
    .wr_ce(wr_ce),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .filled(filled)
  );

  // Drop ready while the core is in reset
  // The ready flop clears one edge after the reset arrives, so the reset
  // itself masks the port in that cycle.
  assign src_ready = streaming && rst_n;

  assign busy = |bank_held;

endmodule
