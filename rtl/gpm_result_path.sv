// Result path

module gpm_result_path (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  output logic            rbank_ready,
  input  logic            rbank_claim,

  input  logic            acc_done,
  input  logic [65*22-1:0] acc_sum,
  input  logic [2:0]      acc_cand,
  input  logic [2:0]      acc_n,
  input  logic            acc_cu_last,

  output logic            res_valid,
  input  logic            res_ready,
  output logic [5:0]      res_split,
  output logic [4:0]      res_pair,
  output logic [21:0]     res_cost,

  output logic            busy
);

  typedef enum logic [1:0] {
    BANK_FREE = 2'd0,
    BANK_CLAIMED = 2'd1,
    BANK_FULL = 2'd2
  } bank_state_t;

  bank_state_t    bank_state [2];
  bank_state_t    bank_state_next [2];
  logic [1:0][2:0] bank_n;
  logic           claim_bank;
  logic           claim_bank_next;
  logic           write_bank;
  logic [1:0]     bank_full;
  logic [1:0]     bank_release;

  logic           write_valid;
  logic [5:0]     write_addr;
  logic [255:0]   write_data;
  logic           write_cu_done;
  logic [2:0]     write_cu_n;

  logic           read_valid;
  logic           read_bank;
  logic [5:0]     read_addr;
  logic [255:0]   bank_rdata [2];

  logic           push;
  logic [32:0]    push_key;
  logic           pair_active;

  // Write each candidate into the bank of its CU
  gpm_result_writer u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .acc_done(acc_done),
    .acc_sum(acc_sum),
    .acc_cand(acc_cand),
    .acc_n(acc_n),
    .acc_cu_last(acc_cu_last),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_cu_done(write_cu_done),
    .write_cu_n(write_cu_n)
  );

  // Move each bank from free to claimed to full and back to free
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_state_next[bank] = bank_state[bank];
      if (rbank_claim && claim_bank == 1'(bank)) begin
        bank_state_next[bank] = BANK_CLAIMED;
      end
      if (write_cu_done && write_bank == 1'(bank)) begin
        bank_state_next[bank] = BANK_FULL;
      end
      if (bank_release[bank]) begin
        bank_state_next[bank] = BANK_FREE;
      end
    end
  end

  assign claim_bank_next = rbank_claim ? !claim_bank : claim_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
      claim_bank <= 1'b0;
      write_bank <= 1'b0;
      rbank_ready <= 1'b0;
    end else begin
      bank_state[0] <= bank_state_next[0];
      bank_state[1] <= bank_state_next[1];
      claim_bank <= claim_bank_next;
      if (write_cu_done) begin
        write_bank <= !write_bank;
      end
      rbank_ready <= bank_state_next[claim_bank_next] == BANK_FREE;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_cu_done && write_bank == 1'(bank)) begin
        bank_n[bank] <= write_cu_n;
      end
    end
  end

  assign bank_full[0] = bank_state[0] == BANK_FULL;
  assign bank_full[1] = bank_state[1] == BANK_FULL;

  // Share each bank between the writer and the pair stage, which never meet on one bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       write_here;
    logic       read_here;

    assign write_here = write_valid && write_bank == 1'(bank);
    assign read_here = read_valid && read_bank == 1'(bank);

    gpm_result_bank u_bank (
      .clk(clk),
      .ce(write_here || read_here),
      .we(write_here),
      .addr(write_here ? write_addr : read_addr),
      .wdata(write_data),
      .rdata(bank_rdata[bank])
    );
  end

  // Cost the pairs and track the minimum
  gpm_pair_stage u_pair (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bank_full(bank_full),
    .bank_n(bank_n),
    .bank_release(bank_release),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_addr(read_addr),
    .bank0_rdata(bank_rdata[0]),
    .bank1_rdata(bank_rdata[1]),
    .push(push),
    .push_key(push_key),
    .result_taken(res_valid && res_ready),
    .active(pair_active)
  );

  // Hold up to two results for the port
  gpm_result_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_key(push_key),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_split(res_split),
    .res_pair(res_pair),
    .res_cost(res_cost)
  );

  assign busy = bank_state[0] != BANK_FREE || bank_state[1] != BANK_FREE || pair_active;

  // Hold the checks off until a reset has reached this block
  // A random start state is undefined until then. The start value serves only
  // the checks, and synthesis drops the flop because nothing loads it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Claims follow rbank_ready, and candidates land only in a claimed bank
  a_claim_free_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    rbank_claim |-> rbank_ready && bank_state[claim_bank] == BANK_FREE);

  a_write_claimed_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    write_valid |-> bank_state[write_bank] == BANK_CLAIMED);

endmodule
