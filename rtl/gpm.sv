// GPM search array

module gpm (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        src_valid,
  output logic        src_ready,
  input  logic [79:0] src_data,

  input  logic        pred_valid,
  output logic        pred_ready,
  input  logic [79:0] pred_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [5:0]  res_split,
  output logic [4:0]  res_pair,
  output logic [21:0] res_cost,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic            hclk_int;
  logic            core_reset_n;
  logic            core_reset_hclk_n;

  logic            desc_req;
  logic [6:0]      desc_data;
  logic            desc_ack;
  logic            queue_valid;
  logic            queue_pop;
  logic [6:0]      queue_data;
  logic            queue_not_empty;
  logic            core_busy;

  logic [1:0]      src_held;
  logic [1:0]      src_full;
  logic [1:0][6:0] src_desc;
  logic [1:0]      src_free;
  logic [1:0]      src_wr_ce;
  logic [7:0]      src_wr_addr;
  logic [159:0]    src_wr_data;
  logic            src_busy;

  logic [1:0]      pred_full;
  logic [1:0]      pred_free;
  logic [1:0]      pred_wr_ce;
  logic [7:0]      pred_wr_addr;
  logic [159:0]    pred_wr_data;
  logic            pred_busy;

  logic [1:0]      src_rd_ce;
  logic [1:0]      pred_rd_ce;
  logic [7:0]      rd_addr;
  logic            rd_valid;
  logic [7:0]      rd_word;
  logic            rd_src_bank;
  logic            rd_pred_bank;
  logic            rd_first;
  logic            rd_last;
  logic [1:0]      rd_log_w;
  logic [1:0]      rd_log_h;
  logic [2:0]      rd_cand;
  logic [2:0]      rd_n;
  logic            rd_cu_last;
  logic            region_busy;

  logic [159:0]    src0_rdata;
  logic [159:0]    src1_rdata;
  logic [159:0]    pred0_rdata;
  logic [159:0]    pred1_rdata;

  logic            acc_done;
  logic [65*22-1:0] acc_sum;
  logic [2:0]      acc_cand;
  logic [2:0]      acc_n;
  logic            acc_cu_last;
  logic            rbank_ready;
  logic            rbank_claim;
  logic            result_valid;
  logic            result_busy;

  // Clock the host from core_clk in scan
  gpm_clock_mux u_hclk_mux (
    .clk_func(hclk),
    .clk_test(core_clk),
    .select(test_mode),
    .clk_out(hclk_int)
  );

  // Synchronize the core reset into both domains
  gpm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .test_mode(test_mode),
    .rst_in_n(core_rst_n),
    .rst_out_n(core_reset_n)
  );

  gpm_reset_sync u_host_reset_sync (
    .clk(hclk_int),
    .test_mode(test_mode),
    .rst_in_n(core_rst_n),
    .rst_out_n(core_reset_hclk_n)
  );

  // Serve the registers and send descriptors
  gpm_host u_host (
    .clk(hclk_int),
    .bus_rst_n(hresetn),
    .core_rst_n(core_reset_hclk_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .core_busy(core_busy),
    .desc_ack(desc_ack),
    .desc_req(desc_req),
    .desc_data(desc_data)
  );

  // Queue the descriptors
  gpm_desc_queue u_desc_queue (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .desc_req(desc_req),
    .desc_data(desc_data),
    .desc_ack(desc_ack),
    .pop_valid(queue_valid),
    .pop(queue_pop),
    .pop_data(queue_data),
    .not_empty(queue_not_empty)
  );

  // Write the streams into the banks
  gpm_src_writer u_src_writer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .desc_valid(queue_valid),
    .desc_data(queue_data),
    .desc_pop(queue_pop),
    .bank_free(src_free),
    .bank_held(src_held),
    .bank_full(src_full),
    .bank_desc(src_desc),
    .wr_ce(src_wr_ce),
    .wr_addr(src_wr_addr),
    .wr_data(src_wr_data),
    .busy(src_busy)
  );

  gpm_pred_writer u_pred_writer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data(pred_data),
    .src_held(src_held),
    .src_desc(src_desc),
    .bank_free(pred_free),
    .bank_full(pred_full),
    .wr_ce(pred_wr_ce),
    .wr_addr(pred_wr_addr),
    .wr_data(pred_wr_data),
    .busy(pred_busy)
  );

  // Share each bank between its writer and the reads
  // A bank is written or read, never both, so the writer's enable selects
  // the address.
  gpm_sample_bank u_src_bank0 (
    .clk(core_clk),
    .ce(src_wr_ce[0] || src_rd_ce[0]),
    .we(src_wr_ce[0]),
    .addr(src_wr_ce[0] ? src_wr_addr : rd_addr),
    .wdata(src_wr_data),
    .rdata(src0_rdata)
  );

  gpm_sample_bank u_src_bank1 (
    .clk(core_clk),
    .ce(src_wr_ce[1] || src_rd_ce[1]),
    .we(src_wr_ce[1]),
    .addr(src_wr_ce[1] ? src_wr_addr : rd_addr),
    .wdata(src_wr_data),
    .rdata(src1_rdata)
  );

  gpm_sample_bank u_pred_bank0 (
    .clk(core_clk),
    .ce(pred_wr_ce[0] || pred_rd_ce[0]),
    .we(pred_wr_ce[0]),
    .addr(pred_wr_ce[0] ? pred_wr_addr : rd_addr),
    .wdata(pred_wr_data),
    .rdata(pred0_rdata)
  );

  gpm_sample_bank u_pred_bank1 (
    .clk(core_clk),
    .ce(pred_wr_ce[1] || pred_rd_ce[1]),
    .we(pred_wr_ce[1]),
    .addr(pred_wr_ce[1] ? pred_wr_addr : rd_addr),
    .wdata(pred_wr_data),
    .rdata(pred1_rdata)
  );

  // Issue the region reads
  gpm_region_ctrl u_region_ctrl (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .src_full(src_full),
    .src_desc(src_desc),
    .src_free(src_free),
    .pred_full(pred_full),
    .pred_free(pred_free),
    .rbank_ready(rbank_ready),
    .rbank_claim(rbank_claim),
    .src_ce(src_rd_ce),
    .pred_ce(pred_rd_ce),
    .rd_addr(rd_addr),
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
    .busy(region_busy)
  );

  // Sum the regions
  gpm_region_path u_region_path (
    .clk(core_clk),
    .rst_n(core_reset_n),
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
    .acc_done(acc_done),
    .acc_sum(acc_sum),
    .acc_cand(acc_cand),
    .acc_n(acc_n),
    .acc_cu_last(acc_cu_last)
  );

  // Pair the candidates and queue the result
  gpm_result_path u_result_path (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .rbank_ready(rbank_ready),
    .rbank_claim(rbank_claim),
    .acc_done(acc_done),
    .acc_sum(acc_sum),
    .acc_cand(acc_cand),
    .acc_n(acc_n),
    .acc_cu_last(acc_cu_last),
    .res_valid(result_valid),
    .res_ready(res_ready),
    .res_split(res_split),
    .res_pair(res_pair),
    .res_cost(res_cost),
    .busy(result_busy)
  );

  // Hold the result back while the core is in reset
  // The result queue's valid flop clears one edge after the reset arrives,
  // and a result taken at that edge would belong to a dropped CU.
  assign res_valid = result_valid && core_reset_n;

  // Flag work anywhere in the core
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= queue_not_empty || src_busy || pred_busy || region_busy || result_busy;
    end
  end

  // Tie off the scan outputs until the chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
