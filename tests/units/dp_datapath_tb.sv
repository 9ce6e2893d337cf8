`timescale 1ps / 1ps

module dp_datapath_tb;
  import malchin_kct_pkg::*;

  parameter int TAPS = 32;
  localparam int TW = $clog2(TAPS);
  localparam int SLOTS = 40000;

  typedef struct packed {
    logic [31:0]  gap;
    logic [31:0]  link;
    logic [31:0]  tap;
    logic [31:0]  update;
    logic [31:0]  yi;
    logic [31:0]  yq;
    logic [63:0]  word;
    logic [3:0]   spare;
    cfg_t         cfg;
  } stimulus_t;

  typedef struct packed {
    logic [31:0] link;
    logic [31:0] tap;
    logic [31:0] update;
    logic [31:0] class_number;
    logic [31:0] yi;
    logic [31:0] yq;
    logic [31:0] xi_p;
    logic [31:0] xq_p;
    logic [31:0] p_p;
    logic [31:0] r;
    logic [31:0] s;
    logic [31:0] ei;
    logic [31:0] eq;
    logic [31:0] en;
    logic [31:0] k;
    logic [31:0] xi_n;
    logic [31:0] xq_n;
    logic [31:0] p_n;
    logic [31:0] innov;
  } expected_t;

  typedef struct packed {
    logic [31:0] link;
    logic [31:0] innov;
    logic [31:0] variance;
  } report_t;

  stimulus_t stimuli [SLOTS];
  expected_t expected [SLOTS];
  report_t   reports [SLOTS];

  logic clk;
  logic rst_n;
  logic core_reset;
  logic scan_en;

  initial begin
    clk = 1'b0;
    forever begin
      #500 clk = ~clk;
    end
  end

  // chain under test
  logic          in_valid;
  logic [5:0]    in_link;
  logic [TW-1:0] in_tap;
  logic          in_update;
  logic [15:0]   in_yi;
  logic [15:0]   in_yq;
  logic [63:0]   in_word;
  cfg_t          cfg;

  logic               predict_valid;
  logic [5:0]         predict_link;
  logic [TW-1:0]      predict_tap;
  logic               predict_update;
  logic [2:0]         predict_class;
  logic [15:0]        predict_yi;
  logic [15:0]        predict_yq;
  logic [17:0]        predict_xi;
  logic [17:0]        predict_xq;
  logic [19:0]        predict_p;
  logic [19:0]        predict_r;
  logic               gain_valid;
  logic [5:0]         gain_link;
  logic [TW-1:0]      gain_tap;
  logic               gain_update;
  logic [2:0]         gain_class;
  logic [17:0]        gain_xi;
  logic [17:0]        gain_xq;
  logic [19:0]        gain_p;
  logic signed [18:0] gain_ei;
  logic signed [18:0] gain_eq;
  logic [20:0]        gain_s;
  logic [29:0]        gain_en;
  logic [16:0]        gain_k;
  logic               update_valid;
  logic [5:0]         update_link;
  logic [TW-1:0]      update_tap;
  logic               update_update;
  logic [2:0]         update_class;
  logic [17:0]        update_xi;
  logic [17:0]        update_xq;
  logic [19:0]        update_p;
  logic signed [31:0] update_innov;
  logic               rpt_valid;
  logic [5:0]         rpt_link;
  logic signed [31:0] rpt_innov;
  logic signed [31:0] rpt_var;

  kf_predict #(.TAPS(TAPS)) predict (
    .clk       (clk),
    .core_reset(core_reset),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_link   (in_link),
    .in_tap    (in_tap),
    .in_update (in_update),
    .in_yi     (in_yi),
    .in_yq     (in_yq),
    .in_word   (in_word),
    .cfg       (cfg),
    .out_valid (predict_valid),
    .out_link  (predict_link),
    .out_tap   (predict_tap),
    .out_update(predict_update),
    .out_class (predict_class),
    .out_yi    (predict_yi),
    .out_yq    (predict_yq),
    .out_xi    (predict_xi),
    .out_xq    (predict_xq),
    .out_p     (predict_p),
    .out_r     (predict_r)
  );

  kf_gain #(.TAPS(TAPS)) gain (
    .clk       (clk),
    .core_reset(core_reset),
    .scan_en   (scan_en),
    .in_valid  (predict_valid),
    .in_link   (predict_link),
    .in_tap    (predict_tap),
    .in_update (predict_update),
    .in_class  (predict_class),
    .in_yi     (predict_yi),
    .in_yq     (predict_yq),
    .in_xi     (predict_xi),
    .in_xq     (predict_xq),
    .in_p      (predict_p),
    .in_r      (predict_r),
    .out_valid (gain_valid),
    .out_link  (gain_link),
    .out_tap   (gain_tap),
    .out_update(gain_update),
    .out_class (gain_class),
    .out_xi    (gain_xi),
    .out_xq    (gain_xq),
    .out_p     (gain_p),
    .out_ei    (gain_ei),
    .out_eq    (gain_eq),
    .out_s     (gain_s),
    .out_en    (gain_en),
    .out_k     (gain_k)
  );

  kf_update #(.TAPS(TAPS)) update (
    .clk       (clk),
    .core_reset(core_reset),
    .scan_en   (scan_en),
    .in_valid  (gain_valid),
    .in_link   (gain_link),
    .in_tap    (gain_tap),
    .in_update (gain_update),
    .in_class  (gain_class),
    .in_xi     (gain_xi),
    .in_xq     (gain_xq),
    .in_p      (gain_p),
    .in_ei     (gain_ei),
    .in_eq     (gain_eq),
    .in_s      (gain_s),
    .in_en     (gain_en),
    .in_k      (gain_k),
    .out_valid (update_valid),
    .out_link  (update_link),
    .out_tap   (update_tap),
    .out_update(update_update),
    .out_class (update_class),
    .out_xi    (update_xi),
    .out_xq    (update_xq),
    .out_p     (update_p),
    .out_innov (update_innov)
  );

  link_acc #(.TAPS(TAPS)) accumulator (
    .clk       (clk),
    .rst_n     (rst_n),
    .core_reset(core_reset),
    .scan_en   (scan_en),
    .in_valid  (update_valid),
    .in_link   (update_link),
    .in_tap    (update_tap),
    .in_innov  (update_innov),
    .in_p      (update_p),
    .rpt_valid (rpt_valid),
    .rpt_link  (rpt_link),
    .rpt_innov (rpt_innov),
    .rpt_var   (rpt_var)
  );

  // tally
  int passed;
  int failed;
  int shown;

  task automatic check(string name, int index, logic [31:0] actual, logic [31:0] wanted, int width);
    logic [31:0] mask;
    mask = (width == 32) ? '1 : (32'd1 << width) - 1;
    if ((actual & mask) == (wanted & mask)) begin
      passed++;
    end else begin
      failed++;
      if (shown < 20) begin
        shown++;
        $display("FAIL %s slot %0d: got %h, expected %h", name, index, actual & mask, wanted & mask);
      end
    end
  endtask

  // stage monitors
  int predicted;
  int gained;
  int updated;
  int reported;

  always @(posedge clk) begin
    if (predict_valid) begin
      check("predict link", predicted, 32'(predict_link), expected[predicted].link, 6);
      check("predict tap", predicted, 32'(predict_tap), expected[predicted].tap, TW);
      check("predict update", predicted, 32'(predict_update), expected[predicted].update, 1);
      check("predict class", predicted, 32'(predict_class), expected[predicted].class_number, 3);
      check("predict yi", predicted, 32'(predict_yi), expected[predicted].yi, 16);
      check("predict yq", predicted, 32'(predict_yq), expected[predicted].yq, 16);
      check("predict xi", predicted, 32'(predict_xi), expected[predicted].xi_p, 18);
      check("predict xq", predicted, 32'(predict_xq), expected[predicted].xq_p, 18);
      check("predict p", predicted, 32'(predict_p), expected[predicted].p_p, 20);
      check("predict r", predicted, 32'(predict_r), expected[predicted].r, 20);
      predicted++;
    end
    if (gain_valid) begin
      check("gain link", gained, 32'(gain_link), expected[gained].link, 6);
      check("gain tap", gained, 32'(gain_tap), expected[gained].tap, TW);
      check("gain update", gained, 32'(gain_update), expected[gained].update, 1);
      check("gain class", gained, 32'(gain_class), expected[gained].class_number, 3);
      check("gain xi", gained, 32'(gain_xi), expected[gained].xi_p, 18);
      check("gain xq", gained, 32'(gain_xq), expected[gained].xq_p, 18);
      check("gain p", gained, 32'(gain_p), expected[gained].p_p, 20);
      check("gain s", gained, 32'(gain_s), expected[gained].s, 21);
      check("gain ei", gained, 32'(gain_ei), expected[gained].ei, 19);
      check("gain eq", gained, 32'(gain_eq), expected[gained].eq, 19);
      check("gain en", gained, 32'(gain_en), expected[gained].en, 30);
      check("gain k", gained, 32'(gain_k), expected[gained].k, 17);
      gained++;
    end
    if (update_valid) begin
      check("update link", updated, 32'(update_link), expected[updated].link, 6);
      check("update tap", updated, 32'(update_tap), expected[updated].tap, TW);
      check("update update", updated, 32'(update_update), expected[updated].update, 1);
      check("update class", updated, 32'(update_class), expected[updated].class_number, 3);
      check("update xi", updated, 32'(update_xi), expected[updated].xi_n, 18);
      check("update xq", updated, 32'(update_xq), expected[updated].xq_n, 18);
      check("update p", updated, 32'(update_p), expected[updated].p_n, 20);
      check("update innov", updated, update_innov, expected[updated].innov, 32);
      updated++;
    end
    if (rpt_valid) begin
      check("report link", reported, 32'(rpt_link), reports[reported].link, 6);
      check("report innov", reported, rpt_innov, reports[reported].innov, 32);
      check("report var", reported, rpt_var, reports[reported].variance, 32);
      reported++;
    end
  end

  // Inputs change on the falling edge. Verilator applies a nonblocking write from an initial block that waits on
  // the rising edge before the gated clocks of that edge, so the stage registers would see the new value.
  int count;
  int report_count;
  string folder;

  task automatic idle();
    in_valid <= 1'b0;
    in_link <= 6'($urandom);
    in_tap <= TW'($urandom);
    in_update <= 1'($urandom);
    in_yi <= 16'($urandom);
    in_yq <= 16'($urandom);
    in_word <= {$urandom, $urandom};
    cfg <= {22{$urandom}};
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/stim.hex"}, stimuli);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/report.hex"}, reports);
    count = 0;
    while (count < SLOTS - 1 && stimuli[count].gap != '1) begin
      count++;
    end
    report_count = 0;
    while (report_count < SLOTS - 1 && reports[report_count].link != '1) begin
      report_count++;
    end
    if (count == 0 || stimuli[count].gap != '1 || reports[report_count].link != '1) begin
      $display("FAIL vectors missing or unterminated in %s", folder);
      $display("0 passed, 1 failed");
      $finish;
    end

    scan_en = 1'b0;
    rst_n = 1'b0;
    core_reset = 1'b1;
    idle();
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    core_reset <= 1'b0;

    for (int i = 0; i < count; i++) begin
      for (int g = 0; g < int'(stimuli[i].gap); g++) begin
        @(negedge clk);
        idle();
      end
      @(negedge clk);
      in_valid <= 1'b1;
      in_link <= 6'(stimuli[i].link);
      in_tap <= TW'(stimuli[i].tap);
      in_update <= stimuli[i].update[0];
      in_yi <= 16'(stimuli[i].yi);
      in_yq <= 16'(stimuli[i].yq);
      in_word <= stimuli[i].word;
      cfg <= stimuli[i].cfg;
    end
    @(negedge clk);
    idle();
    repeat (40) @(negedge clk);

    check("slots predicted", 0, predicted, count, 32);
    check("slots through gain", 0, gained, count, 32);
    check("slots updated", 0, updated, count, 32);
    check("reports", 0, reported, report_count, 32);
    $display("%0d slots, %0d reports", count, report_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
