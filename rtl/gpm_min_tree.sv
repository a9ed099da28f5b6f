// Two-level minimum tree

module gpm_min_tree (
  input  logic             level1_clk,
  input  logic             level2_clk,
  input  logic [14:0][32:0] keys,
  output logic [32:0]      minimum
);

  logic [3:0][32:0] level1_keys;

  // Compare whole keys so that ties go to the lower split, then the lower pair
  // All six comparisons of four keys run side by side and the winner is
  // selected one-hot, which is one comparator deep instead of two. Equal
  // keys give the same value whichever of them wins.
  function automatic logic [32:0] lowest(input logic [3:0][32:0] four);
    logic [3:0][3:0] below;
    logic [3:0]      wins;
    logic [32:0]     result;

    below = '0;
    for (int left = 0; left < 4; left++) begin
      for (int right = left + 1; right < 4; right++) begin
        below[left][right] = four[right] < four[left];
      end
    end

    // Take the first key that no other key is below
    for (int key = 0; key < 4; key++) begin
      wins[key] = 1'b1;
      for (int other = 0; other < key; other++) begin
        wins[key] = wins[key] && below[other][key];
      end
      for (int other = key + 1; other < 4; other++) begin
        wins[key] = wins[key] && !below[key][other];
      end
    end

    result = '0;
    for (int key = 0; key < 4; key++) begin
      result = result | ({33{wins[key]}} & four[key]);
    end
    return result;
  endfunction

  // Reduce four groups of units
  always_ff @(posedge level1_clk) begin
    level1_keys[0] <= lowest(keys[3:0]);
    level1_keys[1] <= lowest(keys[7:4]);
    level1_keys[2] <= lowest(keys[11:8]);
    level1_keys[3] <= lowest({33'h1_ffff_ffff, keys[14:12]});
  end

  // Reduce the four group minima
  always_ff @(posedge level2_clk) begin
    minimum <= lowest(level1_keys);
  end

endmodule
