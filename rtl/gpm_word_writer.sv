// Beat pairing and bank write

module gpm_word_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [79:0]  beat_data,
  input  logic         beat_bank,
  input  logic         beat_last,
  output logic [1:0]   wr_ce,
  output logic [7:0]   wr_addr,
  output logic [159:0] wr_data,
  output logic [1:0]   filled
);

  logic        in_valid;
  logic [79:0] in_data;
  logic        in_bank;
  logic        in_last;
  logic        second_half;
  logic [79:0] first_half;
  logic [7:0]  word_index;
  logic        wr_last;

  // Register the port beat
  always_ff @(posedge clk) begin
    in_data <= beat_data;
    in_bank <= beat_bank;
    in_last <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= beat_valid;
    end
  end

  // Hold the first beat of a pair
  always_ff @(posedge clk) begin
    if (in_valid && !second_half) begin
      first_half <= in_data;
    end
  end

  // Write the word at the second beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      word_index <= 8'd0;
      wr_ce <= 2'b00;
      wr_last <= 1'b0;
    end else begin
      wr_ce <= 2'b00;
      if (in_valid) begin
        second_half <= !second_half;
      end
      if (in_valid && second_half) begin
        wr_ce <= in_bank ? 2'b10 : 2'b01;
        wr_last <= in_last;
        word_index <= in_last ? 8'd0 : word_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && second_half) begin
      wr_addr <= word_index;
      wr_data <= {in_data, first_half};
    end
  end

  // Flag the bank whose last word is being written
  assign filled = wr_last ? wr_ce : 2'b00;

endmodule
