module reg_axi
  import malchin_kct_pkg::*;
#(
  parameter int TAPS = 32,
  localparam int TW = $clog2(TAPS)
) (
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          scan_en,

  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  output logic          reg_in_reset,
  output cfg_t          shadow,
  output logic          commit_req,
  output logic          init_req,
  output logic          clear_req,
  output logic          class_req,
  output logic          class_write,
  output logic [5:0]    class_link,
  output logic [TW-1:0] class_tap,
  output logic [2:0]    class_value,
  input  logic          core_in_reset,
  input  logic          core_configured,
  input  logic          core_initializing,
  input  logic          core_running,
  input  logic [3:0]    core_symbol,
  input  logic          commit_ack,
  input  logic          init_ack,
  input  logic          clear_ack,
  input  logic          class_ack,
  input  logic [2:0]    class_rdata,
  input  logic [15:0]   count_dropped,
  input  logic [15:0]   count_skipped,
  input  logic [15:0]   count_waits_ended,
  input  logic [15:0]   count_overrun
);

  typedef enum logic [3:0] {
    REG_UNMAPPED,
    REG_ID,
    REG_CTRL,
    REG_STATUS,
    REG_ERROR,
    REG_CLASS_TAP,
    REG_CLASS_CMD,
    REG_CLASS_STATUS,
    REG_COUNT,
    REG_INIT_VAR,
    REG_OBS_NOISE,
    REG_PILOTS,
    REG_COEF,
    REG_MAG,
    REG_QNOISE
  } register_t;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic register_t decode(logic [9:0] word);
    case ({word, 2'b00}) inside
      12'h000: return REG_ID;
      12'h004: return REG_CTRL;
      12'h008: return REG_STATUS;
      12'h00C: return REG_ERROR;
      12'h010: return REG_CLASS_TAP;
      12'h014: return REG_CLASS_CMD;
      12'h018: return REG_CLASS_STATUS;
      [12'h020:12'h02C]: return REG_COUNT;
      12'h030: return REG_INIT_VAR;
      [12'h040:12'h04C]: return REG_OBS_NOISE;
      [12'h050:12'h05C]: return REG_PILOTS;
      12'b0001_0???_0000: return REG_COEF;
      12'b0001_0???_0100: return REG_MAG;
      12'b0001_0???_1000: return REG_QNOISE;
      default: return REG_UNMAPPED;
    endcase
  endfunction

  // port reset
  always_ff @(posedge reg_clk) begin
    reg_in_reset <= !reg_rst_n;
  end

  // input registers
  logic        aw_valid;
  logic        w_valid;
  logic        ar_valid;
  logic        aw_offered;
  logic        w_offered;
  logic        ar_offered;
  logic [9:0]  aw_word;
  logic [9:0]  ar_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;

  always_ff @(posedge reg_clk) begin
    aw_valid <= axi_awvalid;
    w_valid <= axi_wvalid;
    ar_valid <= axi_arvalid;
    aw_offered <= axi_awready;
    w_offered <= axi_wready;
    ar_offered <= axi_arready;
  end

  // The beat registers load only while their ready is high, so they also hold the accepted beat.
  logic aw_clk;
  logic w_clk;
  logic ar_clk;

  clock_gate aw_gate (
    .clk         (reg_clk),
    .enable      (axi_awready),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  clock_gate w_gate (
    .clk         (reg_clk),
    .enable      (axi_wready),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  clock_gate ar_gate (
    .clk         (reg_clk),
    .enable      (axi_arready),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word <= axi_awaddr[11:2];
  end

  always_ff @(posedge w_clk) begin
    w_data <= axi_wdata;
    w_strb <= axi_wstrb;
  end

  always_ff @(posedge ar_clk) begin
    ar_word <= axi_araddr[11:2];
  end

  // access sequencing
  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic aw_have;
  logic w_have;
  logic ar_have;
  logic write_go;
  logic read_go;
  logic port_idle;
  logic offer;

  // transfers at the last edge
  assign aw_fire = aw_valid & aw_offered;
  assign w_fire = w_valid & w_offered;
  assign ar_fire = ar_valid & ar_offered;

  assign aw_have = aw_held | aw_fire;
  assign w_have = w_held | w_fire;
  assign ar_have = ar_held | ar_fire;

  assign write_go = !reg_in_reset & aw_have & w_have;
  assign read_go = !reg_in_reset & ar_have & !write_go;

  assign port_idle = !(aw_have & w_have) & !ar_have & !axi_bvalid & !axi_rvalid;
  assign offer = !reg_in_reset & port_idle & !(axi_awready | axi_wready | axi_arready);

  always_ff @(posedge reg_clk) begin
    if (reg_in_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      aw_held <= aw_have & !write_go;
      w_held <= w_have & !write_go;
      ar_held <= ar_have & !read_go;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= offer & !aw_have;
      axi_wready <= offer & !w_have;
      axi_arready <= offer;
    end
  end

  // write decode and refusal
  register_t  write_register;
  logic       write_shadow;
  logic [2:0] ctrl_requests;
  logic       commit_pending;
  logic       init_pending;
  logic       clear_pending;
  logic       class_busy;
  logic [5:0] target_tap;
  logic [5:0] target_link;
  logic       class_refused;
  logic       write_refused;
  logic       write_done;
  logic       ctrl_write;
  logic       class_start;

  assign write_register = decode(aw_word);
  assign write_shadow = write_register inside {REG_INIT_VAR, REG_OBS_NOISE, REG_PILOTS, REG_COEF, REG_MAG, REG_QNOISE};

  // bytes left out by the strobes count as 0 in a command
  assign ctrl_requests = w_data[2:0] & {3{w_strb[0]}};

  assign commit_pending = commit_req != commit_ack;
  assign init_pending = init_req != init_ack;
  assign clear_pending = clear_req != clear_ack;

  assign class_refused = class_busy | target_tap >= 6'(TAPS) | core_in_reset | !core_configured | core_initializing;

  always_comb begin
    case (write_register)
      REG_UNMAPPED: write_refused = 1'b1;
      REG_CTRL: write_refused = ctrl_requests[0] & commit_pending | (|ctrl_requests) & core_in_reset;
      REG_CLASS_CMD: write_refused = class_refused;
      default: write_refused = write_shadow & commit_pending;
    endcase
  end

  assign write_done = write_go & !write_refused;
  assign ctrl_write = write_done & write_register == REG_CTRL;
  assign class_start = write_done & write_register == REG_CLASS_CMD;

  // write response
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      axi_bvalid <= 1'b0;
    end else if (write_go | axi_bready) begin
      axi_bvalid <= write_go;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (write_go) begin
      axi_bresp <= write_refused ? SLVERR : OKAY;
    end
  end

  // request toggles
  always_ff @(posedge reg_clk) begin
    if (reg_in_reset | core_in_reset) begin
      commit_req <= 1'b0;
      init_req <= 1'b0;
      clear_req <= 1'b0;
      class_req <= 1'b0;
    end else begin
      if (ctrl_write) begin
        commit_req <= commit_req ^ ctrl_requests[0];
        init_req <= init_req ^ (ctrl_requests[1] & !init_pending);
        clear_req <= clear_req ^ (ctrl_requests[2] & !clear_pending);
      end
      if (class_start) begin
        class_req <= !class_req;
      end
    end
  end

  // class access
  logic       target_clk;
  logic       command_clk;
  logic       class_done;
  logic       class_error;
  logic [2:0] class_read;

  clock_gate target_gate (
    .clk         (reg_clk),
    .enable      (reg_in_reset | write_done & write_register == REG_CLASS_TAP),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (reg_in_reset) begin
      target_tap <= '0;
      target_link <= '0;
    end else begin
      if (w_strb[0]) begin
        target_tap <= w_data[5:0];
      end
      if (w_strb[1]) begin
        target_link <= w_data[13:8];
      end
    end
  end

  clock_gate command_gate (
    .clk         (reg_clk),
    .enable      (reg_in_reset | class_start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (reg_in_reset) begin
      class_write <= 1'b0;
      class_link <= '0;
      class_tap <= '0;
      class_value <= '0;
    end else begin
      class_write <= w_data[8] & w_strb[1];
      class_link <= target_link;
      class_tap <= target_tap[TW-1:0];
      class_value <= w_data[2:0] & {3{w_strb[0]}};
    end
  end

  // A core reset ends a busy access at once, because the core drops its side of the toggle.
  always_ff @(posedge reg_clk) begin
    if (reg_in_reset) begin
      class_busy <= 1'b0;
      class_done <= 1'b0;
      class_error <= 1'b0;
      class_read <= '0;
    end else if (class_start) begin
      class_busy <= 1'b1;
      class_done <= 1'b0;
      class_error <= 1'b0;
      class_read <= '0;
    end else if (class_busy & core_in_reset) begin
      class_busy <= 1'b0;
      class_done <= 1'b1;
      class_error <= 1'b1;
    end else if (class_busy & class_ack == class_req) begin
      class_busy <= 1'b0;
      class_done <= 1'b1;
      if (!class_write) begin
        class_read <= class_rdata;
      end
    end
  end

  // shadow words: INIT_VAR, OBS_NOISE, PILOTS, then COEF, MAG and QNOISE of each class
  localparam int NOISE_WORD = 1;
  localparam int PILOTS_WORD = NOISE_WORD + CARRIERS;
  localparam int CLASS_WORD = PILOTS_WORD + CARRIERS;
  localparam int SHADOW_WORDS = CLASS_WORD + 3 * CLASSES;

  function automatic register_t word_register(int i);
    if (i < NOISE_WORD) begin
      return REG_INIT_VAR;
    end
    if (i < PILOTS_WORD) begin
      return REG_OBS_NOISE;
    end
    if (i < CLASS_WORD) begin
      return REG_PILOTS;
    end
    case ((i - CLASS_WORD) % 3)
      0: return REG_COEF;
      1: return REG_MAG;
      default: return REG_QNOISE;
    endcase
  endfunction

  function automatic int word_index(int i);
    if (i < NOISE_WORD) begin
      return 0;
    end
    if (i < PILOTS_WORD) begin
      return i - NOISE_WORD;
    end
    if (i < CLASS_WORD) begin
      return i - PILOTS_WORD;
    end
    return (i - CLASS_WORD) / 3;
  endfunction

  function automatic int word_width(register_t kind);
    case (kind)
      REG_PILOTS: return 14;
      REG_COEF: return 32;
      REG_MAG: return 16;
      default: return 20;
    endcase
  endfunction

  function automatic logic [2:0] register_index(register_t kind, logic [4:0] word);
    if (kind inside {REG_COEF, REG_MAG, REG_QNOISE}) begin
      return word[4:2];
    end
    return {1'b0, word[1:0]};
  endfunction

  logic [2:0]  write_index;
  logic [31:0] write_data;
  logic [31:0] shadow_word [SHADOW_WORDS];

  assign write_index = register_index(write_register, aw_word[4:0]);
  assign write_data = w_data & {32{!reg_in_reset}};

  // Every byte lane has its own clock gate, so the strobes need no data mux. Reset opens every gate and loads
  // the zeros of write_data.
  for (genvar i = 0; i < SHADOW_WORDS; i++) begin : word
    localparam register_t KIND = word_register(i);
    localparam int WIDTH = word_width(KIND);
    logic selected;

    assign selected = write_done & write_register == KIND & write_index == 3'(word_index(i));

    for (genvar b = 0; b < (WIDTH + 7) / 8; b++) begin : lane
      localparam int LOW = 8 * b;
      localparam int BITS = WIDTH - LOW < 8 ? WIDTH - LOW : 8;
      logic            lane_clk;
      logic [BITS-1:0] stored;

      clock_gate lane_gate (
        .clk         (reg_clk),
        .enable      (reg_in_reset | selected & w_strb[b]),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        stored <= write_data[LOW +: BITS];
      end

      assign shadow_word[i][LOW +: BITS] = stored;
    end

    if (WIDTH < 32) begin : upper_bits
      assign shadow_word[i][31:WIDTH] = '0;
    end
  end

  assign shadow.init_var = shadow_word[0][19:0];

  for (genvar c = 0; c < CARRIERS; c++) begin : carrier
    assign shadow.obs_noise[c] = shadow_word[NOISE_WORD + c][19:0];
    assign shadow.pilots[c] = shadow_word[PILOTS_WORD + c][13:0];
  end

  for (genvar k = 0; k < CLASSES; k++) begin : class_cfg
    assign shadow.classes[k].ai = shadow_word[CLASS_WORD + 3 * k][15:0];
    assign shadow.classes[k].aq = shadow_word[CLASS_WORD + 3 * k][31:16];
    assign shadow.classes[k].mag = shadow_word[CLASS_WORD + 3 * k + 1][15:0];
    assign shadow.classes[k].qnoise = shadow_word[CLASS_WORD + 3 * k + 2][19:0];
  end

  // read mux
  register_t        read_register;
  logic [2:0]       read_index;
  logic [31:0]      read_data;
  logic [3:0][15:0] counts;
  logic             read_clk;

  assign read_register = decode(ar_word);
  assign read_index = register_index(read_register, ar_word[4:0]);
  assign counts = {count_overrun, count_waits_ended, count_skipped, count_dropped};

  always_comb begin
    case (read_register)
      REG_ID: read_data = {24'h4B4354, 8'(TAPS)};
      REG_STATUS: read_data = {20'd0, core_symbol, 1'b0, core_running, core_initializing, core_configured,
                               core_in_reset, clear_pending, init_pending, commit_pending};
      REG_ERROR: read_data = {28'd0, |count_overrun, |count_waits_ended, |count_skipped, |count_dropped};
      REG_CLASS_TAP: read_data = {18'd0, target_link, 2'd0, target_tap};
      REG_CLASS_STATUS: read_data = {25'd0, class_read, 1'b0, class_error, class_done, class_busy};
      REG_COUNT: read_data = 32'(counts[read_index[1:0]]);
      default: read_data = '0;
    endcase
    for (int i = 0; i < SHADOW_WORDS; i++) begin
      if (read_register == word_register(i) && read_index == 3'(word_index(i))) begin
        read_data = shadow_word[i];
      end
    end
  end

  // read response
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      axi_rvalid <= 1'b0;
    end else if (read_go | axi_rready) begin
      axi_rvalid <= read_go;
    end
  end

  clock_gate read_gate (
    .clk         (reg_clk),
    .enable      (read_go),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    axi_rdata <= read_data;
    axi_rresp <= read_register == REG_UNMAPPED ? SLVERR : OKAY;
  end

  // handshake checks
  always_ff @(posedge reg_clk) begin
    if (!reg_in_reset) begin
      assert (!(aw_fire & aw_held));
      assert (!(w_fire & w_held));
      assert (!(ar_fire & ar_held));
      assert (!(write_go & axi_bvalid));
      assert (!(read_go & axi_rvalid));
    end
  end

endmodule
