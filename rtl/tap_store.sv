module tap_store
  import malchin_kct_pkg::*;
#(
  parameter int TAPS = 32,
  localparam int TW = $clog2(TAPS),
  localparam int NBANK = banks(TAPS),
  localparam int BW = $clog2(NBANK)
) (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,

  input  logic          issue,
  input  logic [BW-1:0] issue_bank,
  input  logic [7:0]    issue_row,
  input  logic          iss_valid,
  input  logic [5:0]    iss_link,
  input  logic [TW-1:0] iss_tap,
  input  logic [BW-1:0] iss_bank,
  input  logic          iss_update,
  input  logic [15:0]   iss_yi,
  input  logic [15:0]   iss_yq,

  output logic          sel_valid,
  output logic [5:0]    sel_link,
  output logic [TW-1:0] sel_tap,
  output logic          sel_update,
  output logic [15:0]   sel_yi,
  output logic [15:0]   sel_yq,
  output logic [63:0]   sel_word,

  input  logic          upd_valid,
  input  logic [5:0]    upd_link,
  input  logic [TW-1:0] upd_tap,
  input  logic [2:0]    upd_class,
  input  logic [17:0]   upd_xi,
  input  logic [17:0]   upd_xq,
  input  logic [19:0]   upd_p,

  input  logic [19:0]   init_var,
  input  logic          sweep_start,
  output logic          sweep_busy,

  input  logic          class_start,
  input  logic          class_write,
  input  logic [5:0]    class_link,
  input  logic [TW-1:0] class_tap,
  input  logic [2:0]    class_value,
  output logic          class_busy,
  output logic [2:0]    class_rdata
);

  localparam int PAIRS = (NBANK + 1) / 2;
  localparam int PW = $clog2(PAIRS);
  localparam int PLACE_W = BW + 2;

  // bank and quarter of every tap index, {quarter, bank}
  function automatic logic [(2 ** TW) * PLACE_W - 1:0] place_table();
    logic [(2 ** TW) * PLACE_W - 1:0] table_bits;
    table_bits = '0;
    for (int t = 0; t < TAPS; t++) begin
      table_bits[t * PLACE_W +: PLACE_W] = {2'(t / NBANK), BW'(t % NBANK)};
    end
    return table_bits;
  endfunction

  localparam logic [(2 ** TW) * PLACE_W - 1:0] PLACE = place_table();

  // write-back from the update stage
  logic [BW-1:0] back_bank;
  logic [1:0]    back_quarter;
  logic [7:0]    back_row;
  logic [63:0]   back_word;
  logic          back_conflict;

  assign {back_quarter, back_bank} = PLACE[upd_tap * PLACE_W +: PLACE_W];
  assign back_row = {upd_link, back_quarter};
  assign back_word = {5'd0, upd_class, upd_p, upd_xq, upd_xi};
  assign back_conflict = upd_valid && issue && back_bank == issue_bank;

  // held write
  logic          held_valid;
  logic [BW-1:0] held_bank;
  logic [7:0]    held_row;
  logic [63:0]   held_word;
  logic          held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (back_conflict),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= back_conflict;
    end
  end

  always_ff @(posedge held_clk) begin
    held_bank <= back_bank;
    held_row <= back_row;
    held_word <= back_word;
  end

  // init sweep, two banks a cycle
  logic [7:0]    sweep_row;
  logic [PW-1:0] sweep_pair;
  logic [63:0]   sweep_word;

  logic          sweep_last;
  logic          sweep_clk;

  assign sweep_last = sweep_row == 8'hff && sweep_pair == PW'(PAIRS - 1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_busy <= 1'b0;
    end else if (sweep_start) begin
      sweep_busy <= 1'b1;
    end else if (sweep_busy && sweep_last) begin
      sweep_busy <= 1'b0;
    end
  end

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_start || sweep_busy),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (sweep_start) begin
      sweep_row <= '0;
      sweep_pair <= '0;
    end else if (sweep_pair == PW'(PAIRS - 1)) begin
      sweep_row <= sweep_row + 8'd1;
      sweep_pair <= '0;
    end else begin
      sweep_pair <= sweep_pair + 1'b1;
    end
  end

  assign sweep_word = {8'd0, init_var, 36'd0};

  // class access: read, capture, then write the word back with the new class
  logic [1:0]    class_step;
  logic [BW-1:0] start_bank;
  logic [1:0]    start_quarter;
  logic [BW-1:0] class_bank;
  logic [7:0]    class_row;
  logic          class_is_write;
  logic [2:0]    class_new;
  logic [63:0]   class_word;
  logic          class_writing;

  assign {start_quarter, start_bank} = PLACE[class_tap * PLACE_W +: PLACE_W];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      class_step <= 2'd0;
    end else if (class_start) begin
      class_step <= 2'd1;
    end else if (class_step != 2'd0) begin
      class_step <= class_step + 2'd1;
    end
  end

  logic class_clk;

  clock_gate u_class_gate (
    .clk         (clk),
    .enable      (class_start),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk) begin
    class_bank <= start_bank;
    class_row <= {class_link, start_quarter};
    class_is_write <= class_write;
    class_new <= class_value;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      class_rdata <= 3'd0;
    end else if (class_step == 2'd3) begin
      class_rdata <= sel_word[WORD_CLASS_LSB +: 3];
    end
  end

  assign class_busy = class_step != 2'd0;
  assign class_writing = class_step == 2'd3 && class_is_write;
  assign class_word = {5'd0, class_new, sel_word[WORD_CLASS_LSB-1:0]};

  // bank access registers, macros and read capture
  logic [NBANK-1:0]            bank_ce_next;
  logic [NBANK-1:0][63:0]      captured;

  for (genvar b = 0; b < NBANK; b++) begin : gen_bank
    logic        read_hit;
    logic        class_read_hit;
    logic        back_hit;
    logic        held_hit;
    logic        sweep_hit;
    logic        class_write_hit;
    logic        ce_next;
    logic [7:0]  addr_next;
    logic [63:0] wd_next;
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wd;
    logic [63:0] rd;
    logic        reading;
    logic [63:0] capture;
    logic        access_clk;
    logic        capture_clk;

    assign read_hit = issue && issue_bank == BW'(b);
    assign class_read_hit = class_start && start_bank == BW'(b);
    assign back_hit = upd_valid && back_bank == BW'(b) && !read_hit;
    assign held_hit = held_valid && held_bank == BW'(b);
    assign sweep_hit = sweep_busy && sweep_pair == PW'(b / 2);
    assign class_write_hit = class_writing && class_bank == BW'(b);
    assign ce_next = read_hit || class_read_hit || back_hit || held_hit || sweep_hit || class_write_hit;

    always_comb begin
      if (read_hit) begin
        addr_next = issue_row;
      end else if (class_read_hit) begin
        addr_next = {class_link, start_quarter};
      end else if (held_hit) begin
        addr_next = held_row;
      end else if (sweep_busy) begin
        addr_next = sweep_row;
      end else if (class_writing) begin
        addr_next = class_row;
      end else begin
        addr_next = back_row;
      end

      if (held_hit) begin
        wd_next = held_word;
      end else if (sweep_busy) begin
        wd_next = sweep_word;
      end else if (class_writing) begin
        wd_next = class_word;
      end else begin
        wd_next = back_word;
      end
    end

    clock_gate u_access_gate (
      .clk         (clk),
      .enable      (ce_next),
      .test_enable (scan_en),
      .gated_clk   (access_clk)
    );

    always_ff @(posedge clk) begin
      if (core_reset) begin
        ce <= 1'b0;
        reading <= 1'b0;
      end else begin
        ce <= ce_next;
        reading <= ce && !we;
      end
    end

    always_ff @(posedge access_clk) begin
      we <= !(read_hit || class_read_hit);
      addr <= addr_next;
      wd <= wd_next;
    end

    sram_bank u_bank (
      .clk  (clk),
      .addr (addr),
      .ce   (ce),
      .we   (we),
      .wd   (wd),
      .rd   (rd)
    );

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (reading),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= rd;
    end

    assign captured[b] = capture;
    assign bank_ce_next[b] = ce_next;

    always_ff @(posedge clk) begin
      if (!core_reset) begin
        assert ($countones({read_hit, class_read_hit, back_hit, held_hit, sweep_hit, class_write_hit}) <= 1);
      end
    end
  end

  // slot info alongside the read and capture
  logic          capture_valid;
  logic [5:0]    capture_link;
  logic [TW-1:0] capture_tap;
  logic [BW-1:0] capture_bank;
  logic          capture_update;
  logic [15:0]   capture_yi;
  logic [15:0]   capture_yq;
  logic [BW-1:0] sel_bank;
  logic          read_stage_clk;
  logic          sel_stage_clk;

  clock_gate u_read_stage_gate (
    .clk         (clk),
    .enable      (iss_valid),
    .test_enable (scan_en),
    .gated_clk   (read_stage_clk)
  );

  clock_gate u_sel_stage_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (sel_stage_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_valid <= 1'b0;
      sel_valid <= 1'b0;
    end else begin
      capture_valid <= iss_valid;
      sel_valid <= capture_valid;
    end
  end

  always_ff @(posedge read_stage_clk) begin
    capture_link <= iss_link;
    capture_tap <= iss_tap;
    capture_bank <= iss_bank;
    capture_update <= iss_update;
    capture_yi <= iss_yi;
    capture_yq <= iss_yq;
  end

  always_ff @(posedge sel_stage_clk) begin
    sel_link <= capture_link;
    sel_tap <= capture_tap;
    sel_bank <= capture_bank;
    sel_update <= capture_update;
    sel_yi <= capture_yi;
    sel_yq <= capture_yq;
  end

  // bank mux, shared with the class access while the pipeline is empty
  assign sel_word = captured[(class_step == 2'd3) ? class_bank : sel_bank];

  // checks
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert ($countones(bank_ce_next) <= 2);
      assert (!(held_valid && issue && held_bank == issue_bank));
      assert (!((sweep_busy || class_busy) && (issue || upd_valid || held_valid)));
    end
  end

endmodule
