module sram_bank (
  input  logic        clk,
  input  logic [7:0]  addr,
  input  logic        ce,
  input  logic        we,
  input  logic [63:0] wd,
  output logic [63:0] rd
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .addr_in (addr),
    .ce_in   (ce),
    .we_in   (we),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
