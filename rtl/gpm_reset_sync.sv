// Reset synchronizer

module gpm_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic clear_meta;
  logic clear_sync;
  logic retime_first;
  logic retime_second;

  // Capture assertion at once, release on the clock
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      clear_meta <= 1'b0;
      clear_sync <= 1'b0;
    end else begin
      clear_meta <= 1'b1;
      clear_sync <= clear_meta;
    end
  end

  // Retime both edges
  // The asynchronous assertion can land anywhere in the cycle, so two plain
  // flops bring it to the logic at a clock edge, as the release is.
  always_ff @(posedge clk) begin
    retime_first <= clear_sync;
    retime_second <= retime_first;
  end

  // Bypass in scan
  // Kit cells keep the bypass a plain AND-OR, so that case analysis on
  // test_mode blocks the raw pin in func mode; synthesis had folded a
  // behavioural mux into a gate that the timer could not cut.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_inv (
    .Y(test_mode_n),
    .A(test_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .Y(rst_out_n),
    .A1(retime_second),
    .A2(test_mode_n),
    .B1(rst_in_n),
    .B2(test_mode)
  );

endmodule
