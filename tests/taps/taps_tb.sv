`timescale 1ps / 1ps

module taps_tb #(
  parameter int TAPS = 28
);

  localparam int TW = $clog2(TAPS);
  localparam int SLOTS = 64 * TAPS;
  localparam int STIM_WORDS = 1 << 16;
  localparam int EST_WORDS = 1 << 16;
  localparam int RPT_WORDS = 1 << 12;
  localparam int PASS_LIMIT = 64;
  localparam int CYCLE_LIMIT = 1_000_000;
  localparam int HALF_PERIOD = 509;
  // Inputs change HOLD after the edge at which outputs are sampled. Verilator evaluates the design's
  // registers after a resumed testbench process, so an input changed at the edge itself is seen a cycle early.
  localparam int HOLD = 100;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_COMMIT = 8'h02;
  localparam logic [7:0] OP_STROBE = 8'h03;
  localparam logic [7:0] OP_OBS = 8'h04;
  localparam logic [7:0] OP_CLASS_WRITE = 8'h05;
  localparam logic [7:0] OP_CLASS_READ = 8'h06;
  localparam logic [7:0] OP_SYNC = 8'h08;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CLASS_TAP = 12'h010;
  localparam logic [11:0] REG_CLASS_CMD = 12'h014;
  localparam logic [11:0] REG_CLASS_STATUS = 12'h018;
  localparam logic [11:0] REG_OBS_DROPPED = 12'h020;

  logic          clk;
  logic          reg_clk;
  logic          rst_n;
  logic          reg_rst_n;
  logic          obs_valid;
  logic          obs_ready;
  logic [15:0]   obs_i;
  logic [15:0]   obs_q;
  logic [5:0]    obs_link;
  logic [TW-1:0] obs_tap;
  logic [3:0]    obs_symbol;
  logic          obs_pilot;
  logic          strb_symbol;
  logic          strb_slot;
  logic          est_valid;
  logic          est_ready;
  logic [17:0]   est_i;
  logic [17:0]   est_q;
  logic [19:0]   est_var;
  logic [5:0]    est_link;
  logic [TW-1:0] est_tap;
  logic          est_pilot;
  logic          rpt_valid;
  logic [5:0]    rpt_link;
  logic [31:0]   rpt_innov;
  logic [31:0]   rpt_var;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [11:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  malchin_kct #(.TAPS(TAPS)) dut (.*);

  // reg_clk toggles in the same time step as the clk rise, so the two stay edge-aligned without a race
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      reg_clk = !reg_clk;
      #HALF_PERIOD;
      clk = 1'b0;
    end
  end

  // vectors
  logic [63:0] stim [STIM_WORDS];
  logic [95:0] est_expected [EST_WORDS];
  logic [95:0] rpt_expected [RPT_WORDS];
  logic [15:0] counts_expected [5];
  string case_folder;
  int stim_length;
  int est_length;
  int rpt_length;
  int est_through [PASS_LIMIT + 1];
  int rpt_through [PASS_LIMIT + 1];

  // scoreboard
  int passed;
  int failed;
  longint cycle;
  int est_count;
  int rpt_count;
  int est_errors;
  int rpt_errors;
  int passes;
  longint pass_first [PASS_LIMIT];
  longint pass_last [PASS_LIMIT];
  int pass_pilots [PASS_LIMIT];
  int pass_estimates [PASS_LIMIT];

  // observation queue
  logic [63:0] obs_list [STIM_WORDS];
  int obs_listed;
  int obs_taken;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("pass %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "taps_tb failed");
    end
    $finish;
  endtask

  // register port master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    @(posedge reg_clk);
    #HOLD;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    fork
      begin
        do @(posedge reg_clk); while (!axi_awready);
        #HOLD;
        axi_awvalid = 1'b0;
      end
      begin
        do @(posedge reg_clk); while (!axi_wready);
        #HOLD;
        axi_wvalid = 1'b0;
      end
    join
    axi_bready = 1'b1;
    do @(posedge reg_clk); while (!axi_bvalid);
    response = axi_bresp;
    #HOLD;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge reg_clk);
    #HOLD;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do @(posedge reg_clk); while (!axi_arready);
    #HOLD;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do @(posedge reg_clk); while (!axi_rvalid);
    data = axi_rdata;
    response = axi_rresp;
    #HOLD;
    axi_rready = 1'b0;
  endtask

  int write_errors;

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response != 2'b00) begin
      write_errors++;
      $display("write 0x%03x = 0x%08x answered %b", address, data, response);
    end
  endtask

  task automatic wait_sync();
    int passes_now;
    passes_now = passes > PASS_LIMIT ? PASS_LIMIT : passes;
    while (est_count < est_through[passes_now] || rpt_count < rpt_through[passes_now]) begin
      @(posedge clk);
    end
  endtask

  int commit_errors;

  task automatic commit();
    logic [31:0] status;
    logic [1:0] response;
    write_okay(REG_CTRL, 32'h1);
    do begin
      axi_read(REG_STATUS, status, response);
    end while (status[0] || !status[4] || status[5]);
    if (response != 2'b00) begin
      commit_errors++;
    end
  endtask

  int class_errors;
  int class_reads;

  task automatic class_access(input logic [63:0] word);
    logic [31:0] status;
    logic [1:0] response;
    write_okay(REG_CLASS_TAP, {18'd0, word[13:8], 2'd0, word[5:0]});
    write_okay(REG_CLASS_CMD, {23'd0, word[63:56] == OP_CLASS_WRITE, 5'd0, word[18:16]});
    do begin
      axi_read(REG_CLASS_STATUS, status, response);
    end while (status[0] || !status[1]);
    if (status[2]) begin
      class_errors++;
      $display("class access to link %0d tap %0d ended with error", word[13:8], word[5:0]);
    end
    if (word[63:56] == OP_CLASS_READ) begin
      class_reads++;
      if (status[6:4] != word[18:16]) begin
        class_errors++;
        $display("class read of link %0d tap %0d gave %0d, expected %0d", word[13:8], word[5:0], status[6:4],
                 word[18:16]);
      end
    end
  endtask

  // observation source
  always @(posedge clk) begin
    if (obs_valid && obs_ready) begin
      obs_taken++;
    end
    #HOLD;
    if (obs_taken < obs_listed) begin
      obs_valid = 1'b1;
      obs_symbol = obs_list[obs_taken][55:52];
      obs_pilot = obs_list[obs_taken][48];
      obs_link = obs_list[obs_taken][45:40];
      obs_tap = TW'(obs_list[obs_taken][37:32]);
      obs_q = obs_list[obs_taken][31:16];
      obs_i = obs_list[obs_taken][15:0];
    end else begin
      obs_valid = 1'b0;
    end
  end

  // estimate and report checkers
  always @(posedge clk) begin
    cycle++;

    if (est_valid && est_ready) begin
      logic [95:0] expected;
      int number;
      expected = est_expected[est_count < EST_WORDS ? est_count : EST_WORDS - 1];
      number = int'(expected[95:80]);
      if (est_count >= est_length) begin
        est_errors++;
        if (est_errors <= 10) begin
          $display("extra estimate link %0d tap %0d at cycle %0d", est_link, est_tap, cycle);
        end
      end else begin
        if (est_link != expected[77:72] || est_tap != TW'(expected[69:64]) || est_pilot != expected[60] ||
            est_i != expected[57:40] || est_q != expected[37:20] || est_var != expected[19:0]) begin
          est_errors++;
          if (est_errors <= 10) begin
            $display("estimate %0d (pass %0d): got link %0d tap %0d pilot %0d i %05x q %05x var %05x", est_count,
                     number, est_link, est_tap, est_pilot, est_i, est_q, est_var);
            $display("estimate %0d (pass %0d): want link %0d tap %0d pilot %0d i %05x q %05x var %05x", est_count,
                     number, expected[77:72], expected[69:64], expected[60], expected[57:40], expected[37:20],
                     expected[19:0]);
          end
        end
        if (number < PASS_LIMIT) begin
          if (pass_estimates[number] == 0) begin
            pass_first[number] = cycle;
          end
          pass_last[number] = cycle;
          pass_estimates[number]++;
          pass_pilots[number] += int'(est_pilot);
        end
      end
      est_count++;
    end

    if (rpt_valid) begin
      logic [95:0] expected;
      expected = rpt_expected[rpt_count < RPT_WORDS ? rpt_count : RPT_WORDS - 1];
      if (rpt_count >= rpt_length) begin
        rpt_errors++;
        if (rpt_errors <= 10) begin
          $display("extra report link %0d at cycle %0d", rpt_link, cycle);
        end
      end else if (rpt_link != expected[77:72] || rpt_innov != expected[63:32] || rpt_var != expected[31:0]) begin
        rpt_errors++;
        if (rpt_errors <= 10) begin
          $display("report %0d (pass %0d): got link %0d innov %08x var %08x, want link %0d innov %08x var %08x",
                   rpt_count, expected[95:80], rpt_link, rpt_innov, rpt_var, expected[77:72], expected[63:32],
                   expected[31:0]);
        end
      end
      rpt_count++;
    end
  end

  // watchdog
  initial begin
    wait (cycle >= CYCLE_LIMIT);
    $display("timeout after %0d cycles at estimate %0d of %0d, report %0d of %0d, observation %0d of %0d",
             cycle, est_count, est_length, rpt_count, rpt_length, obs_taken, obs_listed);
    check("run completes", 1'b0);
    finish_run();
  end

  // stimulus
  initial begin
    logic [31:0] data;
    logic [1:0] response;
    bit configured;
    bit unsupported;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    obs_valid = 1'b0;
    obs_i = '0;
    obs_q = '0;
    obs_link = '0;
    obs_tap = '0;
    obs_symbol = '0;
    obs_pilot = 1'b0;
    strb_symbol = 1'b0;
    strb_slot = 1'b0;
    est_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // load the case
    if (!$value$plusargs("case=%s", case_folder)) begin
      case_folder = "tests/cases/workload28";
    end
    foreach (stim[n]) stim[n] = '1;
    foreach (est_expected[n]) est_expected[n] = '1;
    foreach (rpt_expected[n]) rpt_expected[n] = '1;
    foreach (counts_expected[n]) counts_expected[n] = '1;
    $readmemh({case_folder, "/stim.hex"}, stim);
    $readmemh({case_folder, "/est.hex"}, est_expected);
    $readmemh({case_folder, "/rpt.hex"}, rpt_expected);
    $readmemh({case_folder, "/counts.hex"}, counts_expected);
    stim_length = 0;
    while (stim_length < STIM_WORDS && stim[stim_length][63:56] != OP_END) stim_length++;
    est_length = 0;
    while (est_length < EST_WORDS && est_expected[est_length][95:88] != 8'hFF) est_length++;
    rpt_length = 0;
    while (rpt_length < RPT_WORDS && rpt_expected[rpt_length][95:88] != 8'hFF) rpt_length++;
    for (int pass = 0; pass <= PASS_LIMIT; pass++) begin
      est_through[pass] = 0;
      rpt_through[pass] = 0;
      for (int n = 0; n < est_length; n++) begin
        if (int'(est_expected[n][95:80]) < pass) est_through[pass] = n + 1;
      end
      for (int n = 0; n < rpt_length; n++) begin
        if (int'(rpt_expected[n][95:80]) < pass) rpt_through[pass] = n + 1;
      end
    end
    $display("case %s at TAPS %0d: %0d stimulus words, %0d estimates, %0d reports", case_folder, TAPS,
             stim_length, est_length, rpt_length);
    check("vectors loaded", stim_length > 0 && stim_length < STIM_WORDS && est_length > 0 &&
          est_length < EST_WORDS && rpt_length < RPT_WORDS);

    // both resets, then release
    repeat (16) @(posedge clk);
    #HOLD;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    axi_read(REG_ID, data, response);
    $display("ID 0x%08x", data);
    check("ID holds TAPS", response == 2'b00 && data == {24'h4B4354, 8'(TAPS)});

    // run the stimulus
    configured = 1'b0;
    unsupported = 1'b0;
    for (int position = 0; position < stim_length; position++) begin
      logic [63:0] word;
      word = stim[position];
      case (word[63:56])
        OP_WRITE: begin
          write_okay(word[43:32], word[31:0]);
        end
        OP_COMMIT: begin
          commit();
          configured = 1'b1;
        end
        OP_STROBE: begin
          while (obs_taken < obs_listed) @(posedge clk);
          @(posedge clk);
          #HOLD;
          strb_symbol = 1'b1;
          strb_slot = word[8];
          @(posedge clk);
          #HOLD;
          strb_symbol = 1'b0;
          strb_slot = 1'b0;
          if (configured) begin
            passes++;
          end
        end
        OP_OBS: begin
          obs_list[obs_listed] = word;
          obs_listed++;
        end
        OP_CLASS_WRITE, OP_CLASS_READ: begin
          if (word[24]) begin
            $display("stimulus word %0d: class access during a pass is not supported here", position);
            unsupported = 1'b1;
          end else begin
            wait_sync();
            class_access(word);
          end
        end
        OP_SYNC: begin
          wait_sync();
        end
        default: begin
          $display("stimulus word %0d: opcode 0x%02x is not supported here", position, word[63:56]);
          unsupported = 1'b1;
        end
      endcase
    end

    // drain, then look for anything further
    wait_sync();
    repeat (200) @(posedge clk);
    check("stimulus supported", !unsupported);
    check("register writes answered OKAY", write_errors == 0);
    check("commits complete", commit_errors == 0);
    check($sformatf("class accesses (%0d reads)", class_reads), class_errors == 0);
    check($sformatf("estimates bit-exact (%0d of %0d received, %0d wrong)", est_count, est_length, est_errors),
          est_errors == 0 && est_count == est_length);
    check($sformatf("reports bit-exact (%0d of %0d received, %0d wrong)", rpt_count, rpt_length, rpt_errors),
          rpt_errors == 0 && rpt_count == rpt_length);

    // counters
    begin
      bit counts_match;
      counts_match = 1'b1;
      for (int n = 0; n < 4; n++) begin
        axi_read(REG_OBS_DROPPED + 12'(4 * n), data, response);
        if (response != 2'b00 || data[15:0] != counts_expected[n] || data[31:16] != 16'd0) begin
          counts_match = 1'b0;
          $display("counter 0x%03x reads %0d, expected %0d", REG_OBS_DROPPED + 12'(4 * n), data,
                   counts_expected[n]);
        end
      end
      check("counters", counts_match);
    end

    // rate of the first full-pilot pass
    begin
      int full;
      full = -1;
      for (int pass = 0; pass < PASS_LIMIT && full < 0; pass++) begin
        if (pass_estimates[pass] == SLOTS && pass_pilots[pass] == SLOTS) full = pass;
      end
      if (full < 0) begin
        $display("no full-pilot pass in the case");
        check("cycles per tap at most 1.0", 1'b0);
      end else begin
        longint cycles;
        cycles = pass_last[full] - pass_first[full] + 1;
        $display("cycles per tap %0.3f (pass %0d, %0d cycles, %0d taps)", real'(cycles) / real'(SLOTS), full,
                 cycles, SLOTS);
        rate : assert (cycles <= SLOTS)
        else $error("full-pilot pass takes %0d cycles for %0d taps", cycles, SLOTS);
        check("cycles per tap at most 1.0", cycles <= SLOTS);
      end
    end

    finish_run();
  end

endmodule
