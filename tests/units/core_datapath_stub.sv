module core_datapath_stub
  import malchin_kct_pkg::*;
#(
  parameter int TAPS = 32,
  localparam int TW = $clog2(TAPS)
) (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          in_valid,
  input  logic [5:0]    in_link,
  input  logic [TW-1:0] in_tap,
  input  logic          in_update,
  input  logic [15:0]   in_yi,
  input  logic [63:0]   in_word,
  output logic          out_valid,
  output logic [5:0]    out_link,
  output logic [TW-1:0] out_tap,
  output logic          out_update,
  output logic [2:0]    out_class,
  output logic [17:0]   out_xi,
  output logic [17:0]   out_xq,
  output logic [19:0]   out_p
);

  // same depth as kf_predict, kf_gain and kf_update together
  localparam int DEPTH = latency(TAPS) - 3;

  typedef struct packed {
    logic          valid;
    logic [5:0]    link;
    logic [TW-1:0] tap;
    logic          update;
    logic [2:0]    class_index;
    logic [17:0]   xi;
    logic [17:0]   xq;
    logic [19:0]   p;
  } stage_t;

  stage_t first;
  stage_t stages [DEPTH];

  // xi counts the passes over the tap, xq keeps the last observation used
  always_comb begin
    first.valid = in_valid;
    first.link = in_link;
    first.tap = in_tap;
    first.update = in_update;
    first.class_index = in_word[WORD_CLASS_LSB +: 3];
    first.xi = in_word[WORD_XI_LSB +: 18] + 18'd1;
    first.xq = in_update ? {2'b00, in_yi} : in_word[WORD_XQ_LSB +: 18];
    first.p = in_word[WORD_P_LSB +: 20];
  end

  always_ff @(posedge clk) begin
    stages[0] <= first;
    for (int k = 1; k < DEPTH; k++) begin
      stages[k] <= stages[k - 1];
    end
    if (core_reset) begin
      for (int k = 0; k < DEPTH; k++) begin
        stages[k].valid <= 1'b0;
      end
    end
  end

  assign out_valid = stages[DEPTH - 1].valid;
  assign out_link = stages[DEPTH - 1].link;
  assign out_tap = stages[DEPTH - 1].tap;
  assign out_update = stages[DEPTH - 1].update;
  assign out_class = stages[DEPTH - 1].class_index;
  assign out_xi = stages[DEPTH - 1].xi;
  assign out_xq = stages[DEPTH - 1].xq;
  assign out_p = stages[DEPTH - 1].p;

endmodule
