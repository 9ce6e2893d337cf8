module ICGx1_ASAP7_75t_L (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enable;

  always @*
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
