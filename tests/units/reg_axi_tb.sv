`timescale 1ps / 1ps

module reg_axi_tb;
  import malchin_kct_pkg::*;

  parameter int TAPS = 32;
  localparam int TW = $clog2(TAPS);
  localparam int HALF = 509;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERROR = 12'h00C;
  localparam logic [11:0] CLASS_TAP = 12'h010;
  localparam logic [11:0] CLASS_CMD = 12'h014;
  localparam logic [11:0] CLASS_STATUS = 12'h018;
  localparam logic [11:0] OBS_DROPPED = 12'h020;
  localparam logic [11:0] INIT_VAR = 12'h030;

  // clocks, reg_clk rising with every other clk edge
  logic clk;
  logic reg_clk;

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #HALF;
      clk = 1'b1;
      reg_clk = !reg_clk;
      #HALF;
      clk = 1'b0;
    end
  end

  logic          rst_n;
  logic          reg_rst_n;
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
  logic          reg_in_reset;
  cfg_t          shadow;
  cfg_t          cfg;
  logic          commit_req;
  logic          init_req;
  logic          clear_req;
  logic          class_req;
  logic          class_write;
  logic [5:0]    class_link;
  logic [TW-1:0] class_tap;
  logic [2:0]    class_value;
  logic          core_reset;
  logic          core_in_reset;
  logic          core_configured;
  logic          core_initializing;
  logic          core_running;
  logic [3:0]    core_symbol;
  logic          commit_ack;
  logic          init_ack;
  logic          clear_ack;
  logic          class_ack;
  logic [2:0]    class_rdata;
  logic [15:0]   count [4];
  logic          cfg_load;

  reg_axi #(.TAPS(TAPS)) dut (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (1'b0),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .reg_in_reset      (reg_in_reset),
    .shadow            (shadow),
    .commit_req        (commit_req),
    .init_req          (init_req),
    .clear_req         (clear_req),
    .class_req         (class_req),
    .class_write       (class_write),
    .class_link        (class_link),
    .class_tap         (class_tap),
    .class_value       (class_value),
    .core_in_reset     (core_in_reset),
    .core_configured   (core_configured),
    .core_initializing (core_initializing),
    .core_running      (core_running),
    .core_symbol       (core_symbol),
    .commit_ack        (commit_ack),
    .init_ack          (init_ack),
    .clear_ack         (clear_ack),
    .class_ack         (class_ack),
    .class_rdata       (class_rdata),
    .count_dropped     (count[0]),
    .count_skipped     (count[1]),
    .count_waits_ended (count[2]),
    .count_overrun     (count[3])
  );

  cfg_active active (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (1'b0),
    .shadow     (shadow),
    .load       (cfg_load),
    .cfg        (cfg)
  );

  // core stub
  int          commit_wait = 4;
  int          sweep_wait = 6;
  int          class_wait = 5;
  int          commit_count;
  int          sweep_count;
  int          class_count;
  logic [1:0]  reset_tail;
  logic [2:0]  class_store [64][TAPS];
  logic        count_load;
  logic [15:0] count_value [4];

  always @(posedge clk) begin
    core_reset <= !rst_n;
    reset_tail <= {reset_tail[0], core_reset};
    core_in_reset <= !rst_n | core_reset | (|reset_tail);
    cfg_load <= 1'b0;
    if (count_load) begin
      count <= count_value;
    end
    if (core_reset | reg_in_reset) begin
      commit_ack <= 1'b0;
      init_ack <= 1'b0;
      clear_ack <= 1'b0;
      class_ack <= 1'b0;
      commit_count <= 0;
      class_count <= 0;
    end
    if (core_reset) begin
      core_configured <= 1'b0;
      core_initializing <= 1'b0;
      sweep_count <= 0;
      for (int i = 0; i < 4; i++) begin
        count[i] <= '0;
      end
    end
    if (!core_reset & !reg_in_reset & !core_in_reset) begin
      if (cfg_load) begin
        commit_ack <= commit_req;
        core_configured <= 1'b1;
        if (!core_configured) begin
          core_initializing <= 1'b1;
          sweep_count <= 0;
        end
      end else if (commit_req != commit_ack && !core_initializing) begin
        if (commit_count >= commit_wait) begin
          cfg_load <= 1'b1;
          commit_count <= 0;
        end else begin
          commit_count <= commit_count + 1;
        end
      end
      if (core_initializing) begin
        if (sweep_count >= sweep_wait) begin
          core_initializing <= 1'b0;
          init_ack <= init_req;
        end else begin
          sweep_count <= sweep_count + 1;
        end
      end else if (init_req != init_ack && core_configured && !cfg_load) begin
        core_initializing <= 1'b1;
        sweep_count <= 0;
      end
      if (clear_req != clear_ack) begin
        for (int i = 0; i < 4; i++) begin
          count[i] <= '0;
        end
        clear_ack <= clear_req;
      end
      if (class_req != class_ack) begin
        if (class_count >= class_wait) begin
          if (class_write) begin
            class_store[class_link][class_tap] <= class_value;
          end
          class_rdata <= class_write ? class_value : class_store[class_link][class_tap];
          class_ack <= class_req;
          class_count <= 0;
        end else begin
          class_count <= class_count + 1;
        end
      end
    end
  end

  // checks
  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // response monitors and ready policy
  int          ready_mode = 0;
  logic [1:0]  b_beats [$];
  logic [33:0] r_beats [$];
  int          b_count = 0;
  int          r_count = 0;
  logic        awready_last = 0;
  logic        wready_last = 0;
  logic        arready_last = 0;
  logic        bvalid_last = 0;
  logic        rvalid_last = 0;
  logic        bready_last = 0;
  logic        rready_last = 0;

  // Sampled at the rising edge, where every output still holds its value from before the edge.
  always @(posedge reg_clk) begin
    if (axi_bvalid & axi_bready) begin
      b_beats.push_back(axi_bresp);
      b_count++;
    end
    if (axi_rvalid & axi_rready) begin
      r_beats.push_back({axi_rresp, axi_rdata});
      r_count++;
    end
    check(!(awready_last & axi_awready), "awready high two cycles");
    check(!(wready_last & axi_wready), "wready high two cycles");
    check(!(arready_last & axi_arready), "arready high two cycles");
    check(!(bvalid_last & bready_last & axi_bvalid), "bvalid stayed after a beat");
    check(!(rvalid_last & rready_last & axi_rvalid), "rvalid stayed after a beat");
    if (reg_in_reset) begin
      check(!(axi_awready | axi_wready | axi_arready | axi_bvalid | axi_rvalid), "handshake high in reset");
    end
    awready_last = axi_awready;
    wready_last = axi_wready;
    arready_last = axi_arready;
    bvalid_last = axi_bvalid;
    rvalid_last = axi_rvalid;
    bready_last = axi_bready;
    rready_last = axi_rready;
  end

  always @(negedge reg_clk) begin
    case (ready_mode)
      0: begin
        axi_bready = 1'($urandom_range(0, 1));
        axi_rready = 1'($urandom_range(0, 1));
      end
      1: begin
        axi_bready = 1'b1;
        axi_rready = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // master
  time aw_time;
  time w_time;
  time ar_time;

  task automatic send_aw(input logic [11:0] address, input int delay);
    repeat (delay) @(negedge reg_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    while (!axi_awready) begin
      @(negedge reg_clk);
    end
    aw_time = $time;
    @(negedge reg_clk);
    axi_awvalid = 1'b0;
    axi_awaddr = 12'($urandom);
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) @(negedge reg_clk);
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    while (!axi_wready) begin
      @(negedge reg_clk);
    end
    w_time = $time;
    @(negedge reg_clk);
    axi_wvalid = 1'b0;
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
  endtask

  task automatic send_ar(input logic [11:0] address, input int delay);
    repeat (delay) @(negedge reg_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!axi_arready) begin
      @(negedge reg_clk);
    end
    ar_time = $time;
    @(negedge reg_clk);
    axi_arvalid = 1'b0;
    axi_araddr = 12'($urandom);
  endtask

  task automatic wait_b(output logic [1:0] response);
    int limit;
    limit = 0;
    while (b_beats.size() == 0 && limit < 200) begin
      @(negedge reg_clk);
      limit++;
    end
    check(b_beats.size() != 0, "no write response");
    response = b_beats.size() != 0 ? b_beats.pop_front() : 2'b11;
  endtask

  task automatic wait_r(output logic [31:0] data, output logic [1:0] response);
    int limit;
    logic [33:0] beat;
    limit = 0;
    while (r_beats.size() == 0 && limit < 200) begin
      @(negedge reg_clk);
      limit++;
    end
    check(r_beats.size() != 0, "no read response");
    beat = r_beats.size() != 0 ? r_beats.pop_front() : '1;
    response = beat[33:32];
    data = beat[31:0];
  endtask

  task automatic write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int aw_delay, input int w_delay, output logic [1:0] response);
    fork
      send_aw(address, aw_delay);
      send_w(data, strobe, w_delay);
    join
    wait_b(response);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    write_full(address, data, 4'hF, 0, 0, response);
    check(response == expected, $sformatf("write %03h = %08h answered %0b, expected %0b", address, data, response,
                                          expected));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    send_ar(address, 0);
    wait_r(data, response);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    read(address, data, response);
    check(response == expected_response && data == expected,
          $sformatf("read %03h gave %08h/%0b, expected %08h/%0b", address, data, response, expected, expected_response));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    read(address, data, response);
    check(response == OKAY, $sformatf("read %03h refused", address));
  endtask

  task automatic wait_status(input int bit_index, input logic value);
    logic [31:0] data;
    int limit;
    limit = 0;
    read_value(STATUS, data);
    while (data[bit_index] != value && limit < 500) begin
      read_value(STATUS, data);
      limit++;
    end
    check(data[bit_index] == value, $sformatf("STATUS[%0d] never became %0b", bit_index, value));
  endtask

  task automatic wait_class_idle();
    logic [31:0] data;
    int limit;
    limit = 0;
    read_value(CLASS_STATUS, data);
    while (data[0] && limit < 500) begin
      read_value(CLASS_STATUS, data);
      limit++;
    end
    check(!data[0], "class access stayed busy");
  endtask

  // register model
  logic [31:0] model [logic [11:0]];
  logic [11:0] shadow_addresses [$];
  logic [11:0] unmapped_addresses [$] = '{12'h01C, 12'h034, 12'h038, 12'h03C, 12'h060, 12'h0FC, 12'h10C, 12'h11C,
                                          12'h17C, 12'h180, 12'h200, 12'h800, 12'hFFC};
  logic [11:0] read_only_addresses [$] = '{ID, STATUS, ERROR, CLASS_STATUS, 12'h020, 12'h024, 12'h028, 12'h02C};

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    if (address == CLASS_TAP) begin
      return 32'h3F3F;
    end
    if (address == INIT_VAR || address[11:4] == 8'h04) begin
      return 32'hFFFFF;
    end
    if (address[11:4] == 8'h05) begin
      return 32'h3FFF;
    end
    case (address[3:0])
      4'h0: return 32'hFFFFFFFF;
      4'h4: return 32'hFFFF;
      default: return 32'hFFFFF;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic model_reset();
    model[CLASS_TAP] = '0;
    foreach (shadow_addresses[i]) begin
      model[shadow_addresses[i]] = '0;
    end
  endtask

  task automatic check_shadow();
    check(shadow.init_var == model[INIT_VAR][19:0], "shadow init_var");
    for (int c = 0; c < CARRIERS; c++) begin
      check(shadow.obs_noise[c] == model[12'h040 + 12'(4 * c)][19:0], $sformatf("shadow obs_noise %0d", c));
      check(shadow.pilots[c] == model[12'h050 + 12'(4 * c)][13:0], $sformatf("shadow pilots %0d", c));
    end
    for (int k = 0; k < CLASSES; k++) begin
      check(shadow.classes[k].ai == model[12'h100 + 12'(16 * k)][15:0], $sformatf("shadow ai %0d", k));
      check(shadow.classes[k].aq == model[12'h100 + 12'(16 * k)][31:16], $sformatf("shadow aq %0d", k));
      check(shadow.classes[k].mag == model[12'h104 + 12'(16 * k)][15:0], $sformatf("shadow mag %0d", k));
      check(shadow.classes[k].qnoise == model[12'h108 + 12'(16 * k)][19:0], $sformatf("shadow qnoise %0d", k));
    end
  endtask

  task automatic check_registers();
    expect_read(CLASS_TAP, model[CLASS_TAP], OKAY);
    foreach (shadow_addresses[i]) begin
      expect_read(shadow_addresses[i], model[shadow_addresses[i]], OKAY);
    end
    check_shadow();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  // tests
  logic [31:0] data;
  logic [1:0]  response;
  int          accesses;
  time         start_time;

  task automatic test_reset_values();
    $display("test reset values");
    expect_read(ID, {24'h4B4354, 8'(TAPS)}, OKAY);
    expect_read(12'h003, {24'h4B4354, 8'(TAPS)}, OKAY);
    expect_read(CTRL, 32'h0, OKAY);
    expect_read(STATUS, {20'd0, 4'd13, 8'h00}, OKAY);
    expect_read(ERROR, 32'h0, OKAY);
    expect_read(CLASS_CMD, 32'h0, OKAY);
    expect_read(CLASS_STATUS, 32'h0, OKAY);
    for (int i = 0; i < 4; i++) begin
      expect_read(OBS_DROPPED + 12'(4 * i), 32'h0, OKAY);
    end
    check_registers();
    foreach (unmapped_addresses[i]) begin
      expect_read(unmapped_addresses[i], 32'h0, SLVERR);
    end
  endtask

  task automatic test_full_writes();
    $display("test full writes");
    foreach (shadow_addresses[i]) begin
      write(shadow_addresses[i], 32'hFFFFFFFF, OKAY);
      model[shadow_addresses[i]] = field_mask(shadow_addresses[i]);
    end
    write(CLASS_TAP, 32'hFFFFFFFF, OKAY);
    model[CLASS_TAP] = 32'h3F3F;
    check_registers();
    foreach (shadow_addresses[i]) begin
      data = $urandom;
      write(shadow_addresses[i] | 12'($urandom_range(0, 3)), data, OKAY);
      model[shadow_addresses[i]] = data & field_mask(shadow_addresses[i]);
    end
    check_registers();
  endtask

  task automatic test_unmapped_and_read_only_writes();
    $display("test unmapped and read-only writes");
    foreach (unmapped_addresses[i]) begin
      write(unmapped_addresses[i], 32'hFFFFFFFF, SLVERR);
    end
    foreach (read_only_addresses[i]) begin
      write(read_only_addresses[i], 32'hFFFFFFFF, OKAY);
    end
    expect_read(ID, {24'h4B4354, 8'(TAPS)}, OKAY);
    expect_read(CLASS_STATUS, 32'h0, OKAY);
    check_registers();
  endtask

  task automatic test_random_accesses_with_strobes();
    $display("test random accesses with strobes");
    for (int n = 0; n < 600; n++) begin
      logic [11:0] address;
      logic [3:0] strobe;
      int pick;
      pick = $urandom_range(0, 9);
      if (pick == 0) begin
        address = unmapped_addresses[$urandom_range(0, unmapped_addresses.size() - 1)];
      end else if (pick == 1) begin
        address = CLASS_TAP;
      end else begin
        address = shadow_addresses[$urandom_range(0, shadow_addresses.size() - 1)];
      end
      if ($urandom_range(0, 1) == 1) begin
        data = $urandom;
        strobe = 4'($urandom);
        write_full(address | 12'($urandom_range(0, 3)), data, strobe, $urandom_range(0, 4), $urandom_range(0, 4),
                   response);
        if (pick == 0) begin
          check(response == SLVERR, $sformatf("unmapped write %03h answered %0b", address, response));
        end else begin
          check(response == OKAY, $sformatf("write %03h answered %0b", address, response));
          model[address] = (model[address] & ~strobe_mask(strobe) | data & strobe_mask(strobe)) & field_mask(address);
        end
      end else begin
        send_ar(address | 12'($urandom_range(0, 3)), $urandom_range(0, 4));
        wait_r(data, response);
        if (pick == 0) begin
          check(response == SLVERR && data == 0, $sformatf("unmapped read %03h gave %08h/%0b", address, data, response));
        end else begin
          check(response == OKAY && data == model[address],
                $sformatf("read %03h gave %08h/%0b, expected %08h", address, data, response, model[address]));
        end
      end
    end
    check_registers();
  endtask

  task automatic test_back_to_back_with_readies_held_high();
    $display("test back to back with readies held high");
    ready_mode = 1;
    idle(2);
    b_count = 0;
    r_count = 0;
    start_time = $time;
    accesses = 0;
    for (int n = 0; n < 40; n++) begin
      logic [11:0] address;
      address = shadow_addresses[n % shadow_addresses.size()];
      data = $urandom;
      write(address, data, OKAY);
      model[address] = data & field_mask(address);
      expect_read(address, model[address], OKAY);
      accesses += 2;
    end
    idle(4);
    check(b_count == 40 && r_count == 40, $sformatf("%0d write and %0d read beats for 40 of each", b_count, r_count));
    check(b_beats.size() == 0 && r_beats.size() == 0, "stray response beats");
    $display("  %0d accesses in %0d reg_clk cycles", accesses, ($time - start_time) / (4 * HALF));
  endtask

  task automatic test_read_and_write_in_one_cycle();
    $display("test read and write in one cycle");
    for (int n = 0; n < 6; n++) begin
      logic [11:0] address;
      address = n == 0 ? CLASS_TAP : shadow_addresses[$urandom_range(0, shadow_addresses.size() - 1)];
      data = $urandom;
      fork
        send_aw(address, 0);
        send_w(data, 4'hF, 0);
        send_ar(address, 0);
      join
      check(aw_time == w_time && w_time == ar_time, "beats not in one cycle");
      model[address] = data & field_mask(address);
      wait_b(response);
      check(response == OKAY, "same-cycle write refused");
      wait_r(data, response);
      check(response == OKAY && data == model[address],
            $sformatf("same-cycle read %03h gave %08h, expected %08h", address, data, model[address]));
    end
    fork
      send_aw(CTRL, 0);
      send_w(32'h1, 4'hF, 0);
      send_ar(STATUS, 0);
    join
    check(aw_time == ar_time, "beats not in one cycle");
    wait_b(response);
    check(response == OKAY, "commit refused");
    wait_r(data, response);
    check(data[0], "same-cycle STATUS read misses the commit");
    wait_status(0, 1'b0);
    check(core_configured, "core not configured by commit");
    check(cfg == shadow, "cfg_active differs from shadow after commit");
    wait_status(5, 1'b0);
    fork
      send_aw(12'h01C, 0);
      send_w(32'h1, 4'hF, 0);
      send_ar(12'h01C, 0);
    join
    wait_b(response);
    check(response == SLVERR, "same-cycle unmapped write");
    wait_r(data, response);
    check(response == SLVERR && data == 0, "same-cycle unmapped read");
  endtask

  task automatic test_beats_in_either_order();
    $display("test beats in either order");
    ready_mode = 0;
    for (int n = 0; n < 20; n++) begin
      logic [11:0] address;
      address = shadow_addresses[$urandom_range(0, shadow_addresses.size() - 1)];
      data = $urandom;
      if (n % 2 == 0) begin
        write_full(address, data, 4'hF, 0, 8, response);
      end else begin
        write_full(address, data, 4'hF, 8, 0, response);
      end
      check(response == OKAY, "split write refused");
      model[address] = data & field_mask(address);
    end
    fork
      send_aw(INIT_VAR, 0);
      send_ar(CLASS_TAP, 1);
      send_w(32'h12345, 4'hF, 12);
    join
    wait_r(data, response);
    check(data == model[CLASS_TAP] && response == OKAY, "read between the write beats");
    wait_b(response);
    model[INIT_VAR] = 32'h12345;
    check(response == OKAY, "write around a read refused");
    check_registers();
  endtask

  task automatic test_response_before_the_next_access();
    time taken_at;
    $display("test response before the next access");
    ready_mode = 2;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    fork
      send_aw(INIT_VAR, 0);
      send_w(32'h00321, 4'hF, 0);
    join
    model[INIT_VAR] = 32'h00321;
    taken_at = ar_time;
    fork
      send_ar(INIT_VAR, 0);
      begin
        idle(12);
        check(ar_time == taken_at, "read taken while a write response was held");
        axi_bready = 1'b1;
      end
    join
    wait_b(response);
    check(response == OKAY, "held write response");
    axi_rready = 1'b1;
    wait_r(data, response);
    check(response == OKAY && data == 32'h00321, "read after a held write response");
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    send_ar(CLASS_TAP, 0);
    taken_at = w_time;
    fork
      send_aw(INIT_VAR, 0);
      send_w(32'h00654, 4'hF, 0);
      begin
        idle(12);
        check(w_time == taken_at, "write taken while a read response was held");
        axi_rready = 1'b1;
        axi_bready = 1'b1;
      end
    join
    wait_r(data, response);
    check(response == OKAY && data == model[CLASS_TAP], "held read response");
    wait_b(response);
    check(response == OKAY, "write after a held read response");
    model[INIT_VAR] = 32'h00654;
    ready_mode = 0;
    check_registers();
  endtask

  task automatic test_commit_refusals();
    $display("test commit refusals");
    commit_wait = 100000;
    sweep_wait = 100000;
    write(INIT_VAR, 32'h00ABC, OKAY);
    model[INIT_VAR] = 32'h00ABC;
    write(CTRL, 32'h1, OKAY);
    expect_read(STATUS, {20'd0, 4'd13, 8'h11}, OKAY);
    foreach (shadow_addresses[i]) begin
      write(shadow_addresses[i], 32'h5A5A5A5A, SLVERR);
    end
    write_full(INIT_VAR, 32'h0, 4'h0, 0, 0, response);
    check(response == SLVERR, "strobe-less shadow write during commit");
    write(CTRL, 32'h1, SLVERR);
    write(CTRL, 32'h3, SLVERR);
    expect_read(STATUS, {20'd0, 4'd13, 8'h11}, OKAY);
    write(CLASS_TAP, 32'h0105, OKAY);
    model[CLASS_TAP] = 32'h0105;
    write(CTRL, 32'h0, OKAY);
    write(CTRL, 32'h2, OKAY);
    expect_read(STATUS, {20'd0, 4'd13, 8'h33}, OKAY);
    check_registers();
    commit_wait = 4;
    sweep_wait = 6;
    wait_status(0, 1'b0);
    check(cfg == shadow, "cfg_active differs from shadow");
    wait_status(1, 1'b0);
    wait_status(5, 1'b0);
    write(INIT_VAR, 32'h00DEF, OKAY);
    model[INIT_VAR] = 32'h00DEF;
    check(cfg.init_var == 20'h00ABC, "cfg_active followed the shadow without a commit");
    commit_wait = 4;
  endtask

  task automatic test_init_and_clear();
    $display("test init and clear");
    sweep_wait = 80;
    write(CTRL, 32'h2, OKAY);
    expect_read(STATUS, {20'd0, 4'd13, 8'h32}, OKAY);
    write(CTRL, 32'h2, OKAY);
    expect_read(STATUS, {20'd0, 4'd13, 8'h32}, OKAY);
    write(CTRL, 32'h6, OKAY);
    expect_read(STATUS, {20'd0, 4'd13, 8'h32}, OKAY);
    wait_status(5, 1'b1);
    check(dut.init_req != init_ack, "init request lost");
    wait_status(1, 1'b0);
    check(!core_initializing, "second sweep from a merged request");
    idle(100);
    check(!core_initializing && init_req == init_ack, "merged init ran twice");
    sweep_wait = 6;
    @(negedge clk);
    count_value[0] = 16'd3;
    count_value[1] = 16'd0;
    count_value[2] = 16'd1;
    count_value[3] = 16'hFFFF;
    count_load = 1'b1;
    @(negedge clk);
    count_load = 1'b0;
    @(negedge reg_clk);
    expect_read(ERROR, 32'hD, OKAY);
    expect_read(12'h020, 32'd3, OKAY);
    expect_read(12'h024, 32'd0, OKAY);
    expect_read(12'h028, 32'd1, OKAY);
    expect_read(12'h02C, 32'hFFFF, OKAY);
    write_full(CTRL, 32'h4, 4'hE, 0, 0, response);
    check(response == OKAY, "CTRL without byte 0");
    expect_read(12'h020, 32'd3, OKAY);
    write(CTRL, 32'h4, OKAY);
    wait_status(2, 1'b0);
    expect_read(ERROR, 32'h0, OKAY);
    expect_read(12'h02C, 32'h0, OKAY);
  endtask

  task automatic test_core_state_in_status();
    $display("test core state in STATUS");
    core_running = 1'b1;
    core_symbol = 4'd7;
    expect_read(STATUS, {20'd0, 4'd7, 8'h50}, OKAY);
    core_running = 1'b0;
    core_symbol = 4'd13;
  endtask

  task automatic test_class_access();
    $display("test class access");
    class_wait = 30;
    write(CLASS_TAP, {18'd0, 6'd5, 2'd0, 6'd7}, OKAY);
    model[CLASS_TAP] = {18'd0, 6'd5, 2'd0, 6'd7};
    write(CLASS_CMD, 32'h103, OKAY);
    check(class_write && class_link == 6'd5 && class_tap == TW'(7) && class_value == 3'd3, "class command fields");
    expect_read(CLASS_STATUS, 32'h1, OKAY);
    write(CLASS_CMD, 32'h000, SLVERR);
    write(CLASS_TAP, {18'd0, 6'd9, 2'd0, 6'd1}, OKAY);
    check(class_link == 6'd5 && class_tap == TW'(7), "class command fields moved while busy");
    wait_class_idle();
    expect_read(CLASS_STATUS, 32'h2, OKAY);
    write(CLASS_TAP, {18'd0, 6'd5, 2'd0, 6'd7}, OKAY);
    write(CLASS_CMD, 32'h000, OKAY);
    expect_read(CLASS_STATUS, 32'h1, OKAY);
    wait_class_idle();
    expect_read(CLASS_STATUS, 32'h32, OKAY);
    class_wait = 3;
    write(CLASS_TAP, {18'd0, 6'd63, 2'd0, 6'(TAPS - 1)}, OKAY);
    write(CLASS_CMD, 32'h106, OKAY);
    wait_class_idle();
    write(CLASS_CMD, 32'h000, OKAY);
    wait_class_idle();
    expect_read(CLASS_STATUS, 32'h62, OKAY);
    write(CLASS_TAP, {18'd0, 6'd0, 2'd0, 6'(TAPS)}, OKAY);
    write(CLASS_CMD, 32'h000, SLVERR);
    write(CLASS_TAP, {18'd0, 6'd0, 2'd0, 6'd63}, OKAY);
    write(CLASS_CMD, 32'h000, SLVERR);
    expect_read(CLASS_STATUS, 32'h62, OKAY);
    write(CLASS_TAP, {18'd0, 6'd63, 2'd0, 6'(TAPS - 1)}, OKAY);
    write_full(CLASS_CMD, 32'h105, 4'h1, 0, 0, response);
    check(response == OKAY && !class_write && class_value == 3'd5, "class command with byte 0 only");
    wait_class_idle();
    expect_read(CLASS_STATUS, 32'h62, OKAY);
    model[CLASS_TAP] = {18'd0, 6'd63, 2'd0, 6'(TAPS - 1)};
  endtask

  task automatic test_class_refusals_by_core_state();
    $display("test class refusals by core state");
    sweep_wait = 60;
    write(CTRL, 32'h2, OKAY);
    wait_status(5, 1'b1);
    write(CLASS_CMD, 32'h000, SLVERR);
    wait_status(5, 1'b0);
    write(CLASS_CMD, 32'h000, OKAY);
    wait_class_idle();
    sweep_wait = 6;
  endtask

  task automatic test_core_reset_alone();
    $display("test core reset alone");
    commit_wait = 1000;
    class_wait = 1000;
    sweep_wait = 1000;
    write(CLASS_CMD, 32'h000, OKAY);
    write(CTRL, 32'h3, OKAY);
    expect_read(STATUS, {20'd0, 4'd13, 8'h33}, OKAY);
    expect_read(CLASS_STATUS, 32'h1, OKAY);
    @(negedge clk);
    rst_n = 1'b0;
    idle(1);
    write(CTRL, 32'h1, SLVERR);
    write(CTRL, 32'h4, SLVERR);
    write(CTRL, 32'h0, OKAY);
    write(CLASS_CMD, 32'h000, SLVERR);
    expect_read(CLASS_STATUS, 32'h6, OKAY);
    expect_read(STATUS, {20'd0, 4'd13, 8'h08}, OKAY);
    check(cfg == '0, "cfg_active not cleared by core reset");
    write(INIT_VAR, 32'h00777, OKAY);
    model[INIT_VAR] = 32'h00777;
    check_registers();
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    read_value(STATUS, data);
    check((data & ~32'h8) == {20'd0, 4'd13, 8'h00}, "STATUS in the first cycle after core reset");
    write(INIT_VAR, 32'h00777, OKAY);
    while (core_in_reset) begin
      @(negedge reg_clk);
    end
    write(CLASS_CMD, 32'h000, SLVERR);
    commit_wait = 4;
    class_wait = 3;
    sweep_wait = 6;
    write(CTRL, 32'h1, OKAY);
    wait_status(0, 1'b0);
    wait_status(5, 1'b0);
    check(cfg == shadow, "commit after core reset");
    expect_read(CLASS_STATUS, 32'h6, OKAY);
    write(CLASS_CMD, 32'h000, OKAY);
    wait_class_idle();
    expect_read(CLASS_STATUS, 32'h62, OKAY);
  endtask

  task automatic test_class_command_at_the_core_reset_edge();
    $display("test class command at the core reset edge");
    class_wait = 1000;
    fork
      write(CLASS_CMD, 32'h000, OKAY);
      begin
        @(negedge reg_clk);
        while (!(dut.write_go && dut.aw_word == CLASS_CMD[11:2])) begin
          @(negedge reg_clk);
        end
        @(negedge clk);
        rst_n = 1'b0;
      end
    join
    idle(2);
    expect_read(CLASS_STATUS, 32'h6, OKAY);
    check(!class_req && !class_ack, "class toggles after core reset");
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    while (core_in_reset) begin
      @(negedge reg_clk);
    end
    write(CTRL, 32'h1, OKAY);
    wait_status(0, 1'b0);
    wait_status(5, 1'b0);
  endtask

  task automatic test_response_at_the_port_reset_edge();
    $display("test response at the port reset edge");
    commit_wait = 1000;
    write(CLASS_CMD, 32'h000, OKAY);
    ready_mode = 2;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    fork
      send_aw(CTRL, 0);
      send_w(32'h1, 4'hF, 0);
    join
    while (!axi_bvalid) begin
      @(negedge reg_clk);
    end
    idle(2);
    check(commit_req != commit_ack && class_req != class_ack, "commit and class access pending before port reset");
    b_count = 0;
    axi_bready = 1'b1;
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    check(b_count == 1, "response at the reset edge not taken");
    check(!axi_bvalid && !axi_awready && !axi_wready && !axi_arready, "handshake after the first reset edge");
    axi_bready = 1'b0;
    idle(3);
    check(!commit_req && !class_req && reg_in_reset, "request toggles in port reset");
    check(!commit_ack && !class_ack, "stub acks in port reset");
    check(cfg.init_var == 20'h00777, "cfg_active lost in port reset");
    wait_b(response);
    check(response == OKAY, "commit before port reset");
    reg_rst_n = 1'b1;
    ready_mode = 1;
    idle(3);
    model_reset();
    check_registers();
    expect_read(STATUS, {20'd0, 4'd13, 8'h10}, OKAY);
    expect_read(CLASS_STATUS, 32'h0, OKAY);
    check(cfg.init_var == 20'h00777, "cfg_active changed by port reset");
  endtask

  task automatic test_beat_at_the_port_reset_edge();
    $display("test beat at the port reset edge");
    axi_wvalid = 1'b1;
    axi_wdata = 32'h5A5;
    axi_wstrb = 4'hF;
    while (!axi_wready) begin
      @(negedge reg_clk);
    end
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    axi_wvalid = 1'b0;
    idle(2);
    reg_rst_n = 1'b1;
    b_count = 0;
    fork
      send_aw(CLASS_TAP, 0);
      begin
        idle(8);
        check(b_beats.size() == 0, "write answered before its data beat");
        send_w(32'h0A0B, 4'hF, 0);
      end
    join
    wait_b(response);
    check(response == OKAY, "first write after port reset");
    model[CLASS_TAP] = 32'h0A0B;
    check_registers();
    check(b_count == 1, "extra write responses after port reset");
  endtask

  task automatic test_access_in_the_first_cycle_after_port_reset();
    $display("test access in the first cycle after port reset");
    reg_rst_n = 1'b0;
    idle(2);
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
    start_time = $time;
    fork
      send_ar(ID, 0);
      send_aw(INIT_VAR, 0);
      send_w(32'h44, 4'hF, 0);
    join
    check(ar_time - start_time <= 4 * HALF, "first access after port reset not taken at the first ready");
    model_reset();
    model[INIT_VAR] = 32'h44;
    wait_b(response);
    check(response == OKAY, "write after port reset");
    wait_r(data, response);
    check(data == {24'h4B4354, 8'(TAPS)} && response == OKAY, "read after port reset");
    check_registers();
    commit_wait = 4;
    class_wait = 3;
    write(CTRL, 32'h1, OKAY);
    wait_status(0, 1'b0);
    check(cfg == shadow, "commit after port reset");
    write(CLASS_CMD, 32'h000, OKAY);
    wait_class_idle();
    expect_read(CLASS_STATUS, 32'h2, OKAY);
  endtask

  initial begin
    shadow_addresses.push_back(INIT_VAR);
    for (int c = 0; c < CARRIERS; c++) begin
      shadow_addresses.push_back(12'h040 + 12'(4 * c));
      shadow_addresses.push_back(12'h050 + 12'(4 * c));
    end
    for (int k = 0; k < CLASSES; k++) begin
      shadow_addresses.push_back(12'h100 + 12'(16 * k));
      shadow_addresses.push_back(12'h104 + 12'(16 * k));
      shadow_addresses.push_back(12'h108 + 12'(16 * k));
    end
    model_reset();
    for (int i = 0; i < 4; i++) begin
      count_value[i] = '0;
    end
    count_load = 1'b1;
    core_running = 1'b0;
    core_symbol = 4'd13;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_araddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    idle(6);
    @(negedge clk);
    count_load = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    idle(4);

    test_reset_values();
    test_full_writes();
    test_unmapped_and_read_only_writes();
    test_random_accesses_with_strobes();
    test_back_to_back_with_readies_held_high();
    test_read_and_write_in_one_cycle();
    test_beats_in_either_order();
    test_response_before_the_next_access();
    test_commit_refusals();
    test_init_and_clear();
    test_core_state_in_status();
    test_class_access();
    test_class_refusals_by_core_state();
    test_core_reset_alone();
    test_class_command_at_the_core_reset_edge();
    test_response_at_the_port_reset_edge();
    test_beat_at_the_port_reset_edge();
    test_access_in_the_first_cycle_after_port_reset();
    idle(4);
    check(b_beats.size() == 0 && r_beats.size() == 0, "stray response beats at the end");
    if (errors == 0) begin
      $display("PASS reg_axi TAPS=%0d", TAPS);
    end else begin
      $display("FAIL reg_axi TAPS=%0d with %0d errors", TAPS, errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $fatal(1);
  end

endmodule
