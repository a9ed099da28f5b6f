// Two-level minimum tree

module gpm_min_tree (
  input  logic             level1_clk,
  input  logic             level2_clk,
  input  logic [14:0][32:0] keys,
  output logic [32:0]      minimum
);

  logic [3:0][32:0] level1_keys;

  // Compare whole keys so that ties go to the lower split, then the lower pair
  function automatic logic [32:0] lower(input logic [32:0] left, input logic [32:0] right);
    return right < left ? right : left;
  endfunction

  // Reduce four groups of units
  always_ff @(posedge level1_clk) begin
    level1_keys[0] <= lower(lower(keys[0], keys[1]), lower(keys[2], keys[3]));
    level1_keys[1] <= lower(lower(keys[4], keys[5]), lower(keys[6], keys[7]));
    level1_keys[2] <= lower(lower(keys[8], keys[9]), lower(keys[10], keys[11]));
    level1_keys[3] <= lower(lower(keys[12], keys[13]), keys[14]);
  end

  // Reduce the four group minima
  always_ff @(posedge level2_clk) begin
    minimum <= lower(lower(level1_keys[0], level1_keys[1]), lower(level1_keys[2], level1_keys[3]));
  end

endmodule
