module link_acc
  import malchin_kct_pkg::*;
#(
  parameter int TAPS = 32,
  localparam int TW = $clog2(TAPS)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               core_reset,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [5:0]         in_link,
  input  logic [TW-1:0]      in_tap,
  input  logic signed [31:0] in_innov,
  input  logic [19:0]        in_p,
  output logic               rpt_valid,
  output logic [5:0]         rpt_link,
  output logic signed [31:0] rpt_innov,
  output logic signed [31:0] rpt_var
);

  // saturating add
  function automatic logic signed [31:0] add_saturated(logic signed [31:0] sum, logic signed [31:0] term);
    logic signed [32:0] total;
    total = 33'(sum) + 33'(term);
    if (total > 33'sd2147483647) begin
      return 32'sh7fffffff;
    end
    if (total < -33'sd2147483648) begin
      return 32'sh80000000;
    end
    return total[31:0];
  endfunction

  logic               first;
  logic               last;
  logic signed [31:0] var_term;
  logic signed [31:0] innov_sum;
  logic signed [31:0] var_sum;
  logic signed [31:0] innov_next;
  logic signed [31:0] var_next;

  assign first = in_tap == '0;
  assign last = in_tap == TW'(TAPS - 1);
  assign var_term = 32'({in_p, 6'b0});
  assign innov_next = first ? in_innov : add_saturated(innov_sum, in_innov);
  assign var_next = first ? var_term : add_saturated(var_sum, var_term);

  // sums
  logic sum_clk;

  clock_gate sum_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    innov_sum <= innov_next;
    var_sum <= var_next;
  end

  // report
  logic report_clk;

  clock_gate report_gate (
    .clk        (clk),
    .enable     (in_valid && last),
    .test_enable(scan_en),
    .gated_clk  (report_clk)
  );

  always_ff @(posedge report_clk) begin
    rpt_link <= in_link;
    rpt_innov <= innov_next;
    rpt_var <= var_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_reset) begin
      rpt_valid <= 1'b0;
    end else begin
      rpt_valid <= in_valid && last;
    end
  end

endmodule
