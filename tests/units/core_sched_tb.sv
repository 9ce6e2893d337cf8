`timescale 1ns / 1ps

module core_sched_tb;
  import malchin_kct_pkg::*;

  parameter int TAPS = 32;
  localparam int TW = $clog2(TAPS);
  localparam int NBANK = banks(TAPS);
  localparam int BW = $clog2(NBANK);
  localparam int SLOTS = LINKS * TAPS;

  // clock and core resets, as in the top
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_reset;
  logic reset_tail;
  logic core_in_reset;

  always #0.5 clk = !clk;

  always_ff @(posedge clk) begin
    core_reset <= !rst_n;
    reset_tail <= core_reset;
    core_in_reset <= core_reset || reset_tail;
  end

  // ports of the core
  logic          obs_valid = 1'b0;
  logic          obs_ready;
  logic [15:0]   obs_i = '0;
  logic [15:0]   obs_q = '0;
  logic [5:0]    obs_link = '0;
  logic [TW-1:0] obs_tap = '0;
  logic [3:0]    obs_symbol = '0;
  logic          obs_pilot = 1'b0;
  logic          strb_symbol = 1'b0;
  logic          strb_slot = 1'b0;
  logic          est_valid;
  logic          est_ready = 1'b1;
  logic [17:0]   est_i;
  logic [17:0]   est_q;
  logic [19:0]   est_var;
  logic [5:0]    est_link;
  logic [TW-1:0] est_tap;
  logic          est_pilot;

  // register port side, driven directly
  logic          reg_in_reset = 1'b0;
  logic          commit_req = 1'b0;
  logic          init_req = 1'b0;
  logic          clear_req = 1'b0;
  logic          class_req = 1'b0;
  logic          commit_ack;
  logic          init_ack;
  logic          clear_ack;
  logic          class_ack;
  logic          class_write = 1'b0;
  logic [5:0]    class_link = '0;
  logic [TW-1:0] class_tap = '0;
  logic [2:0]    class_value = '0;
  logic [2:0]    class_rdata;
  logic          core_configured;
  logic          core_initializing;
  logic          core_running;
  logic [3:0]    core_symbol;
  logic [15:0]   count_dropped;
  logic [15:0]   count_skipped;
  logic [15:0]   count_waits_ended;
  logic [15:0]   count_overrun;

  // configuration, copied on cfg_load
  logic [CARRIERS-1:0][13:0] shadow_pilots = '0;
  logic [19:0]               shadow_init_var = '0;
  logic [CARRIERS-1:0][13:0] active_pilots;
  logic [19:0]               active_init_var;
  logic                      cfg_load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active_pilots <= '0;
      active_init_var <= '0;
    end else if (cfg_load) begin
      active_pilots <= shadow_pilots;
      active_init_var <= shadow_init_var;
    end
  end

  // units under test
  logic             ready_next;
  logic             head_pop;
  logic             head_valid;
  logic [2:0]       head_source;
  logic [2:0][TW+6:0] source_tag;
  logic [2:0][3:0]  source_symbol;
  logic [2:0]       source_stale;
  logic [2:0]       source_live;
  logic [15:0]      symbols_done;
  logic [15:0]      symbols_ahead;
  logic [15:0]      head_i;
  logic [15:0]      head_q;
  logic             head_pilot;
  logic [1:0]       obs_held;
  logic             ready_unused;
  logic             credit_return;
  logic             issue;
  logic [BW-1:0]    issue_bank;
  logic [7:0]       issue_row;
  logic             iss_valid;
  logic [5:0]       iss_link;
  logic [TW-1:0]    iss_tap;
  logic [BW-1:0]    iss_bank;
  logic             iss_update;
  logic [15:0]      iss_yi;
  logic [15:0]      iss_yq;
  logic             sweep_start;
  logic             sweep_busy;
  logic             class_start;
  logic             class_busy;
  logic             sel_valid;
  logic [5:0]       sel_link;
  logic [TW-1:0]    sel_tap;
  logic             sel_update;
  logic [15:0]      sel_yi;
  logic [15:0]      sel_yq;
  logic [63:0]      sel_word;
  logic             upd_valid;
  logic [5:0]       upd_link;
  logic [TW-1:0]    upd_tap;
  logic             upd_update;
  logic [2:0]       upd_class;
  logic [17:0]      upd_xi;
  logic [17:0]      upd_xq;
  logic [19:0]      upd_p;

  obs_in #(.TAPS(TAPS)) u_obs_in (
    .clk, .rst_n, .core_reset, .scan_en(1'b0), .obs_valid, .obs_ready, .obs_i, .obs_q, .obs_link, .obs_tap,
    .obs_symbol, .obs_pilot, .ready_next, .head_pop, .symbols_done, .symbols_ahead, .head_valid, .head_source,
    .source_tag, .source_symbol, .source_stale, .source_live, .head_i, .head_q, .head_pilot, .held(obs_held),
    .ready_unused
  );

  pass_sched #(.TAPS(TAPS)) u_pass_sched (
    .clk, .core_reset, .core_in_reset, .scan_en(1'b0), .strb_symbol, .strb_slot, .head_valid, .head_source,
    .source_tag, .source_symbol, .source_stale, .source_live, .symbols_done, .symbols_ahead, .head_i, .head_q, .head_pilot, .obs_held, .obs_ready, .ready_unused, .head_pop,
    .ready_next, .pilots(active_pilots), .cfg_load, .credit_return, .issue, .issue_bank, .issue_row, .iss_valid,
    .iss_link, .iss_tap, .iss_bank, .iss_update, .iss_yi, .iss_yq, .sweep_start, .sweep_busy, .class_start,
    .class_busy, .reg_in_reset, .commit_req, .init_req, .clear_req, .class_req, .commit_ack, .init_ack,
    .clear_ack, .class_ack, .core_configured, .core_initializing, .core_running, .core_symbol, .count_dropped,
    .count_skipped, .count_waits_ended, .count_overrun
  );

  tap_store #(.TAPS(TAPS)) u_tap_store (
    .clk, .core_reset, .scan_en(1'b0), .issue, .issue_bank, .issue_row, .iss_valid, .iss_link, .iss_tap,
    .iss_bank, .iss_update, .iss_yi, .iss_yq, .sel_valid, .sel_link, .sel_tap, .sel_update, .sel_yi, .sel_yq,
    .sel_word, .upd_valid, .upd_link, .upd_tap, .upd_class, .upd_xi, .upd_xq, .upd_p,
    .init_var(active_init_var), .sweep_start, .sweep_busy, .class_start, .class_write, .class_link, .class_tap,
    .class_value, .class_busy, .class_rdata
  );

  core_datapath_stub #(.TAPS(TAPS)) u_datapath (
    .clk, .core_reset, .in_valid(sel_valid), .in_link(sel_link), .in_tap(sel_tap), .in_update(sel_update),
    .in_yi(sel_yi), .in_word(sel_word), .out_valid(upd_valid), .out_link(upd_link), .out_tap(upd_tap),
    .out_update(upd_update), .out_class(upd_class), .out_xi(upd_xi), .out_xq(upd_xq), .out_p(upd_p)
  );

  est_fifo #(.TAPS(TAPS)) u_est_fifo (
    .clk, .rst_n, .core_reset, .scan_en(1'b0), .push(upd_valid), .push_link(upd_link), .push_tap(upd_tap),
    .push_pilot(upd_update), .push_xi(upd_xi), .push_xq(upd_xq), .push_p(upd_p), .est_valid, .est_ready, .est_i,
    .est_q, .est_var, .est_link, .est_tap, .est_pilot, .credit_return
  );

  // tally
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("pass %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // observation source, offering its queue without gaps
  typedef struct {
    logic [15:0] value;
    int          link;
    int          tap;
    logic [3:0]  symbol;
    logic        pilot;
    bit          bound;
    bit          stale;
  } observation_t;

  observation_t source [$];
  observation_t model_queue [$];
  longint       accepted_at [int];
  bit           offer_in_reset = 1'b0;

  always @(negedge clk) begin
    obs_valid = (rst_n || offer_in_reset) && source.size() > 0;
    if (obs_valid) begin
      obs_i = source[0].value;
      obs_q = ~source[0].value;
      obs_link = 6'(source[0].link);
      obs_tap = TW'(source[0].tap);
      obs_symbol = source[0].symbol;
      obs_pilot = source[0].pilot;
    end
  end

  always @(posedge clk) begin
    if (obs_valid && obs_ready) begin
      accepted_at[source[0].link * TAPS + source[0].tap] = cycle;
      void'(source.pop_front());
    end
  end

  function automatic void add_observation(int link, int tap, logic [3:0] symbol, bit pilot, int value);
    observation_t observation;
    observation = '{value: 16'(value), link: link, tap: tap, symbol: symbol, pilot: pilot, bound: 1'b0,
                    stale: 1'b0};
    source.push_back(observation);
    model_queue.push_back(observation);
    if (model_queue.size() == 1) begin
      model_judge();
    end
  endfunction

  // reference model of the tap store and of the estimate stream
  typedef struct {
    int          slot;
    logic [17:0] xi;
    logic [17:0] xq;
    logic        pilot;
  } estimate_t;

  logic [17:0]               model_xi [SLOTS];
  logic [17:0]               model_xq [SLOTS];
  logic [2:0]                model_class [SLOTS];
  logic [19:0]               model_p [SLOTS];
  logic [CARRIERS-1:0][13:0] model_pilots = '0;
  estimate_t                 expected [$];
  int                        model_dropped = 0;
  int                        model_skipped = 0;
  int                        model_waits = 0;

  function automatic void model_sweep();
    for (int n = 0; n < SLOTS; n++) begin
      model_xi[n] = '0;
      model_xq[n] = '0;
      model_class[n] = '0;
      model_p[n] = active_init_var;
    end
  endfunction

  // scheduler model: done symbols, symbol counter, held strobe and stale stream
  bit [15:0]  model_done = '1;
  logic [3:0] model_counter = 4'd13;
  bit         model_held = 1'b0;
  bit         stream_open = 1'b0;
  logic [3:0] stream_symbol = '0;
  int         stream_tag = 0;

  function automatic logic [3:0] next_symbol(logic [3:0] symbol);
    return (symbol == 4'd13) ? 4'd0 : symbol + 4'd1;
  endfunction

  function automatic bit model_ahead(logic [3:0] symbol);
    int distance;
    distance = (int'(symbol) - int'(model_counter) + 28) % 14;
    return int'(symbol) < SYMBOLS && distance >= 1 && distance <= 6;
  endfunction

  // The model judges the head of its queue when it becomes the head and at every strobe, pass end and core reset.
  // The core also judges an observation that waits at the port behind the head, so the stimulus lets no strobe or
  // pass end change the outcome of such an observation before it reaches the head.
  function automatic void model_judge();
    if (model_queue.size() != 0 && !model_queue[0].stale) begin
      if (!model_done[model_queue[0].symbol]) begin
        model_queue[0].bound = 1'b1;
      end else if (model_queue[0].bound || !model_ahead(model_queue[0].symbol)) begin
        model_queue[0].stale = 1'b1;
      end
    end
  endfunction

  function automatic void model_pop();
    void'(model_queue.pop_front());
    model_judge();
  endfunction

  // a strobe outside reset, accepted or not
  function automatic void model_strobe(logic [3:0] symbol, bit accepted);
    model_counter = symbol;
    if (accepted) begin
      model_done[symbol] = 1'b0;
      model_held = 1'b1;
    end
    model_judge();
  endfunction

  function automatic void model_reset(bit offered);
    model_done = '1;
    model_counter = 4'd13;
    model_held = 1'b0;
    stream_open = 1'b0;
    if (model_queue.size() != 0) begin
      model_queue[0].bound = 1'b0;
      model_queue[0].stale = offered;
    end
    model_judge();
  endfunction

  // One pass through the resynchronization table. A strobe held while the pass runs is taken as accepted before
  // its first slot.
  function automatic void model_pass(logic [3:0] symbol, bit strobe_held, bit held_slot = 1'b0);
    logic [3:0] held_symbol;
    bit         ended;
    held_symbol = held_slot ? 4'd0 : next_symbol(symbol);
    ended = 1'b0;
    if (!model_held) begin
      model_strobe(symbol, 1'b1);
    end
    model_held = 1'b0;
    if (strobe_held) begin
      model_strobe(held_symbol, 1'b1);
    end
    for (int n = 0; n < SLOTS; n++) begin
      bit          update;
      logic [15:0] value;
      update = 1'b0;
      value = '0;
      if (model_pilots[n / TAPS / 16][symbol] && !ended) begin
        forever begin
          observation_t head;
          int           tag;
          if (model_queue.size() == 0) begin
            if (!strobe_held) begin
              $display("FAIL model: pass %0d waits for ever at slot %0d", symbol, n);
            end
            ended = 1'b1;
            model_waits++;
            break;
          end
          head = model_queue[0];
          tag = head.link * TAPS + head.tap;

          // stale, or the rest of the stale stream
          if (head.stale || (stream_open && head.symbol == stream_symbol && tag >= stream_tag)) begin
            model_pop();
            model_dropped++;
            stream_open = 1'b1;
            stream_symbol = head.symbol;
            stream_tag = tag;
            continue;
          end
          stream_open = 1'b0;

          // waiting for its strobe, or live of the held strobe's symbol
          if (head.symbol != symbol) begin
            ended = 1'b1;
            model_waits++;
            break;
          end

          // live of this pass
          if (tag < n) begin
            model_pop();
            model_dropped++;
          end else if (tag > n) begin
            model_skipped++;
            break;
          end else begin
            model_pop();
            update = head.pilot;
            value = head.value;
            break;
          end
        end
      end
      model_xi[n] = model_xi[n] + 18'd1;
      if (update) begin
        model_xq[n] = {2'b00, value};
      end
      expected.push_back('{slot: n, xi: model_xi[n], xq: model_xq[n], pilot: update});
    end

    // pass end
    if (!(strobe_held && held_symbol == symbol)) begin
      model_done[symbol] = 1'b1;
    end
    model_judge();
  endfunction

  function automatic void add_pass_observations(logic [3:0] symbol, int value);
    for (int n = 0; n < SLOTS; n++) begin
      if (model_pilots[n / TAPS / 16][symbol]) begin
        add_observation(n / TAPS, n % TAPS, symbol, 1'b1, value + n);
      end
    end
  endfunction

  // estimate monitor
  int     estimates = 0;
  int     wrong_estimates = 0;
  int     latency_max = 0;
  longint estimate_cycle [$];

  always @(posedge clk) begin
    if (rst_n && est_valid && est_ready) begin
      estimate_t expect_now;
      int        slot;
      slot = int'(est_link) * TAPS + int'(est_tap);
      if (expected.size() == 0) begin
        wrong_estimates++;
        $display("FAIL unexpected estimate for slot %0d", slot);
      end else begin
        expect_now = expected.pop_front();
        if (slot != expect_now.slot || est_i != expect_now.xi || est_q != expect_now.xq
            || est_pilot != expect_now.pilot || est_var != model_p[slot]) begin
          wrong_estimates++;
          if (wrong_estimates < 5) begin
            $display("FAIL estimate for slot %0d (expected %0d): xi %0d/%0d xq %0h/%0h pilot %0d/%0d", slot,
                     expect_now.slot, est_i, expect_now.xi, est_q, expect_now.xq, est_pilot, expect_now.pilot);
          end
        end
        if (expect_now.pilot && int'(cycle - accepted_at[slot]) > latency_max) begin
          latency_max = int'(cycle - accepted_at[slot]);
        end
      end
      estimates++;
      estimate_cycle.push_back(cycle);
    end
  end

  // bank traffic
  int held_writes = 0;
  int most_macros = 0;

  always @(posedge clk) begin
    if (u_tap_store.held_valid) begin
      held_writes++;
    end
    if ($countones(u_tap_store.bank_ce_next) > most_macros) begin
      most_macros = $countones(u_tap_store.bank_ce_next);
    end
  end

  // est_ready pattern
  int ready_percent = 100;

  always @(negedge clk) begin
    est_ready = ($urandom % 100) < ready_percent;
  end

  // tap store contents, copied out of the macros on request
  logic [63:0] image [NBANK][256];
  event        copy_image;

  for (genvar b = 0; b < NBANK; b++) begin : gen_image
    always @(copy_image) begin
      for (int row = 0; row < 256; row++) begin
        image[b][row] = u_tap_store.gen_bank[b].u_bank.u_macro.mem[row];
      end
    end
  end

  task automatic check_memory(string what);
    int wrong;
    wrong = 0;
    -> copy_image;
    #0.1;
    for (int n = 0; n < SLOTS; n++) begin
      logic [63:0] word;
      logic [63:0] model_word;
      word = image[(n % TAPS) % NBANK][(n / TAPS) * 4 + (n % TAPS) / NBANK];
      model_word = {5'd0, model_class[n], model_p[n], model_xq[n], model_xi[n]};
      if (word !== model_word) begin
        wrong++;
        if (wrong < 4) begin
          $display("FAIL %s: slot %0d holds %016h, expected %016h", what, n, word, model_word);
        end
      end
    end
    check(wrong == 0, $sformatf("tap store after %s", what));
  endtask

  // stimulus helpers
  logic [3:0] symbol_now = 4'd13;
  longint     pass_start [2];
  longint     class_done = 0;

  always @(posedge clk) begin
    if (u_pass_sched.take_held) begin
      pass_start[1] = pass_start[0];
      pass_start[0] = cycle;
    end
  end

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic strobe(bit slot_start = 1'b0);
    tick();
    strb_symbol = 1'b1;
    strb_slot = slot_start;
    tick();
    strb_symbol = 1'b0;
    strb_slot = 1'b0;
    tick(2);
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    tick(4);
    while ((core_running || core_initializing || expected.size() != 0 || u_pass_sched.held_valid
            || !u_pass_sched.drained || u_pass_sched.class_running || u_pass_sched.sweeping) && waited < 200000) begin
      tick();
      waited++;
    end
    check(waited < 200000, "core goes idle");
  endtask

  // core reset, with or without the source's head offered through it, then strobes, a commit and the sweep
  task automatic restart_core(bit offer, int strobes);
    offer_in_reset = offer;
    rst_n = 1'b0;
    // the register port cancels its requests in a core reset
    commit_req = 1'b0;
    init_req = 1'b0;
    clear_req = 1'b0;
    class_req = 1'b0;
    tick(4);
    rst_n = 1'b1;
    offer_in_reset = 1'b0;
    model_reset(offer);
    symbol_now = 13;
    tick(4);
    for (int n = 0; n < strobes; n++) begin
      strobe();
      symbol_now = next_symbol(symbol_now);
      model_strobe(symbol_now, 1'b0);
    end
    commit();
    while (core_initializing || !u_pass_sched.drained) begin
      tick();
    end
    model_sweep();
  endtask

  task automatic commit();
    tick();
    commit_req = !commit_req;
    while (commit_ack != commit_req) begin
      tick();
    end
    model_pilots = shadow_pilots;
    stream_open = 1'b0;
  endtask

  task automatic class_access(bit write, int link, int tap, int value);
    tick();
    class_link = 6'(link);
    class_tap = TW'(tap);
    class_value = 3'(value);
    class_write = write;
    class_req = !class_req;
  endtask

  // passes 4 and 5, then pass 0 from a strb_slot strobe held during pass 5
  task automatic run_to_slot_start();
    model_pass(4, 1'b1);
    model_pass(5, 1'b1, 1'b1);
    model_pass(0, 1'b0);
    strobe();
    while (!core_running) begin
      tick();
    end
    tick(3);
    strobe();
    while (u_pass_sched.held_valid) begin
      tick();
    end
    tick(3);
    strobe(1'b1);
    symbol_now = 0;
    wait_idle();
  endtask

  // each pass but the last has the next strobe held while it runs
  task automatic run_passes(int count);
    for (int k = 0; k < count; k++) begin
      symbol_now = next_symbol(symbol_now);
      model_pass(symbol_now, k != count - 1);
      if (k > 0) begin
        while (!core_running) begin
          tick();
        end
        tick(3);
      end
      strobe();
      while (u_pass_sched.held_valid) begin
        tick();
      end
    end
    wait_idle();
  endtask

  initial begin
    int mark;
    int pass_cycles;

    tick(5);
    rst_n = 1'b1;
    tick(5);

    // unconfigured strobe sets the symbol only
    strobe(1'b1);
    tick(5);
    check(core_symbol == 0 && !core_running && !u_pass_sched.held_valid, "strobe while unconfigured");
    symbol_now = 0;
    model_strobe(0, 1'b0);

    // first commit, then the init sweep
    shadow_pilots[0] = 14'b01000100010000;
    shadow_pilots[1] = 14'b00000000110000;
    shadow_pilots[2] = 14'b00000001110000;
    shadow_pilots[3] = 14'b00000011110000;
    shadow_init_var = 20'h12345;
    mark = int'(cycle);
    commit();
    check(core_configured, "configured by the first commit");
    tick(2);
    check(core_initializing, "init sweep after the first commit");
    while (core_initializing) begin
      tick();
    end
    $display("info init sweep ends %0d cycles after the commit request", int'(cycle) - mark);
    model_sweep();
    check_memory("init sweep");

    // passes 1-3 predict only, est_ready low 55% of the time
    ready_percent = 45;
    run_passes(3);
    ready_percent = 100;
    check_memory("predict-only passes with est_ready stalls");
    $display("info %0d held writes, at most %0d macros in a cycle", held_writes, most_macros);
    check(held_writes > 0, "stalls exercise the held write");
    check(most_macros <= 2, "at most two macros a cycle");

    // passes 4 (all carriers) and 5, observations without gaps
    add_pass_observations(4, 1000);
    add_pass_observations(5, 5000);
    mark = estimates;
    run_passes(2);
    pass_cycles = int'(estimate_cycle[mark + SLOTS - 1] - estimate_cycle[mark]) + 1;
    $display("info full pass: %0d cycles for %0d taps, latency at most %0d cycles", pass_cycles, SLOTS,
             latency_max);
    check(pass_cycles == SLOTS, "full pass at one tap a cycle");
    check(latency_max <= 20, "latency within 20 cycles");
    check_memory("full-pilot passes");

    // pass 6 meets a symbol-7 observation, pass 7 is fed in full
    for (int n = 0; n < 4 * TAPS; n++) begin
      add_observation(n / TAPS, n % TAPS, 6, 1'b1, 9000 + n);
    end
    for (int n = 32 * TAPS; n < 36 * TAPS; n++) begin
      add_observation(n / TAPS, n % TAPS, 6, 1'b1, 30000 + n);
    end
    add_pass_observations(7, 40000);
    run_passes(2);
    check_memory("wait ended by a later symbol");

    // pass 8 with a missing, a duplicated, a reordered, a stale and an unusable observation, and one tagged
    // with a tap past TAPS
    for (int n = 0; n < 16 * TAPS; n++) begin
      int link;
      int tap;
      link = n / TAPS;
      tap = n % TAPS;
      if (n == 70) begin
        add_observation(link, tap + 1, 8, 1'b1, 20001 + n);
        add_observation(link, tap, 8, 1'b1, 20000 + n);
        n++;
      end else if (n != 5) begin
        if (n == 40) begin
          add_observation(link, tap, 8, 1'b1, 20000 + n);
        end
        if (n == 100) begin
          add_observation(link, tap, 6, 1'b1, 7);
        end
        if (n == 4 * TAPS + 2 && 2 ** TW > TAPS + 2) begin
          add_observation(3, TAPS + 2, 8, 1'b1, 20000 + n);
        end else begin
          add_observation(link, tap, 8, n != 130, 20000 + n);
        end
      end
    end
    run_passes(1);
    check_memory("resynchronization");

    // passes 9-13, symbol 12 data stops after link 7 and the held strobe ends the wait
    for (int n = 0; n < 8 * TAPS; n++) begin
      add_observation(n / TAPS, n % TAPS, 12, 1'b1, 50000 + n);
    end
    run_passes(5);
    check_memory("wait ended by a held strobe");
    $display("info counters: %0d dropped, %0d skipped, %0d waits ended", count_dropped, count_skipped,
             count_waits_ended);
    check(count_dropped == 16'(model_dropped) && count_skipped == 16'(model_skipped)
          && count_waits_ended == 16'(model_waits), "resynchronization counters");

    // class writes and a read between passes
    class_access(1'b1, 63, TAPS - 1, 5);
    while (class_ack != class_req) begin
      tick();
    end
    model_class[SLOTS - 1] = 5;
    class_access(1'b1, 2, 3, 6);
    while (class_ack != class_req) begin
      tick();
    end
    model_class[2 * TAPS + 3] = 6;
    class_access(1'b0, 63, TAPS - 1, 0);
    while (class_ack != class_req) begin
      tick();
    end
    check(class_rdata == 5, "class read");
    check_memory("class accesses");

    // class write to the last tap during pass 0 runs before the held pass 1
    fork
      run_passes(2);
      begin
        while (!core_running) begin
          tick();
        end
        tick(50);
        class_access(1'b1, 63, TAPS - 1, 2);
        while (class_ack != class_req) begin
          tick();
        end
        class_done = cycle;
      end
    join
    model_class[SLOTS - 1] = 2;
    check(class_done > pass_start[1] && class_done <= pass_start[0], "class access between two passes");
    check_memory("class write during a pass");

    // commit during pass 2 with strobe 3 held, the held pass uses the new pattern
    shadow_pilots[0][3] = 1'b1;
    for (int n = 0; n < 16 * TAPS; n++) begin
      add_observation(n / TAPS, n % TAPS, 3, 1'b1, 60000 + n);
    end
    model_pass(2, 1'b1);
    strobe();
    while (!core_running) begin
      tick();
    end
    tick(3);
    commit_req = !commit_req;
    model_pilots = shadow_pilots;
    stream_open = 1'b0;
    model_pass(3, 1'b0);
    strobe();
    symbol_now = 3;
    while (commit_ack != commit_req) begin
      tick();
    end
    wait_idle();
    check_memory("commit with a held strobe");

    // pass 4 runs, strobe 5 is held and strobe 6 is dropped
    mark = count_overrun;
    add_pass_observations(4, 2000);
    add_pass_observations(5, 3000);
    model_pass(4, 1'b1);
    model_strobe(6, 1'b0);
    model_pass(5, 1'b0);
    strobe();
    while (!core_running) begin
      tick();
    end
    tick(10);
    strobe();
    strobe();
    symbol_now = 6;
    wait_idle();
    check(count_overrun == 16'(mark + 1), "overrun counted");
    check(core_symbol == 6, "symbol counter counts a dropped strobe");
    check_memory("overrun");

    // init request and strobe 8 held during pass 7, the sweep runs first
    add_pass_observations(7, 4000);
    add_pass_observations(8, 6000);
    model_pass(7, 1'b1);
    model_sweep();
    model_pass(8, 1'b0);
    strobe();
    while (!core_running) begin
      tick();
    end
    tick(10);
    init_req = !init_req;
    strobe();
    symbol_now = 8;
    while (init_ack != init_req) begin
      tick();
    end
    wait_idle();
    check_memory("init sweep with a held strobe");

    // clear
    clear_req = !clear_req;
    tick(4);
    check(clear_ack == clear_req && count_dropped == 0 && count_overrun == 0, "counters cleared");

    // a register port reset after the class access started lets it finish without its acknowledge
    class_access(1'b1, 1, 1, 7);
    tick();
    reg_in_reset = 1'b1;
    class_req = 1'b0;
    commit_req = 1'b0;
    init_req = 1'b0;
    clear_req = 1'b0;
    tick(4);
    reg_in_reset = 1'b0;
    tick(4);
    check(!class_ack && !commit_ack && !init_ack && !clear_ack, "acknowledges cleared by a register port reset");
    model_class[TAPS + 1] = 7;
    check_memory("class access across a register port reset");

    // core reset in a pass
    model_pass(9, 1'b0);
    strobe();
    tick(300);
    rst_n = 1'b0;
    tick(3);
    check(!obs_ready && !est_valid, "ready and valid low in reset");
    rst_n = 1'b1;
    expected.delete();
    model_reset(1'b0);
    tick(5);
    check(!core_configured && !core_running && !commit_ack && count_waits_ended == 0 && core_symbol == 13,
          "state after a core reset");
    strobe();
    model_strobe(0, 1'b0);
    tick(20);
    check(!core_running, "no pass after a core reset until a commit");

    // two observations of symbol 4 offered through a core reset, then a repeat of the last observation of
    // symbol 4 that waits for the next slot's pass 4
    shadow_pilots = '0;
    shadow_pilots[0][4] = 1'b1;
    add_observation(0, 3, 4, 1'b1, 100);
    add_observation(0, 4, 4, 1'b1, 101);
    restart_core(1'b1, 4);
    mark = count_dropped;
    add_pass_observations(4, 7000);
    add_observation(15, TAPS - 1, 4, 1'b1, 7777);
    add_pass_observations(4, 8000);
    run_passes(SYMBOLS + 1);
    check(source.size() == 0 && model_queue.size() == 0, "every observation taken");
    check(count_dropped == 16'(mark + 3) && count_skipped == 0 && count_waits_ended == 0,
          "held observations and the late repeat dropped");
    check_memory("observations held through a reset and a late repeat");

    // the first observation of symbol 4 offered through a core reset, then a new stream of symbol 4 from its tag,
    // which continues the stale stream and is dropped whole, so pass 4 waits until strobe 5 ends it
    add_observation(0, 0, 4, 1'b1, 300);
    restart_core(1'b1, 4);
    add_pass_observations(4, 9000);
    model_pass(4, 1'b1);
    model_pass(5, 1'b0);
    strobe();
    while (source.size() != 0) begin
      tick();
    end
    tick(50);
    check(core_running && count_dropped == 16'(1 + 16 * TAPS) && count_waits_ended == 0,
          "new stream from the tag of a held observation dropped, the pass waits");
    strobe();
    symbol_now = 5;
    wait_idle();
    check(source.size() == 0 && model_queue.size() == 0, "every observation taken after the single held one");
    check(count_dropped == 16'(1 + 16 * TAPS) && count_skipped == 0 && count_waits_ended == 1,
          "single held observation and the new stream from its tag dropped, strobe 5 ends the wait");
    check_memory("new stream from the tag of a held observation");

    // pass 4 ends on its last two observations swapped, so the earlier one is left bound to pass 4, is stale
    // after it and is dropped at pass 13, nine symbols later
    shadow_pilots = '0;
    shadow_pilots[0][4] = 1'b1;
    shadow_pilots[0][13] = 1'b1;
    restart_core(1'b0, 4);
    for (int n = 0; n < 16 * TAPS - 2; n++) begin
      add_observation(n / TAPS, n % TAPS, 4, 1'b1, 11000 + n);
    end
    add_observation(15, TAPS - 1, 4, 1'b1, 11000 + 16 * TAPS - 1);
    add_observation(15, TAPS - 2, 4, 1'b1, 11000 + 16 * TAPS - 2);
    run_passes(9);
    $display("info %0d observation(s) in the skid buffer after pass 4", obs_held);
    add_pass_observations(13, 12000);
    run_passes(1);
    check(source.size() == 0 && model_queue.size() == 0 && count_dropped == 1 && count_skipped == 1
          && count_waits_ended == 0, "observation left bound after pass 4 dropped at pass 13");
    check_memory("observation left bound after its pass");

    // The same swapped tail in pass 5 with strobe 0 (strb_slot) held. The observation left bound to pass 5 is
    // stale after it although symbol 5 then lies ahead of the counter, and pass 1 drops it.
    shadow_pilots = '0;
    shadow_pilots[0][1] = 1'b1;
    shadow_pilots[0][5] = 1'b1;
    restart_core(1'b0, 4);
    for (int n = 0; n < 16 * TAPS - 2; n++) begin
      add_observation(n / TAPS, n % TAPS, 5, 1'b1, 21000 + n);
    end
    add_observation(15, TAPS - 1, 5, 1'b1, 21000 + 16 * TAPS - 1);
    add_observation(15, TAPS - 2, 5, 1'b1, 21000 + 16 * TAPS - 2);
    run_to_slot_start();
    add_pass_observations(1, 22000);
    run_passes(2);
    check(source.size() == 0 && model_queue.size() == 0 && count_dropped == 1 && count_skipped == 1
          && count_waits_ended == 0, "observation left bound after pass 5 dropped at pass 1");
    check_memory("observation left bound while strobe 0 is held");

    // Pass 4 stops after tag 9 and strobe 5 ends the wait. Tag 10 is sent after strobe 5, so it is stale at once,
    // and its repeat at the same tag continues the stale stream at pass 13.
    shadow_pilots = '0;
    shadow_pilots[0][4] = 1'b1;
    shadow_pilots[0][13] = 1'b1;
    restart_core(1'b0, 4);
    for (int n = 0; n < 10; n++) begin
      add_observation(0, n, 4, 1'b1, 13000 + n);
    end
    run_passes(2);
    add_observation(0, 10, 4, 1'b1, 13010);
    add_observation(0, 10, 4, 1'b1, 13010);
    add_pass_observations(13, 14000);
    run_passes(8);
    check(source.size() == 0 && model_queue.size() == 0 && count_dropped == 2 && count_skipped == 0
          && count_waits_ended == 1, "late observation stale at once and its repeat dropped at pass 13");
    check_memory("late observation and its repeat");

    // pass 4 stops after its first observation, and the next slot's stream of symbol 4 is taken whole
    shadow_pilots = '0;
    shadow_pilots[0][4] = 1'b1;
    restart_core(1'b0, 4);
    add_observation(0, 0, 4, 1'b1, 15000);
    run_passes(SYMBOLS);
    add_pass_observations(4, 16000);
    run_passes(2);
    check(source.size() == 0 && model_queue.size() == 0 && count_dropped == 0 && count_skipped == 0
          && count_waits_ended == 1, "stream of symbol 4 after a stopped one taken");
    check_memory("stream after a stopped stream");

    // Pass 5 stops after 100 observations with strobe 0 (strb_slot) held. The stream of symbol 1 comes one
    // symbol before its strobe, ends the wait of pass 5 and is taken by pass 1.
    shadow_pilots = '0;
    shadow_pilots[0][1] = 1'b1;
    shadow_pilots[0][5] = 1'b1;
    restart_core(1'b0, 4);
    for (int n = 0; n < 100; n++) begin
      add_observation(n / TAPS, n % TAPS, 5, 1'b1, 17000 + n);
    end
    add_pass_observations(1, 18000);
    run_to_slot_start();
    check(core_symbol == 0 && count_dropped == 0 && count_waits_ended == 1,
          "early observation of symbol 1 ends the wait of pass 5");
    run_passes(2);
    check(source.size() == 0 && model_queue.size() == 0 && count_dropped == 0 && count_skipped == 0
          && count_waits_ended == 1, "early stream of symbol 1 taken by pass 1");
    check_memory("early stream");

    // Pass 0 stops after its first observation and a held strb_slot strobe ends the wait. Symbol 0 is not done
    // at the pass end, so the stream sent after the wait is taken whole by the held pass 0.
    shadow_pilots = '0;
    shadow_pilots[0][0] = 1'b1;
    restart_core(1'b0, 0);
    add_observation(0, 0, 0, 1'b1, 19000);
    model_pass(0, 1'b1, 1'b1);
    strobe(1'b1);
    while (source.size() != 0) begin
      tick();
    end
    strobe(1'b1);
    for (int n = 0; n < 10000 && count_waits_ended == 0; n++) begin
      tick();
    end
    add_pass_observations(0, 20000);
    model_pass(0, 1'b1);
    model_pass(1, 1'b0);
    while (u_pass_sched.held_valid) begin
      tick();
    end
    tick(3);
    strobe();
    symbol_now = 1;
    wait_idle();
    check(source.size() == 0 && model_queue.size() == 0 && count_dropped == 0 && count_skipped == 0
          && count_waits_ended == 1, "stream of symbol 0 taken by the pass held at the end of pass 0");
    check_memory("pass 0 held through the end of pass 0");

    check(wrong_estimates == 0, $sformatf("%0d estimates in order and bit-exact", estimates));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
