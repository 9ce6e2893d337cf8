module est_fifo
  import malchin_kct_pkg::*;
#(
  parameter int TAPS = 32,
  localparam int TW = $clog2(TAPS)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_reset,
  input  logic          scan_en,

  input  logic          push,
  input  logic [5:0]    push_link,
  input  logic [TW-1:0] push_tap,
  input  logic          push_pilot,
  input  logic [17:0]   push_xi,
  input  logic [17:0]   push_xq,
  input  logic [19:0]   push_p,

  output logic          est_valid,
  input  logic          est_ready,
  output logic [17:0]   est_i,
  output logic [17:0]   est_q,
  output logic [19:0]   est_var,
  output logic [5:0]    est_link,
  output logic [TW-1:0] est_tap,
  output logic          est_pilot,

  output logic          credit_return
);

  localparam int DEPTH = fifo_depth(TAPS);
  localparam int AW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [5:0]    link;
    logic [TW-1:0] tap;
    logic          pilot;
    logic [17:0]   xi;
    logic [17:0]   xq;
    logic [19:0]   p;
  } estimate_t;

  estimate_t              incoming;
  estimate_t [DEPTH-1:0]  stored;
  logic [AW-1:0]          write_index;
  logic [AW-1:0]          read_index;
  logic [CW-1:0]          count;
  logic                   load;

  assign incoming.link = push_link;
  assign incoming.tap = push_tap;
  assign incoming.pilot = push_pilot;
  assign incoming.xi = push_xi;
  assign incoming.xq = push_xq;
  assign incoming.p = push_p;

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    estimate_t value;
    logic      entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == AW'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= incoming;
    end

    assign stored[k] = value;
  end

  // pointers and fill
  logic [CW-1:0] count_pushed;
  logic [CW-1:0] count_loaded;

  assign load = count != '0 && (!est_valid || est_ready);
  assign count_pushed = count + CW'(push);
  assign count_loaded = count_pushed - 1'b1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == AW'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (load) begin
        read_index <= (read_index == AW'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= load ? count_loaded : count_pushed;
    end
  end

  // output register
  estimate_t head;
  logic      output_clk;

  assign head = stored[read_index];

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    est_i <= head.xi;
    est_q <= head.xq;
    est_var <= head.p;
    est_link <= head.link;
    est_tap <= head.tap;
    est_pilot <= head.pilot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_reset) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= load || (est_valid && !est_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= est_valid && est_ready;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(push && count == CW'(DEPTH)));
      assert (count <= CW'(DEPTH));
    end
  end

endmodule
