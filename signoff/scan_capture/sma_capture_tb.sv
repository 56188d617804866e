// ----------------------------------------------------------------
// sma_capture_tb.sv: scan capture pulses from a vector file
// ----------------------------------------------------------------

`timescale 1ns/1ps

module sma_capture_tb;

  localparam real PERIOD_NS  = 40.0;
  localparam int  MAX_SLOTS  = 32768;
  localparam int  MAX_CHECKS = 1024;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        up_ready;
  logic        fib_ready;
  logic        match_valid;
  logic [47:0] match_data;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  // Test mode, resets released, functional inputs at 0. The pattern
  // generator assumes exactly these values at the capture pulse.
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
    .scan_en        (scan_en),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Vectors and checks
  // ----------------------------------------------------------------

  // One vector a slot: clk pulse, ring_clk pulse, scan_en, scan_in[7:0]
  logic [10:0] vectors [MAX_SLOTS];

  int          check_slot [MAX_CHECKS];
  int          check_chain [MAX_CHECKS];
  int          check_position [MAX_CHECKS];
  logic        check_expected [MAX_CHECKS];
  logic        check_inverted [MAX_CHECKS];
  logic        check_seen [MAX_CHECKS];
  string       check_case [MAX_CHECKS];
  string       check_register [MAX_CHECKS];
  int          check_total = 0;
  int          slot_total = 0;
  int          compared = 0;
  int          mismatches = 0;
  bit          failed = 0;

  task automatic read_inputs();
    string vector_file;
    string check_file;
    int    handle;
    int    fields;
    int    check_count;

    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("checks=%s", check_file)
        || !$value$plusargs("slots=%d", slot_total) || !$value$plusargs("check_count=%d", check_count)) begin
      $display("capture: +vectors, +checks, +slots and +check_count must be given");
      failed = 1;
      return;
    end
    if (slot_total < 1 || slot_total > MAX_SLOTS || check_count < 1 || check_count > MAX_CHECKS) begin
      $display("capture: %0d slots and %0d checks, limits %0d and %0d", slot_total, check_count,
               MAX_SLOTS, MAX_CHECKS);
      failed = 1;
      return;
    end
    $readmemb(vector_file, vectors);

    handle = $fopen(check_file, "r");
    if (handle == 0) begin
      $display("capture: cannot open %s", check_file);
      failed = 1;
      return;
    end
    while (check_total < check_count) begin
      fields = $fscanf(handle, "%d %d %d %d %d %s %s\n", check_slot[check_total], check_chain[check_total],
                       check_position[check_total], check_expected[check_total], check_inverted[check_total],
                       check_case[check_total], check_register[check_total]);
      if (fields != 7) break;
      check_seen[check_total] = 1'bx;
      check_total++;
    end
    $fclose(handle);
    if (check_total != check_count) begin
      $display("capture: %0d of %0d checks read from %s", check_total, check_count, check_file);
      failed = 1;
    end
  endtask

  // ----------------------------------------------------------------
  // Slots
  // ----------------------------------------------------------------

  // As in the shift check, inputs change and scan_out is sampled 10 ns
  // ahead of the rising edge. A slot with scan_en low is a capture.
  task automatic run_slot(int slot);
    logic clock_on;
    logic ring_on;

    for (int check = 0; check < check_total; check++) begin
      if (check_slot[check] != slot) continue;
      check_seen[check] = scan_out[check_chain[check]] ^ check_inverted[check];
      compared++;
      if (check_seen[check] !== check_expected[check]) begin
        mismatches++;
        $display("capture %s: %s (chain %0d position %0d) captured %b, expected %b", check_case[check],
                 check_register[check], check_chain[check], check_position[check], check_seen[check],
                 check_expected[check]);
      end
    end

    {clock_on, ring_on, scan_en, scan_in} = vectors[slot];
    #(PERIOD_NS / 4.0);
    if (clock_on) clk = 1'b1;
    if (ring_on) ring_clk = 1'b1;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
    ring_clk = 1'b0;
    #(PERIOD_NS / 4.0);
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    int captures;

    read_inputs();
    captures = 0;
    for (int slot = 0; slot < slot_total && !failed; slot++) begin
      if ($isunknown(vectors[slot])) begin
        $display("capture: vector %0d of %0d is unreadable", slot, slot_total);
        failed = 1;
        break;
      end
      if (!vectors[slot][8]) captures++;
      run_slot(slot);
    end

    // ----------------------------------------------------------------
    // Figures and verdict
    // ----------------------------------------------------------------

    $display("capture: %0d slots, %0d capture pulses, %0d of %0d checks compared, period %0.1f ns",
             slot_total, captures, compared, check_total, PERIOD_NS);
    $display("%15s %5s %8s %8s %8s  %s", "case", "chain", "position", "expected", "observed", "register");
    for (int check = 0; check < check_total; check++)
      $display("%15s %5d %8d %8d %8d  %s %s", check_case[check], check_chain[check], check_position[check],
               check_expected[check], check_seen[check], check_register[check],
               check_seen[check] === check_expected[check] ? "ok" : "MISS");
    if (compared != check_total || mismatches != 0) failed = 1;
    if (failed) begin
      $error("scan capture FAIL");
      $display("scan capture FAIL");
    end else begin
      $display("scan capture PASS");
    end
    $finish;
  end

endmodule
