// GPM top-level testbench

module gpm_tb;

  // register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] MODE_ADDR = 12'h004;
  localparam logic [11:0] CU_SIZE_ADDR = 12'h008;
  localparam logic [11:0] STATUS_ADDR = 12'h00C;
  localparam logic [23:0] BLOCK_CODE = 24'h47504D;

  // transfer kinds
  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int IDLE = 2;
  localparam int BUSY = 3;
  localparam int SEQ = 4;

  // responses as data-phase codes, one letter per hclk cycle
  localparam string OKAY = "O";
  localparam string WAIT_OKAY = "WO";
  localparam string WAIT_ERROR = "WER";
  localparam string ERROR = "ER";

  localparam int CASE_WORDS = 1 << 19;
  localparam int MAX_CUS = 4096;
  localparam int MAX_PLAN = 8192;
  localparam int RING = 4096;
  localparam int FAIL_LIMIT = 20;

  // Count reset edges exactly when core_rst_n changes at least 100 ps ahead of the next clock edge.
  // A change closer than that may meet the flops one edge late, so either count is accepted there.
  localparam realtime CLEAN_MARGIN = 0.1ns;
  localparam int READY_LOW_FROM_EDGE = 3;
  localparam int READY_LOW_UNTIL_EDGE = 4;

  // hclk edges from a reset pin change or a result to STATUS, with the same one-edge tolerance
  localparam int CORE_UP_LOW_FROM = 4;
  localparam int CORE_UP_LOW_UNTIL = 4;
  localparam int CORE_UP_HIGH_FROM = 6;
  localparam int DESC_FREE_FROM = 5;
  localparam int BUSY_LOW_FROM = 7;

  // design ports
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

  // run settings
  string test_name;
  string case_dir;
  int errors;
  int lanes;
  bit check_known;

  // clocks
  real core_period_ns;
  int hclk_phase_ps;

  initial begin
    core_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0 * 1ns);
      core_clk = ~core_clk;
    end
  end

  // Keep hclk at exactly 2.0 ns. Only its phase against core_clk moves between runs.
  initial begin
    hclk_phase_ps = 300;
    void'($value$plusargs("hclk_phase_ps=%d", hclk_phase_ps));
    hclk = 1'b0;
    #(hclk_phase_ps * 1ps);
    forever begin
      #1ns;
      hclk = ~hclk;
    end
  end

  // random numbers of the bench's own, so that runs repeat in every simulator
  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // failure reporting
  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= FAIL_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d failed checks", errors);
      $finish;
    end
  endtask

  // test cases
  logic [79:0] case_mem [0:CASE_WORDS-1];
  int case_end;
  int cu_total;
  int cu_header [MAX_CUS];
  int cu_n [MAX_CUS];
  int cu_log_w [MAX_CUS];
  int cu_log_h [MAX_CUS];
  logic [32:0] cu_expect [MAX_CUS];
  string cu_file [MAX_CUS];
  int cu_number [MAX_CUS];

  function automatic int cu_samples(int cu);
    return (8 << cu_log_w[cu]) * (8 << cu_log_h[cu]);
  endfunction

  function automatic string cu_name(int cu);
    return $sformatf("%s cu %0d (%0dx%0d N %0d)", cu_file[cu], cu_number[cu], 8 << cu_log_w[cu],
                     8 << cu_log_h[cu], cu_n[cu]);
  endfunction

  function automatic logic [31:0] size_code(int cu);
    return {28'd0, 2'(cu_log_h[cu]), 2'(cu_log_w[cu])};
  endfunction

  task automatic load_cases(string name, output int first, output int count);
    string path;
    int fd;
    int address;
    logic [79:0] header;
    int log_w;
    int log_h;
    int n;

    first = cu_total;
    count = 0;
    path = {case_dir, "/", name, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: cannot read %s", path);
      $finish;
    end
    $fclose(fd);

    // read the file behind those already loaded
    $readmemh(path, case_mem, case_end);
    address = case_end;
    if (^case_mem[address] === 1'bx || case_mem[address] == 0 || case_mem[address] > MAX_CUS) begin
      $display("BENCH FAIL: %s: bad CU count %h", path, case_mem[address]);
      $finish;
    end
    count = int'(case_mem[address]);
    address++;

    // index every CU by its header
    for (int k = 0; k < count; k++) begin
      header = case_mem[address];
      n = int'(header[2:0]);
      log_w = int'(header[4:3]);
      log_h = int'(header[6:5]);
      if (^header === 1'bx || n < 2 || n > 6 || log_w - log_h > 2 || log_h - log_w > 2) begin
        $display("BENCH FAIL: %s: bad header %h of CU %0d at word %0d", path, header, k, address - case_end);
        $finish;
      end
      cu_header[cu_total] = address;
      cu_n[cu_total] = n;
      cu_log_w[cu_total] = log_w;
      cu_log_h[cu_total] = log_h;
      cu_expect[cu_total] = {header[12:7], header[17:13], header[39:18]};
      cu_file[cu_total] = name;
      cu_number[cu_total] = k;
      address += 1 + cu_samples(cu_total) / 8 * (1 + n);
      cu_total++;
    end
    $display("loaded %s: %0d CUs in %0d words", path, count, address - case_end);
    case_end = address;
  endtask

  // pick the cheapest CU of a range whose size differs from both given CUs, else the first
  function automatic int small_cu(int first, int count, int unlike_a, int unlike_b);
    int best;
    int cost;
    int best_cost;
    best = -1;
    best_cost = 0;
    for (int cu = first; cu < first + count; cu++) begin
      if (unlike_a >= 0 && size_code(cu) == size_code(unlike_a)) begin
        continue;
      end
      if (unlike_b >= 0 && size_code(cu) == size_code(unlike_b)) begin
        continue;
      end
      cost = cu_samples(cu) * cu_n[cu];
      if (best < 0 || cost < best_cost) begin
        best = cu;
        best_cost = cost;
      end
    end
    if (best < 0) begin
      best = first;
    end
    return best;
  endfunction

  // CUs whose CU_SIZE write was answered OKAY, in order
  int plan [MAX_PLAN];
  int plan_size;
  longint result_cycle [MAX_PLAN];
  realtime result_time [MAX_PLAN];

  // stream and result positions in the plan
  int src_pos;
  int src_beat;
  int pred_pos;
  int pred_beat;
  int res_pos;
  bit restart_request;
  bit streams_on;
  int src_gap;
  int pred_gap;
  int res_stall;
  bit res_hold;
  int withdraw;
  logic result_waiting;
  logic [32:0] result_held;
  longint core_cycle;
  longint last_progress;

  // core reset edge counts, for the port checks
  int fall_edges;
  int rise_edges;
  realtime fall_time;
  int fall_late;

  // hclk edge numbers of reset, result and CU_SIZE events, for the STATUS checks
  longint hcycle;
  longint core_fall_hcycle;
  longint core_rise_hcycle;
  longint idle_hcycle;
  longint okay_hcycle;

  // Restart both streams at the next CU boundary. Every CU written before core_rst_n rises is
  // dropped, because CU_SIZE is answered ERROR until the hclk copy of the reset ends.
  always @(posedge core_rst_n) begin
    rise_edges = 0;
    restart_request = 1'b1;
  end

  always @(negedge core_rst_n) begin
    fall_edges = 0;
    fall_time = $realtime;
  end

  // check one result against its header
  task automatic take_result();
    int cu;
    logic [32:0] seen;

    if (res_pos >= plan_size) begin
      fail($sformatf("result split %0d pair %0d cost %0d with no CU outstanding", res_split, res_pair,
                     res_cost));
      return;
    end
    cu = plan[res_pos];
    seen = {res_split, res_pair, res_cost};
    if (seen !== cu_expect[cu]) begin
      fail($sformatf("%s: expected split %0d pair %0d cost %0d, saw split %0d pair %0d cost %0d",
                     cu_name(cu), cu_expect[cu][32:27], cu_expect[cu][26:22], cu_expect[cu][21:0],
                     res_split, res_pair, res_cost));
    end else begin
      $display("%s ok split %0d pair %0d cost %0d at cycle %0d", cu_name(cu), res_split, res_pair,
               res_cost, core_cycle);
    end
    result_cycle[res_pos] = core_cycle;
    result_time[res_pos] = $realtime;
    res_pos++;
    if (res_pos == plan_size) begin
      idle_hcycle = hcycle;
    end
    last_progress = core_cycle;
  endtask

  // core side: streams, results and port checks
  always @(posedge core_clk) begin : core_side
    bit src_next;
    bit pred_next;
    int cu;

    core_cycle++;
    if (fall_edges == 0) begin
      fall_late = $realtime - fall_time < CLEAN_MARGIN;
    end
    if (fall_edges < 1000000) begin
      fall_edges++;
    end
    if (rise_edges < 1000000) begin
      rise_edges++;
    end

    // check the stream ports through a core reset
    if (fall_edges >= READY_LOW_FROM_EDGE + fall_late
        && (core_rst_n === 1'b0 || rise_edges <= READY_LOW_UNTIL_EDGE)) begin
      if (src_ready !== 1'b0 || pred_ready !== 1'b0 || res_valid !== 1'b0) begin
        fail($sformatf("core reset: expected src_ready, pred_ready, res_valid 0, saw %b %b %b", src_ready,
                       pred_ready, res_valid));
      end
    end
    if (check_known && ^{src_ready, pred_ready, res_valid} === 1'bx) begin
      fail($sformatf("unknown control output: src_ready %b pred_ready %b res_valid %b", src_ready, pred_ready,
                     res_valid));
    end

    // check that a waiting result holds still
    if (result_waiting && core_rst_n === 1'b1 && rise_edges > 8 && fall_edges > rise_edges) begin
      if (res_valid !== 1'b1) begin
        fail("res_valid fell without a transfer and without a core reset");
      end else if ({res_split, res_pair, res_cost} !== result_held) begin
        fail($sformatf("waiting result changed from %h to %h", result_held, {res_split, res_pair, res_cost}));
      end
    end
    result_waiting = res_valid === 1'b1 && res_ready !== 1'b1;
    result_held = {res_split, res_pair, res_cost};

    // count accepted beats
    if (src_valid === 1'b1 && src_ready === 1'b1) begin
      src_beat++;
      last_progress = core_cycle;
      if (src_beat == cu_samples(plan[src_pos]) / 8) begin
        src_pos++;
        src_beat = 0;
      end
    end
    if (pred_valid === 1'b1 && pred_ready === 1'b1) begin
      pred_beat++;
      last_progress = core_cycle;
      if (pred_beat == cu_samples(plan[pred_pos]) / 8 * cu_n[plan[pred_pos]]) begin
        pred_pos++;
        pred_beat = 0;
      end
    end
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      take_result();
    end

    // jump to the first CU written after a core reset
    if (restart_request) begin
      restart_request = 1'b0;
      if (src_pos != plan_size || pred_pos != plan_size || res_pos != plan_size) begin
        $display("core reset drops plan entries %0d to %0d", res_pos, plan_size - 1);
      end
      if (res_pos != plan_size) begin
        idle_hcycle = core_fall_hcycle;
      end
      src_pos = plan_size;
      src_beat = 0;
      pred_pos = plan_size;
      pred_beat = 0;
      res_pos = plan_size;
      src_valid <= 1'b0;
      pred_valid <= 1'b0;
    end else begin

      // offer the next source beat and hold it until taken
      src_next = 1'b0;
      if (src_pos < plan_size) begin
        if (src_valid === 1'b1 && src_ready !== 1'b1) begin
          src_next = !chance(withdraw);
        end else begin
          src_next = streams_on && !chance(src_gap);
        end
      end
      src_valid <= src_next;
      if (src_next) begin
        cu = plan[src_pos];
        src_data <= case_mem[cu_header[cu] + 1 + src_beat];
      end

      // offer the next prediction beat
      pred_next = 1'b0;
      if (pred_pos < plan_size) begin
        if (pred_valid === 1'b1 && pred_ready !== 1'b1) begin
          pred_next = !chance(withdraw);
        end else begin
          pred_next = streams_on && !chance(pred_gap);
        end
      end
      pred_valid <= pred_next;
      if (pred_next) begin
        cu = plan[pred_pos];
        pred_data <= case_mem[cu_header[cu] + 1 + cu_samples(cu) / 8 + pred_beat];
      end
    end

    res_ready <= !res_hold && !chance(res_stall);
  end

  // AHB-Lite master
  int transfer_kind [RING];
  bit transfer_sel [RING];
  logic [11:0] transfer_addr [RING];
  logic [2:0] transfer_size [RING];
  logic [31:0] transfer_wdata [RING];
  longint transfer_start [RING];
  int transfer_other_waits [RING];
  int transfer_reset_after [RING];
  int transfer_plan_cu [RING];
  string transfer_shape [RING];
  logic [31:0] transfer_rdata [RING];
  bit transfer_error [RING];
  bit transfer_aborted [RING];
  longint transfer_done_cycle [RING];
  realtime transfer_done_time [RING];

  int transfer_next;
  int transfer_issue;
  int transfer_completed;
  bit address_busy;
  int address_id;
  bit data_busy;
  int data_id;
  logic data_to_dut;
  logic other_ready;
  int other_waits_left;
  longint bus_reset_at;
  int bus_reset_length;
  int bus_reset_left;
  int bus_reset_count;
  int mode_shadow;
  bit vary_ignored;
  bit bus_low_before;
  bit cancel_next;
  bit issue_at_reset;
  bit master_off;

  // mux hready between the design and the bench's own slave for hsel = 0
  assign hready = data_to_dut ? hreadyout : other_ready;

  function automatic int push_transfer(int kind, bit sel, logic [11:0] address, logic [2:0] size,
                                       logic [31:0] data, int plan_cu);
    int id;
    id = transfer_next % RING;
    transfer_kind[id] = kind;
    transfer_sel[id] = sel;
    transfer_addr[id] = address;
    transfer_size[id] = size;
    transfer_wdata[id] = data;
    transfer_start[id] = 0;
    transfer_other_waits[id] = 0;
    transfer_reset_after[id] = -1;
    transfer_plan_cu[id] = plan_cu;
    transfer_shape[id] = "";
    transfer_rdata[id] = '0;
    transfer_error[id] = 1'b0;
    transfer_aborted[id] = 1'b0;
    transfer_next++;
    return transfer_next - 1;
  endfunction

  function automatic string response_code(logic ready, logic response);
    if (ready === 1'b0 && response === 1'b0) return "W";
    if (ready === 1'b0 && response === 1'b1) return "E";
    if (ready === 1'b1 && response === 1'b0) return "O";
    if (ready === 1'b1 && response === 1'b1) return "R";
    return "?";
  endfunction

  task automatic drive_idle();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    haddr <= '0;
    hsize <= 3'd2;
  endtask

  task automatic abort_transfers();
    if (data_busy) begin
      transfer_aborted[data_id] = 1'b1;
      transfer_completed = transfer_completed + 1;
      data_busy = 1'b0;
    end
    if (address_busy) begin
      transfer_aborted[address_id] = 1'b1;
      transfer_completed = transfer_completed + 1;
      address_busy = 1'b0;
    end
  endtask

  // The master rests while test mode clocks the register slave from core_clk.
  always @(posedge hclk iff !master_off) begin : ahb_master
    string code;
    int id;
    bit issue;

    hcycle++;
    if (check_known && ^{hreadyout, hresp} === 1'bx) begin
      fail($sformatf("unknown bus output: hreadyout %b hresp %b", hreadyout, hresp));
    end
    if (check_known && bus_low_before && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("hresetn low: expected hreadyout 1 and hresp 0, saw %b %b", hreadyout, hresp));
    end
    bus_low_before = hresetn === 1'b0;

    issue = 1'b1;
    if (bus_reset_left > 0) begin

      // drop whatever the design saw while hresetn was low
      abort_transfers();
      bus_reset_left--;
      if (bus_reset_left > 0) begin
        issue = 1'b0;
        drive_idle();
      end else begin
        hresetn <= 1'b1;
        $display("hresetn released at hclk cycle %0d", hcycle);
      end
    end else begin

      // sample the data phase
      if (data_busy) begin
        if (data_to_dut) begin
          code = response_code(hreadyout, hresp);
        end else begin
          code = response_code(other_ready, 1'b0);
        end
        transfer_shape[data_id] = {transfer_shape[data_id], code};
        if (hready === 1'b1) begin
          transfer_error[data_id] = data_to_dut && hresp === 1'b1;
          transfer_rdata[data_id] = hrdata;
          transfer_done_cycle[data_id] = hcycle;
          transfer_done_time[data_id] = $realtime;
          if (!transfer_error[data_id] && transfer_plan_cu[data_id] >= 0) begin
            plan[plan_size] = transfer_plan_cu[data_id];
            plan_size++;
            okay_hcycle = hcycle;
          end
          if (data_to_dut && transfer_kind[data_id] == READ && transfer_addr[data_id] == STATUS_ADDR
              && transfer_size[data_id] == 3'd2 && !transfer_error[data_id] && check_known) begin
            check_status(hrdata, hcycle - 1);
          end
          if (transfer_reset_after[data_id] >= 0) begin
            bus_reset_at = hcycle + transfer_reset_after[data_id];
          end
          data_busy = 1'b0;
          transfer_completed = transfer_completed + 1;
        end else if (!data_to_dut) begin
          other_waits_left--;
          other_ready <= other_waits_left <= 0;
        end else if (code == "E" && cancel_next && address_busy) begin

          // Cancel the waiting address phase in the last ERROR cycle and issue it again later.
          address_busy = 1'b0;
          transfer_issue--;
          drive_idle();
        end
      end

      // start a bus reset, synchronous to hclk
      if (hcycle == bus_reset_at) begin
        $display("hresetn asserted at hclk cycle %0d for %0d cycles", hcycle, bus_reset_length);
        hresetn <= 1'b0;
        abort_transfers();
        drive_idle();
        data_to_dut <= 1'b0;
        other_ready <= 1'b1;
        bus_reset_left = bus_reset_length;
        bus_reset_count++;
        issue = issue_at_reset;
      end else if (hready === 1'b1) begin

        // move the taken address phase into its data phase
        if (address_busy) begin
          data_busy = 1'b1;
          data_id = address_id;
          address_busy = 1'b0;
          hwdata <= transfer_wdata[data_id];
          if (vary_ignored && transfer_kind[data_id] == READ) begin
            hwdata <= next_random();
          end
          data_to_dut <= transfer_sel[data_id];
          other_waits_left = transfer_other_waits[data_id];
          other_ready <= transfer_sel[data_id] || other_waits_left == 0;
        end else begin
          data_to_dut <= 1'b0;
          other_ready <= 1'b1;
        end
      end else begin
        issue = 1'b0;
      end
    end

    // issue the next address phase
    if (issue) begin
      id = transfer_issue % RING;
      if (transfer_issue < transfer_next && transfer_start[id] <= hcycle) begin
        address_busy = 1'b1;
        address_id = id;
        transfer_issue++;
        hsel <= transfer_sel[id];
        haddr <= transfer_addr[id];
        if (vary_ignored) begin
          hburst <= 3'(next_random() % 2);
          hprot <= 4'(next_random());
          hmastlock <= chance(20);
        end
        hwrite <= transfer_kind[id] == WRITE || transfer_kind[id] == IDLE || transfer_kind[id] == BUSY;
        hsize <= transfer_size[id];
        case (transfer_kind[id])
          READ, WRITE: htrans <= 2'b10;
          IDLE: htrans <= 2'b00;
          SEQ: htrans <= 2'b11;
          default: htrans <= 2'b01;
        endcase
      end else begin
        drive_idle();
      end
    end
  end

  always @(negedge core_rst_n) begin
    core_fall_hcycle = hcycle;
  end

  always @(posedge core_rst_n) begin
    core_rise_hcycle = hcycle;
  end

  // Check every STATUS read against the reset and result history. The value is the one at the end
  // of the address phase, so address_edge is the edge one cycle before the read completes.
  task automatic check_status(logic [31:0] status, longint address_edge);
    bit in_reset;
    longint rise;
    in_reset = core_rst_n === 1'b0 || core_rise_hcycle < core_fall_hcycle;
    rise = in_reset ? 64'sd1 << 60 : core_rise_hcycle;
    if (address_edge >= core_fall_hcycle + CORE_UP_LOW_FROM && address_edge <= rise + CORE_UP_LOW_UNTIL) begin
      if (status[1] !== 1'b0) begin
        fail($sformatf("STATUS %h at hclk edge %0d after core_rst_n fell: expected core_up 0", status,
                       address_edge - core_fall_hcycle));
      end
      if (address_edge >= core_fall_hcycle + DESC_FREE_FROM && status[0] !== 1'b1) begin
        fail($sformatf("STATUS %h at hclk edge %0d after core_rst_n fell: expected desc_free 1", status,
                       address_edge - core_fall_hcycle));
      end
    end
    if (!in_reset && address_edge >= rise + CORE_UP_HIGH_FROM && status[1] !== 1'b1) begin
      fail($sformatf("STATUS %h at hclk edge %0d after core_rst_n rose: expected core_up 1", status,
                     address_edge - rise));
    end
    if (address_edge == okay_hcycle && (status[0] !== 1'b0 || status[2] !== 1'b1)) begin
      fail($sformatf("STATUS %h right after a CU_SIZE OKAY: expected desc_free 0 and busy 1", status));
    end
    if (res_pos == plan_size && idle_hcycle > okay_hcycle && address_edge >= idle_hcycle + BUSY_LOW_FROM
        && status[2] !== 1'b0) begin
      fail($sformatf("STATUS %h at hclk edge %0d after the last result or core reset: expected busy 0",
                     status, address_edge - idle_hcycle));
    end
    if (res_pos < plan_size && !in_reset && core_fall_hcycle < core_rise_hcycle && address_edge > rise + 8
        && address_edge >= okay_hcycle && status[2] !== 1'b1) begin
      fail($sformatf("STATUS %h with %0d results outstanding: expected busy 1", status, plan_size - res_pos));
    end
  endtask

  // bus access tasks
  task automatic wait_transfer(int id);
    longint limit;
    limit = hcycle + 2000;
    while (transfer_completed <= id) begin
      @(posedge hclk);
      if (hcycle > limit) begin
        fail($sformatf("bus transfer %0d to %h never completed", id, transfer_addr[id % RING]));
        return;
      end
    end
  endtask

  task automatic check_response(int id, string expected, string what);
    int slot;
    slot = id % RING;
    if (transfer_aborted[slot]) begin
      fail($sformatf("%s: transfer aborted by hresetn", what));
    end else if (transfer_shape[slot] != expected) begin
      fail($sformatf("%s: expected response %s, saw %s (W wait, E error with hreadyout 0, O okay, R error end)",
                     what, expected, transfer_shape[slot]));
    end
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data, string expected, string what);
    int id;
    id = push_transfer(WRITE, 1'b1, address, 3'd2, data, -1);
    wait_transfer(id);
    check_response(id, expected, what);
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] data, input string expected, input string what);
    int id;
    id = push_transfer(READ, 1'b1, address, 3'd2, '0, -1);
    wait_transfer(id);
    check_response(id, expected, what);
    data = transfer_rdata[id % RING];
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bus_read(address, data, OKAY, what);
    if (data !== expected) begin
      fail($sformatf("%s: expected %h, saw %h", what, expected, data));
    end
  endtask

  // One transfer clocked by core_clk, which runs the register slave in test mode. Inputs change and
  // outputs are sampled at the falling edge, away from the derived clock's rising edge.
  task automatic test_mode_transfer(bit write, logic [11:0] address, logic [31:0] data, string expected,
                                    output logic [31:0] read_data, input string what);
    string shape;
    @(negedge core_clk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(negedge core_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    data_to_dut = 1'b1;
    shape = "";
    forever begin
      shape = {shape, response_code(hreadyout, hresp)};
      read_data = hrdata;
      if (hreadyout === 1'b1 || shape.len() >= 4) begin
        break;
      end
      @(negedge core_clk);
    end
    @(negedge core_clk);
    data_to_dut = 1'b0;
    if (shape != expected) begin
      fail($sformatf("%s: expected response %s, saw %s", what, expected, shape));
    end
  endtask

  task automatic test_mode_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    test_mode_transfer(1'b0, address, '0, OKAY, data, what);
    if (data !== expected) begin
      fail($sformatf("%s: expected %h, saw %h", what, expected, data));
    end
  endtask

  task automatic request_bus_reset(longint at_cycle, int length);
    bus_reset_length = length;
    bus_reset_at = at_cycle;
  endtask

  task automatic wait_bus_reset_done(int count);
    while (bus_reset_count < count || bus_reset_left > 0) begin
      @(posedge hclk);
    end
    mode_shadow = 6;
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // poll STATUS until every bit of mask reads 1
  task automatic wait_status(logic [31:0] mask, int limit, string what);
    logic [31:0] status;
    for (int poll = 0; poll < limit; poll++) begin
      bus_read(STATUS_ADDR, status, OKAY, "STATUS read");
      if ((status & mask) === mask) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS bits %b never read 1 (last %h)", what, mask[2:0], status));
  endtask

  task automatic set_mode(int n);
    if (mode_shadow != n) begin
      bus_write(MODE_ADDR, n, WAIT_OKAY, $sformatf("MODE write %0d", n));
      mode_shadow = n;
    end
  endtask

  // write MODE if needed, wait for desc_free and core_up, then write CU_SIZE
  task automatic submit_cu(int cu, int reset_after = -1);
    int id;
    set_mode(cu_n[cu]);
    wait_status(32'h3, 20000, $sformatf("%s CU_SIZE write", cu_name(cu)));
    id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd2, size_code(cu), cu);
    transfer_reset_after[id % RING] = reset_after;
    wait_transfer(id);
    check_response(id, WAIT_OKAY, $sformatf("%s CU_SIZE write", cu_name(cu)));
  endtask

  // wait for every planned result, failing when nothing moves for too long
  task automatic wait_results(int idle_limit = 10000);
    last_progress = core_cycle;
    while (res_pos < plan_size) begin
      @(posedge core_clk);
      if (core_cycle - last_progress > idle_limit) begin
        fail($sformatf("no result for %0d cycles: %0d of %0d results, source at CU %0d beat %0d, %s",
                       idle_limit, res_pos, plan_size, src_pos, src_beat,
                       $sformatf("prediction at CU %0d beat %0d", pred_pos, pred_beat)));
        res_pos = plan_size;
        src_pos = plan_size;
        pred_pos = plan_size;
        return;
      end
    end
  endtask

  task automatic expect_idle(string what);
    logic [31:0] status;
    wait_results();
    wait_hclk(30);
    bus_read(STATUS_ADDR, status, OKAY, "STATUS read");
    if (status !== 32'h3) begin
      fail($sformatf("%s: expected STATUS 3 (desc_free, core_up, not busy), saw %h", what, status));
    end
  endtask

  // interval between the last two results of equal size and N in plan positions first..last-1
  function automatic int last_interval(int first, int last, int log_w, int log_h, int n);
    for (int pos = last - 1; pos > first; pos--) begin
      if (cu_log_w[plan[pos]] == log_w && cu_log_h[plan[pos]] == log_h && cu_n[plan[pos]] == n
          && cu_log_w[plan[pos - 1]] == log_w && cu_log_h[plan[pos - 1]] == log_h && cu_n[plan[pos - 1]] == n) begin
        return int'(result_cycle[pos] - result_cycle[pos - 1]);
      end
    end
    return -1;
  endfunction

  task automatic stream_settings(int source_gap, int prediction_gap, int result_stall);
    src_gap = source_gap;
    pred_gap = prediction_gap;
    res_stall = result_stall;
  endtask

  // bring-up after the power-on resets
  task automatic bring_up();
    logic [31:0] id_value;
    wait_hclk(6);
    #0.37ns;
    core_rst_n = 1'b1;
    wait_bus_reset_done(0);
    wait_status(32'h2, 50, "core_up after power-on");
    bus_read(ID_ADDR, id_value, OKAY, "ID read");
    lanes = int'(id_value[7:0]);
    if (id_value[31:8] !== BLOCK_CODE || !(lanes == 4 || lanes == 8)) begin
      fail($sformatf("ID: expected block code %h with lanes 4 or 8, saw %h", BLOCK_CODE, id_value));
    end
    expect_read(MODE_ADDR, 32'd6, "MODE after reset");
    expect_read(STATUS_ADDR, 32'h3, "STATUS after reset");
    check_known = 1'b1;
    res_hold = 1'b0;
    $display("design up: lanes %0d, hclk phase %0d ps, core_clk period %0.3f ns", lanes, hclk_phase_ps,
             core_period_ns);
  endtask

  task automatic finish_run();
    expect_idle("end of run");
    #0.13ns;
    if (errors == 0) begin
      $display("%s: %0d CUs checked, %0d bus transfers", test_name, res_pos, transfer_completed);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", errors);
    end
    $finish;
  endtask

  // submit CUs first..first+count-1 while the streams run, then wait for all results
  task automatic run_cases(int first, int count);
    for (int cu = first; cu < first + count; cu++) begin
      submit_cu(cu);
    end
    wait_results();
  endtask

  // sustained workload with the throughput figures
  task automatic test_workload();
    int first;
    int count;
    int start;
    int cu64;
    int cu8;
    load_cases("workload", first, count);
    bring_up();
    stream_settings(0, 0, 0);
    start = plan_size;
    run_cases(first, count);
    cu64 = last_interval(start, plan_size, 3, 3, 6);
    cu8 = last_interval(start, plan_size, 0, 0, 6);
    if (cu64 < 0 || cu8 < 0) begin
      fail("workload has no back-to-back 64x64 or 8x8 CUs with N 6");
    end
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cu64_cycles %0d", cu64);
    $display("FIGURE cu8_cycles %0d", cu8);
  endtask

  task automatic test_file(string name);
    int first;
    int count;
    load_cases(name, first, count);
    bring_up();
    stream_settings(0, 0, 0);
    run_cases(first, count);
  endtask

  task automatic test_sizes();
    int first;
    int count;
    int b2b_first;
    int b2b_count;
    load_cases("sizes", first, count);
    load_cases("b2b16x8", b2b_first, b2b_count);
    bring_up();
    stream_settings(0, 0, 0);
    run_cases(first, count);
    check_back_to_back(b2b_first, b2b_count);
  endtask

  // fill the core with descriptors while the streams stand still; returns how many were taken
  task automatic fill_queue(int cu, output int taken);
    logic [31:0] status;
    taken = 0;
    for (int k = 0; k < 12; k++) begin
      submit_cu(cu);
      wait_hclk(20);
      bus_read(STATUS_ADDR, status, OKAY, "STATUS read");
      if (status[0] === 1'b0) begin
        return;
      end
      taken++;
    end
    fail("the descriptor queue never filled with the streams stopped");
  endtask

  // back-to-back 16x8 CUs must follow at the pair stage's interval, or the region pass's at L = 4
  task automatic check_back_to_back(int first, int count);
    int start;
    int interval;
    int expected;
    stream_settings(0, 0, 0);
    start = plan_size;
    run_cases(first, count);
    interval = last_interval(start, plan_size, 1, 0, 6);
    expected = 6 * 128 / lanes > 128 ? 6 * 128 / lanes : 128;
    $display("back-to-back 16x8 interval %0d cycles at lanes %0d", interval, lanes);
    if (interval != expected) begin
      fail($sformatf("back-to-back 16x8 CUs: expected an interval of %0d cycles, saw %0d", expected, interval));
    end
  endtask

  // random gaps and result stalls, then back-to-back 16x8 CUs
  task automatic test_backpressure();
    int first;
    int count;
    int b2b_first;
    int b2b_count;
    int stalled;
    bit submitted;
    load_cases("sizes", first, count);
    load_cases("b2b16x8", b2b_first, b2b_count);
    bring_up();
    stream_settings(35, 35, 40);
    withdraw = 30;
    run_cases(first, count);
    expect_idle("after random stalls");
    withdraw = 0;

    // hold res_ready low until both streams stop, then release it
    stream_settings(0, 0, 0);
    res_hold = 1'b1;
    submitted = 1'b0;
    fork
      begin
        for (int k = 0; k < 8; k++) begin
          submit_cu(small_cu(first + k % 3, count - k % 3, -1, -1));
        end
        submitted = 1'b1;
      end
    join_none
    stalled = 0;
    for (int k = 0; k < 40000 && stalled < 300; k++) begin
      @(posedge core_clk);
      if (src_ready === 1'b0 && pred_ready === 1'b0 && res_valid === 1'b1 && src_valid === 1'b1) begin
        stalled++;
      end else begin
        stalled = 0;
      end
    end
    if (stalled < 300) begin
      fail("the streams never stopped while res_ready was held low");
    end
    $display("streams stopped with %0d results outstanding, releasing res_ready", plan_size - res_pos);
    res_hold = 1'b0;
    wait (submitted);
    expect_idle("after a long result stall");

    check_back_to_back(b2b_first, b2b_count);
  endtask

  // CU_SIZE answer for a check edge counted from the last core_rst_n edges
  function automatic bit core_reset_error(int after_fall, int after_rise);
    return after_fall >= 3 && after_rise <= 4;
  endfunction

  // Sweeps change core_rst_n more than 1 ns ahead of the next hclk edge, so the exact count applies.
  task automatic check_reset_answer(int id, int after_fall, int after_rise, string what);
    bit error;
    error = transfer_error[id % RING];
    if (error != core_reset_error(after_fall, after_rise)) begin
      fail($sformatf("%s, checked at hclk edge %0d after the fall and %0d after the rise: expected %s, saw %s",
                     what, after_fall, after_rise, core_reset_error(after_fall, after_rise) ? "ERROR" : "OKAY",
                     transfer_shape[id % RING]));
    end
  endtask

  function automatic string edge_name(int rising);
    if (rising != 0) begin
      return "rising";
    end
    return "falling";
  endfunction

  // core reset alone: mid-traffic, short pulse, and CU_SIZE writes around both edges
  task automatic test_core_reset();
    int first;
    int count;
    int cu_a;
    int cu_b;
    int cu_c;
    int taken;
    int id;
    int reads [$];
    logic [31:0] status;
    bit saw_down;
    longint edge_cycle;
    string outcome [2][9];
    logic [31:0] data;

    load_cases("smoke", first, count);
    bring_up();
    stream_settings(0, 0, 0);
    cu_a = small_cu(first, count, -1, -1);
    cu_b = small_cu(first, count, cu_a, -1);
    cu_c = small_cu(first, count, cu_a, cu_b);

    // reset the core in mid-traffic with a result held
    $display("core reset in mid-traffic");
    res_hold = 1'b1;
    for (int k = 0; k < 4 && k < count; k++) begin
      submit_cu(first + k);
    end
    for (int k = 0; k < 20000 && res_valid !== 1'b1; k++) begin
      @(posedge core_clk);
    end
    wait_core(40);
    if (res_valid !== 1'b1) begin
      fail("no result waiting before the core reset");
    end
    #0.37ns;
    core_rst_n = 1'b0;
    wait_hclk(4);
    bus_read(STATUS_ADDR, status, OKAY, "STATUS read in core reset");
    if (status[1] !== 1'b0) begin
      fail($sformatf("core reset: expected STATUS.core_up 0, saw STATUS %h", status));
    end
    bus_write(CU_SIZE_ADDR, size_code(cu_a), WAIT_ERROR, "CU_SIZE write in core reset");
    wait_hclk(3);
    #0.61ns;
    core_rst_n = 1'b1;
    res_hold = 1'b0;
    wait_status(32'h2, 20, "core_up after the core reset");
    wait_core(400);
    expect_idle("after the core reset, before new CUs");
    for (int k = 0; k < count && k < 3; k++) begin
      submit_cu(first + count - 1 - k);
    end
    expect_idle("CUs after the core reset");

    // pulse core_rst_n for one hclk period with a descriptor held
    $display("short core reset with a descriptor held");
    streams_on = 1'b0;
    fill_queue(cu_a, taken);
    $display("the core took %0d descriptors with the streams stopped, one more is held", taken);
    reads.delete();
    for (int k = 0; k < 10; k++) begin
      reads.push_back(push_transfer(READ, 1'b1, STATUS_ADDR, 3'd2, '0, -1));
    end
    wait_hclk(2);
    #0.43ns;
    core_rst_n = 1'b0;
    #2ns;
    core_rst_n = 1'b1;
    saw_down = 1'b0;
    foreach (reads[k]) begin
      wait_transfer(reads[k]);
      check_response(reads[k], OKAY, "STATUS read around a short core reset");
      if (transfer_rdata[reads[k] % RING][1] === 1'b0) begin
        saw_down = 1'b1;
      end
    end
    if (!saw_down) begin
      fail("short core reset: STATUS.core_up never read 0 in ten back-to-back reads");
    end
    wait_status(32'h3, 20, "desc_free and core_up after a short core reset");
    streams_on = 1'b1;
    expect_idle("after a short core reset");
    submit_cu(cu_b);
    submit_cu(cu_c);
    expect_idle("CUs after a short core reset");

    // write CU_SIZE at every hclk cycle from -2 to +6 around each edge
    for (int rising = 0; rising < 2; rising++) begin
      for (int offset = -2; offset <= 6; offset++) begin
        submit_cu(cu_a);
        wait_core(30);
        set_mode(cu_n[cu_b]);
        edge_cycle = hcycle + 10;
        id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd2, size_code(cu_b), cu_b);
        transfer_start[id % RING] = edge_cycle + offset;
        wait (hcycle >= edge_cycle - (rising ? 6 : 0));
        #0.37ns;
        core_rst_n = 1'b0;
        wait (hcycle >= edge_cycle + (rising ? 0 : 6));
        #0.37ns;
        core_rst_n = 1'b1;
        wait_transfer(id);
        outcome[rising][offset + 2] = transfer_shape[id % RING];
        if (transfer_shape[id % RING] != WAIT_OKAY && transfer_shape[id % RING] != WAIT_ERROR) begin
          fail($sformatf("CU_SIZE write at %0d around the %s edge: expected WO or WER, saw %s", offset,
                         edge_name(rising), transfer_shape[id % RING]));
        end
        if (rising) begin
          check_reset_answer(id, offset + 8, offset + 2, "CU_SIZE write around the rising edge");
        end else begin
          check_reset_answer(id, offset + 2, offset - 4, "CU_SIZE write around the falling edge");
        end
        wait_status(32'h3, 40, "desc_free and core_up after the core reset");
        submit_cu(cu_c);
        expect_idle($sformatf("CU_SIZE write at %0d around the %s edge of core_rst_n", offset,
                              edge_name(rising)));
      end
    end

    // print the answers, one per hclk cycle of the address phase
    for (int rising = 0; rising < 2; rising++) begin
      string line;
      line = "";
      for (int k = 0; k < 9; k++) begin
        line = {line, $sformatf(" %0d:%s", k - 2, outcome[rising][k])};
      end
      $display("CU_SIZE answers around the %s edge of core_rst_n (hclk cycle:response):%s", edge_name(rising), line);
    end

    // hold a result, then enter test mode with scan_en low
    $display("core reset and register access in test mode");
    res_hold = 1'b1;
    submit_cu(cu_a);
    for (int k = 0; k < 20000 && res_valid !== 1'b1; k++) begin
      @(posedge core_clk);
    end
    wait_hclk(2);
    master_off = 1'b1;
    @(negedge hclk);
    if (core_clk) begin
      @(negedge core_clk);
    end
    test_mode = 1'b1;

    // access the registers on core_clk alone
    test_mode_read(ID_ADDR, {BLOCK_CODE, 8'(lanes)}, "ID read in test mode");
    test_mode_transfer(1'b1, MODE_ADDR, 32'd3, WAIT_OKAY, data, "MODE write in test mode");
    mode_shadow = 3;
    test_mode_read(MODE_ADDR, 32'd3, "MODE read in test mode");
    if (res_valid !== 1'b1) begin
      fail("test mode: the held result was lost before the core reset");
    end

    // The reset pin bypasses both synchronizers in test mode, so res_valid must fall at once.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #0.1ns;
    if (res_valid !== 1'b0) begin
      fail("test mode: res_valid stayed high with core_rst_n low");
    end
    wait_core(3);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core(12);
    if (res_valid !== 1'b0) begin
      fail("test mode: a result outlived the core reset");
    end
    test_mode_read(STATUS_ADDR, 32'h3, "STATUS read in test mode after the core reset");

    // leave test mode with both clocks low and run two more CUs
    @(negedge hclk);
    if (core_clk) begin
      @(negedge core_clk);
    end
    test_mode = 1'b0;
    master_off = 1'b0;
    res_hold = 1'b0;
    wait_status(32'h3, 20, "desc_free and core_up after test mode");
    submit_cu(cu_b);
    submit_cu(cu_c);
    expect_idle("CUs after test mode");
  endtask

  // hresetn alone: mid-traffic, right after CU_SIZE OKAY, and the first cycle after release
  task automatic test_bus_reset();
    int first;
    int count;
    int cu_x;
    int cu_y;
    int taken;
    int cu_six;
    int write_id;
    int read_id;
    int resets;
    longint reset_cycle;
    longint release_cycle;

    load_cases("smoke", first, count);
    bring_up();
    stream_settings(0, 0, 0);

    // reset the bus in mid-traffic with CUs of N other than 6 queued
    $display("hresetn in mid-traffic");
    streams_on = 1'b0;
    cu_x = -1;
    for (int cu = first; cu < first + count; cu++) begin
      if (cu_n[cu] != 6 && cu_x < 0) begin
        cu_x = cu;
      end
    end
    if (cu_x < 0) begin
      cu_x = first;
    end
    submit_cu(cu_x);
    submit_cu(cu_x);
    submit_cu(cu_x);
    streams_on = 1'b1;
    wait_core(20);
    resets = bus_reset_count;
    reset_cycle = hcycle + 1;
    request_bus_reset(reset_cycle, 3);
    read_id = push_transfer(READ, 1'b1, MODE_ADDR, 3'd2, '0, -1);
    transfer_start[read_id % RING] = reset_cycle + 3;
    wait_bus_reset_done(resets + 1);
    wait_transfer(read_id);
    check_response(read_id, OKAY, "MODE read after hresetn");
    if (transfer_rdata[read_id % RING] !== 32'd6) begin
      fail($sformatf("MODE after hresetn: expected 6, saw %h", transfer_rdata[read_id % RING]));
    end
    expect_idle("queued CUs after hresetn");

    // assert hresetn 0 to 3 cycles after a CU_SIZE OKAY, queue empty
    cu_y = small_cu(first, count, cu_x, -1);
    for (int delay = 0; delay <= 3; delay++) begin
      $display("hresetn %0d cycles after CU_SIZE OKAY, queue empty", delay);
      resets = bus_reset_count;
      submit_cu(cu_y, delay);
      wait_bus_reset_done(resets + 1);
      submit_cu(cu_x);
      expect_idle($sformatf("hresetn %0d cycles after CU_SIZE OKAY with the queue empty", delay));
    end

    // repeat with the queue full
    streams_on = 1'b0;
    fill_queue(cu_y, taken);
    streams_on = 1'b1;
    expect_idle("after filling the queue");
    for (int delay = 0; delay <= 3; delay++) begin
      $display("hresetn %0d cycles after CU_SIZE OKAY, queue full", delay);
      streams_on = 1'b0;
      for (int k = 0; k < taken; k++) begin
        submit_cu(cu_x);
        wait_status(32'h1, 40, "desc_free while filling the queue");
      end
      resets = bus_reset_count;
      submit_cu(cu_y, delay);
      wait_bus_reset_done(resets + 1);
      expect_read(STATUS_ADDR, 32'h6, "STATUS after hresetn with a descriptor held");
      streams_on = 1'b1;
      expect_idle($sformatf("hresetn %0d cycles after CU_SIZE OKAY with the queue full", delay));
    end

    // abandon CU_SIZE writes by hresetn at the end of the address phase and of the wait state
    for (int late = 0; late < 2; late++) begin
      set_mode(cu_n[cu_y]);
      wait_status(32'h1, 40, "desc_free");
      resets = bus_reset_count;
      write_id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd2, size_code(cu_y), -1);
      transfer_start[write_id % RING] = hcycle + 4;
      request_bus_reset(hcycle + 4 + late, 2);
      issue_at_reset = late == 0;
      wait_bus_reset_done(resets + 1);
      issue_at_reset = 1'b0;
      wait_transfer(write_id);
      if (!transfer_aborted[write_id % RING]) begin
        fail("CU_SIZE write during hresetn was not abandoned by the bench");
      end
      expect_read(STATUS_ADDR, 32'h3, "STATUS after a CU_SIZE write abandoned by hresetn");
    end

    // write and read MODE from the first cycle after hresetn rises
    for (int value = 2; value <= 5; value++) begin
      reset_cycle = hcycle + 2;
      request_bus_reset(reset_cycle, 1 + value % 3);
      release_cycle = reset_cycle + 1 + value % 3;
      write_id = push_transfer(WRITE, 1'b1, MODE_ADDR, 3'd2, value, -1);
      transfer_start[write_id % RING] = release_cycle;
      read_id = push_transfer(READ, 1'b1, MODE_ADDR, 3'd2, '0, -1);
      wait_transfer(read_id);
      if (transfer_done_cycle[write_id % RING] != release_cycle + 3) begin
        fail($sformatf("MODE write after hresetn: expected completion at hclk cycle %0d, saw %0d",
                       release_cycle + 3, transfer_done_cycle[write_id % RING]));
      end
      check_response(write_id, WAIT_OKAY, "MODE write in the first cycle after hresetn");
      check_response(read_id, OKAY, "MODE read after hresetn");
      if (transfer_rdata[read_id % RING] !== value) begin
        fail($sformatf("MODE read after a write in the first cycle after hresetn: expected %0d, saw %h",
                       value, transfer_rdata[read_id % RING]));
      end
      mode_shadow = value;
    end

    // write CU_SIZE in the first cycle after hresetn rises, with MODE back at 6
    cu_six = -1;
    for (int cu = first + count - 1; cu >= first; cu--) begin
      if (cu_n[cu] == 6) begin
        cu_six = cu;
      end
    end
    if (cu_six < 0) begin
      fail("smoke has no CU with N 6 for the CU_SIZE write after hresetn");
      cu_six = first;
    end
    resets = bus_reset_count;
    reset_cycle = hcycle + 2;
    request_bus_reset(reset_cycle, 2);
    write_id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd2, size_code(cu_six), cu_six);
    transfer_start[write_id % RING] = reset_cycle + 2;
    wait_bus_reset_done(resets + 1);
    wait_transfer(write_id);
    check_response(write_id, WAIT_OKAY, "CU_SIZE write in the first cycle after hresetn");
    if (transfer_done_cycle[write_id % RING] != reset_cycle + 5) begin
      fail($sformatf("CU_SIZE write after hresetn: expected completion at hclk cycle %0d, saw %0d",
                     reset_cycle + 5, transfer_done_cycle[write_id % RING]));
    end
    expect_idle("CU_SIZE write in the first cycle after hresetn");
  endtask

  // register slave responses and effects
  task automatic test_ahb();
    int first;
    int count;
    int cu_p;
    int cu_q;
    int taken;
    int id;
    int next_id;
    logic [31:0] status;
    logic [31:0] data;
    logic [11:0] other_offsets [9];
    int submitted_n;
    longint deadline;
    bit released;
    int other_n;
    int writes [$];
    int accepted;

    load_cases("smoke", first, count);
    bring_up();
    stream_settings(0, 0, 0);
    cu_p = small_cu(first, count, -1, -1);
    cu_q = small_cu(first, count, cu_p, -1);
    other_offsets = '{12'h010, 12'h014, 12'h020, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h006, 12'h00E};

    // read the constant registers
    expect_read(CU_SIZE_ADDR, 32'd0, "CU_SIZE read");
    expect_read(ID_ADDR, {BLOCK_CODE, 8'(lanes)}, "ID read");

    // write every MODE value, each followed at once by a read
    for (int value = 0; value < 16; value++) begin
      logic [31:0] written;
      bit legal;
      written = value < 8 ? value : 32'hFFFF_FFF8 | value;
      legal = written[2:0] >= 2 && written[2:0] <= 6;
      id = push_transfer(WRITE, 1'b1, MODE_ADDR, 3'd2, written, -1);
      next_id = push_transfer(READ, 1'b1, MODE_ADDR, 3'd2, '0, -1);
      wait_transfer(next_id);
      check_response(id, legal ? WAIT_OKAY : WAIT_ERROR, $sformatf("MODE write %h", written));
      check_response(next_id, OKAY, "MODE read right after a MODE write");
      if (legal) begin
        mode_shadow = written[2:0];
      end
      if (transfer_rdata[next_id % RING] !== mode_shadow) begin
        fail($sformatf("MODE read right after writing %h: expected %0d, saw %h", written, mode_shadow,
                       transfer_rdata[next_id % RING]));
      end
    end

    // write the two illegal CU sizes
    bus_write(CU_SIZE_ADDR, 32'h3, WAIT_ERROR, "CU_SIZE write 64x8");
    bus_write(CU_SIZE_ADDR, 32'hC, WAIT_ERROR, "CU_SIZE write 8x64");
    expect_read(STATUS_ADDR, 32'h3, "STATUS after illegal CU_SIZE writes");

    // access other offsets and sizes
    foreach (other_offsets[k]) begin
      if (k == 0) begin
        $display("checking ERROR on other offsets, sizes and read-only registers");
      end
      bus_read(other_offsets[k], data, ERROR, $sformatf("read of offset %h", other_offsets[k]));
      bus_write(other_offsets[k], 32'h5, ERROR, $sformatf("write of offset %h", other_offsets[k]));
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        id = push_transfer(READ, 1'b1, ID_ADDR, size, '0, -1);
        wait_transfer(id);
        check_response(id, ERROR, $sformatf("ID read with hsize %0d", size));
        id = push_transfer(WRITE, 1'b1, MODE_ADDR, size, 32'd3, -1);
        wait_transfer(id);
        check_response(id, ERROR, $sformatf("MODE write with hsize %0d", size));
        id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, size, size_code(cu_p), -1);
        wait_transfer(id);
        check_response(id, ERROR, $sformatf("CU_SIZE write with hsize %0d", size));
      end
    end
    expect_read(MODE_ADDR, mode_shadow, "MODE after writes of other sizes");

    // write the read-only registers
    bus_write(ID_ADDR, 32'h0, ERROR, "ID write");
    bus_write(STATUS_ADDR, 32'h0, ERROR, "STATUS write");
    expect_read(ID_ADDR, {BLOCK_CODE, 8'(lanes)}, "ID after a write");
    expect_read(STATUS_ADDR, 32'h3, "STATUS after a write");

    // send IDLE and BUSY transfers
    id = push_transfer(IDLE, 1'b1, MODE_ADDR, 3'd2, 32'd2, -1);
    wait_transfer(id);
    check_response(id, OKAY, "IDLE transfer");
    id = push_transfer(BUSY, 1'b1, CU_SIZE_ADDR, 3'd2, size_code(cu_p), -1);
    wait_transfer(id);
    check_response(id, OKAY, "BUSY transfer");
    id = push_transfer(IDLE, 1'b1, CU_SIZE_ADDR, 3'd2, size_code(cu_p), -1);
    wait_transfer(id);
    check_response(id, OKAY, "IDLE transfer to CU_SIZE");
    expect_read(MODE_ADDR, mode_shadow, "MODE after IDLE and BUSY transfers");
    id = push_transfer(SEQ, 1'b1, ID_ADDR, 3'd2, '0, -1);
    wait_transfer(id);
    check_response(id, OKAY, "SEQ read of ID");
    if (transfer_rdata[id % RING] !== {BLOCK_CODE, 8'(lanes)}) begin
      fail($sformatf("SEQ read of ID: expected %h, saw %h", {BLOCK_CODE, 8'(lanes)}, transfer_rdata[id % RING]));
    end

    // cancel the transfer behind an ERROR and issue it again
    cancel_next = 1'b1;
    id = push_transfer(WRITE, 1'b1, MODE_ADDR, 3'd2, 32'd7, -1);
    next_id = push_transfer(WRITE, 1'b1, MODE_ADDR, 3'd2, 32'd2, -1);
    wait_transfer(next_id);
    check_response(id, WAIT_ERROR, "MODE write 7 before a cancelled transfer");
    check_response(next_id, WAIT_OKAY, "MODE write issued again after a cancel");
    id = push_transfer(READ, 1'b1, 12'h010, 3'd2, '0, -1);
    next_id = push_transfer(WRITE, 1'b1, MODE_ADDR, 3'd2, 32'd5, -1);
    wait_transfer(next_id);
    check_response(id, ERROR, "read of offset 010 before a cancelled transfer");
    check_response(next_id, WAIT_OKAY, "MODE write issued again after a cancel");
    cancel_next = 1'b0;
    mode_shadow = 5;
    expect_read(MODE_ADDR, 32'd5, "MODE after cancelled transfers");
    expect_read(STATUS_ADDR, 32'h3, "STATUS after IDLE, BUSY and cancelled transfers");

    // hold hready low while another slave inserts wait states
    id = push_transfer(WRITE, 1'b0, MODE_ADDR, 3'd2, 32'd2, -1);
    transfer_other_waits[id % RING] = 3;
    next_id = push_transfer(WRITE, 1'b1, MODE_ADDR, 3'd2, 32'd5, -1);
    wait_transfer(next_id);
    check_response(id, "WWWO", "write to another slave");
    check_response(next_id, WAIT_OKAY, "MODE write behind another slave's wait states");
    mode_shadow = 5;
    expect_read(MODE_ADDR, 32'd5, "MODE after hready low");
    bus_write(MODE_ADDR, cu_n[cu_p], WAIT_OKAY, "MODE write");
    mode_shadow = cu_n[cu_p];
    id = push_transfer(READ, 1'b0, STATUS_ADDR, 3'd2, '0, -1);
    transfer_other_waits[id % RING] = 2;
    next_id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd2, size_code(cu_p), cu_p);
    wait_transfer(next_id);
    check_response(next_id, WAIT_OKAY, "CU_SIZE write behind another slave's wait states");
    expect_idle("one CU written behind hready low");

    // write CU_SIZE twice back to back, so the second finds the register full
    streams_on = 1'b0;
    id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd2, size_code(cu_p), cu_p);
    next_id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd2, size_code(cu_q), cu_q);
    wait_transfer(next_id);
    check_response(id, WAIT_OKAY, "first of two back-to-back CU_SIZE writes");
    check_response(next_id, WAIT_ERROR, "second of two back-to-back CU_SIZE writes");
    streams_on = 1'b1;
    expect_idle("two back-to-back CU_SIZE writes");

    // write CU_SIZE while the queue is full
    streams_on = 1'b0;
    fill_queue(cu_p, taken);
    bus_write(CU_SIZE_ADDR, size_code(cu_q), WAIT_ERROR, "CU_SIZE write with desc_free 0");
    streams_on = 1'b1;
    expect_idle("queue full");

    // Write CU_SIZE back to back with the streams stopped, each write followed by 0 to 5 IDLE
    // transfers. One of the spacings lets a new descriptor be held in the first cycle after the
    // previous acknowledge was seen, while that acknowledge is still high.
    for (int gap = 0; gap <= 5; gap++) begin
      streams_on = 1'b0;
      writes.delete();
      for (int k = 0; k < 32; k++) begin
        writes.push_back(push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd2, size_code(cu_p), cu_p));
        repeat (gap) begin
          id = push_transfer(IDLE, 1'b1, CU_SIZE_ADDR, 3'd2, '0, -1);
        end
      end
      wait_transfer(transfer_next - 1);
      accepted = 0;
      foreach (writes[k]) begin
        accepted += !transfer_error[writes[k] % RING];
      end
      $display("CU_SIZE writes %0d cycles apart: %0d of 32 answered OKAY, the queue took %0d before",
               3 + gap, accepted, taken);
      if (accepted != taken + 1) begin
        fail($sformatf("back-to-back CU_SIZE writes: expected %0d OKAY, saw %0d", taken + 1, accepted));
      end
      expect_read(STATUS_ADDR, 32'h6, "STATUS after back-to-back CU_SIZE writes");
      streams_on = 1'b1;
      expect_idle("back-to-back CU_SIZE writes");
    end

    // write MODE and CU_SIZE back to back, so the CU takes the new N
    submitted_n = cu_n[cu_q];
    bus_write(MODE_ADDR, submitted_n == 6 ? 2 : 6, WAIT_OKAY, "MODE write");
    id = push_transfer(WRITE, 1'b1, MODE_ADDR, 3'd2, submitted_n, -1);
    next_id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd2, 32'h5A5A_5A50 | size_code(cu_q), cu_q);
    wait_transfer(next_id);
    check_response(id, WAIT_OKAY, "MODE write right before CU_SIZE");
    check_response(next_id, WAIT_OKAY, "CU_SIZE write with high bits set");
    mode_shadow = submitted_n;
    expect_idle("MODE and CU_SIZE back to back");

    // write MODE right behind each CU_SIZE, so CUs in flight keep their N
    streams_on = 1'b0;
    for (int cu = first; cu < first + count && cu < first + 6; cu++) begin
      set_mode(cu_n[cu]);
      wait_status(32'h1, 20000, "desc_free");
      other_n = cu_n[cu] == 6 ? 2 : cu_n[cu] + 1;
      id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd2, size_code(cu), cu);
      next_id = push_transfer(WRITE, 1'b1, MODE_ADDR, 3'd2, other_n, -1);
      wait_transfer(next_id);
      check_response(id, WAIT_OKAY, $sformatf("%s CU_SIZE write", cu_name(cu)));
      check_response(next_id, WAIT_OKAY, "MODE write right behind CU_SIZE");
      mode_shadow = other_n;
      streams_on = cu >= first + 1;
    end
    streams_on = 1'b1;
    expect_idle("MODE writes with CUs in flight");

    // follow STATUS.busy from the CU_SIZE write until the result has transferred
    set_mode(cu_n[cu_q]);
    res_hold = 1'b1;
    id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd2, size_code(cu_q), cu_q);
    next_id = push_transfer(READ, 1'b1, STATUS_ADDR, 3'd2, '0, -1);
    wait_transfer(next_id);
    check_response(id, WAIT_OKAY, "CU_SIZE write");
    check_response(next_id, OKAY, "STATUS read right after CU_SIZE");
    if (transfer_rdata[next_id % RING][2] !== 1'b1 || transfer_rdata[next_id % RING][0] !== 1'b0) begin
      fail($sformatf("STATUS right after CU_SIZE OKAY: expected busy 1 and desc_free 0, saw %h",
                     transfer_rdata[next_id % RING]));
    end
    released = 1'b0;
    deadline = hcycle + 20000;
    forever begin
      id = push_transfer(READ, 1'b1, STATUS_ADDR, 3'd2, '0, -1);
      wait_transfer(id);
      check_response(id, OKAY, "STATUS read while the CU runs");
      status = transfer_rdata[id % RING];
      if (status[2] === 1'b0) begin
        if (res_pos < plan_size || transfer_done_time[id % RING] <= result_time[plan_size - 1]) begin
          fail($sformatf("STATUS.busy read 0 before the result transferred (STATUS %h)", status));
        end
        break;
      end
      if (!released && res_valid === 1'b1) begin
        wait_hclk(40);
        released = 1'b1;
        res_hold = 1'b0;
      end
      if (hcycle > deadline) begin
        fail("STATUS.busy never returned to 0");
        break;
      end
    end
    res_hold = 1'b0;
  endtask

  // handshake at one hclk phase: random traffic, hresetn after CU_SIZE, CU_SIZE around core_rst_n rising
  task automatic test_handshake();
    int first;
    int count;
    int cu;
    int cu_first;
    int cu_second;
    int id;
    int resets;
    logic [31:0] data;
    longint edge_cycle;

    load_cases("smoke", first, count);
    bring_up();
    stream_settings(20, 20, 20);
    vary_ignored = 1'b1;

    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < count; k++) begin
        cu = first + int'(next_random() % count);
        submit_cu(cu);
        if (chance(30)) begin
          bus_read(ID_ADDR, data, OKAY, "ID read");
        end
        if (chance(30)) begin
          bus_write(MODE_ADDR, 2 + next_random() % 5, WAIT_OKAY, "MODE write");
          mode_shadow = -1;
        end
        if (chance(20)) begin
          wait_hclk(int'(next_random() % 40));
        end
      end
    end
    expect_idle("random traffic");

    for (int delay = 0; delay <= 3; delay++) begin
      resets = bus_reset_count;
      submit_cu(first + delay % count, delay);
      wait_bus_reset_done(resets + 1);
      submit_cu(first + (delay + 1) % count);
    end
    expect_idle("hresetn after CU_SIZE OKAY");

    cu_first = small_cu(first, count, -1, -1);
    cu_second = small_cu(first, count, cu_first, -1);
    for (int offset = -1; offset <= 5; offset++) begin
      submit_cu(first);
      wait_core(25);
      set_mode(cu_n[cu_first]);
      edge_cycle = hcycle + 10;
      id = push_transfer(WRITE, 1'b1, CU_SIZE_ADDR, 3'd2, size_code(cu_first), cu_first);
      transfer_start[id % RING] = edge_cycle + offset;
      wait (hcycle >= edge_cycle - 4);
      #0.71ns;
      core_rst_n = 1'b0;
      wait (hcycle >= edge_cycle);
      #0.71ns;
      core_rst_n = 1'b1;
      wait_transfer(id);
      $display("CU_SIZE write at %0d around the rising edge of core_rst_n: %s", offset, transfer_shape[id % RING]);
      check_reset_answer(id, offset + 6, offset + 2, "CU_SIZE write around the rising edge");
      wait_status(32'h3, 40, "desc_free and core_up after the core reset");
      submit_cu(cu_second);
      expect_idle($sformatf("CU_SIZE write at %0d around the rising edge", offset));
    end

    // reset the core at random points of the pipeline
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 3; k++) begin
        submit_cu(first + int'(next_random() % count));
      end
      wait_core(int'(next_random() % 400));
      #((next_random() % 20 * 50 + 13) * 1ps);
      $display("core reset at cycle %0d with %0d results outstanding", core_cycle, plan_size - res_pos);
      core_rst_n = 1'b0;
      #((2000 + next_random() % 8000) * 1ps);
      core_rst_n = 1'b1;
      wait_status(32'h3, 40, "desc_free and core_up after a core reset");
      expect_idle("random core reset");
    end
  endtask

  // watchdog
  initial begin
    longint limit_us;
    limit_us = 200;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1us);
    $display("BENCH FAIL: watchdog after %0d us", limit_us);
    $finish;
  end

  // main sequence
  initial begin
    int seed;

    // drive every input and assert both resets
    core_rst_n = 1'b1;
    hresetn = 1'b0;
    src_valid = 1'b0;
    src_data = '0;
    pred_valid = 1'b0;
    pred_data = '0;
    res_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    data_to_dut = 1'b0;
    other_ready = 1'b1;
    errors = 0;
    check_known = 1'b0;
    case_end = 0;
    cu_total = 0;
    plan_size = 0;
    src_pos = 0;
    src_beat = 0;
    pred_pos = 0;
    pred_beat = 0;
    res_pos = 0;
    restart_request = 1'b0;
    streams_on = 1'b1;
    src_gap = 0;
    pred_gap = 0;
    res_stall = 0;
    res_hold = 1'b1;
    core_cycle = 0;
    last_progress = 0;
    fall_edges = 0;
    fall_time = 0;
    fall_late = 0;
    rise_edges = 1000000;
    transfer_next = 0;
    transfer_issue = 0;
    transfer_completed = 0;
    hcycle = 0;
    address_busy = 1'b0;
    data_busy = 1'b0;
    other_waits_left = 0;
    bus_reset_at = -1;
    bus_reset_length = 2;
    bus_reset_left = 8;
    bus_reset_count = 0;
    mode_shadow = 6;
    vary_ignored = 1'b0;
    bus_low_before = 1'b0;
    cancel_next = 1'b0;
    issue_at_reset = 1'b0;
    master_off = 1'b0;
    core_fall_hcycle = 0;
    core_rise_hcycle = -1;
    idle_hcycle = 0;
    okay_hcycle = -10;
    withdraw = 0;
    result_waiting = 1'b0;
    result_held = '0;
    lanes = 0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    $display("test %s, seed %0d", test_name, seed);
    #0.2ns;
    core_rst_n = 1'b0;

    case (test_name)
      "workload": test_workload();
      "sizes": test_sizes();
      "ties": test_file("ties");
      "extremes": test_file("extremes");
      "smoke": test_file("smoke");
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "bus_reset": test_bus_reset();
      "ahb": test_ahb();
      "handshake": test_handshake();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
