module cfg_active
  import malchin_kct_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  logic scan_en,
  input  cfg_t shadow,
  input  logic load,
  output cfg_t cfg
);

  logic load_clk;

  clock_gate load_gate (
    .clk         (clk),
    .enable      (load | core_reset),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (core_reset) begin
      cfg <= '0;
    end else begin
      cfg <= shadow;
    end
  end

endmodule
