module proof_top;
  reg [1:0] phase = 2'd0;
  reg [3:0] step = 4'd0;

  always @($global_clock) begin
    phase <= phase + 2'd1;
    if (step != 4'd15)
      step <= step + 4'd1;
  end

  // clk toggles every step; reg_clk rises with clk at phase 0 to 1 and falls with it at phase 2 to 3
  wire clk = phase[0];
  wire reg_clk = phase == 2'd1 || phase == 2'd2;

  wire rst_n = $anyseq;
  wire reg_rst_n = $anyseq;

  always @* begin
    if (step < 4'd8)
      assume (!rst_n && !reg_rst_n);
  end

  wire obs_valid = $anyseq;
  wire [15:0] obs_i = $anyseq;
  wire [15:0] obs_q = $anyseq;
  wire [5:0] obs_link = $anyseq;
  wire [4:0] obs_tap = $anyseq;
  wire [3:0] obs_symbol = $anyseq;
  wire obs_pilot = $anyseq;
  wire strb_symbol = $anyseq;
  wire strb_slot = $anyseq;
  wire est_ready = $anyseq;
  wire axi_awvalid = $anyseq;
  wire [11:0] axi_awaddr = $anyseq;
  wire axi_wvalid = $anyseq;
  wire [31:0] axi_wdata = $anyseq;
  wire [3:0] axi_wstrb = $anyseq;
  wire axi_bready = $anyseq;
  wire axi_arvalid = $anyseq;
  wire [11:0] axi_araddr = $anyseq;
  wire axi_rready = $anyseq;

  wire [2:0] probe_class_read;
  wire [2:0] probe_class_read_mutant;

  malchin_kct dut (
    .clk (clk), .reg_clk (reg_clk), .rst_n (rst_n), .reg_rst_n (reg_rst_n),
    .obs_valid (obs_valid), .obs_ready (), .obs_i (obs_i), .obs_q (obs_q), .obs_link (obs_link),
    .obs_tap (obs_tap), .obs_symbol (obs_symbol), .obs_pilot (obs_pilot),
    .strb_symbol (strb_symbol), .strb_slot (strb_slot),
    .est_valid (), .est_ready (est_ready), .est_i (), .est_q (), .est_var (), .est_link (), .est_tap (),
    .est_pilot (),
    .rpt_valid (), .rpt_link (), .rpt_innov (), .rpt_var (),
    .axi_awvalid (axi_awvalid), .axi_awready (), .axi_awaddr (axi_awaddr), .axi_wvalid (axi_wvalid), .axi_wready (),
    .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb), .axi_bvalid (), .axi_bready (axi_bready), .axi_bresp (),
    .axi_arvalid (axi_arvalid), .axi_arready (), .axi_araddr (axi_araddr), .axi_rvalid (), .axi_rready (axi_rready),
    .axi_rdata (), .axi_rresp (),
    .scan_en (1'b0), .scan_in (8'd0), .scan_out (),
    .probe_class_read (probe_class_read), .probe_class_read_mutant (probe_class_read_mutant)
  );

  always @* begin
    if (step == 4'd15)
      assert (probe_class_read == probe_class_read_mutant);
  end
endmodule
