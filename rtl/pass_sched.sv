module pass_sched
  import malchin_kct_pkg::*;
#(
  parameter int TAPS = 32,
  localparam int TW = $clog2(TAPS),
  localparam int TAG_W = 7 + TW,
  localparam int NBANK = banks(TAPS),
  localparam int BW = $clog2(NBANK)
) (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      core_in_reset,
  input  logic                      scan_en,

  input  logic                      strb_symbol,
  input  logic                      strb_slot,

  input  logic                      head_valid,
  input  logic [2:0]                head_source,
  input  logic [2:0][TAG_W-1:0]     source_tag,
  input  logic [2:0][3:0]           source_symbol,
  input  logic [2:0]                source_stale,
  input  logic [2:0]                source_live,
  output logic [15:0]               symbols_done,
  output logic [15:0]               symbols_ahead,
  input  logic [15:0]               head_i,
  input  logic [15:0]               head_q,
  input  logic                      head_pilot,
  input  logic [1:0]                obs_held,
  input  logic                      obs_ready,
  input  logic                      ready_unused,
  output logic                      head_pop,
  output logic                      ready_next,

  input  logic [CARRIERS-1:0][13:0] pilots,
  output logic                      cfg_load,
  input  logic                      credit_return,

  output logic                      issue,
  output logic [BW-1:0]             issue_bank,
  output logic [7:0]                issue_row,
  output logic                      iss_valid,
  output logic [5:0]                iss_link,
  output logic [TW-1:0]             iss_tap,
  output logic [BW-1:0]             iss_bank,
  output logic                      iss_update,
  output logic [15:0]               iss_yi,
  output logic [15:0]               iss_yq,

  output logic                      sweep_start,
  input  logic                      sweep_busy,
  output logic                      class_start,
  input  logic                      class_busy,

  input  logic                      reg_in_reset,
  input  logic                      commit_req,
  input  logic                      init_req,
  input  logic                      clear_req,
  input  logic                      class_req,
  output logic                      commit_ack,
  output logic                      init_ack,
  output logic                      clear_ack,
  output logic                      class_ack,
  output logic                      core_configured,
  output logic                      core_initializing,
  output logic                      core_running,
  output logic [3:0]                core_symbol,
  output logic [15:0]               count_dropped,
  output logic [15:0]               count_skipped,
  output logic [15:0]               count_waits_ended,
  output logic [15:0]               count_overrun
);

  localparam int L = latency(TAPS);
  localparam int FIFO_DEPTH = fifo_depth(TAPS);
  localparam int CW = $clog2(FIFO_DEPTH + 1);
  localparam int QW = $clog2(L + 2);

  // strobe input registers
  logic strobe_seen;
  logic slot_seen;

  always_ff @(posedge clk) begin
    strobe_seen <= strb_symbol;
    slot_seen <= strb_slot;
  end

  // state
  logic                pass_active;
  logic                sweeping;
  logic                class_running;
  logic                configured;
  logic                auto_sweep;
  logic                sweep_acks;
  logic                class_acks;
  logic [3:0]          symbol;
  logic                held_valid;
  logic [3:0]          held_symbol;
  logic [CARRIERS-1:0] pass_pilots;
  logic                wait_ended;
  logic [5:0]          link;
  logic [TW-1:0]       tap;
  logic [BW-1:0]       bank;
  logic [1:0]          quarter;
  logic [CW-1:0]       credit;
  logic [QW-1:0]       quiet;

  // pilot flags of this slot and the two after it, 0 past the end of the pass
  logic [2:0] pilot_ahead;
  logic [2:0] next_carrier;

  assign next_carrier = {1'b0, link[5:4]} + 3'(link[3:0] == 4'hf);

  always_comb begin
    pilot_ahead[0] = pass_active && !wait_ended && pass_pilots[link[5:4]];
    for (int k = 1; k < 3; k++) begin
      if (32'(tap) + k >= TAPS) begin
        pilot_ahead[k] = pass_active && !wait_ended && !next_carrier[2] && pass_pilots[next_carrier[1:0]];
      end else begin
        pilot_ahead[k] = pilot_ahead[0];
      end
    end
  end

  // head against the slot: stale observations and the rest of a stale stream are dropped, a live one of the pass's
  // symbol is matched on its tag, and any other ends the wait
  logic [15:0]       pass_symbols;
  logic              rest_open;
  logic [3:0]        rest_symbol;
  logic [TAG_W-1:0]  rest_tag;
  logic              head_drop;
  logic              head_rest;
  logic              head_same;
  logic              head_later;
  logic              tag_behind;
  logic              tag_equal;

  always_comb begin
    head_drop = 1'b0;
    head_rest = 1'b0;
    head_same = 1'b0;
    tag_behind = 1'b0;
    tag_equal = 1'b0;
    for (int k = 0; k < 3; k++) begin
      logic rest;
      rest = rest_open && source_symbol[k] == rest_symbol && source_tag[k] >= rest_tag;
      head_rest |= head_source[k] && rest;
      head_drop |= head_source[k] && (rest || source_stale[k]);
      head_same |= head_source[k] && source_live[k] && pass_symbols[source_symbol[k]];
      tag_behind |= head_source[k] && source_tag[k] < {1'b0, link, tap};
      tag_equal |= head_source[k] && source_tag[k] == {1'b0, link, tap};
    end
  end

  assign head_later = !head_drop && !head_same;

  // slot decision
  logic pilot_slot;
  logic stale;
  logic starved;
  logic end_wait;
  logic matched;
  logic skipped;
  logic slot_ready;
  logic has_credit;

  assign pilot_slot = pilot_ahead[0];
  assign stale = pilot_slot && head_valid && (head_drop || (head_same && tag_behind));
  assign starved = pilot_slot && !head_valid && held_valid && ready_unused;
  assign end_wait = (pilot_slot && head_valid && head_later) || starved;
  assign matched = pilot_slot && head_valid && !head_drop && head_same && tag_equal;
  assign skipped = pilot_slot && head_valid && !head_drop && head_same && !tag_behind && !tag_equal;
  assign slot_ready = pass_active && (!pilot_slot || end_wait || matched || skipped);
  assign has_credit = credit != '0;
  assign issue = slot_ready && has_credit;
  assign head_pop = stale || (matched && issue);
  assign issue_bank = bank;
  assign issue_row = {link, quarter};

  // requests from the register port
  logic blocked;
  logic commit_pending;
  logic init_pending;
  logic clear_pending;
  logic class_pending;
  logic sweep_due;
  logic work_due;
  logic idle;
  logic drained;

  assign blocked = core_in_reset || reg_in_reset;
  assign commit_pending = !blocked && commit_req != commit_ack;
  assign init_pending = !blocked && init_req != init_ack;
  assign clear_pending = !blocked && clear_req != clear_ack;
  assign class_pending = !blocked && configured && class_req != class_ack;
  assign sweep_due = configured && (auto_sweep || init_pending);
  assign work_due = commit_pending || sweep_due || class_pending;
  assign idle = !pass_active && !sweeping && !class_running;
  assign drained = quiet == QW'(L + 1);

  // work between passes, in the order copy, sweep, class access, pass
  logic last_slot;
  logic pass_end;
  logic pass_chain;
  logic pass_launch;
  logic take_held;
  logic sweep_finish;
  logic class_finish;

  assign cfg_load = idle && drained && commit_pending;
  assign sweep_start = idle && drained && !commit_pending && sweep_due;
  assign class_start = idle && drained && !commit_pending && !sweep_due && class_pending;
  assign last_slot = link == 6'd63 && tap == TW'(TAPS - 1);
  assign pass_end = issue && last_slot;
  assign pass_chain = pass_end && held_valid && !work_due;
  assign pass_launch = idle && held_valid && !work_due;
  assign take_held = pass_chain || pass_launch;
  assign sweep_finish = sweeping && !sweep_busy;
  assign class_finish = class_running && !class_busy;

  // strobes
  logic       strobe;
  logic       request;
  logic       overrun;
  logic [3:0] symbol_next;

  assign strobe = strobe_seen && !core_reset;
  assign request = strobe && configured;
  assign overrun = request && held_valid && !take_held;
  assign symbol_next = (slot_seen || symbol == 4'd13) ? 4'd0 : symbol + 4'd1;

  // observation lookahead over the next two slots
  logic [1:0] window;
  logic [1:0] needed;
  logic [1:0] expected;
  logic       credit_left;

  assign window = issue ? pilot_ahead[2:1] : pilot_ahead[1:0];
  assign needed = 2'(window[0]) + 2'(window[1]);
  assign expected = obs_held - 2'(head_pop) + 2'(obs_ready);
  assign credit_left = credit > CW'(issue);
  assign ready_next = pass_active && !end_wait && !(head_valid && head_later) && credit_left
                      && needed > expected;

  // control
  logic initializing_next;

  assign initializing_next = (sweeping && !sweep_finish) || sweep_start || (auto_sweep && !sweep_start)
                             || (cfg_load && !configured);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pass_active <= 1'b0;
      sweeping <= 1'b0;
      class_running <= 1'b0;
      configured <= 1'b0;
      auto_sweep <= 1'b0;
      symbol <= 4'd13;
      held_valid <= 1'b0;
      credit <= CW'(FIFO_DEPTH);
      quiet <= QW'(L + 1);
      core_initializing <= 1'b0;
    end else begin
      if (strobe) begin
        symbol <= symbol_next;
      end

      if (request) begin
        held_valid <= 1'b1;
      end else if (take_held) begin
        held_valid <= 1'b0;
      end

      if (take_held) begin
        pass_active <= 1'b1;
      end else if (pass_end) begin
        pass_active <= 1'b0;
      end

      if (cfg_load) begin
        configured <= 1'b1;
      end

      if (cfg_load && !configured) begin
        auto_sweep <= 1'b1;
      end else if (sweep_start) begin
        auto_sweep <= 1'b0;
      end

      if (sweep_start) begin
        sweeping <= 1'b1;
      end else if (sweep_finish) begin
        sweeping <= 1'b0;
      end

      if (class_start) begin
        class_running <= 1'b1;
      end else if (class_finish) begin
        class_running <= 1'b0;
      end

      credit <= credit - CW'(issue) + CW'(credit_return);

      if (issue) begin
        quiet <= '0;
      end else if (!drained) begin
        quiet <= quiet + 1'b1;
      end

      core_initializing <= initializing_next;
    end
  end

  // symbol distance (observation - counter) mod 14, kept as a mask over the observation's symbol
  function automatic logic [15:0] symbol_mask(logic [3:0] counter, int low, int high);
    logic [15:0] mask;
    for (int o = 0; o < 16; o++) begin
      int distance;
      distance = (o - int'(counter) + 28) % 14;
      mask[o] = o < SYMBOLS && distance >= low && distance <= high;
    end
    return mask;
  endfunction

  // A symbol is done from the end of its pass until a strobe of that symbol is held, and while no pass of it is held
  // or running; an observation of a done symbol that is not waiting for its strobe is stale (obs_in). Reserved
  // symbol numbers 14 and 15 are always done.
  logic accept;

  assign accept = request && (!held_valid || take_held);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      symbols_done <= '1;
      symbols_ahead <= symbol_mask(4'd13, 1, 6);
    end else begin
      for (int k = 0; k < SYMBOLS; k++) begin
        if (accept && symbol_next == 4'(k)) begin
          symbols_done[k] <= 1'b0;
        end else if (pass_end && pass_symbols[k] && !(held_valid && held_symbol == 4'(k))) begin
          symbols_done[k] <= 1'b1;
        end
      end
      if (strobe) begin
        symbols_ahead <= symbol_mask(symbol_next, 1, 6);
      end
    end
  end

  // The stale observation dropped last opens a stale stream, which the observations after it of the same symbol at
  // or after its tag continue: they are dropped, and the tag of each becomes the stream's last. Any other head judged
  // at a pilot slot, a configuration copy and a core reset close it.
  always_ff @(posedge clk) begin
    if (core_reset || cfg_load) begin
      rest_open <= 1'b0;
    end else if (pilot_slot && head_valid) begin
      rest_open <= head_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_slot && head_valid && head_drop) begin
      for (int k = 0; k < 3; k++) begin
        if (head_source[k]) begin
          rest_symbol <= source_symbol[k];
          rest_tag <= source_tag[k];
        end
      end
    end
  end


  // held strobe and pass setup, no reset needed
  logic setup_clk;

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (take_held),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    pass_symbols <= 16'(1) << held_symbol;
    for (int c = 0; c < CARRIERS; c++) begin
      pass_pilots[c] <= pilots[c][held_symbol];
    end
  end

  always_ff @(posedge clk) begin
    if (request && (!held_valid || take_held)) begin
      held_symbol <= symbol_next;
    end

    if (take_held) begin
      wait_ended <= 1'b0;
    end else if (end_wait) begin
      wait_ended <= 1'b1;
    end
  end

  // slot pointer
  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (issue || take_held),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  // a chained pass starts from the last slot, so the reload does not wait for the issue decision
  always_ff @(posedge pointer_clk) begin
    if (pass_launch || last_slot) begin
      link <= '0;
      tap <= '0;
      bank <= '0;
      quarter <= '0;
    end else begin
      if (tap == TW'(TAPS - 1)) begin
        tap <= '0;
        link <= link + 6'd1;
      end else begin
        tap <= tap + 1'b1;
      end
      if (bank == BW'(NBANK - 1)) begin
        bank <= '0;
        quarter <= quarter + 2'd1;
      end else begin
        bank <= bank + 1'b1;
      end
    end
  end

  // issue register
  logic issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= issue;
    end
  end

  always_ff @(posedge issue_clk) begin
    iss_link <= link;
    iss_tap <= tap;
    iss_bank <= bank;
    iss_update <= matched && head_pilot;
    iss_yi <= head_i;
    iss_yq <= head_q;
  end

  // acknowledges, cleared by a reset of either side
  always_ff @(posedge clk) begin
    if (core_reset || reg_in_reset) begin
      commit_ack <= 1'b0;
      init_ack <= 1'b0;
      clear_ack <= 1'b0;
      class_ack <= 1'b0;
      sweep_acks <= 1'b0;
      class_acks <= 1'b0;
    end else begin
      if (cfg_load) begin
        commit_ack <= commit_req;
      end

      if (clear_pending) begin
        clear_ack <= clear_req;
      end

      if (sweep_start) begin
        sweep_acks <= init_pending;
      end else if (sweep_finish) begin
        sweep_acks <= 1'b0;
      end
      if (sweep_finish && sweep_acks) begin
        init_ack <= init_req;
      end

      if (class_start) begin
        class_acks <= 1'b1;
      end else if (class_finish) begin
        class_acks <= 1'b0;
      end
      if (class_finish && class_acks) begin
        class_ack <= class_req;
      end
    end
  end

  // counters
  function automatic logic [15:0] bump(logic [15:0] value, logic event_seen);
    return (event_seen && value != 16'hffff) ? value + 16'd1 : value;
  endfunction

  always_ff @(posedge clk) begin
    if (core_reset || clear_pending) begin
      count_dropped <= '0;
      count_skipped <= '0;
      count_waits_ended <= '0;
      count_overrun <= '0;
    end else begin
      count_dropped <= bump(count_dropped, stale);
      count_skipped <= bump(count_skipped, skipped && issue);
      count_waits_ended <= bump(count_waits_ended, end_wait);
      count_overrun <= bump(count_overrun, overrun);
    end
  end

  assign core_configured = configured;
  assign core_running = pass_active;
  assign core_symbol = symbol;

  // checks
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (credit <= CW'(FIFO_DEPTH));
      assert (!(issue && !pass_active));
      assert (!(pass_active && (sweeping || class_running)));
      assert (!(sweep_start && !drained));
    end
  end

endmodule
