// Region path

module gpm_region_path
  import gpm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           rd_valid,
  input  logic [7:0]                     rd_word,
  input  logic                           rd_src_bank,
  input  logic                           rd_pred_bank,
  input  logic                           rd_first,
  input  logic                           rd_last,
  input  logic [1:0]                     rd_log_w,
  input  logic [1:0]                     rd_log_h,
  input  logic [2:0]                     rd_cand,
  input  logic [2:0]                     rd_n,
  input  logic                           rd_cu_last,
  input  logic [159:0]                   src0_rdata,
  input  logic [159:0]                   src1_rdata,
  input  logic [159:0]                   pred0_rdata,
  input  logic [159:0]                   pred1_rdata,
  output logic                           acc_done,
  output logic [65*22-1:0]               acc_sum,
  output logic [2:0]                     acc_cand,
  output logic [2:0]                     acc_n,
  output logic                           acc_cu_last
);

  logic                                                chunk_valid;
  logic                                                chunk_last;
  logic [2:0]                                          chunk_cand;
  logic [2:0]                                          chunk_n;
  logic                                                chunk_cu_last;
  logic [SPLIT_GROUPS-1:0]                             chunk_first;
  logic [POSITION_SETS-1:0][1:0]                       position_log_w;
  logic [POSITION_SETS-1:0][1:0]                       position_log_h;
  logic [POSITION_SETS-1:0][5:0]                       position_row;
  logic [POSITION_SETS-1:0][COLUMN_BITS-1:0]           position_column;
  logic [RUN_SETS-1:0][LANES-1:0][PREFIX_BITS-1:0]     run_sums;

  gpm_front_end u_front_end (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_word(rd_word),
    .rd_src_bank(rd_src_bank),
    .rd_pred_bank(rd_pred_bank),
    .rd_first(rd_first),
    .rd_last(rd_last),
    .rd_log_w(rd_log_w),
    .rd_log_h(rd_log_h),
    .rd_cand(rd_cand),
    .rd_n(rd_n),
    .rd_cu_last(rd_cu_last),
    .src0_rdata(src0_rdata),
    .src1_rdata(src1_rdata),
    .pred0_rdata(pred0_rdata),
    .pred1_rdata(pred1_rdata),
    .chunk_valid(chunk_valid),
    .chunk_last(chunk_last),
    .chunk_cand(chunk_cand),
    .chunk_n(chunk_n),
    .chunk_cu_last(chunk_cu_last),
    .chunk_first(chunk_first),
    .position_log_w(position_log_w),
    .position_log_h(position_log_h),
    .position_row(position_row),
    .position_column(position_column),
    .run_sums(run_sums)
  );

  gpm_region_array u_array (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .chunk_valid(chunk_valid),
    .chunk_last(chunk_last),
    .chunk_cand(chunk_cand),
    .chunk_n(chunk_n),
    .chunk_cu_last(chunk_cu_last),
    .chunk_first(chunk_first),
    .position_log_w(position_log_w),
    .position_log_h(position_log_h),
    .position_row(position_row),
    .position_column(position_column),
    .run_sums(run_sums),
    .acc_done(acc_done),
    .acc_sum(acc_sum),
    .acc_cand(acc_cand),
    .acc_n(acc_n),
    .acc_cu_last(acc_cu_last)
  );

endmodule
