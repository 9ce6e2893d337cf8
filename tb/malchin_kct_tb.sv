module malchin_kct_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAPS = 32;
  localparam int TW = $clog2(TAPS);
  localparam int LINKS = 64;
  localparam int SLOTS = LINKS * TAPS;
  localparam int STIM_DEPTH = 1 << 17;
  localparam int ESTIMATE_DEPTH = 1 << 18;
  localparam int REPORT_DEPTH = 1 << 14;
  localparam int PASS_LIMIT = 1024;
  localparam int STALL_LIMIT = 20000;
  localparam int RUNNING_MARGIN = 40;
  localparam int POLL_LIMIT = 8000;
  localparam int AXI_LIMIT = 1000;
  localparam int SWEEP_CYCLES = 256 * ((TAPS / 4 + 1) / 2);
  localparam int LATENCY = 15;

  // A held pass behind a copy issues its first slot LATENCY + 4 cycles after the last issue of the pass before,
  // because the drain takes LATENCY + 2 cycles and the copy and the launch one each. With est_ready held high
  // the estimates keep the same spacing.
  localparam int COPY_GAP = LATENCY + 4;

  // stim opcodes
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_COMMIT = 8'h02;
  localparam logic [7:0] OP_STROBE = 8'h03;
  localparam logic [7:0] OP_OBS = 8'h04;
  localparam logic [7:0] OP_CLASS_WRITE = 8'h05;
  localparam logic [7:0] OP_CLASS_READ = 8'h06;
  localparam logic [7:0] OP_INIT = 8'h07;
  localparam logic [7:0] OP_SYNC = 8'h08;
  localparam logic [7:0] OP_BURST = 8'h09;
  localparam logic [7:0] OP_CORE_RESET = 8'h0A;
  localparam logic [7:0] OP_REG_RESET_CANCEL = 8'h0B;
  localparam logic [7:0] OP_COMMIT_HELD = 8'h0C;
  localparam logic [7:0] OP_COUNTS = 8'h0D;
  localparam logic [7:0] OP_END = 8'hFF;

  // how the IFFT offers an observation, OBS [51:50]
  localparam logic [1:0] IN_ORDER = 2'd0;
  localparam logic [1:0] KEPT = 2'd1;
  localparam logic [1:0] LATE = 2'd2;
  localparam logic [1:0] HELD = 2'd3;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_CLASS_TAP = 12'h010;
  localparam logic [11:0] ADDR_CLASS_CMD = 12'h014;
  localparam logic [11:0] ADDR_CLASS_STATUS = 12'h018;
  localparam logic [11:0] ADDR_OBS_DROPPED = 12'h020;
  localparam logic [11:0] ADDR_OBS_SKIPPED = 12'h024;
  localparam logic [11:0] ADDR_WAITS_ENDED = 12'h028;
  localparam logic [11:0] ADDR_STRB_OVERRUN = 12'h02C;
  localparam logic [11:0] ADDR_INIT_VAR = 12'h030;
  localparam logic [11:0] ADDR_OBS_NOISE = 12'h040;
  localparam logic [11:0] ADDR_PILOTS = 12'h050;
  localparam logic [11:0] ADDR_COEF = 12'h100;
  localparam logic [11:0] ADDR_MAG = 12'h104;
  localparam logic [11:0] ADDR_QNOISE = 12'h108;
  localparam logic [31:0] ID_VALUE = {24'h4B4354, 8'(TAPS)};
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_0D00;

  localparam logic [31:0] CTRL_COMMIT = 32'h1;
  localparam logic [31:0] CTRL_INIT = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // write beat order
  localparam int BOTH_TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  logic obs_valid;
  logic obs_ready;
  logic [15:0] obs_i;
  logic [15:0] obs_q;
  logic [5:0] obs_link;
  logic [TW-1:0] obs_tap;
  logic [3:0] obs_symbol;
  logic obs_pilot;

  logic strb_symbol;
  logic strb_slot;

  logic est_valid;
  logic est_ready;
  logic [17:0] est_i;
  logic [17:0] est_q;
  logic [19:0] est_var;
  logic [5:0] est_link;
  logic [TW-1:0] est_tap;
  logic est_pilot;

  logic rpt_valid;
  logic [5:0] rpt_link;
  logic [31:0] rpt_innov;
  logic [31:0] rpt_var;

  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Inputs driven from the clocked processes below reach the design half a cycle later. Verilator lets a
  // flip-flop behind a clock gate see a nonblocking write made at the same edge, which no real source does.
  logic pin_obs_valid;
  logic [15:0] pin_obs_i;
  logic [15:0] pin_obs_q;
  logic [5:0] pin_obs_link;
  logic [TW-1:0] pin_obs_tap;
  logic [3:0] pin_obs_symbol;
  logic pin_obs_pilot;
  logic pin_est_ready;

  always @(negedge clk) begin
    pin_obs_valid <= obs_valid;
    pin_obs_i <= obs_i;
    pin_obs_q <= obs_q;
    pin_obs_link <= obs_link;
    pin_obs_tap <= obs_tap;
    pin_obs_symbol <= obs_symbol;
    pin_obs_pilot <= obs_pilot;
    pin_est_ready <= est_ready;
  end

  malchin_kct dut (
    .*,
    .obs_valid  (pin_obs_valid),
    .obs_i      (pin_obs_i),
    .obs_q      (pin_obs_q),
    .obs_link   (pin_obs_link),
    .obs_tap    (pin_obs_tap),
    .obs_symbol (pin_obs_symbol),
    .obs_pilot  (pin_obs_pilot),
    .est_ready  (pin_est_ready)
  );

  // run settings
  real period_ns;
  realtime drive_delay;
  realtime rise_time;
  string test_name;
  string case_names [$];
  int unsigned seed;
  bit tag_mode;
  bit stall_mode;
  bit throttle_mode;
  bit figure_mode;
  longint cycle_limit;

  // vectors
  logic [63:0] stim_words [STIM_DEPTH];
  logic [95:0] estimate_words [ESTIMATE_DEPTH];
  logic [95:0] report_words [REPORT_DEPTH];
  logic [15:0] count_words [8];
  int stim_length;
  int estimate_length;
  int report_length;
  int expected_taps [PASS_LIMIT];
  int expected_pilots [PASS_LIMIT];
  int pass_updated [PASS_LIMIT];
  int counted_passes;

  // run state
  longint cycle;
  longint progress_cycle;
  int error_count;
  string first_error;
  bit finishing;
  bit completed;
  bit monitor_enabled;
  bit run_started;
  int stim_position;
  int passes_requested;
  bit configured;
  int symbol;
  int observations_in_pass;

  // observation queue
  logic [63:0] queue_words [STIM_DEPTH];
  int queue_pass [STIM_DEPTH];
  int queue_ordinal [STIM_DEPTH];
  int queue_length;
  int queue_head;
  int must_take;
  int release_limit;
  int gap_left;
  int reset_edge_offers;
  int strobe_risk_pass;
  int held_risk_pass;
  int throttle_pass;
  longint accept_cycle [SLOTS];
  int accept_pass [SLOTS];
  int unsigned observation_random;

  // estimate and report checking
  int estimate_index;
  int report_index;
  int pass_received [PASS_LIMIT];
  longint pass_first [PASS_LIMIT];
  longint pass_last [PASS_LIMIT];
  longint latency_max;
  int latency_matched;
  bit hold_armed;
  bit hold_reached;
  int hold_pass;
  int hold_count;
  int void_request;
  int estimate_void_done;
  int report_void_done;
  int void_pass;
  bit void_window;
  int reports_ignored;
  int toggle_pass;
  int toggle_start;
  int toggle_left;
  bit toggle_done;
  int stall_left;
  int unsigned estimate_random;
  int ready_low_cycles;
  int gap_cycles;
  int tag_slot;
  int tag_passes;
  int tag_pilot_from;
  int tag_link;
  int copy_after;
  int copy_pass;
  bit copy_checked;

  // figures
  bit figures_ready;
  longint figure_pass_cycles;
  int figure_pass_taps;

  // register port at the last edge
  logic seen_reg_rst_n;
  logic seen_awready;
  logic seen_wready;
  logic seen_arready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;
  logic seen_rvalid;
  logic [1:0] seen_rresp;
  logic [31:0] seen_rdata;

  // monitor state
  bit rst_n_sampled;
  bit reg_rst_n_sampled;
  bit estimate_hold;
  logic [67:0] estimate_held;
  bit awready_sampled;
  bit wready_sampled;
  bit arready_sampled;
  bit write_response_hold;
  bit read_response_hold;
  logic [1:0] bresp_sampled;
  logic [33:0] read_sampled;
  int write_addresses;
  int write_data;
  int write_responses;
  int read_addresses;
  int read_responses;

  // register test table
  int register_count;
  logic [11:0] register_address [40];
  logic [31:0] register_mask [40];
  logic [31:0] register_model [40];

  function automatic void fail(input string message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    if (error_count <= 12) begin
      $display("check failed at cycle %0d: %s", cycle, message);
    end
  endfunction

  // xorshift; an inout argument here was miscompiled by Verilator when it splits the model into several files
  function automatic int unsigned shuffle(input int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int next_symbol(input int value);
    return (value == 13) ? 0 : value + 1;
  endfunction

  function automatic logic [63:0] make_observation(input int obs_symbol_value, input bit pilot, input int link,
                                                   input int tap, input logic [15:0] i, input logic [15:0] q);
    logic [63:0] word;
    word = '0;
    word[63:56] = OP_OBS;
    word[55:52] = 4'(obs_symbol_value);
    word[48] = pilot;
    word[45:40] = 6'(link);
    word[37:32] = 6'(tap);
    word[31:16] = q;
    word[15:0] = i;
    return word;
  endfunction

  function automatic string describe_estimate(input logic [5:0] link, input logic [TW-1:0] tap, input logic pilot,
                                              input logic [17:0] i, input logic [17:0] q, input logic [19:0] variance);
    return $sformatf("link %0d tap %0d pilot %0d i %05h q %05h var %05h", link, tap, pilot, i, q, variance);
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // a late observation waits for the first estimate of the pass listed before it, a held one for a core reset
  function automatic bit may_offer(input int index);
    case (queue_words[index][51:50])
      LATE: return queue_pass[index] < 0 || pass_received[queue_pass[index]] > 0;
      HELD: return index < release_limit;
      default: return 1'b1;
    endcase
  endfunction

  // copy between a pass and the held pass
  function automatic void check_copy_gap(input int pass);
    int first_link;
    copy_checked = 1'b1;
    first_link = LINKS;
    for (int n = queue_length - 1; n >= 0; n--) begin
      if (queue_pass[n] == pass) begin
        first_link = int'(queue_words[n][45:40]);
      end
    end
    if (first_link < LINKS / 4) begin
      fail($sformatf("pass %0d after COMMIT_HELD has observations on carrier 0, so its start does not show the copy",
                     pass));
    end else if (pass_received[copy_after] != SLOTS) begin
      fail($sformatf("pass %0d ended with %0d estimates before the copy", copy_after, pass_received[copy_after]));
    end else if (cycle - pass_last[copy_after] != COPY_GAP) begin
      fail($sformatf("held pass %0d began %0d cycles after the last estimate of pass %0d, expected %0d", pass,
                     cycle - pass_last[copy_after], copy_after, COPY_GAP));
    end else begin
      $display("held pass %0d began %0d cycles after the last estimate of pass %0d", pass, COPY_GAP, copy_after);
    end
  endfunction

  function automatic bit estimates_done_so_far();
    if (estimate_index >= estimate_length) begin
      return 1'b1;
    end
    return int'(estimate_words[estimate_index][95:80]) >= passes_requested;
  endfunction

  function automatic bit reports_done_so_far();
    if (tag_mode || report_index >= report_length) begin
      return 1'b1;
    end
    return int'(report_words[report_index][95:80]) >= passes_requested;
  endfunction

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    if (error_count == 0 && !completed) begin
      fail($sformatf("run ended before its last step (stim word %0d)", stim_position));
    end
    if (error_count == 0) begin
      if (figures_ready) begin
        $display("FIGURE pass_cycles %0d", figure_pass_cycles);
        $display("FIGURE pass_taps %0d", figure_pass_taps);
        $display("FIGURE latency_cycles %0d", latency_max);
      end
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d failed checks)", first_error, error_count);
    end
    $finish;
  endtask

  // clocks
  initial begin : clock_source
    clk = 1'b0;
    reg_clk = 1'b0;
    rise_time = -1.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.01725;
    end
    drive_delay = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      reg_clk = ~reg_clk;
      rise_time = $realtime;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin : cycle_counter
    cycle <= cycle + 1;
  end

  // watchdog
  always @(posedge clk) begin : watchdog
    if (run_started && !finishing) begin
      if (cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles at stim word %0d (estimate %0d of %0d, report %0d of %0d)",
                       STALL_LIMIT, stim_position, estimate_index, estimate_length, report_index, report_length));
        finish_run();
      end else if (cycle > cycle_limit) begin
        fail($sformatf("cycle limit %0d reached at stim word %0d", cycle_limit, stim_position));
        finish_run();
      end
    end
  end

  // early end after a failure
  longint error_cycle;
  always @(posedge clk) begin : early_end
    if (error_count == 0) begin
      error_cycle <= cycle;
    end else if (cycle - error_cycle > 300 && !finishing) begin
      finish_run();
    end
  end

  // core side monitor
  always @(posedge clk) begin : core_monitor
    if (monitor_enabled) begin
      if (scan_out !== 8'h00) begin
        fail($sformatf("scan_out is %02h with scan_en low", scan_out));
      end
      if (!rst_n_sampled && (obs_ready !== 1'b0 || est_valid !== 1'b0 || rpt_valid !== 1'b0)) begin
        fail($sformatf("obs_ready %0d est_valid %0d rpt_valid %0d while rst_n is low", obs_ready, est_valid,
                       rpt_valid));
      end
      if (estimate_hold && (est_valid !== 1'b1 ||
          {est_i, est_q, est_var, est_link, est_tap, est_pilot} !== estimate_held)) begin
        fail("est_valid or the estimate changed while est_ready was low");
      end
    end
    rst_n_sampled <= rst_n;
    estimate_hold <= est_valid && !est_ready && rst_n;
    estimate_held <= {est_i, est_q, est_var, est_link, est_tap, est_pilot};
  end

  // register port monitor
  always @(posedge reg_clk) begin : register_monitor
    int complete_writes;
    if (monitor_enabled) begin
      if (!reg_rst_n_sampled && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
        fail("register port ready or valid high while reg_rst_n is low");
      end
      if (reg_rst_n_sampled) begin
        if (awready_sampled && axi_awready) begin
          fail("axi_awready high in two consecutive cycles");
        end
        if (wready_sampled && axi_wready) begin
          fail("axi_wready high in two consecutive cycles");
        end
        if (arready_sampled && axi_arready) begin
          fail("axi_arready high in two consecutive cycles");
        end
      end
      if (write_response_hold && (!axi_bvalid || axi_bresp != bresp_sampled)) begin
        fail("axi_bvalid or axi_bresp changed while axi_bready was low");
      end
      if (read_response_hold && (!axi_rvalid || {axi_rresp, axi_rdata} != read_sampled)) begin
        fail("axi_rvalid or the read data changed while axi_rready was low");
      end
      complete_writes = (write_addresses < write_data) ? write_addresses : write_data;
      if (axi_bvalid && axi_bready) begin
        if (write_responses >= complete_writes) begin
          fail("write response without a complete write");
        end
        write_responses++;
        progress_cycle = cycle;
      end
      if (axi_rvalid && axi_rready) begin
        if (read_responses >= read_addresses) begin
          fail("read response without a read address");
        end
        read_responses++;
        progress_cycle = cycle;
      end
      if (reg_rst_n) begin
        if (axi_awvalid && axi_awready) begin
          write_addresses++;
        end
        if (axi_wvalid && axi_wready) begin
          write_data++;
        end
        if (axi_arvalid && axi_arready) begin
          read_addresses++;
        end
      end else begin
        write_addresses = 0;
        write_data = 0;
        write_responses = 0;
        read_addresses = 0;
        read_responses = 0;
      end
    end
    reg_rst_n_sampled <= reg_rst_n;
    awready_sampled <= axi_awready;
    wready_sampled <= axi_wready;
    arready_sampled <= axi_arready;
    write_response_hold <= axi_bvalid && !axi_bready && reg_rst_n;
    read_response_hold <= axi_rvalid && !axi_rready && reg_rst_n;
    bresp_sampled <= axi_bresp;
    read_sampled <= {axi_rresp, axi_rdata};
  end

  // observation driver
  always @(posedge clk) begin : observation_driver
    bit taken;
    int slot;
    int unsigned draw;
    taken = obs_valid && obs_ready && rst_n;
    if (obs_valid && obs_ready && !rst_n && rst_n_sampled) begin
      reset_edge_offers++;
    end
    if (taken) begin
      progress_cycle = cycle;
      slot = int'(obs_link) * TAPS + int'(obs_tap);
      if (obs_pilot) begin
        accept_cycle[slot] = cycle;
        accept_pass[slot] = queue_pass[queue_head];
      end
      if (throttle_mode && queue_pass[queue_head] == throttle_pass && queue_ordinal[queue_head] < 16 &&
          (held_risk_pass < 0 || pass_received[held_risk_pass] > 0)) begin
        gap_left = 1;
      end
      if (stall_mode && (strobe_risk_pass < 0 || pass_received[strobe_risk_pass] > 0)) begin
        observation_random = shuffle(observation_random);
        draw = observation_random;
        if (draw % 6 == 0) begin
          gap_left = 1 + int'((draw >> 8) % 6);
        end
      end
      queue_head++;
    end
    if (!run_started) begin
      obs_valid <= 1'b0;
    end else if (obs_valid && !taken) begin
      obs_valid <= 1'b1;
    end else if (gap_left > 0) begin
      gap_left--;
      gap_cycles++;
      obs_valid <= 1'b0;
    end else if (queue_head < queue_length && may_offer(queue_head)) begin
      obs_valid <= 1'b1;
      obs_symbol <= queue_words[queue_head][55:52];
      obs_pilot <= queue_words[queue_head][48];
      obs_link <= queue_words[queue_head][45:40];
      obs_tap <= queue_words[queue_head][32+:TW];
      obs_q <= queue_words[queue_head][31:16];
      obs_i <= queue_words[queue_head][15:0];
    end else begin
      obs_valid <= 1'b0;
    end
  end

  // estimate checker and est_ready
  always @(posedge clk) begin : estimate_checker
    bit taken;
    bit next_ready;
    int pass;
    int slot;
    int unsigned draw;
    logic [95:0] expected;
    taken = est_valid && est_ready;
    if (run_started && taken) begin
      progress_cycle = cycle;
      if (tag_mode) begin
        if (int'(est_link) != tag_slot / TAPS || int'(est_tap) != tag_slot % TAPS) begin
          fail($sformatf("estimate for link %0d tap %0d, expected link %0d tap %0d", est_link, est_tap,
                         tag_slot / TAPS, tag_slot % TAPS));
        end
        if (est_pilot != (tag_slot >= tag_pilot_from)) begin
          fail($sformatf("estimate link %0d tap %0d has est_pilot %0d", est_link, est_tap, est_pilot));
        end
        tag_slot++;
        if (tag_slot == SLOTS) begin
          tag_slot = 0;
          tag_passes++;
        end
      end else if (estimate_index >= estimate_length) begin
        fail($sformatf("estimate link %0d tap %0d after the last expected one", est_link, est_tap));
      end else begin
        expected = estimate_words[estimate_index];
        pass = int'(expected[95:80]);
        if (pass >= passes_requested) begin
          fail($sformatf("estimate %0d belongs to pass %0d, but only %0d passes were started", estimate_index,
                         pass, passes_requested));
        end
        if ({est_link, est_tap, est_pilot, est_i, est_q, est_var} !==
            {expected[77:72], expected[64+:TW], expected[60], expected[57:40], expected[37:20], expected[19:0]}) begin
          fail($sformatf("estimate %0d of pass %0d: got %s, expected %s", estimate_index, pass,
                         describe_estimate(est_link, est_tap, est_pilot, est_i, est_q, est_var),
                         describe_estimate(expected[77:72], expected[64+:TW], expected[60], expected[57:40],
                                           expected[37:20], expected[19:0])));
        end
        if (pass_received[pass] == 0) begin
          pass_first[pass] = cycle;
          if (pass == copy_pass) begin
            check_copy_gap(pass);
          end
        end
        if (pass == toggle_pass && pass_received[pass] == toggle_start) begin
          toggle_left = 40;
        end
        pass_last[pass] = cycle;
        pass_received[pass]++;
        if (est_pilot) begin
          pass_updated[pass]++;
        end
        if (expected[60]) begin
          slot = int'(expected[77:72]) * TAPS + int'(expected[69:64]);
          if (accept_pass[slot] == pass) begin
            latency_matched++;
            if (cycle - accept_cycle[slot] > latency_max) begin
              latency_max = cycle - accept_cycle[slot];
            end
          end else if (figure_mode) begin
            fail($sformatf("pilot estimate of pass %0d link %0d tap %0d has no accepted observation", pass,
                           expected[77:72], expected[69:64]));
          end
        end
        estimate_index++;
      end
    end
    if (run_started && void_request != estimate_void_done) begin
      if (tag_mode) begin
        tag_slot = 0;
      end
      while (estimate_index < estimate_length && int'(estimate_words[estimate_index][95:80]) == void_pass) begin
        estimate_index++;
      end
      estimate_void_done = void_request;
    end

    // est_ready stays low from the k-th estimate of a pass that is reset, so no estimate beyond the vectors is taken
    if (!hold_armed) begin
      hold_reached = 1'b0;
    end else if (pass_received[hold_pass] >= hold_count &&
                 (estimate_index >= estimate_length || int'(estimate_words[estimate_index][95:80]) >= hold_pass)) begin
      hold_reached = 1'b1;
    end
    if (hold_reached) begin
      next_ready = 1'b0;
    end else if (toggle_left > 0) begin
      toggle_left--;
      toggle_done = 1'b1;
      next_ready = !est_ready;
    end else if (stall_mode) begin
      estimate_random = shuffle(estimate_random);
      draw = estimate_random;
      if (stall_left > 0) begin
        stall_left--;
        next_ready = 1'b0;
      end else if (draw % 20 == 0) begin
        stall_left = int'((draw >> 8) % 24);
        next_ready = 1'b0;
      end else begin
        next_ready = 1'b1;
      end
    end else begin
      next_ready = 1'b1;
    end
    if (run_started && !next_ready) begin
      ready_low_cycles++;
    end
    est_ready <= next_ready;
  end

  // report checker
  always @(posedge clk) begin : report_checker
    logic [95:0] expected;
    if (run_started && rpt_valid) begin
      progress_cycle = cycle;
      if (tag_mode) begin
        if (int'(rpt_link) != tag_link) begin
          fail($sformatf("report for link %0d, expected link %0d", rpt_link, tag_link));
        end
        tag_link = (tag_link + 1) % LINKS;
      end else if (report_index >= report_length) begin
        fail($sformatf("report for link %0d after the last expected one", rpt_link));
      end else begin
        expected = report_words[report_index];
        // links of a reset pass that end after its k-th estimate may still report, but are not in the vectors
        if (void_window && int'(expected[95:80]) > hold_pass) begin
          reports_ignored++;
        end else begin
          if ({rpt_link, rpt_innov, rpt_var} !== {expected[77:72], expected[63:32], expected[31:0]}) begin
            fail($sformatf("report %0d of pass %0d: got link %0d innov %08h var %08h, expected %0d %08h %08h",
                           report_index, expected[95:80], rpt_link, rpt_innov, rpt_var, expected[77:72],
                           expected[63:32], expected[31:0]));
          end
          report_index++;
        end
      end
    end
    if (run_started && void_request != report_void_done) begin
      if (tag_mode) begin
        tag_link = 0;
      end
      while (report_index < report_length && int'(report_words[report_index][95:80]) == void_pass) begin
        report_index++;
      end
      report_void_done = void_request;
    end
  end

  // register port transactions

  // tasks drive a quarter period after a rising edge, because in Verilator a nonblocking
  // assignment from a resumed process still reaches the flip-flops clocked at that edge
  task automatic settle();
    if ($realtime == rise_time) begin
      #(drive_delay);
    end
  endtask

  task automatic reg_edge();
    @(posedge reg_clk);
    seen_reg_rst_n = reg_rst_n;
    seen_awready = axi_awready;
    seen_wready = axi_wready;
    seen_arready = axi_arready;
    seen_bvalid = axi_bvalid && axi_bready;
    seen_bresp = axi_bresp;
    seen_rvalid = axi_rvalid && axi_rready;
    seen_rresp = axi_rresp;
    seen_rdata = axi_rdata;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response, output bit aborted);
    bit address_offered;
    bit data_offered;
    bit address_done;
    bit data_done;
    bit responded;
    int waited;
    address_offered = (order != DATA_FIRST);
    data_offered = (order != ADDRESS_FIRST);
    address_done = 1'b0;
    data_done = 1'b0;
    responded = 1'b0;
    aborted = 1'b0;
    response = 2'b11;
    waited = 0;
    settle();
    if (address_offered) begin
      axi_awvalid = 1'b1;
      axi_awaddr = address;
    end
    if (data_offered) begin
      axi_wvalid = 1'b1;
      axi_wdata = data;
      axi_wstrb = strobe;
    end
    while (!(address_done && data_done)) begin
      reg_edge();
      waited++;
      settle();
      if (!seen_reg_rst_n) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (address_offered && !address_done && seen_awready) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (data_offered && !data_done && seen_wready) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (!data_offered && address_done && waited >= 3) begin
        data_offered = 1'b1;
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobe;
      end
      if (!address_offered && data_done && waited >= 3) begin
        address_offered = 1'b1;
        axi_awvalid = 1'b1;
        axi_awaddr = address;
      end
      if (waited > AXI_LIMIT) begin
        fail($sformatf("write to 0x%03h not taken (address %0d data %0d)", address, address_done, data_done));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    waited = 0;
    while (!responded) begin
      reg_edge();
      waited++;
      if (!seen_reg_rst_n) begin
        aborted = 1'b1;
        return;
      end
      if (seen_bvalid) begin
        response = seen_bresp;
        responded = 1'b1;
      end else if (waited > AXI_LIMIT) begin
        fail($sformatf("write to 0x%03h got no response", address));
        aborted = 1'b1;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted);
    bit address_done;
    bit responded;
    int waited;
    address_done = 1'b0;
    responded = 1'b0;
    aborted = 1'b0;
    data = '0;
    response = 2'b11;
    waited = 0;
    settle();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!address_done) begin
      reg_edge();
      waited++;
      settle();
      if (!seen_reg_rst_n) begin
        axi_arvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (seen_arready) begin
        address_done = 1'b1;
        axi_arvalid = 1'b0;
      end else if (waited > AXI_LIMIT) begin
        fail($sformatf("read of 0x%03h not taken", address));
        axi_arvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    waited = 0;
    while (!responded) begin
      reg_edge();
      waited++;
      if (!seen_reg_rst_n) begin
        aborted = 1'b1;
        return;
      end
      if (seen_rvalid) begin
        data = seen_rdata;
        response = seen_rresp;
        responded = 1'b1;
      end else if (waited > AXI_LIMIT) begin
        fail($sformatf("read of 0x%03h got no data", address));
        aborted = 1'b1;
        return;
      end
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected_response);
    logic [1:0] response;
    bit aborted;
    axi_write(address, data, strobe, BOTH_TOGETHER, response, aborted);
    if (!aborted && response != expected_response) begin
      fail($sformatf("write of %08h (strobe %b) to 0x%03h answered %b, expected %b", data, strobe, address,
                     response, expected_response));
    end
  endtask

  task automatic late_bready_write(input logic [11:0] address, input logic [31:0] data,
                                   input logic [1:0] expected_response);
    logic [1:0] response;
    bit aborted;
    settle();
    axi_bready = 1'b0;
    fork
      axi_write(address, data, 4'hF, BOTH_TOGETHER, response, aborted);
      begin
        while (!axi_bvalid) begin
          @(posedge reg_clk);
        end
        repeat (3) @(posedge reg_clk);
        settle();
        axi_bready = 1'b1;
      end
    join
    if (aborted || response != expected_response) begin
      fail($sformatf("write of %08h to 0x%03h with a late axi_bready answered %b, expected %b", data, address,
                     response, expected_response));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    if (aborted) begin
      fail($sformatf("read of 0x%03h was cut off", address));
    end else if (response != expected_response || data != expected) begin
      fail($sformatf("read of 0x%03h gave %08h (%b), expected %08h (%b)", address, data, response, expected,
                     expected_response));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    if (aborted || response != OKAY) begin
      fail($sformatf("read of 0x%03h answered %b", address, response));
    end
  endtask

  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    read_register(address, data);
    while ((data & mask) != value && reads < POLL_LIMIT && !finishing) begin
      read_register(address, data);
      reads++;
    end
    if ((data & mask) != value) begin
      fail($sformatf("waiting for %s: 0x%03h still reads %08h", what, address, data));
    end
  endtask

  // core side actions
  task automatic send_strobes(input int count, input bit slot);
    @(posedge clk);
    settle();
    strb_symbol = 1'b1;
    strb_slot = slot;
    for (int n = 1; n < count; n++) begin
      @(posedge clk);
      settle();
      strb_slot = 1'b0;
    end
    @(posedge clk);
    settle();
    strb_symbol = 1'b0;
    strb_slot = 1'b0;
  endtask

  task automatic request_pass(input bit mid_pass);
    if (passes_requested >= PASS_LIMIT) begin
      fail("too many passes for the bench");
      return;
    end
    passes_requested++;
    observations_in_pass = 0;
    strobe_risk_pass = passes_requested - 1;
    if (mid_pass) begin
      held_risk_pass = passes_requested - 1;
    end
  endtask

  task automatic queue_observation(input logic [63:0] word);
    if (word[51:50] == IN_ORDER) begin
      must_take = queue_length + 1;
    end
    queue_words[queue_length] = word;
    queue_pass[queue_length] = passes_requested - 1;
    queue_ordinal[queue_length] = observations_in_pass;
    observations_in_pass++;
    queue_length++;
  endtask

  task automatic wait_received_so_far();
    while (!(estimates_done_so_far() && reports_done_so_far()) && !finishing) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_first_estimate(input int pass);
    if (pass < 0) begin
      fail("no pass has been started");
      return;
    end
    while (pass_received[pass] == 0 && !finishing) begin
      @(posedge clk);
    end
  endtask

  task automatic check_running(input int pass, input string what);
    if (pass >= 0 && pass_received[pass] + RUNNING_MARGIN >= SLOTS) begin
      fail($sformatf("%s came too late, %0d estimates of pass %0d were out", what, pass_received[pass], pass));
    end
  endtask

  // the pass asks for an observation and the IFFT offers none, for the given number of cycles in a row
  task automatic wait_starved(input int cycles);
    int run;
    int waited;
    run = 0;
    waited = 0;
    while (run < cycles && waited < STALL_LIMIT && !finishing) begin
      @(posedge clk);
      waited++;
      run = (obs_ready && !obs_valid) ? run + 1 : 0;
    end
    if (run < cycles) begin
      fail($sformatf("the pass before strobe word %0d never waited %0d cycles for an observation", stim_position,
                     cycles));
    end
  endtask

  // updated slots of every pass since the last check, then the counters
  task automatic check_counts(input logic [63:0] word);
    wait_received_so_far();
    for (int pass = counted_passes; pass < passes_requested; pass++) begin
      $display("pass %0d: %0d of %0d estimates updated", pass, pass_updated[pass], pass_received[pass]);
      if (pass_updated[pass] != expected_pilots[pass]) begin
        fail($sformatf("pass %0d updated %0d slots, expected %0d", pass, pass_updated[pass], expected_pilots[pass]));
      end
    end
    counted_passes = passes_requested;
    expect_read(ADDR_OBS_DROPPED, {16'h0, word[47:32]}, OKAY);
    expect_read(ADDR_OBS_SKIPPED, {16'h0, word[31:16]}, OKAY);
    expect_read(ADDR_WAITS_ENDED, {16'h0, word[15:0]}, OKAY);
  endtask

  task automatic commit_configuration();
    expect_write(ADDR_CTRL, CTRL_COMMIT, 4'hF, OKAY);
    poll_register(ADDR_STATUS, 32'h31, 32'h10, "the commit");
  endtask

  task automatic class_access(input int link, input int tap, input int class_value, input bit write);
    expect_write(ADDR_CLASS_TAP, 32'((link << 8) | tap), 4'hF, OKAY);
    expect_write(ADDR_CLASS_CMD, 32'((write << 8) | class_value), 4'hF, OKAY);
  endtask

  task automatic class_finish(input int link, input int tap, input int class_value, input bit write);
    logic [31:0] data;
    poll_register(ADDR_CLASS_STATUS, 32'h3, 32'h2, "the class access");
    read_register(ADDR_CLASS_STATUS, data);
    if (data[2]) begin
      fail($sformatf("class access to link %0d tap %0d ended with error", link, tap));
    end
    if (!write && int'(data[6:4]) != class_value) begin
      fail($sformatf("class read of link %0d tap %0d gave %0d, expected %0d", link, tap, data[6:4], class_value));
    end
  endtask

  // rst_n is low at `edges` clk edges. Where the stimulus gives the number of edges, an observation must transfer at
  // the first low edge, so that the case holds a transfer that the reset discards.
  task automatic core_reset_pulse(input int pass, input int count, input int edges);
    int waited;
    int first_held;
    int offers_before;
    hold_pass = pass;
    hold_count = count;
    void_window = 1'b1;
    hold_armed = 1'b1;
    while (!hold_reached && !finishing) begin
      @(posedge clk);
    end
    waited = 0;
    while (count == 0 && !est_valid && waited < 5000) begin
      @(posedge clk);
      waited++;
    end

    // held observations are offered from the cycle before the reset, so one may complete at the reset edge
    first_held = queue_head;
    while (first_held < queue_length && queue_words[first_held][51:50] != HELD) begin
      first_held++;
    end
    waited = 0;
    while (queue_head < first_held && waited < 5000 && !finishing) begin
      @(posedge clk);
      waited++;
    end
    if (queue_head < first_held) begin
      fail($sformatf("%0d observations before the core reset were not taken", first_held - queue_head));
    end
    @(posedge clk);
    settle();
    release_limit = queue_length;
    @(posedge clk);
    settle();
    offers_before = reset_edge_offers;
    rst_n = 1'b0;
    repeat (edges == 0 ? 6 : edges) @(posedge clk);
    settle();
    if (queue_head < queue_length && !obs_valid) begin
      fail($sformatf("held observation %0d is not offered at the end of the core reset", queue_head));
    end
    rst_n = 1'b1;
    if (edges != 0 && reset_edge_offers == offers_before) begin
      fail("no observation was transferred at the edge where rst_n was first sampled low");
    end
    void_pass = pass;
    void_request++;
    while ((estimate_void_done != void_request || report_void_done != void_request) && !finishing) begin
      @(posedge clk);
    end
    hold_armed = 1'b0;
    @(posedge clk);
    void_window = 1'b0;
    configured = 1'b0;
    symbol = 13;
  endtask

  task automatic reg_reset_pulse();
    @(posedge reg_clk);
    settle();
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    settle();
    reg_rst_n = 1'b1;
  endtask

  // vector loading
  task automatic open_check(input string path, output bit found);
    int handle;
    handle = $fopen(path, "r");
    found = (handle != 0);
    if (found) begin
      $fclose(handle);
    end else begin
      fail($sformatf("vector file %s is missing", path));
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    bit found;
    int pass;
    int previous;
    folder = {"tests/cases/", name, "/"};
    for (int n = 0; n < STIM_DEPTH; n++) begin
      stim_words[n] = '0;
    end
    for (int n = 0; n < ESTIMATE_DEPTH; n++) begin
      estimate_words[n] = '0;
    end
    for (int n = 0; n < REPORT_DEPTH; n++) begin
      report_words[n] = '0;
    end
    for (int n = 0; n < 8; n++) begin
      count_words[n] = '0;
    end

    open_check({folder, "stim.hex"}, found);
    if (found) begin
      $readmemh({folder, "stim.hex"}, stim_words);
    end
    open_check({folder, "est.hex"}, found);
    if (found) begin
      $readmemh({folder, "est.hex"}, estimate_words);
    end
    open_check({folder, "rpt.hex"}, found);
    if (found) begin
      $readmemh({folder, "rpt.hex"}, report_words);
    end
    open_check({folder, "counts.hex"}, found);
    if (found) begin
      $readmemh({folder, "counts.hex"}, count_words);
    end
    if (error_count != 0) begin
      return;
    end

    stim_length = -1;
    for (int n = 0; n < STIM_DEPTH && stim_length < 0; n++) begin
      if (stim_words[n][63:56] == OP_END) begin
        stim_length = n;
      end
    end
    estimate_length = -1;
    for (int n = 0; n < ESTIMATE_DEPTH && estimate_length < 0; n++) begin
      if (estimate_words[n][95:88] == 8'hFF) begin
        estimate_length = n;
      end
    end
    report_length = -1;
    for (int n = 0; n < REPORT_DEPTH && report_length < 0; n++) begin
      if (report_words[n][95:88] == 8'hFF) begin
        report_length = n;
      end
    end
    if (stim_length < 0 || estimate_length < 0 || report_length < 0 || count_words[4][15:8] != 8'hFF) begin
      fail($sformatf("no END word in the vectors of %s", name));
      return;
    end

    previous = 0;
    for (int n = 0; n < estimate_length; n++) begin
      pass = int'(estimate_words[n][95:80]);
      if (pass < previous || pass >= PASS_LIMIT) begin
        fail($sformatf("est.hex line %0d has pass index %0d after %0d", n, pass, previous));
        return;
      end
      previous = pass;
      expected_taps[pass]++;
      if (estimate_words[n][60]) begin
        expected_pilots[pass]++;
      end
    end
    $display("case %s: %0d stim words, %0d estimates in %0d passes, %0d reports", name, stim_length,
             estimate_length, previous + 1, report_length);
  endtask

  // stim interpreter
  task automatic run_stim();
    logic [63:0] word;
    int index;
    int pass;
    int count;
    logic [31:0] data;
    index = 0;
    while (index < stim_length && !finishing) begin
      word = stim_words[index];
      stim_position = index;
      pass = passes_requested - 1;
      case (word[63:56])
        OP_WRITE: begin
          expect_write(word[43:32], word[31:0], 4'hF, OKAY);
        end

        OP_COMMIT: begin
          commit_configuration();
          configured = 1'b1;
        end

        OP_STROBE: begin
          while (queue_head < must_take && !finishing) begin
            @(posedge clk);
          end
          if (word[27:16] != 0) begin
            wait_starved(int'(word[27:16]));
          end
          send_strobes(1, word[8]);
          symbol = int'(word[3:0]);
          if (configured) begin
            request_pass(1'b0);
          end
        end

        OP_OBS: begin
          queue_observation(word);
        end

        OP_CLASS_WRITE, OP_CLASS_READ: begin
          if (word[24]) begin
            wait_first_estimate(pass);
          end else begin
            wait_received_so_far();
          end
          class_access(int'(word[13:8]), int'(word[5:0]), int'(word[18:16]), word[63:56] == OP_CLASS_WRITE);
          if (word[24]) begin
            check_running(pass, "class command");
          end
          class_finish(int'(word[13:8]), int'(word[5:0]), int'(word[18:16]), word[63:56] == OP_CLASS_WRITE);
        end

        OP_INIT: begin
          wait_received_so_far();
          expect_write(ADDR_CTRL, CTRL_INIT, 4'hF, OKAY);
          poll_register(ADDR_STATUS, 32'h22, 32'h0, "the init sweep");
        end

        OP_SYNC: begin
          wait_received_so_far();
        end

        OP_COUNTS: begin
          check_counts(word);
        end

        OP_BURST: begin
          wait_first_estimate(pass);
          check_running(pass, "strobe burst");
          count = int'(word[7:0]);
          send_strobes(count, word[8]);
          symbol = word[8] ? 0 : next_symbol(symbol);
          for (int n = 1; n < count; n++) begin
            symbol = next_symbol(symbol);
          end
          request_pass(1'b1);
        end

        OP_CORE_RESET: begin
          if (pass < 0) begin
            fail("CORE_RESET before any pass");
          end else begin
            core_reset_pulse(pass, int'(word[15:0]), int'(word[23:16]));
          end
        end

        OP_REG_RESET_CANCEL: begin
          wait_first_estimate(pass);
          class_access(int'(word[13:8]), int'(word[5:0]), int'(word[18:16]), 1'b1);
          reg_reset_pulse();
          check_running(pass, "register port reset");
          expect_read(ADDR_CLASS_STATUS, 32'h0, OKAY);
        end

        OP_COMMIT_HELD: begin
          wait_first_estimate(pass);
          count = int'(word[7:0]);
          for (int n = 1; n <= count; n++) begin
            if (stim_words[index + n][63:56] != OP_WRITE) begin
              fail($sformatf("stim word %0d after COMMIT_HELD is not a WRITE", index + n));
            end
            expect_write(stim_words[index + n][43:32], stim_words[index + n][31:0], 4'hF, OKAY);
          end
          check_running(pass, "held strobe");
          send_strobes(1, word[8]);
          symbol = word[8] ? 0 : next_symbol(symbol);
          request_pass(1'b1);
          if (stall_mode || throttle_mode) begin
            $display("copy timing of COMMIT_HELD not checked, est_ready is not held high in this run");
          end else begin
            copy_after = pass;
            copy_pass = passes_requested - 1;
            copy_checked = 1'b0;
          end
          expect_write(ADDR_CTRL, CTRL_COMMIT, 4'hF, OKAY);
          if (pass >= 0 && pass_received[pass] >= SLOTS) begin
            fail($sformatf("commit of COMMIT_HELD came after the last estimate of pass %0d", pass));
          end
          index += count;
        end

        default: begin
          fail($sformatf("stim word %0d has unknown opcode %02h", index, word[63:56]));
        end
      endcase
      index++;
    end

    // end of case
    stim_position = stim_length;
    while ((estimate_index < estimate_length || report_index < report_length) && !finishing) begin
      @(posedge clk);
    end
    repeat (64) @(posedge clk);
    if (queue_head != queue_length) begin
      fail($sformatf("%0d observations were never taken", queue_length - queue_head));
    end
    if (copy_pass >= 0 && !copy_checked) begin
      fail($sformatf("held pass %0d after COMMIT_HELD gave no estimate, so the copy timing was not checked",
                     copy_pass));
    end
    expect_read(ADDR_OBS_DROPPED, {16'h0, count_words[0]}, OKAY);
    expect_read(ADDR_OBS_SKIPPED, {16'h0, count_words[1]}, OKAY);
    expect_read(ADDR_WAITS_ENDED, {16'h0, count_words[2]}, OKAY);
    expect_read(ADDR_STRB_OVERRUN, {16'h0, count_words[3]}, OKAY);
    expect_read(ADDR_ERROR, {28'h0, count_words[3] != 0, count_words[2] != 0, count_words[1] != 0,
                             count_words[0] != 0}, OKAY);
    read_register(ADDR_STATUS, data);
    if (int'(data[11:8]) != symbol || data[6] || data[3] || data[2:0] != 3'b000 || data[4] != configured) begin
      fail($sformatf("STATUS reads %08h at the end, expected symbol %0d, configured %0d, idle", data, symbol,
                     configured));
    end
    $display("%0d cycles with est_ready low, %0d observation gap cycles", ready_low_cycles, gap_cycles);
    if (reports_ignored != 0) begin
      $display("%0d reports of reset passes were beyond the vectors and not compared", reports_ignored);
    end
  endtask

  // figures and rate checks
  task automatic check_pass_rate(input int pass, input string what);
    longint span;
    if (pass < 0 || pass >= PASS_LIMIT || pass_received[pass] != SLOTS) begin
      fail($sformatf("%s: pass %0d was not received in full", what, pass));
      return;
    end
    span = pass_last[pass] - pass_first[pass];
    $display("%s: pass %0d took %0d cycles from its first estimate to its last", what, pass, span + 1);
    if (span > SLOTS + 40) begin
      fail($sformatf("%s: pass %0d ended %0d cycles after its first estimate, limit %0d", what, pass, span,
                     SLOTS + 40));
    end
  endtask

  task automatic compute_figures();
    longint span;
    figure_pass_cycles = 0;
    figure_pass_taps = 0;
    for (int pass = 0; pass < passes_requested && pass < PASS_LIMIT; pass++) begin
      if (expected_taps[pass] == SLOTS && expected_pilots[pass] == SLOTS && pass_received[pass] == SLOTS) begin
        span = pass_last[pass] - pass_first[pass] + 1;
        if (span > figure_pass_cycles) begin
          figure_pass_cycles = span;
          figure_pass_taps = pass_received[pass];
        end
      end
    end
    if (figure_pass_taps == 0) begin
      fail("the workload has no full-pilot pass for the figures");
    end else if (latency_matched == 0) begin
      fail("no pilot estimate was matched to its observation");
    end else begin
      figures_ready = 1'b1;
    end
  endtask

  function automatic int full_pilot_pass(input int after);
    for (int pass = after + 1; pass < PASS_LIMIT; pass++) begin
      if (expected_taps[pass] == SLOTS && expected_pilots[pass] == SLOTS) begin
        return pass;
      end
    end
    return -1;
  endfunction

  // register test
  task automatic add_register(input logic [11:0] address, input logic [31:0] mask);
    register_address[register_count] = address;
    register_mask[register_count] = mask;
    register_model[register_count] = '0;
    register_count++;
  endtask

  task automatic check_registers();
    for (int n = 0; n < register_count; n++) begin
      expect_read(register_address[n] | 12'(n % 4), register_model[n], OKAY);
    end
  endtask

  task automatic write_configuration(input logic [13:0] pilots);
    expect_write(ADDR_INIT_VAR, 32'h0001_0000, 4'hF, OKAY);
    for (int carrier = 0; carrier < 4; carrier++) begin
      expect_write(ADDR_OBS_NOISE + 12'(4 * carrier), 32'h0000_4000 + 32'(carrier), 4'hF, OKAY);
      expect_write(ADDR_PILOTS + 12'(4 * carrier), {18'h0, pilots}, 4'hF, OKAY);
    end
    for (int k = 0; k < 8; k++) begin
      expect_write(ADDR_COEF + 12'(16 * k), {16'(k * 256), 16'h7800 - 16'(k * 512)}, 4'hF, OKAY);
      expect_write(ADDR_MAG + 12'(16 * k), 32'h0000_7000 - 32'(k * 256), 4'hF, OKAY);
      expect_write(ADDR_QNOISE + 12'(16 * k), 32'h0000_0100 + 32'(k * 16), 4'hF, OKAY);
    end
  endtask

  task automatic run_register_test();
    logic [11:0] unmapped [14];
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [3:0] strobe;
    bit aborted;
    int responses_before;
    int reads_before;
    int offers_before;
    int passes_before;
    int held_count;
    longint request_cycle;
    unmapped = '{12'h01C, 12'h034, 12'h038, 12'h03C, 12'h060, 12'h07C, 12'h0FC, 12'h10C, 12'h13C, 12'h17C,
                 12'h180, 12'h400, 12'h800, 12'hFFC};

    // reset values
    register_count = 0;
    add_register(ADDR_INIT_VAR, 32'h000F_FFFF);
    for (int carrier = 0; carrier < 4; carrier++) begin
      add_register(ADDR_OBS_NOISE + 12'(4 * carrier), 32'h000F_FFFF);
      add_register(ADDR_PILOTS + 12'(4 * carrier), 32'h0000_3FFF);
    end
    for (int k = 0; k < 8; k++) begin
      add_register(ADDR_COEF + 12'(16 * k), 32'hFFFF_FFFF);
      add_register(ADDR_MAG + 12'(16 * k), 32'h0000_FFFF);
      add_register(ADDR_QNOISE + 12'(16 * k), 32'h000F_FFFF);
    end
    add_register(ADDR_CLASS_TAP, 32'h0000_3F3F);
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    expect_read(ADDR_CTRL, 32'h0, OKAY);
    expect_read(ADDR_STATUS, STATUS_AFTER_RESET, OKAY);
    expect_read(ADDR_ERROR, 32'h0, OKAY);
    expect_read(ADDR_CLASS_CMD, 32'h0, OKAY);
    expect_read(ADDR_CLASS_STATUS, 32'h0, OKAY);
    expect_read(ADDR_OBS_DROPPED, 32'h0, OKAY);
    expect_read(ADDR_OBS_SKIPPED, 32'h0, OKAY);
    expect_read(ADDR_WAITS_ENDED, 32'h0, OKAY);
    expect_read(ADDR_STRB_OVERRUN, 32'h0, OKAY);
    check_registers();

    // unmapped reads
    for (int n = 0; n < 14; n++) begin
      expect_read(unmapped[n], 32'h0, SLVERR);
    end

    // full writes and readback
    for (int n = 0; n < register_count; n++) begin
      pattern = 32'h9E37_79B9 * 32'(n + 1);
      expect_write(register_address[n], pattern, 4'hF, OKAY);
      register_model[n] = pattern & register_mask[n];
    end
    check_registers();

    // byte strobes and low address bits
    for (int n = 0; n < register_count; n++) begin
      pattern = 32'h7F4A_7C15 ^ (32'h0101_0101 * 32'(n));
      strobe = 4'(n % 15 + 1);
      expect_write(register_address[n] | 12'((n + 1) % 4), pattern, strobe, OKAY);
      register_model[n] = ((register_model[n] & ~byte_mask(strobe)) | (pattern & byte_mask(strobe))) &
                          register_mask[n];
    end
    for (int n = 0; n < 14; n++) begin
      expect_write(unmapped[n], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    check_registers();

    // back-to-back accesses
    reg_edge();
    responses_before = write_responses;
    for (int k = 0; k < 8; k++) begin
      pattern = 32'hC3A5_0000 | 32'(k * 4369);
      expect_write(ADDR_COEF + 12'(16 * k), pattern, 4'hF, OKAY);
      register_model[9 + 3 * k] = pattern;
    end
    reg_edge();
    if (write_responses - responses_before != 8) begin
      fail($sformatf("8 back-to-back writes gave %0d responses", write_responses - responses_before));
    end
    reg_edge();
    reads_before = read_responses;
    for (int k = 0; k < 8; k++) begin
      expect_read(ADDR_COEF + 12'(16 * k), register_model[9 + 3 * k], OKAY);
    end
    reg_edge();
    if (read_responses - reads_before != 8) begin
      fail($sformatf("8 back-to-back reads gave %0d responses", read_responses - reads_before));
    end

    // address and data order
    axi_write(ADDR_INIT_VAR, 32'h000A_BCDE, 4'hF, ADDRESS_FIRST, write_response, aborted);
    if (aborted || write_response != OKAY) begin
      fail("write with the address beat first was not answered OKAY");
    end
    expect_read(ADDR_INIT_VAR, 32'h000A_BCDE, OKAY);
    axi_write(ADDR_INIT_VAR, 32'h0005_4321, 4'hF, DATA_FIRST, write_response, aborted);
    if (aborted || write_response != OKAY) begin
      fail("write with the data beat first was not answered OKAY");
    end
    expect_read(ADDR_INIT_VAR, 32'h0005_4321, OKAY);
    register_model[0] = 32'h0005_4321;

    // read meeting a write
    write_and_read(ADDR_OBS_NOISE + 12'h8, 32'h000C_0FFE);
    register_model[5] = 32'h000C_0FFE;

    // late response readies
    late_bready_write(ADDR_QNOISE, 32'h0001_2345, OKAY);
    register_model[11] = 32'h0001_2345;
    settle();
    axi_rready = 1'b0;
    fork
      axi_read(ADDR_QNOISE, read_data, read_response, aborted);
      begin
        while (!axi_rvalid) begin
          @(posedge reg_clk);
        end
        repeat (3) @(posedge reg_clk);
        settle();
        axi_rready = 1'b1;
      end
    join
    if (aborted || read_response != OKAY || read_data != 32'h0001_2345) begin
      fail($sformatf("read with a late axi_rready gave %08h (%b)", read_data, read_response));
    end
    check_registers();

    // class command while unconfigured
    expect_write(ADDR_CLASS_TAP, 32'h0000_0503, 4'hF, OKAY);
    expect_write(ADDR_CLASS_CMD, 32'h0000_0101, 4'hF, SLVERR);
    expect_read(ADDR_CLASS_STATUS, 32'h0, OKAY);

    // class command while initializing
    write_configuration(14'h0000);
    expect_write(ADDR_CTRL, CTRL_COMMIT, 4'hF, OKAY);
    poll_register(ADDR_STATUS, 32'h20, 32'h20, "the init sweep to start");
    expect_write(ADDR_CLASS_CMD, 32'h0000_0000, 4'hF, SLVERR);

    // init request during the first sweep, which it must not share
    repeat (SWEEP_CYCLES / 4) @(posedge clk);
    expect_write(ADDR_CTRL, CTRL_INIT, 4'hF, OKAY);
    request_cycle = cycle;
    poll_register(ADDR_STATUS, 32'h22, 32'h0, "the requested init sweep");
    if (cycle - request_cycle < SWEEP_CYCLES) begin
      fail($sformatf("an init request made during the first sweep was done after %0d cycles",
                     cycle - request_cycle));
    end
    poll_register(ADDR_STATUS, 32'h31, 32'h10, "the commit");
    expect_read(ADDR_CLASS_STATUS, 32'h0, OKAY);

    // tap out of range
    expect_write(ADDR_CLASS_TAP, 32'h0000_0020, 4'hF, OKAY);
    expect_write(ADDR_CLASS_CMD, 32'h0000_0000, 4'hF, SLVERR);
    expect_write(ADDR_CLASS_TAP, 32'h0000_053F, 4'hF, OKAY);
    expect_write(ADDR_CLASS_CMD, 32'h0000_0103, 4'hF, SLVERR);
    expect_read(ADDR_CLASS_STATUS, 32'h0, OKAY);

    // class accesses between passes
    class_access(63, TAPS - 1, 0, 1'b0);
    class_finish(63, TAPS - 1, 0, 1'b0);
    expect_write(ADDR_CLASS_TAP, 32'h0000_0503, 4'hF, OKAY);
    late_bready_write(ADDR_CLASS_CMD, 32'h0000_0105, OKAY);
    class_finish(5, 3, 5, 1'b1);
    class_access(5, 3, 5, 1'b0);
    class_finish(5, 3, 5, 1'b0);

    // commit held by a running pass
    tag_pilot_from = SLOTS;
    send_strobes(1, 1'b1);
    while (tag_slot == 0 && !finishing) begin
      @(posedge clk);
    end
    class_access(0, 1, 2, 1'b1);
    expect_write(ADDR_CLASS_CMD, 32'h0000_0103, 4'hF, SLVERR);
    read_register(ADDR_CLASS_STATUS, data);
    if (data[1:0] != 2'b01) begin
      fail($sformatf("CLASS_STATUS reads %08h while a class access waits for the pass", data));
    end
    expect_write(ADDR_CTRL, CTRL_COMMIT, 4'hF, OKAY);
    read_register(ADDR_STATUS, data);
    if (data[0] != 1'b1 || data[6] != 1'b1) begin
      fail($sformatf("STATUS reads %08h during the pass, expected commit pending and pass running", data));
    end
    expect_write(ADDR_INIT_VAR, 32'h0000_1111, 4'hF, SLVERR);
    expect_write(ADDR_COEF + 12'h30, 32'h1111_1111, 4'hF, SLVERR);
    expect_write(ADDR_PILOTS + 12'hC, 32'h0000_1111, 4'h1, SLVERR);
    expect_write(ADDR_CTRL, CTRL_COMMIT, 4'hF, SLVERR);
    expect_write(ADDR_CTRL, CTRL_CLEAR, 4'hF, OKAY);
    expect_read(ADDR_INIT_VAR, 32'h0001_0000, OKAY);
    expect_read(ADDR_COEF + 12'h30, {16'(3 * 256), 16'h7800 - 16'(3 * 512)}, OKAY);
    if (tag_passes != 0 || tag_slot + RUNNING_MARGIN >= SLOTS) begin
      fail("the pass ended before the pending commit was checked");
    end
    while (tag_passes == 0 && !finishing) begin
      @(posedge clk);
    end
    poll_register(ADDR_STATUS, 32'h47, 32'h0, "the held commit");
    class_finish(0, 1, 2, 1'b1);
    class_access(0, 1, 2, 1'b0);
    class_finish(0, 1, 2, 1'b0);

    // core reset with observations flowing
    for (int carrier = 0; carrier < 4; carrier++) begin
      expect_write(ADDR_PILOTS + 12'(4 * carrier), 32'h0000_3FFF, 4'hF, OKAY);
    end
    late_bready_write(ADDR_CTRL, CTRL_COMMIT, OKAY);
    poll_register(ADDR_STATUS, 32'h31, 32'h10, "the commit");
    tag_pilot_from = 0;
    passes_before = tag_passes;
    send_strobes(1, 1'b1);
    for (int slot = 0; slot < SLOTS; slot++) begin
      observation_random = shuffle(observation_random);
      data = observation_random;
      queue_observation(make_observation(0, 1'b1, slot / TAPS, slot % TAPS, {4'h0, data[11:0]},
                                         {4'h0, data[27:16]}));
    end
    while (tag_slot == 0 && !finishing) begin
      @(posedge clk);
    end
    class_access(7, 4, 3, 1'b1);
    read_register(ADDR_CLASS_STATUS, data);
    if (data[1:0] != 2'b01) begin
      fail($sformatf("CLASS_STATUS reads %08h while a class access waits for the pass", data));
    end
    while (queue_head < 300 && !finishing) begin
      @(posedge clk);
    end
    offers_before = reset_edge_offers;
    settle();
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    poll_register(ADDR_STATUS, 32'h08, 32'h08, "the core reset in STATUS");
    expect_write(ADDR_CLASS_TAP, 32'h0000_0001, 4'hF, OKAY);
    expect_write(ADDR_CLASS_CMD, 32'h0000_0000, 4'hF, SLVERR);
    expect_write(ADDR_CTRL, CTRL_COMMIT, 4'hF, SLVERR);
    expect_write(ADDR_CTRL, CTRL_CLEAR, 4'hF, SLVERR);
    expect_read(ADDR_CLASS_STATUS, 32'h0000_0006, OKAY);
    void_request++;
    while ((estimate_void_done != void_request || report_void_done != void_request) && !finishing) begin
      @(posedge clk);
    end
    @(posedge clk);
    held_count = queue_length - queue_head;
    settle();
    if (!obs_valid) begin
      fail("no observation is offered at the end of the core reset");
    end
    rst_n = 1'b1;
    if (reset_edge_offers == offers_before) begin
      fail("no observation was transferred at the edge where rst_n was first sampled low");
    end
    $display("core reset: %0d observations held at the IFFT through the reset", held_count);
    repeat (4) @(posedge clk);
    poll_register(ADDR_STATUS, 32'h08, 32'h00, "the end of the core reset in STATUS");
    expect_read(ADDR_STATUS, STATUS_AFTER_RESET, OKAY);
    expect_read(ADDR_ERROR, 32'h0, OKAY);
    expect_read(ADDR_OBS_DROPPED, 32'h0, OKAY);
    expect_read(ADDR_OBS_SKIPPED, 32'h0, OKAY);
    expect_read(ADDR_WAITS_ENDED, 32'h0, OKAY);
    expect_read(ADDR_STRB_OVERRUN, 32'h0, OKAY);
    expect_read(ADDR_INIT_VAR, 32'h0001_0000, OKAY);
    commit_configuration();
    class_access(5, 3, 0, 1'b0);
    class_finish(5, 3, 0, 1'b0);

    // the held stream is dropped at the first pilot slot, and a new one updates every slot
    tag_pilot_from = 0;
    send_strobes(1, 1'b1);
    for (int slot = 0; slot < SLOTS; slot++) begin
      observation_random = shuffle(observation_random);
      data = observation_random;
      queue_observation(make_observation(0, 1'b1, slot / TAPS, slot % TAPS, {4'h0, data[11:0]},
                                         {4'h0, data[27:16]}));
    end

    // register port reset mid-pass
    while (tag_slot < 500 && !finishing) begin
      @(posedge clk);
    end
    fork
      begin
        logic [31:0] traffic_data;
        logic [1:0] traffic_response;
        bit traffic_aborted;
        traffic_aborted = 1'b0;
        while (!traffic_aborted && !finishing) begin
          axi_read(ADDR_ID, traffic_data, traffic_response, traffic_aborted);
          if (!traffic_aborted && (traffic_data != ID_VALUE || traffic_response != OKAY)) begin
            fail($sformatf("ID read gave %08h (%b) before the register port reset", traffic_data,
                           traffic_response));
          end
        end
      end
      begin
        repeat (7) @(posedge reg_clk);
        settle();
        reg_rst_n = 1'b0;
        repeat (3) @(posedge reg_clk);
        settle();
        reg_rst_n = 1'b1;
        expect_read(ADDR_INIT_VAR, 32'h0, OKAY);
      end
    join
    read_register(ADDR_STATUS, data);
    if (data[4] != 1'b1 || data[6] != 1'b1 || data[2:0] != 3'b000) begin
      fail($sformatf("STATUS reads %08h after the register port reset, expected configured and running", data));
    end
    expect_read(ADDR_CLASS_TAP, 32'h0, OKAY);
    expect_read(ADDR_CLASS_STATUS, 32'h0, OKAY);
    expect_read(ADDR_PILOTS, 32'h0, OKAY);
    expect_read(ADDR_COEF, 32'h0, OKAY);
    if (tag_passes != passes_before || tag_slot + RUNNING_MARGIN >= SLOTS) begin
      fail("the pass ended before the register port reset was checked");
    end
    while (tag_passes == passes_before && !finishing) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    expect_read(ADDR_OBS_DROPPED, 32'(held_count), OKAY);
    expect_read(ADDR_OBS_SKIPPED, 32'h0, OKAY);
    expect_read(ADDR_WAITS_ENDED, 32'h0, OKAY);
    expect_read(ADDR_STRB_OVERRUN, 32'h0, OKAY);
    expect_read(ADDR_ERROR, (held_count != 0) ? 32'h1 : 32'h0, OKAY);
    if (queue_head != queue_length) begin
      fail($sformatf("%0d observations were not taken", queue_length - queue_head));
    end

    // only CLEAR clears the counters
    if (held_count == 0) begin
      fail("OBS_DROPPED is 0, so the CTRL writes below cannot show a clear");
    end
    expect_write(ADDR_CTRL, 32'h0, 4'hF, OKAY);
    repeat (8) @(posedge clk);
    expect_read(ADDR_OBS_DROPPED, 32'(held_count), OKAY);
    commit_configuration();
    expect_read(ADDR_OBS_DROPPED, 32'(held_count), OKAY);
    expect_write(ADDR_CTRL, CTRL_INIT, 4'hF, OKAY);
    poll_register(ADDR_STATUS, 32'h22, 32'h0, "the init sweep");
    expect_read(ADDR_OBS_DROPPED, 32'(held_count), OKAY);
    expect_write(ADDR_CTRL, CTRL_CLEAR, 4'hF, OKAY);
    poll_register(ADDR_STATUS, 32'h04, 32'h0, "the counter clear");
    expect_read(ADDR_OBS_DROPPED, 32'h0, OKAY);
  endtask

  task automatic write_and_read(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_responded;
    bit read_responded;
    int edge_count;
    int write_edge;
    int read_edge;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    write_responded = 1'b0;
    read_responded = 1'b0;
    edge_count = 0;
    write_edge = -1;
    read_edge = -1;
    settle();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!(write_responded && read_responded) && edge_count < AXI_LIMIT) begin
      reg_edge();
      edge_count++;
      settle();
      if (!address_done && seen_awready) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (!data_done && seen_wready) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (address_done && data_done && write_edge < 0) begin
        write_edge = edge_count;
      end
      if (!read_done && seen_arready) begin
        read_done = 1'b1;
        read_edge = edge_count;
        axi_arvalid = 1'b0;
      end
      if (seen_bvalid) begin
        write_responded = 1'b1;
        if (seen_bresp != OKAY) begin
          fail($sformatf("write meeting a read answered %b", seen_bresp));
        end
      end
      if (seen_rvalid) begin
        read_responded = 1'b1;
        if (seen_rresp != OKAY || seen_rdata != data) begin
          fail($sformatf("read meeting a write of %08h gave %08h (%b)", data, seen_rdata, seen_rresp));
        end
      end
    end
    if (!(write_responded && read_responded)) begin
      fail("read and write of one register were not both answered");
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
    end else if (write_edge != read_edge) begin
      fail($sformatf("read and write offered together completed in cycles %0d and %0d", read_edge, write_edge));
    end
  endtask

  // state of one case
  task automatic clear_case_state();
    stim_position = 0;
    passes_requested = 0;
    configured = 1'b0;
    symbol = 13;
    observations_in_pass = 0;
    queue_length = 0;
    queue_head = 0;
    must_take = 0;
    release_limit = 0;
    gap_left = 0;
    reset_edge_offers = 0;
    strobe_risk_pass = -1;
    held_risk_pass = -1;
    throttle_pass = -1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      accept_cycle[slot] = 0;
      accept_pass[slot] = -1;
    end
    estimate_index = 0;
    report_index = 0;
    for (int pass = 0; pass < PASS_LIMIT; pass++) begin
      pass_received[pass] = 0;
      pass_first[pass] = 0;
      pass_last[pass] = 0;
      expected_taps[pass] = 0;
      expected_pilots[pass] = 0;
      pass_updated[pass] = 0;
    end
    counted_passes = 0;
    latency_max = 0;
    latency_matched = 0;
    hold_armed = 1'b0;
    hold_reached = 1'b0;
    hold_pass = 0;
    hold_count = 0;
    void_request = 0;
    estimate_void_done = 0;
    report_void_done = 0;
    void_pass = -1;
    void_window = 1'b0;
    reports_ignored = 0;
    toggle_pass = -1;
    toggle_start = 0;
    toggle_left = 0;
    toggle_done = 1'b0;
    stall_left = 0;
    ready_low_cycles = 0;
    gap_cycles = 0;
    tag_slot = 0;
    tag_passes = 0;
    tag_pilot_from = 0;
    tag_link = 0;
    copy_after = -1;
    copy_pass = -1;
    copy_checked = 1'b0;
    stim_length = 0;
    estimate_length = 0;
    report_length = 0;
  endtask

  function automatic bit vector_case(input string name);
    return name == "workload" || name == "errors" || name == "extremes" || name == "class" || name == "core_reset"
           || name == "reg_reset" || name == "symbols" || name == "mantissas" || name == "held_reset"
           || name == "late_duplicate" || name == "first_stream" || name == "reordered_tail"
           || name == "reordered_tail_next" || name == "late_stream" || name == "held_repeat"
           || name == "repeat_copies" || name == "reset_pattern" || name == "stream_stops"
           || name == "stream_race" || name == "reset_edge";
  endfunction

  // main sequence
  initial begin : main
    int from;
    cycle = 0;
    progress_cycle = 0;
    error_count = 0;
    first_error = "";
    finishing = 1'b0;
    completed = 1'b0;
    monitor_enabled = 1'b0;
    run_started = 1'b0;
    figures_ready = 1'b0;
    error_cycle = 0;
    write_addresses = 0;
    write_data = 0;
    write_responses = 0;
    read_addresses = 0;
    read_responses = 0;
    clear_case_state();

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    strb_symbol = 1'b0;
    strb_slot = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;

    // run selection; a list of vector cases runs them in turn, each after a reset of both sides
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    observation_random = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    estimate_random = 32'h6A09_E667 ^ (seed * 32'h85EB_CA6B);
    if (observation_random == 0) begin
      observation_random = 1;
    end
    if (estimate_random == 0) begin
      estimate_random = 1;
    end
    tag_mode = (test_name == "axi");
    stall_mode = (test_name == "stalls");
    throttle_mode = (test_name == "bank_conflict");
    figure_mode = (test_name == "workload");
    from = 0;
    for (int n = 0; n <= test_name.len(); n++) begin
      if (n == test_name.len() || test_name[n] == ",") begin
        case_names.push_back(test_name.substr(from, n - 1));
        from = n + 1;
      end
    end
    if (stall_mode || throttle_mode) begin
      case_names[0] = "workload";
    end
    if (!tag_mode) begin
      foreach (case_names[n]) begin
        if (!vector_case(case_names[n])) begin
          fail($sformatf("unknown test %s", case_names[n]));
        end
      end
    end
    $display("test %s, clk period %0.5f ns", test_name, period_ns);
    repeat (4) @(posedge clk);
    monitor_enabled = 1'b1;

    foreach (case_names[number]) begin
      if (error_count != 0) begin
        break;
      end
      if (number > 0) begin
        run_started = 1'b0;
        repeat (2) @(posedge clk);
        settle();
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        clear_case_state();
      end
      if (!tag_mode) begin
        load_case(case_names[number]);
      end
      cycle_limit = cycle + (tag_mode ? 200000 : 60000 + 6 * longint'(estimate_length) + 2 * longint'(stim_length));
      // the toggling goes at the tail of a later full-pilot pass, so that its backlog runs into the next pass
      if (throttle_mode && error_count == 0) begin
        throttle_pass = full_pilot_pass(-1);
        toggle_pass = full_pilot_pass(throttle_pass);
        toggle_start = SLOTS - 64;
        if (toggle_pass < 0) begin
          toggle_pass = throttle_pass + 1;
          toggle_start = 0;
        end
        if (throttle_pass < 0 || expected_taps[toggle_pass + 1] != SLOTS) begin
          fail("the workload needs a full-pilot pass and a full pass after the toggled one");
        end
      end

      // reset both sides
      repeat (4) @(posedge clk);
      @(posedge reg_clk);
      settle();
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      repeat (8) @(posedge clk);
      progress_cycle = cycle;
      run_started = 1'b1;

      if (error_count == 0) begin
        if (tag_mode) begin
          run_register_test();
        end else begin
          run_stim();
          if (figure_mode && error_count == 0) begin
            compute_figures();
          end
          if (throttle_mode && error_count == 0) begin
            check_pass_rate(throttle_pass, "half-rate start");
            if (!toggle_done) begin
              fail("est_ready was never toggled");
            end
            check_pass_rate(toggle_pass + 1, "after est_ready toggling");
          end
        end
      end
    end
    completed = 1'b1;
    finish_run();
  end

endmodule
