// Descriptor queue

module gpm_desc_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       desc_req,
  input  logic [6:0] desc_data,
  output logic       desc_ack,
  output logic       pop_valid,
  input  logic       pop,
  output logic [6:0] pop_data,
  output logic       not_empty
);

  localparam int DEPTH = 4;

  logic             req_seen;
  logic             armed;
  logic             take;
  logic [6:0]       entries [DEPTH];
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [2:0]       count;

  // Synchronize the request
  gpm_sync2 #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .d(desc_req),
    .q(req_seen)
  );

  // Take a request once armed, with room
  assign take = armed && req_seen && !desc_ack && count != 3'(DEPTH);

  // Run the sink side of the handshake
  // The sink arms only after it has seen the request low, so a request left
  // high across a reset of this domain alone is never taken twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      desc_ack <= 1'b0;
    end else begin
      if (!req_seen) begin
        armed <= 1'b1;
      end
      if (take) begin
        desc_ack <= 1'b1;
      end else if (!req_seen) begin
        desc_ack <= 1'b0;
      end
    end
  end

  // Capture the held descriptor
  always_ff @(posedge clk) begin
    if (take) begin
      entries[write_index] <= desc_data;
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      if (take) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + 3'(take) - 3'(pop);
    end
  end

  assign pop_valid = count != 3'd0;
  assign pop_data = entries[read_index];

  // Count a descriptor from the cycle it is taken
  // This lets the core's busy flag rise at the same edge as the acknowledge.
  assign not_empty = pop_valid || take;

endmodule
