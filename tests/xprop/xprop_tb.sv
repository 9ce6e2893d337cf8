`timescale 1ps / 1ps

module xprop_tb;

  parameter integer TAPS = 32;
  localparam integer TW = $clog2(TAPS);
  localparam integer SLOTS = 64 * TAPS;
  localparam integer IDLE_CYCLES = 300;
  localparam integer CYCLE_LIMIT = 20000;
  localparam integer HALF_PERIOD = 509;
  localparam integer HOLD = 100;

  reg            clk;
  reg            reg_clk;
  reg            rst_n;
  reg            reg_rst_n;
  reg            obs_valid;
  wire           obs_ready;
  reg  [15:0]    obs_i;
  reg  [15:0]    obs_q;
  reg  [5:0]     obs_link;
  reg  [TW-1:0]  obs_tap;
  reg  [3:0]     obs_symbol;
  reg            obs_pilot;
  reg            strb_symbol;
  reg            strb_slot;
  wire           est_valid;
  reg            est_ready;
  wire [17:0]    est_i;
  wire [17:0]    est_q;
  wire [19:0]    est_var;
  wire [5:0]     est_link;
  wire [TW-1:0]  est_tap;
  wire           est_pilot;
  wire           rpt_valid;
  wire [5:0]     rpt_link;
  wire [31:0]    rpt_innov;
  wire [31:0]    rpt_var;
  reg            axi_awvalid;
  wire           axi_awready;
  reg  [11:0]    axi_awaddr;
  reg            axi_wvalid;
  wire           axi_wready;
  reg  [31:0]    axi_wdata;
  reg  [3:0]     axi_wstrb;
  wire           axi_bvalid;
  reg            axi_bready;
  wire [1:0]     axi_bresp;
  reg            axi_arvalid;
  wire           axi_arready;
  reg  [11:0]    axi_araddr;
  wire           axi_rvalid;
  reg            axi_rready;
  wire [31:0]    axi_rdata;
  wire [1:0]     axi_rresp;
  reg            scan_en;
  reg  [7:0]     scan_in;
  wire [7:0]     scan_out;

  malchin_kct dut (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .obs_valid   (obs_valid),
    .obs_ready   (obs_ready),
    .obs_i       (obs_i),
    .obs_q       (obs_q),
    .obs_link    (obs_link),
    .obs_tap     (obs_tap),
    .obs_symbol  (obs_symbol),
    .obs_pilot   (obs_pilot),
    .strb_symbol (strb_symbol),
    .strb_slot   (strb_slot),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .est_i       (est_i),
    .est_q       (est_q),
    .est_var     (est_var),
    .est_link    (est_link),
    .est_tap     (est_tap),
    .est_pilot   (est_pilot),
    .rpt_valid   (rpt_valid),
    .rpt_link    (rpt_link),
    .rpt_innov   (rpt_innov),
    .rpt_var     (rpt_var),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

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

  // unknown-value monitor
  localparam integer SIGNALS = 13;
  reg          checking;
  integer      cycle;
  integer      bad_cycles [0:SIGNALS-1];
  integer      first_bad [0:SIGNALS-1];
  reg [SIGNALS-1:0] unknown;
  integer      estimates;
  integer      reports;
  integer      n;

  initial begin
    checking = 1'b0;
    cycle = 0;
    estimates = 0;
    reports = 0;
    for (n = 0; n < SIGNALS; n = n + 1) begin
      bad_cycles[n] = 0;
      first_bad[n] = -1;
    end
  end

  function automatic [8*32-1:0] signal_name(input integer index);
    case (index)
      0: signal_name = "obs_ready";
      1: signal_name = "est_valid";
      2: signal_name = "rpt_valid";
      3: signal_name = "axi_awready";
      4: signal_name = "axi_wready";
      5: signal_name = "axi_arready";
      6: signal_name = "axi_bvalid";
      7: signal_name = "axi_rvalid";
      8: signal_name = "scan_out";
      9: signal_name = "est_* while est_valid";
      10: signal_name = "rpt_* while rpt_valid";
      11: signal_name = "axi_bresp while axi_bvalid";
      12: signal_name = "axi_r* while axi_rvalid";
      default: signal_name = "?";
    endcase
  endfunction

  // reduction xor gives x for any x or z bit
  always @(posedge clk) begin
    if (checking) begin
      cycle = cycle + 1;
      unknown[0] = ^obs_ready === 1'bx;
      unknown[1] = ^est_valid === 1'bx;
      unknown[2] = ^rpt_valid === 1'bx;
      unknown[3] = ^axi_awready === 1'bx;
      unknown[4] = ^axi_wready === 1'bx;
      unknown[5] = ^axi_arready === 1'bx;
      unknown[6] = ^axi_bvalid === 1'bx;
      unknown[7] = ^axi_rvalid === 1'bx;
      unknown[8] = ^scan_out === 1'bx;
      unknown[9] = est_valid === 1'b1 && ^{est_i, est_q, est_var, est_link, est_tap, est_pilot} === 1'bx;
      unknown[10] = rpt_valid === 1'b1 && ^{rpt_link, rpt_innov, rpt_var} === 1'bx;
      unknown[11] = axi_bvalid === 1'b1 && ^axi_bresp === 1'bx;
      unknown[12] = axi_rvalid === 1'b1 && ^{axi_rdata, axi_rresp} === 1'bx;
      for (n = 0; n < SIGNALS; n = n + 1) begin
        if (unknown[n]) begin
          if (bad_cycles[n] == 0) begin
            first_bad[n] = cycle;
            $display("cycle %0d: %0s is unknown", cycle, signal_name(n));
          end
          bad_cycles[n] = bad_cycles[n] + 1;
        end
      end
      if (est_valid === 1'b1 && est_ready === 1'b1) begin
        estimates = estimates + 1;
      end
      if (rpt_valid === 1'b1) begin
        reports = reports + 1;
      end
      if (cycle >= CYCLE_LIMIT) begin
        $display("timeout after %0d cycles with %0d estimates and %0d reports", cycle, estimates, reports);
        finish_run(1'b0);
      end
    end
  end

  // register port master
  reg [1:0]  response;
  reg [31:0] read_data;

  task axi_write(input [11:0] address, input [31:0] data);
    begin
      @(posedge reg_clk);
      #HOLD;
      axi_awvalid = 1'b1;
      axi_awaddr = address;
      axi_wvalid = 1'b1;
      axi_wdata = data;
      axi_wstrb = 4'hF;
      fork
        begin
          @(posedge reg_clk);
          while (axi_awready !== 1'b1) @(posedge reg_clk);
          #HOLD;
          axi_awvalid = 1'b0;
        end
        begin
          @(posedge reg_clk);
          while (axi_wready !== 1'b1) @(posedge reg_clk);
          #HOLD;
          axi_wvalid = 1'b0;
        end
      join
      axi_bready = 1'b1;
      @(posedge reg_clk);
      while (axi_bvalid !== 1'b1) @(posedge reg_clk);
      response = axi_bresp;
      #HOLD;
      axi_bready = 1'b0;
    end
  endtask

  task axi_read(input [11:0] address);
    begin
      @(posedge reg_clk);
      #HOLD;
      axi_arvalid = 1'b1;
      axi_araddr = address;
      @(posedge reg_clk);
      while (axi_arready !== 1'b1) @(posedge reg_clk);
      #HOLD;
      axi_arvalid = 1'b0;
      axi_rready = 1'b1;
      @(posedge reg_clk);
      while (axi_rvalid !== 1'b1) @(posedge reg_clk);
      read_data = axi_rdata;
      response = axi_rresp;
      #HOLD;
      axi_rready = 1'b0;
    end
  endtask

  integer passed;
  integer failed;

  task finish_run(input completed);
    begin
      passed = 0;
      failed = 0;
      for (n = 0; n < SIGNALS; n = n + 1) begin
        if (bad_cycles[n] == 0) begin
          passed = passed + 1;
          $display("pass %0s never unknown", signal_name(n));
        end else begin
          failed = failed + 1;
          $display("FAIL %0s unknown in %0d of %0d cycles, first at cycle %0d", signal_name(n), bad_cycles[n],
                   cycle, first_bad[n]);
        end
      end
      if (completed) begin
        passed = passed + 1;
        $display("pass predict-only pass ran (%0d estimates, %0d reports, %0d cycles checked)", estimates,
                 reports, cycle);
      end else begin
        failed = failed + 1;
        $display("FAIL predict-only pass did not complete (%0d estimates, %0d reports, %0d cycles checked)",
                 estimates, reports, cycle);
      end
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  endtask

  // stimulus
  // est_ready stays low until the pass, so that a valid left at x is held at x
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    obs_valid = 1'b0;
    obs_i = 16'd0;
    obs_q = 16'd0;
    obs_link = 6'd0;
    obs_tap = {TW{1'b0}};
    obs_symbol = 4'd0;
    obs_pilot = 1'b0;
    strb_symbol = 1'b0;
    strb_slot = 1'b0;
    est_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = 12'd0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 12'd0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;

    // both resets for eight register clocks
    repeat (16) @(posedge clk);
    #HOLD;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(posedge clk);
    #HOLD;
    checking = 1'b1;

    // idle after reset
    repeat (IDLE_CYCLES) @(posedge clk);

    // predict-only configuration, commit, one strobe
    est_ready = 1'b1;
    axi_write(12'h030, 32'h20000);
    axi_write(12'h004, 32'h1);
    axi_read(12'h008);
    while (read_data[0] !== 1'b0 || read_data[4] !== 1'b1 || read_data[5] !== 1'b0) axi_read(12'h008);
    @(posedge clk);
    #HOLD;
    strb_symbol = 1'b1;
    strb_slot = 1'b1;
    @(posedge clk);
    #HOLD;
    strb_symbol = 1'b0;
    strb_slot = 1'b0;

    // the whole pass, then a little more
    while (estimates < SLOTS || reports < 64) @(posedge clk);
    repeat (100) @(posedge clk);
    finish_run(1'b1);
  end

endmodule
