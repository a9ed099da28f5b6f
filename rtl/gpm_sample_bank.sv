// Sample bank

module gpm_sample_bank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [159:0] wdata,
  output logic [159:0] rdata
);

  fakeram_256x128 u_ram_lo (
    .rd_out(rdata[127:0]),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata[127:0]),
    .clk(clk),
    .ce_in(ce)
  );

  fakeram7_256x32 u_ram_hi (
    .rd_out(rdata[159:128]),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata[159:128]),
    .clk(clk),
    .ce_in(ce)
  );

endmodule
