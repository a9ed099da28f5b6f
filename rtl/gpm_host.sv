// Register slave and descriptor source

module gpm_host
  import gpm_pkg::*;
(
  input  logic        clk,
  input  logic        bus_rst_n,
  input  logic        core_rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        core_busy,
  input  logic        desc_ack,
  output logic        desc_req,
  output logic [6:0]  desc_data
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_MODE = 12'h004;
  localparam logic [11:0] ADDR_CU_SIZE = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [2:0] MODE_RESET = 3'd6;

  logic        bus_ready;
  logic        bus_error;
  logic [31:0] read_data;
  logic        write_pending;
  logic        write_to_cu_size;
  logic [2:0]  mode_n;
  logic        held_valid;
  logic [6:0]  held_descriptor;
  logic        request;
  logic        ack_seen;
  logic        core_busy_seen;

  // Bring the core status into hclk
  gpm_sync2 #(.WIDTH(2)) u_status_sync (
    .clk(clk),
    .d({desc_ack, core_busy}),
    .q({ack_seen, core_busy_seen})
  );

  // Decode the address phase
  logic        transfer;
  logic        size_ok;
  logic        address_known;
  logic        address_writable;
  logic        access_error;

  assign transfer = hsel && hready && htrans[1];
  assign size_ok = hsize == 3'b010;
  assign address_known = haddr == ADDR_ID || haddr == ADDR_MODE || haddr == ADDR_CU_SIZE || haddr == ADDR_STATUS;
  assign address_writable = haddr == ADDR_MODE || haddr == ADDR_CU_SIZE;
  assign access_error = !size_ok || !address_known || (hwrite && !address_writable);

  // Assemble read data
  logic        desc_free;
  logic        core_up;
  logic        busy;
  logic [31:0] register_value;

  assign desc_free = !held_valid;
  assign core_up = core_rst_n;
  assign busy = held_valid || request || ack_seen || core_busy_seen;

  // Select by haddr[3:2] alone
  // Any other offset ends in ERROR, so its read data is free and the full
  // address compare stays off the 32 read data flops.
  always_comb begin
    case (haddr[3:2])
      ADDR_ID[3:2]: register_value = {BLOCK_CODE, 8'(LANES)};
      ADDR_MODE[3:2]: register_value = {29'd0, mode_n};
      ADDR_STATUS[3:2]: register_value = {29'd0, busy, core_up, desc_free};
      default: register_value = 32'd0;
    endcase
  end

  // Check the write data at the end of the wait state
  // The check sits in front of the response flops, so hwdata has a whole
  // cycle less its input delay and never reaches hresp within one cycle.
  logic [1:0]  log_w;
  logic [1:0]  log_h;
  logic        mode_ok;
  logic        size_legal;
  logic        cu_size_ok;
  logic        write_ok;
  logic        accept_descriptor;

  assign log_w = hwdata[1:0];
  assign log_h = hwdata[3:2];
  assign mode_ok = hwdata[2:0] >= 3'd2 && hwdata[2:0] <= 3'd6;
  assign size_legal = !(log_w == 2'd3 && log_h == 2'd0) && !(log_w == 2'd0 && log_h == 2'd3);
  assign cu_size_ok = size_legal && desc_free && core_up;
  assign write_ok = write_to_cu_size ? cu_size_ok : mode_ok;
  assign accept_descriptor = bus_rst_n && write_pending && write_to_cu_size && cu_size_ok;

  // Run the bus response
  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      bus_ready <= 1'b1;
      bus_error <= 1'b0;
      write_pending <= 1'b0;
      mode_n <= MODE_RESET;
    end else if (write_pending) begin
      write_pending <= 1'b0;
      bus_ready <= write_ok;
      bus_error <= !write_ok;
      if (write_ok && !write_to_cu_size) begin
        mode_n <= hwdata[2:0];
      end
    end else if (!bus_ready) begin
      bus_ready <= 1'b1;
    end else if (transfer && access_error) begin
      bus_ready <= 1'b0;
      bus_error <= 1'b1;
    end else if (transfer && hwrite) begin
      bus_ready <= 1'b0;
      bus_error <= 1'b0;
      write_pending <= 1'b1;
    end else begin
      bus_error <= 1'b0;
    end
  end

  // Load read data on every transfer
  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      read_data <= 32'd0;
    end else if (transfer && bus_ready) begin
      read_data <= register_value;
    end
  end

  // Remember the write target
  always_ff @(posedge clk) begin
    if (transfer && bus_ready) begin
      write_to_cu_size <= haddr == ADDR_CU_SIZE;
    end
  end

  // Hold the descriptor and raise the request
  // Only the hclk copy of the core reset clears this side, so a descriptor
  // that was answered OKAY survives a bus reset and is delivered once.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
      request <= 1'b0;
    end else begin
      if (accept_descriptor) begin
        held_valid <= 1'b1;
      end else if (request && ack_seen) begin
        held_valid <= 1'b0;
      end

      if (request && ack_seen) begin
        request <= 1'b0;
      end else if (held_valid && !ack_seen) begin
        request <= 1'b1;
      end
    end
  end

  // Capture the descriptor fields
  always_ff @(posedge clk) begin
    if (accept_descriptor) begin
      held_descriptor <= {mode_n, log_h, log_w};
    end
  end

  assign hrdata = read_data;
  assign hreadyout = bus_ready;
  assign hresp = bus_error;
  assign desc_req = request;
  assign desc_data = held_descriptor;

endmodule
