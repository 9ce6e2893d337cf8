module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
  // read data left free at every step, so the proof holds for any memory contents and timing
  assign rd_out = $anyseq;
endmodule
