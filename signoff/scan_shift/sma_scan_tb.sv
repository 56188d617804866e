// ----------------------------------------------------------------
// sma_scan_tb.sv: shift patterns through the stitched scan chains
// ----------------------------------------------------------------

`timescale 1ns/1ps

module sma_scan_tb;

  localparam int  CHAINS        = 8;
  localparam int  RING_CHAIN    = 7;
  localparam real PERIOD_NS     = 40.0;
  localparam int  EXTRA_PULSES  = 96;
  localparam int  REPORT_LIMIT  = 5;

  // Each clock leaves out some pulses, on a pattern of its own, so that
  // a register on the other clock corrupts the chain that it sits in.
  localparam int  CLK_SKIP_EVERY  = 7;
  localparam int  RING_SKIP_EVERY = 5;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        up_ready;
  logic        fib_ready;
  logic        match_valid;
  logic [47:0] match_data;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Shift mode: test pins high, resets released, functional inputs at 0
  sma dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .up_valid       (1'b0),
    .up_ready       (up_ready),
    .up_data        (48'd0),
    .fib_valid      (1'b0),
    .fib_ready      (fib_ready),
    .fib_data       (48'd0),
    .match_valid    (match_valid),
    .match_ready    (1'b0),
    .match_data     (match_data),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Chains and patterns
  // ----------------------------------------------------------------

  int          length [CHAINS];
  bit          invert [CHAINS];
  int          pulses_needed [2];
  bit          pattern [CHAINS][$];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_known [CHAINS];
  bit          failed = 0;

  function automatic int domain_of(int chain);
    return chain == RING_CHAIN ? 1 : 0;
  endfunction

  // ----------------------------------------------------------------
  // Shift on one clock
  // ----------------------------------------------------------------

  // A slot is one period. Inputs change and outputs are sampled 10 ns
  // after the falling edge, so 10 ns ahead of the rising edge. A slot
  // without a pulse samples nothing.
  task automatic shift_domain(int domain);
    int pulses;
    int slot;
    real offset;
    pulses = 0;
    slot = 0;
    offset = domain == 0 ? 0.0 : PERIOD_NS / 2.0;
    #(offset);
    while (pulses < pulses_needed[domain]) begin
      bit skip;
      skip = domain == 0 ? slot % CLK_SKIP_EVERY == 3 : slot % RING_SKIP_EVERY == 1;

      for (int chain = 0; chain < CHAINS && !skip; chain++) begin
        logic expected;
        logic seen;
        if (domain_of(chain) != domain) continue;
        seen = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(seen)) first_known[chain] = pulses;
        if (pulses >= length[chain] && pulses - length[chain] < pattern[chain].size()) begin
          expected = pattern[chain][pulses - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (seen !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT)
              $display("chain %0d: after %0d pulses scan_out is %b, expected %b (pattern bit %0d)",
                       chain, pulses, seen, expected, pulses - length[chain]);
          end
        end
        scan_in[chain] = pulses < pattern[chain].size() ? pattern[chain][pulses] : 1'b0;
      end

      #(PERIOD_NS / 4.0);
      if (!skip) begin
        if (domain == 0) clk = 1'b1;
        else ring_clk = 1'b1;
        pulses++;
      end
      #(PERIOD_NS / 2.0);
      if (domain == 0) clk = 1'b0;
      else ring_clk = 1'b0;
      #(PERIOD_NS / 4.0);
      slot++;
    end
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    logic [31:0] lfsr;
    pulses_needed = '{0, 0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("no +length%0d given", chain);
        failed = 1;
        length[chain] = 0;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) value = 0;
      invert[chain]      = value != 0;
      compared[chain]    = 0;
      mismatches[chain]  = 0;
      first_known[chain] = -1;

      // Pseudo-random pattern, different for every chain, as long as the
      // chain plus the bits that are compared after it
      lfsr = 32'hACE1_0001 + 32'(chain) * 32'h9E37_79B9;
      for (int bit_index = 0; bit_index < length[chain] + EXTRA_PULSES; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain].push_back(lfsr[0]);
      end
      if (2 * length[chain] + EXTRA_PULSES > pulses_needed[domain_of(chain)])
        pulses_needed[domain_of(chain)] = 2 * length[chain] + EXTRA_PULSES;
    end

    fork
      shift_domain(0);
      shift_domain(1);
    join

    // ----------------------------------------------------------------
    // Figures and verdict
    // ----------------------------------------------------------------

    $display("shift: clk %0d pulses, ring_clk %0d pulses, period %0.1f ns",
             pulses_needed[0], pulses_needed[1], PERIOD_NS);
    $display("%5s %8s %7s %11s %9s %10s", "chain", "clock", "length", "first known", "compared", "mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = length[chain] > 0 && first_known[chain] == length[chain]
             && compared[chain] == length[chain] + EXTRA_PULSES && mismatches[chain] == 0;
      $display("%5d %8s %7d %11d %9d %10d %s", chain, domain_of(chain) ? "ring_clk" : "clk", length[chain],
               first_known[chain], compared[chain], mismatches[chain], good ? "ok" : "MISS");
      if (!good) failed = 1;
    end
    if (failed) begin
      $error("scan shift FAIL");
      $display("scan shift FAIL");
    end else begin
      $display("scan shift PASS");
    end
    $finish;
  end

endmodule
