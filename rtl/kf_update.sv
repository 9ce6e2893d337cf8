module kf_update
  import malchin_kct_pkg::*;
#(
  parameter int TAPS = 32,
  localparam int TW = $clog2(TAPS)
) (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [5:0]         in_link,
  input  logic [TW-1:0]      in_tap,
  input  logic               in_update,
  input  logic [2:0]         in_class,
  input  logic [17:0]        in_xi,
  input  logic [17:0]        in_xq,
  input  logic [19:0]        in_p,
  input  logic signed [18:0] in_ei,
  input  logic signed [18:0] in_eq,
  input  logic [20:0]        in_s,
  input  logic [29:0]        in_en,
  input  logic [16:0]        in_k,
  output logic               out_valid,
  output logic [5:0]         out_link,
  output logic [TW-1:0]      out_tap,
  output logic               out_update,
  output logic [2:0]         out_class,
  output logic [17:0]        out_xi,
  output logic [17:0]        out_xq,
  output logic [19:0]        out_p,
  output logic signed [31:0] out_innov
);

  localparam int WIDTH = 37;
  localparam int DEPTH = 19;
  localparam int PAD = pad_stages(TAPS);

  if (UPDATE_STAGES != 3) begin : stage_check
    $error("kf_update is built with three update stages");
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
  localparam row_t X_CONSTANT = row_t'(2 ** 15);
  localparam row_t P_CONSTANT = row_t'((2 ** 15 - 1) + (2 ** 17 - 1));

  // gain products in carry-save form
  logic          product_valid;
  logic          product_clk;
  logic [5:0]    product_link;
  logic [TW-1:0] product_tap;
  logic          product_update;
  logic [2:0]    product_class;
  pair_t         product_xi;
  pair_t         product_xq;
  pair_t         product_p;
  logic [31:0]   product_innov;
  logic [16:0]   gain;
  rows_t         xi_rows;
  rows_t         xq_rows;
  rows_t         p_rows;

  // a predict-only slot runs with a gain of 0, which returns x_p and p_p unchanged.
  assign gain = in_update ? in_k : '0;

  // p_p - rnd(K * p_p, 16) is formed as floor((p_p * 2^16 - K * p_p + 2^15 - 1) / 2^16).
  always_comb begin
    xi_rows = '0;
    xq_rows = '0;
    p_rows = '0;
    for (int j = 0; j < 17; j++) begin
      xi_rows[j] = partial(row_t'(in_ei), gain[j], j, 1'b0);
      xq_rows[j] = partial(row_t'(in_eq), gain[j], j, 1'b0);
      p_rows[j] = partial(row_t'(in_p), gain[j], j, 1'b1);
    end
    xi_rows[17] = row_t'(signed'(in_xi)) << 16;
    xq_rows[17] = row_t'(signed'(in_xq)) << 16;
    p_rows[17] = row_t'(in_p) << 16;
    xi_rows[18] = X_CONSTANT;
    xq_rows[18] = X_CONSTANT;
    p_rows[18] = P_CONSTANT;
  end

  clock_gate product_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_link <= in_link;
    product_tap <= in_tap;
    product_update <= in_update;
    product_class <= in_class;
    product_xi <= carry_save(xi_rows, 19);
    product_xq <= carry_save(xq_rows, 19);
    product_p <= carry_save(p_rows, 19);
    product_innov <= in_update ? 32'(in_en) - 32'({in_s, 6'b0}) : '0;
  end

  // rounded sums
  logic               sum_valid;
  logic               sum_clk;
  logic [5:0]         sum_link;
  logic [TW-1:0]      sum_tap;
  logic               sum_update;
  logic [2:0]         sum_class;
  logic signed [19:0] sum_xi;
  logic signed [19:0] sum_xq;
  logic [19:0]        sum_p;
  logic [31:0]        sum_innov;
  logic [35:0]        xi_value;
  logic [35:0]        xq_value;
  logic [35:0]        p_value;

  assign xi_value = 36'(product_xi[0] + product_xi[1]);
  assign xq_value = 36'(product_xq[0] + product_xq[1]);
  assign p_value = 36'(product_p[0] + product_p[1]);

  clock_gate sum_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  // K never exceeds 2^16, so p_n lies between 0 and p_p and needs no clamp.
  always_ff @(posedge sum_clk) begin
    sum_link <= product_link;
    sum_tap <= product_tap;
    sum_update <= product_update;
    sum_class <= product_class;
    sum_xi <= xi_value[35:16];
    sum_xq <= xq_value[35:16];
    sum_p <= p_value[35:16];
    sum_innov <= product_innov;
  end

  // saturate
  logic               result_valid;
  logic               result_clk;
  logic [5:0]         result_link;
  logic [TW-1:0]      result_tap;
  logic               result_update;
  logic [2:0]         result_class;
  logic [17:0]        result_xi;
  logic [17:0]        result_xq;
  logic [19:0]        result_p;
  logic signed [31:0] result_innov;
  logic [17:0]        xi_next;
  logic [17:0]        xq_next;

  always_comb begin
    xi_next = sum_xi[17:0];
    if (sum_xi > 20'sd131071) begin
      xi_next = 18'h1ffff;
    end else if (sum_xi < -20'sd131072) begin
      xi_next = 18'h20000;
    end
    xq_next = sum_xq[17:0];
    if (sum_xq > 20'sd131071) begin
      xq_next = 18'h1ffff;
    end else if (sum_xq < -20'sd131072) begin
      xq_next = 18'h20000;
    end
  end

  clock_gate result_gate (
    .clk        (clk),
    .enable     (sum_valid),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_link <= sum_link;
    result_tap <= sum_tap;
    result_update <= sum_update;
    result_class <= sum_class;
    result_xi <= xi_next;
    result_xq <= xq_next;
    result_p <= sum_p;
    result_innov <= sum_innov;
  end

  // stage valid bits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      sum_valid <= product_valid;
      result_valid <= sum_valid;
    end
  end

  // pad stage
  if (PAD == 1) begin : pad
    logic pad_clk;

    clock_gate pad_gate (
      .clk        (clk),
      .enable     (result_valid),
      .test_enable(scan_en),
      .gated_clk  (pad_clk)
    );

    always_ff @(posedge pad_clk) begin
      out_link <= result_link;
      out_tap <= result_tap;
      out_update <= result_update;
      out_class <= result_class;
      out_xi <= result_xi;
      out_xq <= result_xq;
      out_p <= result_p;
      out_innov <= result_innov;
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= result_valid;
      end
    end
  end else begin : no_pad
    assign out_valid = result_valid;
    assign out_link = result_link;
    assign out_tap = result_tap;
    assign out_update = result_update;
    assign out_class = result_class;
    assign out_xi = result_xi;
    assign out_xq = result_xq;
    assign out_p = result_p;
    assign out_innov = result_innov;
  end

endmodule
