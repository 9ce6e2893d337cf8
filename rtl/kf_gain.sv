module kf_gain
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
  input  logic [15:0]        in_yi,
  input  logic [15:0]        in_yq,
  input  logic [17:0]        in_xi,
  input  logic [17:0]        in_xq,
  input  logic [19:0]        in_p,
  input  logic [19:0]        in_r,
  output logic               out_valid,
  output logic [5:0]         out_link,
  output logic [TW-1:0]      out_tap,
  output logic               out_update,
  output logic [2:0]         out_class,
  output logic [17:0]        out_xi,
  output logic [17:0]        out_xq,
  output logic [19:0]        out_p,
  output logic signed [18:0] out_ei,
  output logic signed [18:0] out_eq,
  output logic [20:0]        out_s,
  output logic [29:0]        out_en,
  output logic [16:0]        out_k
);

  localparam int WIDTH = 37;
  localparam int DEPTH = 20;

  if (GAIN_STAGES != 6) begin : stage_check
    $error("kf_gain is built with six gain stages");
  end

  typedef logic [WIDTH-1:0] row_t;
  typedef logic [DEPTH-1:0][WIDTH-1:0] rows_t;
  typedef logic [1:0][WIDTH-1:0] pair_t;
  typedef logic [127:0][15:0] table_t;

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

  // seed table
  function automatic table_t seed_table();
    table_t entries;
    for (int k = 0; k < 128; k++) begin
      entries[k] = seed(k);
    end
    return entries;
  endfunction

  // m * r0 = (128 + idx) * r0 * 2^8 + (m mod 256) * r0. the first term depends on idx alone and is tabulated with
  // the rounding bit of t. only its low 16 bits reach bits 15 to 23 of the sum, which are all that is kept of t.
  function automatic table_t base_table();
    table_t entries;
    for (int k = 0; k < 128; k++) begin
      entries[k] = 16'((128 + k) * seed(k) + 64);
    end
    return entries;
  endfunction

  localparam table_t SEEDS = seed_table();
  localparam table_t BASES = base_table();

  // the tables are read through compares rather than an index. yosys turns an indexed constant array into a ROM
  // and merges its address register into it, which would move the lookup into gain 1.
  function automatic logic [15:0] lookup(table_t entries, logic [6:0] index);
    logic [15:0] entry;
    entry = '0;
    for (int k = 0; k < 128; k++) begin
      if (index == 7'(k)) begin
        entry = entries[k];
      end
    end
    return entry;
  endfunction

  // rounding and complement constants
  localparam row_t DELTA_CONSTANT = row_t'(2 ** 15 + (2 ** 8 - 1));
  localparam row_t GAIN_CONSTANT = row_t'(2 ** 19 + 2 ** 9);
  localparam row_t ENERGY_CONSTANT = row_t'(2 ** 7 + 2 ** 18 + 2 ** 18);

  // innovation variance, innovation, normalization
  logic               sum_valid;
  logic               sum_clk;
  logic [5:0]         sum_link;
  logic [TW-1:0]      sum_tap;
  logic               sum_update;
  logic [2:0]         sum_class;
  logic [17:0]        sum_xi;
  logic [17:0]        sum_xq;
  logic [19:0]        sum_p;
  logic [20:0]        sum_s;
  logic signed [18:0] sum_ei;
  logic signed [18:0] sum_eq;
  logic [4:0]         sum_shift;
  logic [6:0]         sum_index;
  logic [7:0]         sum_fraction;
  logic [20:0]        s;
  logic [4:0]         shift;
  logic [20:0]        sn;

  assign s = in_p + in_r;

  // leading one
  always_comb begin
    shift = '0;
    for (int i = 0; i < 21; i++) begin
      if (s[i]) begin
        shift = 5'(20 - i);
      end
    end
  end

  assign sn = s << shift;

  clock_gate sum_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_link <= in_link;
    sum_tap <= in_tap;
    sum_update <= in_update;
    sum_class <= in_class;
    sum_xi <= in_xi;
    sum_xq <= in_xq;
    sum_p <= in_p;
    sum_s <= s;
    sum_ei <= 19'(signed'({in_yi, 1'b0})) - 19'(signed'(in_xi));
    sum_eq <= 19'(signed'({in_yq, 1'b0})) - 19'(signed'(in_xq));
    sum_shift <= shift;
    sum_index <= sn[19:13];
    sum_fraction <= sn[12:5];
  end

  // seed lookup, m * r0 in carry-save form
  logic               seed_valid;
  logic               seed_clk;
  logic [5:0]         seed_link;
  logic [TW-1:0]      seed_tap;
  logic               seed_update;
  logic [2:0]         seed_class;
  logic [17:0]        seed_xi;
  logic [17:0]        seed_xq;
  logic [19:0]        seed_p;
  logic [20:0]        seed_s;
  logic signed [18:0] seed_ei;
  logic signed [18:0] seed_eq;
  logic [20:0]        seed_pn;
  logic [15:0]        seed_r0;
  pair_t              seed_t;
  logic [15:0]        r0;
  rows_t              t_rows;
  pair_t              t_sums;

  assign r0 = lookup(SEEDS, sum_index);

  always_comb begin
    t_rows = '0;
    for (int j = 0; j < 8; j++) begin
      t_rows[j] = partial(row_t'(r0), sum_fraction[j], j, 1'b0);
    end
    t_rows[8] = row_t'({lookup(BASES, sum_index), 8'h00});
  end

  assign t_sums = carry_save(t_rows, 9);

  clock_gate seed_gate (
    .clk        (clk),
    .enable     (sum_valid),
    .test_enable(scan_en),
    .gated_clk  (seed_clk)
  );

  // p_p never exceeds S, so p_p shifted with S keeps 21 bits and K needs a fixed shift of 20. S = 0 leaves a
  // shift of 0 and a p_p of 0, which gives K = 0 without a special case.
  always_ff @(posedge seed_clk) begin
    seed_link <= sum_link;
    seed_tap <= sum_tap;
    seed_update <= sum_update;
    seed_class <= sum_class;
    seed_xi <= sum_xi;
    seed_xq <= sum_xq;
    seed_p <= sum_p;
    seed_s <= sum_s;
    seed_ei <= sum_ei;
    seed_eq <= sum_eq;
    seed_pn <= 21'(sum_p) << sum_shift;
    seed_r0 <= r0;
    seed_t <= t_sums;
  end

  // newton step as r1 = r0 + delta, with delta = rnd(-r0 * (t - 2^16), 16). r1 stays below 2^16 for every
  // mantissa, so its clamp is left out.
  logic               newton_valid;
  logic               newton_clk;
  logic [5:0]         newton_link;
  logic [TW-1:0]      newton_tap;
  logic               newton_update;
  logic [2:0]         newton_class;
  logic [17:0]        newton_xi;
  logic [17:0]        newton_xq;
  logic [19:0]        newton_p;
  logic [20:0]        newton_s;
  logic signed [18:0] newton_ei;
  logic signed [18:0] newton_eq;
  logic [20:0]        newton_pn;
  logic [15:0]        newton_r0;
  rows_t              newton_delta;
  logic [23:0]        t_value;
  logic signed [8:0]  t_offset;
  rows_t              delta_rows;

  assign t_value = 24'(seed_t[0] + seed_t[1]);

  // t lies within 2^16 - 255 and 2^16 + 253 for every mantissa, so its low nine bits give t - 2^16 exactly.
  assign t_offset = t_value[23:15];

  always_comb begin
    delta_rows = '0;
    for (int j = 0; j < 9; j++) begin
      delta_rows[j] = partial(row_t'(seed_r0), t_offset[j], j, j != 8);
    end
    delta_rows[9] = DELTA_CONSTANT;
  end

  clock_gate newton_gate (
    .clk        (clk),
    .enable     (seed_valid),
    .test_enable(scan_en),
    .gated_clk  (newton_clk)
  );

  // the delta tree is cut after three levels to keep the carry of t and the tree out of one cycle.
  always_ff @(posedge newton_clk) begin
    newton_link <= seed_link;
    newton_tap <= seed_tap;
    newton_update <= seed_update;
    newton_class <= seed_class;
    newton_xi <= seed_xi;
    newton_xq <= seed_xq;
    newton_p <= seed_p;
    newton_s <= seed_s;
    newton_ei <= seed_ei;
    newton_eq <= seed_eq;
    newton_pn <= seed_pn;
    newton_r0 <= seed_r0;
    newton_delta <= compress(delta_rows, 10, 4);
  end

  // delta, p_p * r0 in carry-save form
  logic               reciprocal_valid;
  logic               reciprocal_clk;
  logic [5:0]         reciprocal_link;
  logic [TW-1:0]      reciprocal_tap;
  logic               reciprocal_update;
  logic [2:0]         reciprocal_class;
  logic [17:0]        reciprocal_xi;
  logic [17:0]        reciprocal_xq;
  logic [19:0]        reciprocal_p;
  logic [20:0]        reciprocal_s;
  logic signed [18:0] reciprocal_ei;
  logic signed [18:0] reciprocal_eq;
  logic [20:0]        reciprocal_pn;
  logic signed [9:0]  reciprocal_delta;
  pair_t              reciprocal_base;
  pair_t              delta_sums;
  logic [25:0]        delta_value;
  rows_t              base_rows;
  pair_t              base_sums;

  assign delta_sums = carry_save(newton_delta, 4);
  assign delta_value = 26'(delta_sums[0] + delta_sums[1]);

  always_comb begin
    base_rows = '0;
    for (int j = 0; j < 16; j++) begin
      base_rows[j] = partial(row_t'(newton_pn), newton_r0[j], j, 1'b0);
    end
  end

  assign base_sums = carry_save(base_rows, 16);

  clock_gate reciprocal_gate (
    .clk        (clk),
    .enable     (newton_valid),
    .test_enable(scan_en),
    .gated_clk  (reciprocal_clk)
  );

  always_ff @(posedge reciprocal_clk) begin
    reciprocal_link <= newton_link;
    reciprocal_tap <= newton_tap;
    reciprocal_update <= newton_update;
    reciprocal_class <= newton_class;
    reciprocal_xi <= newton_xi;
    reciprocal_xq <= newton_xq;
    reciprocal_p <= newton_p;
    reciprocal_s <= newton_s;
    reciprocal_ei <= newton_ei;
    reciprocal_eq <= newton_eq;
    reciprocal_pn <= newton_pn;
    reciprocal_delta <= delta_value[25:16];
    reciprocal_base <= base_sums;
  end

  // gain and squares in carry-save form
  logic               product_valid;
  logic               product_clk;
  logic [5:0]         product_link;
  logic [TW-1:0]      product_tap;
  logic               product_update;
  logic [2:0]         product_class;
  logic [17:0]        product_xi;
  logic [17:0]        product_xq;
  logic [19:0]        product_p;
  logic [20:0]        product_s;
  logic signed [18:0] product_ei;
  logic signed [18:0] product_eq;
  pair_t              product_k;
  pair_t              product_ei_square;
  pair_t              product_eq_square;
  rows_t              k_rows;
  rows_t              ei_rows;
  rows_t              eq_rows;

  always_comb begin
    k_rows = '0;
    ei_rows = '0;
    eq_rows = '0;
    for (int j = 0; j < 10; j++) begin
      k_rows[j] = partial(row_t'(reciprocal_pn), reciprocal_delta[j], j, j == 9);
    end
    k_rows[10] = reciprocal_base[0];
    k_rows[11] = reciprocal_base[1];
    k_rows[12] = GAIN_CONSTANT;
    for (int j = 0; j < 19; j++) begin
      ei_rows[j] = partial(row_t'(reciprocal_ei), reciprocal_ei[j], j, j == 18);
      eq_rows[j] = partial(row_t'(reciprocal_eq), reciprocal_eq[j], j, j == 18);
    end
    ei_rows[19] = ENERGY_CONSTANT;
  end

  clock_gate product_gate (
    .clk        (clk),
    .enable     (reciprocal_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_link <= reciprocal_link;
    product_tap <= reciprocal_tap;
    product_update <= reciprocal_update;
    product_class <= reciprocal_class;
    product_xi <= reciprocal_xi;
    product_xq <= reciprocal_xq;
    product_p <= reciprocal_p;
    product_s <= reciprocal_s;
    product_ei <= reciprocal_ei;
    product_eq <= reciprocal_eq;
    product_k <= carry_save(k_rows, 13);
    product_ei_square <= carry_save(ei_rows, 20);
    product_eq_square <= carry_save(eq_rows, 19);
  end

  // gain clamped to 1.0, en
  logic        result_clk;
  logic [36:0] k_value;
  logic [16:0] k_next;
  rows_t       en_rows;
  pair_t       en_sums;
  logic [36:0] en_value;

  assign k_value = product_k[0] + product_k[1];
  assign k_next = k_value[36] ? 17'h10000 : {1'b0, k_value[35:20]};

  always_comb begin
    en_rows = '0;
    en_rows[0] = product_ei_square[0];
    en_rows[1] = product_ei_square[1];
    en_rows[2] = product_eq_square[0];
    en_rows[3] = product_eq_square[1];
  end

  assign en_sums = carry_save(en_rows, 4);
  assign en_value = en_sums[0] + en_sums[1];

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
    out_xi <= product_xi;
    out_xq <= product_xq;
    out_p <= product_p;
    out_s <= product_s;
    out_ei <= product_ei;
    out_eq <= product_eq;
    out_k <= k_next;
    out_en <= 30'(en_value[36:8]);
  end

  // stage valid bits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sum_valid <= 1'b0;
      seed_valid <= 1'b0;
      newton_valid <= 1'b0;
      reciprocal_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
      seed_valid <= sum_valid;
      newton_valid <= seed_valid;
      reciprocal_valid <= newton_valid;
      product_valid <= reciprocal_valid;
      out_valid <= product_valid;
    end
  end

endmodule
