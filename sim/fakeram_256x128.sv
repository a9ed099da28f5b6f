// Simulation model of fakeram_256x128

module fakeram_256x128 (
  output logic [127:0]   rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [127:0]   wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [127:0]   memory [256];
  logic           access_known;
  logic           address_known;

  // Check the controls of this edge
  assign address_known = ^addr_in !== 1'bx;
  assign access_known = ce_in === 1'b0 || (ce_in === 1'b1 && (we_in === 1'b0 || we_in === 1'b1) && address_known);

  // Write replaces the word, read returns the old word, idle holds
  always_ff @(posedge clk) begin
    if (!access_known) begin
      rd_out <= 'x;
      if (we_in !== 1'b0 && address_known) begin
        memory[addr_in] <= 'x;
      end else if (we_in !== 1'b0) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
