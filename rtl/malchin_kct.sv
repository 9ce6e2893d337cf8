module malchin_kct
  import malchin_kct_pkg::*;
#(
  parameter int TAPS = 32,
  localparam int TW = $clog2(TAPS)
) (
  input  logic          clk,
  input  logic          reg_clk,
  input  logic          rst_n,
  input  logic          reg_rst_n,

  input  logic          obs_valid,
  output logic          obs_ready,
  input  logic [15:0]   obs_i,
  input  logic [15:0]   obs_q,
  input  logic [5:0]    obs_link,
  input  logic [TW-1:0] obs_tap,
  input  logic [3:0]    obs_symbol,
  input  logic          obs_pilot,

  input  logic          strb_symbol,
  input  logic          strb_slot,

  output logic          est_valid,
  input  logic          est_ready,
  output logic [17:0]   est_i,
  output logic [17:0]   est_q,
  output logic [19:0]   est_var,
  output logic [5:0]    est_link,
  output logic [TW-1:0] est_tap,
  output logic          est_pilot,

  output logic          rpt_valid,
  output logic [5:0]    rpt_link,
  output logic [31:0]   rpt_innov,
  output logic [31:0]   rpt_var,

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

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

endmodule
