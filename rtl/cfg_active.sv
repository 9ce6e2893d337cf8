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

  // one gate a class keeps each gated clock near 70 flops
  for (genvar k = 0; k < CLASSES; k++) begin : class_cfg
    logic       class_clk;
    class_cfg_t active;

    clock_gate class_gate (
      .clk         (clk),
      .enable      (load | core_reset),
      .test_enable (scan_en),
      .gated_clk   (class_clk)
    );

    always_ff @(posedge class_clk) begin
      if (core_reset) begin
        active <= '0;
      end else begin
        active <= shadow.classes[k];
      end
    end

    assign cfg.classes[k] = active;
  end

  // carriers and initial covariance
  logic                      carrier_clk;
  logic [CARRIERS-1:0][19:0] obs_noise;
  logic [CARRIERS-1:0][13:0] pilots;
  logic [19:0]               init_var;

  clock_gate carrier_gate (
    .clk         (clk),
    .enable      (load | core_reset),
    .test_enable (scan_en),
    .gated_clk   (carrier_clk)
  );

  always_ff @(posedge carrier_clk) begin
    if (core_reset) begin
      obs_noise <= '0;
      pilots <= '0;
      init_var <= '0;
    end else begin
      obs_noise <= shadow.obs_noise;
      pilots <= shadow.pilots;
      init_var <= shadow.init_var;
    end
  end

  assign cfg.obs_noise = obs_noise;
  assign cfg.pilots = pilots;
  assign cfg.init_var = init_var;

endmodule
