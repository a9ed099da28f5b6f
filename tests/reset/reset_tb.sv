// Four-state reset testbench

`timescale 1ns / 1ps

module reset_tb;

  localparam int RESET_HCLK_CYCLES = 20;
  localparam int CHECK_CORE_CYCLES = 400;

  logic core_clk;
  logic core_rst_n;
  logic hclk;
  logic hresetn;
  logic src_valid;
  logic src_ready;
  logic [79:0] src_data;
  logic pred_valid;
  logic pred_ready;
  logic [79:0] pred_data;
  logic res_valid;
  logic res_ready;
  logic [5:0] res_split;
  logic [4:0] res_pair;
  logic [21:0] res_cost;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic hmastlock;
  logic hready;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  gpm dut (.*);

  int errors;
  bit check_core;
  bit check_bus;
  bit core_in_reset;

  // clocks at 1.0 and 2.0 ns, hclk offset from core_clk
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.5ns;
      core_clk = ~core_clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.3ns;
    forever begin
      #1ns;
      hclk = ~hclk;
    end
  end

  task automatic fail(string message);
    errors++;
    $display("RESET FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $error("RESET FAIL: stopped after %0d failed checks", errors);
      $finish;
    end
  endtask

  // check the stream and result controls
  always @(negedge core_clk) begin
    if (check_core) begin
      if (^{src_ready, pred_ready, res_valid} === 1'bx) begin
        fail($sformatf("unknown: src_ready %b pred_ready %b res_valid %b", src_ready, pred_ready, res_valid));
      end else if (core_in_reset && {src_ready, pred_ready, res_valid} !== 3'b000) begin
        fail($sformatf("in core reset: src_ready %b pred_ready %b res_valid %b", src_ready, pred_ready,
                       res_valid));
      end
    end
  end

  // check the bus response
  always @(negedge hclk) begin
    if (check_bus && ^{hreadyout, hresp} === 1'bx) begin
      fail($sformatf("unknown: hreadyout %b hresp %b", hreadyout, hresp));
    end
  end

  // one AHB-Lite transfer, returning the read data
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge hclk);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= data;
    do begin
      @(posedge hclk);
    end while (hreadyout !== 1'b1);
    read_data = hrdata;
    if (hresp !== 1'b0) begin
      fail($sformatf("transfer to %h ended with hresp %b", address, hresp));
    end
  endtask

  initial begin
    logic [31:0] data;

    // drive every input, both resets asserted from the start
    errors = 0;
    check_core = 1'b0;
    check_bus = 1'b0;
    core_in_reset = 1'b1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    src_valid = 1'b0;
    src_data = '0;
    pred_valid = 1'b0;
    pred_data = '0;
    res_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hready = 1'b1;
    hwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // check from the third edge of each clock in reset
    $display("reset: both resets asserted for %0d hclk cycles", RESET_HCLK_CYCLES);
    repeat (3) @(posedge core_clk);
    check_core = 1'b1;
    repeat (3) @(posedge hclk);
    check_bus = 1'b1;
    repeat (RESET_HCLK_CYCLES - 3) @(posedge hclk);

    // release the bus reset on hclk, then the core reset between edges
    hresetn <= 1'b1;
    #0.37ns;
    core_rst_n = 1'b1;
    $display("reset: released at %0.1f ns", $realtime);
    repeat (4) @(posedge core_clk);
    core_in_reset = 1'b0;

    // write and read MODE while the core comes out of reset
    transfer(1'b1, 12'h004, 32'd4, data);
    transfer(1'b0, 12'h004, 32'd0, data);
    if (data !== 32'd4) begin
      fail($sformatf("MODE read %h after writing 4", data));
    end
    transfer(1'b0, 12'h00C, 32'd0, data);
    $display("reset: STATUS %h after release", data);

    repeat (CHECK_CORE_CYCLES) @(posedge core_clk);
    if (errors == 0) begin
      $display("RESET PASS: control outputs known for %0d core cycles after reset", CHECK_CORE_CYCLES);
    end else begin
      $error("RESET FAIL: %0d checks failed", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5us;
    $error("RESET FAIL: watchdog");
    $finish;
  end

endmodule
