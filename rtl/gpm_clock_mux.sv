// Test clock mux

module gpm_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Invert the select
  INVx1_ASAP7_75t_R u_select_inv (
    .Y(select_n),
    .A(select)
  );

  // Select on one AO22
  // The kit has no MUX2 cell, so the clock passes through a single AO22 with
  // the select and its inverse, which is glitch-free because select is static.
  AO22x2_ASAP7_75t_R u_mux (
    .Y(clk_out),
    .A1(clk_func),
    .A2(select_n),
    .B1(clk_test),
    .B2(select)
  );

endmodule
