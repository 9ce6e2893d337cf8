module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 64;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  malchin_kct dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(1'b0),
    .reg_rst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clock, both trees in phase
  always begin
    #5;
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  int length [CHAINS];
  int parity [CHAINS];
  logic [15:0] lfsr [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  int mismatches [CHAINS];
  int passed = 0;
  int failed = 0;

  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10];
    lfsr[chain] = {lfsr[chain][14:0], feedback};
    return feedback;
  endfunction

  initial begin
    int cycles;
    int longest;
    int zero_errors;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL chain%0d: no length given", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), value)) begin
        $display("FAIL chain%0d: no parity given", chain);
        $finish;
      end
      parity[chain] = value;
      lfsr[chain] = 16'hACE1 + 16'(chain * 977);
      mismatches[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains longer than the testbench allows");
      $finish;
    end

    // shift: scan_in changes on the falling edge, scan_out is sampled on it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (index >= 0 && scan_out[chain] !== (pattern[chain][index] ^ parity[chain][0])) begin
          if (mismatches[chain] < 3) begin
            $display("chain%0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     pattern[chain][index] ^ parity[chain][0]);
          end
          mismatches[chain]++;
        end
        scan_in[chain] = next_bit(chain);
        pattern[chain][cycle] = scan_in[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("PASS chain%0d shifts %0d bits through %0d flops, parity %0d", chain, cycles - length[chain],
                 length[chain], parity[chain]);
        passed++;
      end else begin
        $display("FAIL chain%0d: %0d of %0d bits wrong", chain, mismatches[chain], cycles - length[chain]);
        failed++;
      end
    end

    // capture: scan_out held low whatever the flops hold
    zero_errors = 0;
    @(negedge clk);
    scan_en = 1'b0;
    for (int sample = 0; sample < 8; sample++) begin
      #2;
      if (scan_out !== '0) begin
        zero_errors++;
      end
      @(negedge clk);
    end
    if (zero_errors == 0) begin
      $display("PASS scan_out stays low with scan_en low");
      passed++;
    end else begin
      $display("FAIL scan_out not low with scan_en low in %0d of 8 samples", zero_errors);
      failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
