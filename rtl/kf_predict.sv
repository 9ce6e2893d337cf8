module kf_predict
  import malchin_kct_pkg::*;
#(
  parameter int TAPS = 32,
  localparam int TW = $clog2(TAPS)
) (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic [5:0]    in_link,
  input  logic [TW-1:0] in_tap,
  input  logic          in_update,
  input  logic [15:0]   in_yi,
  input  logic [15:0]   in_yq,
  input  logic [63:0]   in_word,
  input  cfg_t          cfg,
  output logic          out_valid,
  output logic [5:0]    out_link,
  output logic [TW-1:0] out_tap,
  output logic          out_update,
  output logic [2:0]    out_class,
  output logic [15:0]   out_yi,
  output logic [15:0]   out_yq,
  output logic [17:0]   out_xi,
  output logic [17:0]   out_xq,
  output logic [19:0]   out_p,
  output logic [19:0]   out_r
);

  localparam int WIDTH = 37;
  localparam int DEPTH = 33;

  if (PREDICT_STAGES != 2) begin : stage_check
    $error("kf_predict is built with two predict stages");
  end

  typedef logic [WIDTH-1:0] row_t;
  typedef logic [DEPTH-1:0][WIDTH-1:0] rows_t;
  typedef logic [1:0][WIDTH-1:0] pair_t;

  // carry-save reduction
  function automatic rows_t compress(rows_t rows, int count, int target);
    rows_t next;
    int kept;
    while (count > target) begin
      next = '0;
      kept = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        next[kept] = rows[i] ^ rows[i + 1] ^ rows[i + 2];
        next[kept + 1] = ((rows[i] & rows[i + 1]) | (rows[i] & rows[i + 2]) | (rows[i + 1] & rows[i + 2])) << 1;
        kept += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        next[kept] = rows[i];
        kept++;
      end
      rows = next;
      count = kept;
    end
    return rows;
  endfunction

  function automatic pair_t carry_save(rows_t rows, int count);
    rows_t reduced;
    reduced = compress(rows, count, 2);
    return reduced[1:0];
  endfunction

  // a negative row is entered as its complement, and the missing 2^shift is carried in the constant row.
  function automatic row_t partial(row_t multiplicand, logic select, int shift, bit negative);
    row_t row;
    row = multiplicand & {WIDTH{select}};
    if (negative) begin
      row = ~row;
    end
    return row << shift;
  endfunction

  // rounding and complement constants
  localparam row_t XI_CONSTANT = row_t'(2 ** 14 + 2 ** 15 + (2 ** 15 - 1));
  localparam row_t XQ_CONSTANT = row_t'(2 ** 14 + 2 ** 15 + 2 ** 15);

  // select
  logic               select_valid;
  logic               select_clk;
  logic [5:0]         select_link;
  logic [TW-1:0]      select_tap;
  logic               select_update;
  logic [2:0]         select_class;
  logic [15:0]        select_yi;
  logic [15:0]        select_yq;
  logic signed [17:0] select_xi;
  logic signed [17:0] select_xq;
  logic [19:0]        select_p;
  logic [15:0]        select_ai;
  logic [15:0]        select_aq;
  logic [15:0]        select_mag;
  logic [19:0]        select_qnoise;
  logic [19:0]        select_r;
  class_cfg_t         class_parameters;

  assign class_parameters = cfg.classes[in_word[WORD_CLASS_LSB+:3]];

  clock_gate select_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_link <= in_link;
    select_tap <= in_tap;
    select_update <= in_update;
    select_class <= in_word[WORD_CLASS_LSB+:3];
    select_yi <= in_yi;
    select_yq <= in_yq;
    select_xi <= in_word[WORD_XI_LSB+:18];
    select_xq <= in_word[WORD_XQ_LSB+:18];
    select_p <= in_word[WORD_P_LSB+:20];
    select_ai <= class_parameters.ai;
    select_aq <= class_parameters.aq;
    select_mag <= class_parameters.mag;
    select_qnoise <= class_parameters.qnoise;
    select_r <= cfg.obs_noise[in_link[5:4]];
  end

  // partial products
  rows_t xi_rows;
  rows_t xq_rows;
  rows_t p_rows;

  always_comb begin
    xi_rows = '0;
    xq_rows = '0;
    p_rows = '0;
    for (int j = 0; j < 16; j++) begin
      xi_rows[j] = partial(row_t'(select_xi), select_ai[j], j, j == 15);
      xi_rows[16 + j] = partial(row_t'(select_xq), select_aq[j], j, j != 15);
      xq_rows[j] = partial(row_t'(select_xq), select_ai[j], j, j == 15);
      xq_rows[16 + j] = partial(row_t'(select_xi), select_aq[j], j, j == 15);
      p_rows[j] = partial(row_t'(select_p), select_mag[j], j, 1'b0);
    end
    xi_rows[32] = XI_CONSTANT;
    xq_rows[32] = XQ_CONSTANT;
    // Qn is added above the rounding bit of M * p, so both fit in one row.
    p_rows[16] = row_t'({select_qnoise, 15'h4000});
  end

  // products in carry-save form
  logic          product_valid;
  logic          product_clk;
  logic [5:0]    product_link;
  logic [TW-1:0] product_tap;
  logic          product_update;
  logic [2:0]    product_class;
  logic [15:0]   product_yi;
  logic [15:0]   product_yq;
  logic [19:0]   product_r;
  pair_t         product_xi;
  pair_t         product_xq;
  pair_t         product_p;
  pair_t         xi_sums;
  pair_t         xq_sums;
  pair_t         p_sums;

  assign xi_sums = carry_save(xi_rows, 33);
  assign xq_sums = carry_save(xq_rows, 33);
  assign p_sums = carry_save(p_rows, 17);

  clock_gate product_gate (
    .clk        (clk),
    .enable     (select_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_link <= select_link;
    product_tap <= select_tap;
    product_update <= select_update;
    product_class <= select_class;
    product_yi <= select_yi;
    product_yq <= select_yq;
    product_r <= select_r;
    product_xi <= xi_sums;
    product_xq <= xq_sums;
    product_p <= p_sums;
  end

  // round and saturate
  logic signed [34:0] xi_value;
  logic signed [34:0] xq_value;
  logic [36:0]        p_value;
  logic signed [19:0] xi_rounded;
  logic signed [19:0] xq_rounded;
  logic [21:0]        p_rounded;
  logic [17:0]        xi_next;
  logic [17:0]        xq_next;
  logic [19:0]        p_next;

  assign xi_value = 35'(product_xi[0] + product_xi[1]);
  assign xq_value = 35'(product_xq[0] + product_xq[1]);
  assign p_value = product_p[0] + product_p[1];

  assign xi_rounded = xi_value[34:15];
  assign xq_rounded = xq_value[34:15];
  assign p_rounded = p_value[36:15];

  always_comb begin
    xi_next = xi_rounded[17:0];
    if (xi_rounded > 20'sd131071) begin
      xi_next = 18'h1ffff;
    end else if (xi_rounded < -20'sd131072) begin
      xi_next = 18'h20000;
    end
    xq_next = xq_rounded[17:0];
    if (xq_rounded > 20'sd131071) begin
      xq_next = 18'h1ffff;
    end else if (xq_rounded < -20'sd131072) begin
      xq_next = 18'h20000;
    end
    p_next = p_rounded[19:0];
    if (p_rounded[21:20] != 2'b00) begin
      p_next = 20'hfffff;
    end
  end

  logic result_clk;

  clock_gate result_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_link <= product_link;
    out_tap <= product_tap;
    out_update <= product_update;
    out_class <= product_class;
    out_yi <= product_yi;
    out_yq <= product_yq;
    out_r <= product_r;
    out_xi <= xi_next;
    out_xq <= xq_next;
    out_p <= p_next;
  end

  // stage valid bits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      select_valid <= in_valid;
      product_valid <= select_valid;
      out_valid <= product_valid;
    end
  end

endmodule
