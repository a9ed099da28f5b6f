// GPM package

package gpm_pkg;

  localparam int LANES = 8;
  localparam logic [23:0] BLOCK_CODE = 24'h47504D;

  // Region path sizes
  localparam int LANE_BITS = $clog2(LANES);
  localparam int CHUNKS = 16 / LANES;
  localparam int CHUNK_BITS = $clog2(CHUNKS);
  localparam int COLUMN_BITS = 6 - LANE_BITS;
  localparam int SELECT_BITS = $clog2(LANES + 1);
  localparam int PREFIX_BITS = 10 + LANE_BITS;
  localparam int SUM_BITS = 22;
  localparam int SPLITS = 64;
  localparam int SPLIT_GROUPS = 4;
  localparam int POSITION_SETS = 32;
  localparam int BIAS_BITS = 13;

  // Table 36 of ITU-T H.266 (Versatile video coding), clause 8.5.7.2,
  // angleIdx and distanceIdx by merge_gpm_partition_idx
  localparam int GPM_ANGLE [SPLITS] = '{
     0,  0,  2,  2,  2,  2,  3,  3,  3,  3,  4,  4,  4,  4,  5,  5,
     5,  5,  8,  8, 11, 11, 11, 11, 12, 12, 12, 12, 13, 13, 13, 13,
    14, 14, 14, 14, 16, 16, 18, 18, 18, 19, 19, 19, 20, 20, 20, 21,
    21, 21, 24, 24, 27, 27, 27, 28, 28, 28, 29, 29, 29, 30, 30, 30
  };

  localparam int GPM_DISTANCE [SPLITS] = '{
     1,  3,  0,  1,  2,  3,  0,  1,  2,  3,  0,  1,  2,  3,  0,  1,
     2,  3,  1,  3,  0,  1,  2,  3,  0,  1,  2,  3,  0,  1,  2,  3,
     0,  1,  2,  3,  1,  3,  1,  2,  3,  1,  2,  3,  1,  2,  3,  1,
     2,  3,  1,  3,  1,  2,  3,  1,  2,  3,  1,  2,  3,  1,  2,  3
  };

  // Table 37 of the same clause, disLut by displacement index. The indices
  // that the table leaves out are never used and read 0 here.
  localparam int DIS_LUT [32] = '{
     8,  0,  8,  8,  4,  4,  2,  0,  0,  0, -2, -4, -4, -8, -8,  0,
    -8,  0, -8, -8, -4, -4, -2,  0,  0,  0,  2,  4,  4,  8,  8,  0
  };

  // Signed weight step per sample in x, with partFlip folded in
  function automatic int split_step_x(input int split);
    int angle;
    angle = GPM_ANGLE[split];
    if (angle >= 13 && angle <= 27)
      return -DIS_LUT[angle];
    return DIS_LUT[angle];
  endfunction

  // Signed weight step per sample in y, with partFlip folded in
  function automatic int split_step_y(input int split);
    int angle;
    angle = GPM_ANGLE[split];
    if (angle >= 13 && angle <= 27)
      return -DIS_LUT[(angle + 8) % 32];
    return DIS_LUT[(angle + 8) % 32];
  endfunction

  // Partition 0 is a run to the right edge of each row
  function automatic bit split_right(input int split);
    return split_step_x(split) > 0;
  endfunction

  // Run-sum clone set of each split, one set per cluster of at most eight
  // split units of one group and one run side, as the units lay at placement
  localparam int RUN_SETS = 10;
  localparam int SPLIT_RUN_SET [SPLITS] = '{
     0,  0,  0,  0,  1,  1,  1,  1,  0,  0,  0,  0,  1,  1,  1,  1,
     4,  4,  2,  2,  3,  3,  3,  3,  3,  2,  2,  2,  4,  4,  4,  4,
     5,  5,  5,  5,  6,  6,  6,  6,  5,  5,  5,  5,  6,  6,  6,  6,
     8,  8,  7,  7,  7,  7,  7,  9,  8,  8,  8,  8,  9,  9,  9,  9
  };

  // The set of a run to the right edge holds suffix sums, its lane 0 the chunk total
  function automatic bit run_set_right(input int set);
    for (int split = 0; split < SPLITS; split++) begin
      if (SPLIT_RUN_SET[split] == set)
        return split_right(split);
    end
    return 1'b0;
  endfunction

  // Row threshold shift, log2 of twice the x step
  function automatic int split_shift(input int split);
    int step;
    step = split_step_x(split);
    if (step < 0)
      step = -step;
    if (step == 0)
      return 0;
    return $clog2(2 * step);
  endfunction

  // Constant term of the threshold numerator for one split and CU size.
  // A sample is in partition 0 when weightIdxL >= 28 (wValue >= 4), which
  // reduces to a linear test in x and y per split.
  function automatic int row_bias(input int split, input int log_w, input int log_h);
    int width;
    int height;
    int angle;
    int distance;
    int offset_x;
    int offset_y;
    int step_x;
    int step_y;
    int bias;
    width = 8 << log_w;
    height = 8 << log_h;
    angle = GPM_ANGLE[split];
    distance = GPM_DISTANCE[split];
    offset_x = -(width / 2);
    offset_y = -(height / 2);
    if (angle % 16 == 8 || (angle % 16 != 0 && height >= width))
      offset_y = offset_y + ((angle < 16) ? (distance * height) / 8 : -((distance * height) / 8));
    else
      offset_x = offset_x + ((angle < 16) ? (distance * width) / 8 : -((distance * width) / 8));
    step_x = split_step_x(split);
    step_y = split_step_y(split);
    bias = -4 - step_x * (2 * offset_x + 1) - step_y * (2 * offset_y + 1);

    // Round up for a right run, down plus one for a left run
    if (step_x > 0)
      return bias + 2 * step_x - 1;
    if (step_x < 0)
      return -bias - 2 * step_x;
    return -bias;
  endfunction

  // Bias of every size, indexed by {log_w, log_h}
  function automatic logic [16*BIAS_BITS-1:0] bias_table(input int split);
    logic [16*BIAS_BITS-1:0] table_bits;
    table_bits = '0;
    for (int size = 0; size < 16; size++)
      table_bits[BIAS_BITS*size +: BIAS_BITS] = BIAS_BITS'(row_bias(split, size / 4, size % 4));
    return table_bits;
  endfunction

endpackage
