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

  localparam int NBANK = banks(TAPS);
  localparam int BW = $clog2(NBANK);

  if (!taps_legal(TAPS)) begin : gen_taps_check
    $error("TAPS must be 24 to 40 in steps of 4");
  end

  // core resets
  logic core_reset;
  logic reset_tail;
  logic core_in_reset;

  always_ff @(posedge clk) begin
    core_reset <= !rst_n;
    reset_tail <= core_reset;
    core_in_reset <= core_reset || reset_tail;
  end

  // register port and configuration
  cfg_t          shadow;
  cfg_t          cfg;
  logic          cfg_load;
  logic          reg_in_reset;
  logic          commit_req;
  logic          init_req;
  logic          clear_req;
  logic          class_req;
  logic          commit_ack;
  logic          init_ack;
  logic          clear_ack;
  logic          class_ack;
  logic          class_write;
  logic [5:0]    class_link;
  logic [TW-1:0] class_tap;
  logic [2:0]    class_value;
  logic [2:0]    class_rdata;
  logic          core_configured;
  logic          core_initializing;
  logic          core_running;
  logic [3:0]    core_symbol;
  logic [15:0]   count_dropped;
  logic [15:0]   count_skipped;
  logic [15:0]   count_waits_ended;
  logic [15:0]   count_overrun;

  reg_axi #(.TAPS(TAPS)) u_reg_axi (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (scan_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .reg_in_reset      (reg_in_reset),
    .shadow            (shadow),
    .commit_req        (commit_req),
    .init_req          (init_req),
    .clear_req         (clear_req),
    .class_req         (class_req),
    .class_write       (class_write),
    .class_link        (class_link),
    .class_tap         (class_tap),
    .class_value       (class_value),
    .core_in_reset     (core_in_reset),
    .core_configured   (core_configured),
    .core_initializing (core_initializing),
    .core_running      (core_running),
    .core_symbol       (core_symbol),
    .commit_ack        (commit_ack),
    .init_ack          (init_ack),
    .clear_ack         (clear_ack),
    .class_ack         (class_ack),
    .class_rdata       (class_rdata),
    .count_dropped     (count_dropped),
    .count_skipped     (count_skipped),
    .count_waits_ended (count_waits_ended),
    .count_overrun     (count_overrun)
  );

  cfg_active u_cfg_active (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .shadow     (shadow),
    .load       (cfg_load),
    .cfg        (cfg)
  );

  // observation input
  logic          ready_next;
  logic          head_pop;
  logic          head_valid;
  logic [2:0]    head_source;
  logic [2:0][TW+6:0] source_tag;
  logic [2:0][3:0] source_symbol;
  logic [2:0]    source_stale;
  logic [2:0]    source_live;
  logic [15:0]   symbols_done;
  logic [15:0]   symbols_ahead;
  logic [15:0]   head_i;
  logic [15:0]   head_q;
  logic          head_pilot;
  logic [1:0]    obs_held;
  logic          ready_unused;

  obs_in #(.TAPS(TAPS)) u_obs_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .obs_valid     (obs_valid),
    .obs_ready     (obs_ready),
    .obs_i         (obs_i),
    .obs_q         (obs_q),
    .obs_link      (obs_link),
    .obs_tap       (obs_tap),
    .obs_symbol    (obs_symbol),
    .obs_pilot     (obs_pilot),
    .ready_next    (ready_next),
    .head_pop      (head_pop),
    .symbols_done  (symbols_done),
    .symbols_ahead (symbols_ahead),
    .head_valid    (head_valid),
    .head_source   (head_source),
    .source_tag    (source_tag),
    .source_symbol (source_symbol),
    .source_stale  (source_stale),
    .source_live   (source_live),
    .head_i        (head_i),
    .head_q        (head_q),
    .head_pilot    (head_pilot),
    .held          (obs_held),
    .ready_unused  (ready_unused)
  );

  // scheduler
  logic          credit_return;
  logic          issue;
  logic [BW-1:0] issue_bank;
  logic [7:0]    issue_row;
  logic          iss_valid;
  logic [5:0]    iss_link;
  logic [TW-1:0] iss_tap;
  logic [BW-1:0] iss_bank;
  logic          iss_update;
  logic [15:0]   iss_yi;
  logic [15:0]   iss_yq;
  logic          sweep_start;
  logic          sweep_busy;
  logic          class_start;
  logic          class_busy;

  pass_sched #(.TAPS(TAPS)) u_pass_sched (
    .clk               (clk),
    .core_reset        (core_reset),
    .core_in_reset     (core_in_reset),
    .scan_en           (scan_en),
    .strb_symbol       (strb_symbol),
    .strb_slot         (strb_slot),
    .head_valid        (head_valid),
    .head_source       (head_source),
    .source_tag        (source_tag),
    .source_symbol     (source_symbol),
    .source_stale      (source_stale),
    .source_live       (source_live),
    .symbols_done      (symbols_done),
    .symbols_ahead     (symbols_ahead),
    .head_i            (head_i),
    .head_q            (head_q),
    .head_pilot        (head_pilot),
    .obs_held          (obs_held),
    .obs_ready         (obs_ready),
    .ready_unused      (ready_unused),
    .head_pop          (head_pop),
    .ready_next        (ready_next),
    .pilots            (cfg.pilots),
    .cfg_load          (cfg_load),
    .credit_return     (credit_return),
    .issue             (issue),
    .issue_bank        (issue_bank),
    .issue_row         (issue_row),
    .iss_valid         (iss_valid),
    .iss_link          (iss_link),
    .iss_tap           (iss_tap),
    .iss_bank          (iss_bank),
    .iss_update        (iss_update),
    .iss_yi            (iss_yi),
    .iss_yq            (iss_yq),
    .sweep_start       (sweep_start),
    .sweep_busy        (sweep_busy),
    .class_start       (class_start),
    .class_busy        (class_busy),
    .reg_in_reset      (reg_in_reset),
    .commit_req        (commit_req),
    .init_req          (init_req),
    .clear_req         (clear_req),
    .class_req         (class_req),
    .commit_ack        (commit_ack),
    .init_ack          (init_ack),
    .clear_ack         (clear_ack),
    .class_ack         (class_ack),
    .core_configured   (core_configured),
    .core_initializing (core_initializing),
    .core_running      (core_running),
    .core_symbol       (core_symbol),
    .count_dropped     (count_dropped),
    .count_skipped     (count_skipped),
    .count_waits_ended (count_waits_ended),
    .count_overrun     (count_overrun)
  );

  // tap store
  logic          sel_valid;
  logic [5:0]    sel_link;
  logic [TW-1:0] sel_tap;
  logic          sel_update;
  logic [15:0]   sel_yi;
  logic [15:0]   sel_yq;
  logic [63:0]   sel_word;

  logic          upd_valid;
  logic [5:0]    upd_link;
  logic [TW-1:0] upd_tap;
  logic          upd_update;
  logic [2:0]    upd_class;
  logic [17:0]   upd_xi;
  logic [17:0]   upd_xq;
  logic [19:0]   upd_p;
  logic [31:0]   upd_innov;

  tap_store #(.TAPS(TAPS)) u_tap_store (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .issue       (issue),
    .issue_bank  (issue_bank),
    .issue_row   (issue_row),
    .iss_valid   (iss_valid),
    .iss_link    (iss_link),
    .iss_tap     (iss_tap),
    .iss_bank    (iss_bank),
    .iss_update  (iss_update),
    .iss_yi      (iss_yi),
    .iss_yq      (iss_yq),
    .sel_valid   (sel_valid),
    .sel_link    (sel_link),
    .sel_tap     (sel_tap),
    .sel_update  (sel_update),
    .sel_yi      (sel_yi),
    .sel_yq      (sel_yq),
    .sel_word    (sel_word),
    .upd_valid   (upd_valid),
    .upd_link    (upd_link),
    .upd_tap     (upd_tap),
    .upd_class   (upd_class),
    .upd_xi      (upd_xi),
    .upd_xq      (upd_xq),
    .upd_p       (upd_p),
    .init_var    (cfg.init_var),
    .sweep_start (sweep_start),
    .sweep_busy  (sweep_busy),
    .class_start (class_start),
    .class_write (class_write),
    .class_link  (class_link),
    .class_tap   (class_tap),
    .class_value (class_value),
    .class_busy  (class_busy),
    .class_rdata (class_rdata)
  );

  // predict
  logic          pre_valid;
  logic [5:0]    pre_link;
  logic [TW-1:0] pre_tap;
  logic          pre_update;
  logic [2:0]    pre_class;
  logic [15:0]   pre_yi;
  logic [15:0]   pre_yq;
  logic [17:0]   pre_xi;
  logic [17:0]   pre_xq;
  logic [19:0]   pre_p;
  logic [19:0]   pre_r;

  kf_predict #(.TAPS(TAPS)) u_kf_predict (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .in_valid   (sel_valid),
    .in_link    (sel_link),
    .in_tap     (sel_tap),
    .in_update  (sel_update),
    .in_yi      (sel_yi),
    .in_yq      (sel_yq),
    .in_word    (sel_word),
    .cfg        (cfg),
    .out_valid  (pre_valid),
    .out_link   (pre_link),
    .out_tap    (pre_tap),
    .out_update (pre_update),
    .out_class  (pre_class),
    .out_yi     (pre_yi),
    .out_yq     (pre_yq),
    .out_xi     (pre_xi),
    .out_xq     (pre_xq),
    .out_p      (pre_p),
    .out_r      (pre_r)
  );

  // gain
  logic          gain_valid;
  logic [5:0]    gain_link;
  logic [TW-1:0] gain_tap;
  logic          gain_update;
  logic [2:0]    gain_class;
  logic [17:0]   gain_xi;
  logic [17:0]   gain_xq;
  logic [19:0]   gain_p;
  logic [18:0]   gain_ei;
  logic [18:0]   gain_eq;
  logic [20:0]   gain_s;
  logic [29:0]   gain_en;
  logic [16:0]   gain_k;

  kf_gain #(.TAPS(TAPS)) u_kf_gain (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .in_valid   (pre_valid),
    .in_link    (pre_link),
    .in_tap     (pre_tap),
    .in_update  (pre_update),
    .in_class   (pre_class),
    .in_yi      (pre_yi),
    .in_yq      (pre_yq),
    .in_xi      (pre_xi),
    .in_xq      (pre_xq),
    .in_p       (pre_p),
    .in_r       (pre_r),
    .out_valid  (gain_valid),
    .out_link   (gain_link),
    .out_tap    (gain_tap),
    .out_update (gain_update),
    .out_class  (gain_class),
    .out_xi     (gain_xi),
    .out_xq     (gain_xq),
    .out_p      (gain_p),
    .out_ei     (gain_ei),
    .out_eq     (gain_eq),
    .out_s      (gain_s),
    .out_en     (gain_en),
    .out_k      (gain_k)
  );

  // update
  kf_update #(.TAPS(TAPS)) u_kf_update (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .in_valid   (gain_valid),
    .in_link    (gain_link),
    .in_tap     (gain_tap),
    .in_update  (gain_update),
    .in_class   (gain_class),
    .in_xi      (gain_xi),
    .in_xq      (gain_xq),
    .in_p       (gain_p),
    .in_ei      (gain_ei),
    .in_eq      (gain_eq),
    .in_s       (gain_s),
    .in_en      (gain_en),
    .in_k       (gain_k),
    .out_valid  (upd_valid),
    .out_link   (upd_link),
    .out_tap    (upd_tap),
    .out_update (upd_update),
    .out_class  (upd_class),
    .out_xi     (upd_xi),
    .out_xq     (upd_xq),
    .out_p      (upd_p),
    .out_innov  (upd_innov)
  );

  // estimates and link sums
  est_fifo #(.TAPS(TAPS)) u_est_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .push          (upd_valid),
    .push_link     (upd_link),
    .push_tap      (upd_tap),
    .push_pilot    (upd_update),
    .push_xi       (upd_xi),
    .push_xq       (upd_xq),
    .push_p        (upd_p),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_i         (est_i),
    .est_q         (est_q),
    .est_var       (est_var),
    .est_link      (est_link),
    .est_tap       (est_tap),
    .est_pilot     (est_pilot),
    .credit_return (credit_return)
  );

  link_acc #(.TAPS(TAPS)) u_link_acc (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .in_valid   (upd_valid),
    .in_link    (upd_link),
    .in_tap     (upd_tap),
    .in_innov   (upd_innov),
    .in_p       (upd_p),
    .rpt_valid  (rpt_valid),
    .rpt_link   (rpt_link),
    .rpt_innov  (rpt_innov),
    .rpt_var    (rpt_var)
  );

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
