module obs_in
  import malchin_kct_pkg::*;
#(
  parameter int TAPS = 32,
  localparam int TW = $clog2(TAPS),
  localparam int TAG_W = 7 + TW
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_reset,
  input  logic          scan_en,

  input  logic          obs_valid,
  output logic          obs_ready,
  input  logic [15:0]   obs_i,
  input  logic [15:0]   obs_q,
  input  logic [5:0]    obs_link,
  input  logic [TW-1:0] obs_tap,
  input  logic [3:0]    obs_symbol,
  input  logic          obs_pilot,

  input  logic          ready_next,
  input  logic          head_pop,
  input  logic [15:0]   symbols_done,
  input  logic [15:0]   symbols_ahead,
  output logic          head_valid,
  output logic [2:0]    head_source,
  output logic [2:0][TAG_W-1:0] source_tag,
  output logic [2:0][3:0]  source_symbol,
  output logic [2:0]    source_stale,
  output logic [2:0]    source_live,
  output logic [15:0]   head_i,
  output logic [15:0]   head_q,
  output logic          head_pilot,
  output logic [1:0]    held,
  output logic          ready_unused
);

  typedef struct packed {
    logic [15:0]      i;
    logic [15:0]      q;
    logic [TAG_W-1:0] tag;
    logic [3:0]       symbol;
    logic             pilot;
  } entry_t;

  // input registers
  logic          valid_seen;
  logic          ready_seen;
  logic [15:0]   in_i;
  logic [15:0]   in_q;
  logic [5:0]    in_link;
  logic [TW-1:0] in_tap;
  logic [3:0]    in_symbol;
  logic          in_pilot;
  logic          input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (obs_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_i <= obs_i;
    in_q <= obs_q;
    in_link <= obs_link;
    in_tap <= obs_tap;
    in_symbol <= obs_symbol;
    in_pilot <= obs_pilot;
  end

  // the symbol at the port is seen at every edge, also while the observation waits there. A transfer that a core
  // reset discards does not end the offer: the observation offered again after it is the same one.
  logic       stall_seen;
  logic [3:0] port_symbol;

  always_ff @(posedge clk) begin
    valid_seen <= obs_valid;
    ready_seen <= obs_ready;
    stall_seen <= valid_seen && (!ready_seen || core_reset);
    port_symbol <= obs_symbol;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_reset) begin
      obs_ready <= 1'b0;
    end else begin
      obs_ready <= ready_next;
    end
  end

  logic   in_valid;
  entry_t incoming;

  assign in_valid = valid_seen && ready_seen;
  assign ready_unused = ready_seen && !valid_seen;

  // the tag link * TAPS + tap as {link, tap} with the tap below TAPS, so that tags compare as plain numbers
  logic tap_wraps;

  assign tap_wraps = 32'(in_tap) >= TAPS;
  assign incoming.i = in_i;
  assign incoming.q = in_q;
  assign incoming.tag = tap_wraps ? {7'(in_link) + 7'd1, TW'(32'(in_tap) - TAPS)} : {1'b0, in_link, in_tap};
  assign incoming.symbol = in_symbol;
  assign incoming.pilot = in_pilot;

  // skid buffer
  logic   [1:0] count;
  logic   [1:0] count_next;
  logic         empty;
  logic         write_slot;
  logic         read_slot;
  entry_t       entry0;
  entry_t       entry1;
  logic         entry0_clk;
  logic         entry1_clk;

  clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (in_valid && !write_slot),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (in_valid && write_slot),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= incoming;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= incoming;
  end

  // an observation taken straight from the input register is also written, but its slot is not kept
  assign count_next = count + 2'(in_valid) - 2'(head_pop);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= 2'd0;
      empty <= 1'b1;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      count <= count_next;
      empty <= count_next == 2'd0;
      if (in_valid && !(count == 2'd0 && head_pop)) begin
        write_slot <= !write_slot;
      end
      if (head_pop && count != 2'd0) begin
        read_slot <= !read_slot;
      end
    end
  end

  // Each observation is bound to a pass from the edge at which it is first offered. While its symbol has a pass held
  // or running it is live and bound to that pass; while it lies 1 to 6 symbols after the symbol counter and has not
  // been bound, it waits for its strobe; otherwise it is stale. A bound observation becomes stale when its pass ends,
  // and stale ones stay stale. An observation at the port through a core reset is stale.
  function automatic logic stale_next(logic stale, logic bound, logic done, logic ahead);
    return stale || (done && (bound || !ahead));
  endfunction

  logic first_offer;
  logic port_bound_q;
  logic port_stale_q;
  logic port_bound;
  logic port_stale;
  logic port_done;
  logic [1:0] entry_bound;
  logic [1:0] entry_stale;
  logic [1:0] entry_done;
  logic [1:0] entry_ahead;
  logic [1:0][3:0] entry_symbol;

  assign first_offer = valid_seen && !stall_seen;
  assign port_bound = port_bound_q && !first_offer;
  assign port_stale = port_stale_q && !first_offer;
  assign port_done = symbols_done[port_symbol];
  assign entry_symbol = {entry1.symbol, entry0.symbol};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      entry_done[k] = symbols_done[entry_symbol[k]];
      entry_ahead[k] = symbols_ahead[entry_symbol[k]];
    end
  end

  logic incoming_stale;
  logic incoming_bound;

  assign incoming_stale = stale_next(port_stale, port_bound, port_done, symbols_ahead[port_symbol]);
  assign incoming_bound = port_bound || !port_done;

  always_ff @(posedge clk) begin
    port_bound_q <= !core_reset && incoming_bound;
    port_stale_q <= core_reset || incoming_stale;
    for (int k = 0; k < 2; k++) begin
      if (in_valid && write_slot == 1'(k)) begin
        entry_bound[k] <= incoming_bound;
        entry_stale[k] <= incoming_stale;
      end else begin
        entry_bound[k] <= entry_bound[k] || !entry_done[k];
        entry_stale[k] <= stale_next(entry_stale[k], entry_bound[k], entry_done[k], entry_ahead[k]);
      end
    end
  end

  // the state of each source at this cycle, so that the scheduler judges the head before it selects
  assign source_stale = {stale_next(entry_stale[1], entry_bound[1], entry_done[1], entry_ahead[1]),
                         stale_next(entry_stale[0], entry_bound[0], entry_done[0], entry_ahead[0]),
                         incoming_stale};
  assign source_live = {!source_stale[2] && !entry_done[1], !source_stale[1] && !entry_done[0],
                        !source_stale[0] && !port_done};

  // head, with the tag and symbol of every source so that the scheduler compares before it selects
  assign head_source = {!empty && read_slot, !empty && !read_slot, empty};
  assign source_tag = {entry1.tag, entry0.tag, incoming.tag};
  assign source_symbol = {entry1.symbol, entry0.symbol, incoming.symbol};
  assign head_valid = !empty || in_valid;

  always_comb begin
    if (empty) begin
      {head_i, head_q, head_pilot} = {incoming.i, incoming.q, incoming.pilot};
    end else if (read_slot) begin
      {head_i, head_q, head_pilot} = {entry1.i, entry1.q, entry1.pilot};
    end else begin
      {head_i, head_q, head_pilot} = {entry0.i, entry0.q, entry0.pilot};
    end
  end
  assign held = count + 2'(in_valid);

  // checks
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(count == 2'd2 && in_valid));
      assert (!(head_pop && !head_valid));
    end
  end

endmodule
