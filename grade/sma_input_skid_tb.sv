// ----------------------------------------------------------------
// sma_input_skid_tb.sv: unit testbench of the input skid buffer
// ----------------------------------------------------------------

`timescale 1ns/1ps

module sma_input_skid_tb;

  localparam int  WIDTH         = 48;
  localparam real PERIOD_NS     = 6.25;
  localparam int  MAX_ERRORS    = 20;
  localparam int  ENTRIES       = 3;
  localparam int  FILL_CYCLES   = 12;
  localparam int  STREAM_CYCLES = 400;
  localparam int  PHASE_CYCLES  = 3000;
  localparam int  ROUNDS        = 4;
  localparam int  STUCK_CYCLES  = 300;

  // Random valid and ready densities, in percent
  localparam int VALID_PERCENTS [4] = '{15, 50, 85, 100};
  localparam int READY_PERCENTS [4] = '{10, 50, 85, 100};

  // Least counts that show the random phases reached what they are for
  localparam int MIN_DELIVERED   = 50000;
  localparam int MIN_FULL        = 200;
  localparam int MIN_READY_FALLS = 200;
  localparam int MIN_RESETS      = 20;

  // ----------------------------------------------------------------
  // Clock and the design
  // ----------------------------------------------------------------

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  sma_input_skid #(
    .WIDTH (WIDTH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ----------------------------------------------------------------
  // Reporting and random numbers
  // ----------------------------------------------------------------

  int          errors = 0;
  bit          stop_now = 0;
  int unsigned cycle = 0;
  string       phase_name = "start";
  int unsigned random_state = 32'h2545_F491;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.3f ns cycle %0d phase %s: %s", $realtime, cycle, phase_name, message);
    if (errors == MAX_ERRORS) begin
      $display("ERROR: %0d errors, the run stops", MAX_ERRORS);
      stop_now = 1;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // A beat carries its number in bits 31:0 and a random tag above
  function automatic string beat_name(logic [WIDTH-1:0] beat);
    return $sformatf("beat %0d (%012h)", beat[31:0], beat);
  endfunction

  // ----------------------------------------------------------------
  // Transfers and the scoreboard
  // ----------------------------------------------------------------

  // Beats accepted and not yet delivered, oldest first. A reset loses
  // them, as it loses every beat in flight in the block.
  logic [WIDTH-1:0] in_flight[$];
  int unsigned      accepted = 0;
  int unsigned      delivered = 0;
  bit               accepted_now = 0;
  bit               delivered_now = 0;
  bit               ready_before = 0;
  bit               out_waiting = 0;
  logic [WIDTH-1:0] out_waiting_data = '0;
  int               quiet_edges = 0;
  realtime          edge_ns = 0.0;

  // Coverage of the random phases
  int unsigned full_edges = 0;
  int unsigned ready_falls = 0;
  int unsigned resets = 0;
  int unsigned lost_in_reset = 0;
  int unsigned offers_in_reset = 0;
  int          inside_peak = 0;

  always @(posedge clk) begin
    logic [WIDTH-1:0] expected;
    cycle++;
    edge_ns       = $realtime;
    accepted_now  = 0;
    delivered_now = 0;
    if (rst_n !== 1'b1) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("in reset, in_ready %b and out_valid %b at a clock edge", in_ready, out_valid));
      if (in_valid) offers_in_reset++;
      ready_before = 0;
    end else begin
      if ($isunknown({in_ready, out_valid}))
        fail($sformatf("in_ready %b or out_valid %b unknown", in_ready, out_valid));

      // Output: the buffer is the sender and must hold its beat
      if (out_waiting && (out_valid !== 1'b1 || out_data !== out_waiting_data))
        fail($sformatf("%s withdrawn or changed before its transfer: out_valid %b, out_data %012h",
                       beat_name(out_waiting_data), out_valid, out_data));
      if (out_valid === 1'b1 && out_ready) begin
        delivered++;
        delivered_now = 1;
        if (in_flight.size() == 0) begin
          fail($sformatf("%s delivered, but no beat is inside", beat_name(out_data)));
        end else begin
          expected = in_flight.pop_front();
          if (out_data !== expected) begin
            if (out_data[31:0] > expected[31:0])
              fail($sformatf("%s delivered where %s was due: a beat was lost",
                             beat_name(out_data), beat_name(expected)));
            else
              fail($sformatf("%s delivered where %s was due: a beat was repeated or reordered",
                             beat_name(out_data), beat_name(expected)));
          end
        end
      end
      out_waiting      = out_valid === 1'b1 && !out_ready;
      out_waiting_data = out_data;

      // Input: a transfer is valid and ready at the edge
      if (in_valid && in_ready === 1'b1) begin
        in_flight.push_back(in_data);
        accepted++;
        accepted_now = 1;
      end

      // Watchdog: beats inside and none delivered for too long
      if (in_flight.size() > 0 && !delivered_now) quiet_edges++;
      else quiet_edges = 0;
      if (quiet_edges == STUCK_CYCLES)
        fail($sformatf("%0d beats inside and none delivered for %0d edges", in_flight.size(),
                       STUCK_CYCLES));
    end
  end

  // Occupancy just after the edge: a beat accepted at the edge sits in
  // the port register, the others in the buffer's three entries.
  always @(posedge clk) begin
    int held;
    #0.1;
    if (rst_n === 1'b1) begin
      held = in_flight.size() - int'(accepted_now);
      if (in_flight.size() > inside_peak) inside_peak = in_flight.size();
      if (held == ENTRIES && !accepted_now && in_ready === 1'b0) full_edges++;
      if (ready_before && in_ready === 1'b0 && accepted_now) ready_falls++;
      ready_before = in_ready === 1'b1;
    end
  end

  // Ready and the outputs come from registers: they change only at a
  // clock edge, or when a reset starts.
  always @(in_ready or out_valid or out_data) begin
    if (rst_n === 1'b1 && cycle > 0 && $realtime != edge_ns)
      fail($sformatf("in_ready %b, out_valid %b or out_data changed %0.3f ns after the clock edge",
                     in_ready, out_valid, $realtime - edge_ns));
  end

  always @(negedge rst_n) begin
    #0.2;
    if (!rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("0.2 ns into a reset, in_ready %b and out_valid %b", in_ready, out_valid));
  end

  // ----------------------------------------------------------------
  // Sender and receiver
  // ----------------------------------------------------------------

  // The sender holds valid and its beat until the transfer, also through
  // a reset. Inputs change between the edges, first to the opposite of
  // their final value, so that a path from them to ready or to the
  // outputs shows as a change between edges.
  int               valid_percent = 0;
  int               ready_percent = 0;
  int               stall_percent = 0;
  int               stall_left = 0;
  int               reset_percent_x10 = 0;
  int               reset_left = 0;
  bit               offering = 0;
  logic [WIDTH-1:0] offer = '0;
  int unsigned      next_number = 0;

  task automatic drive_cycle();
    logic             valid_final;
    logic             ready_final;
    logic [WIDTH-1:0] data_final;

    @(posedge clk);
    #(0.4 + (next_random() % 2000) / 1000.0);

    if (offering && accepted_now) offering = 0;
    if (!offering && chance(valid_percent)) begin
      offering    = 1;
      offer       = {16'(next_random()), next_number};
      next_number++;
    end
    valid_final = offering;
    data_final  = offering ? offer : {16'(next_random()), next_random()};
    if (stall_left > 0) begin
      ready_final = 1'b0;
      stall_left--;
    end else if (chance(stall_percent)) begin
      ready_final = 1'b0;
      stall_left  = 1 + next_random() % 40;
    end else begin
      ready_final = chance(ready_percent);
    end

    in_valid  = ~valid_final;
    in_data   = ~data_final;
    out_ready = ~ready_final;
    #(0.3 + (next_random() % 1500) / 1000.0);
    in_valid  = valid_final;
    in_data   = data_final;
    out_ready = ready_final;

    // Resets start and end between edges
    #0.2;
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) rst_n = 1'b1;
    end else if (reset_percent_x10 > 0 && (next_random() % 1000) < reset_percent_x10) begin
      start_reset(1 + next_random() % 4);
    end
  endtask

  task automatic start_reset(int cycles);
    rst_n = 1'b0;
    lost_in_reset += in_flight.size();
    in_flight.delete();
    out_waiting = 0;
    quiet_edges = 0;
    reset_left  = cycles;
    resets++;
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      if (stop_now) return;
      drive_cycle();
    end
  endtask

  task automatic set_pattern(string name, int valid, int ready, int stall, int reset_x10);
    phase_name        = name;
    valid_percent     = valid;
    ready_percent     = ready;
    stall_percent     = stall;
    reset_percent_x10 = reset_x10;
    stall_left        = 0;
  endtask

  // ----------------------------------------------------------------
  // Buffer full with the extra beat in flight
  // ----------------------------------------------------------------

  // Beats are offered back to back while out_ready is low. Ready falls at
  // the edge that takes a beat into the port register while two are
  // held, and that beat then fills the third entry.
  bit trace = 0;

  always @(posedge clk) begin
    if (trace) begin
      #0.15;
      $display("full: edge %3d  in_ready %b  accepted %0d  inside %0d = port %0d + held %0d  (port_valid %b, out_valid %b, skid_valid %b%b)",
               cycle, in_ready, accepted_now, in_flight.size(), accepted_now,
               in_flight.size() - int'(accepted_now), dut.port_valid, dut.out_valid,
               dut.skid_valid0, dut.skid_valid1);
    end
  end

  task automatic fill_check();
    int  held;
    int  peak;
    bit  extra_seen;
    bit  full_seen;
    bit  ready_rose;
    int  fall_edge;

    set_pattern("full", 0, 0, 0, 0);
    run(4);
    $display("full: out_ready low, beats offered back to back from edge %0d", cycle + 1);
    trace      = 1;
    valid_percent = 100;
    peak       = 0;
    extra_seen = 0;
    full_seen  = 0;
    ready_rose = 0;
    fall_edge  = -1;
    repeat (FILL_CYCLES) begin
      if (stop_now) break;
      drive_cycle();
      held = in_flight.size() - int'(accepted_now);
      if (in_flight.size() > peak) peak = in_flight.size();
      if (in_ready === 1'b0 && fall_edge < 0) begin
        fall_edge = cycle;
        if (accepted_now && held == ENTRIES - 1) extra_seen = 1;
      end
      if (fall_edge >= 0 && in_ready === 1'b1) ready_rose = 1;
      if (held == ENTRIES && !accepted_now && in_ready === 1'b0) full_seen = 1;
      if (in_flight.size() > ENTRIES && !out_ready)
        fail($sformatf("%0d beats inside with out_ready low: %0d held and %0d in the port register, more than the %0d entries",
                       in_flight.size(), held, int'(accepted_now), ENTRIES));
    end
    trace = 0;

    if (fall_edge < 0) fail("in_ready never fell while out_ready was low");
    else if (!extra_seen) fail($sformatf("in_ready fell at edge %0d without a beat in the port register and %0d held",
                                         fall_edge, ENTRIES - 1));
    if (!full_seen) fail($sformatf("the buffer never held %0d beats with the port register empty", ENTRIES));
    if (ready_rose) fail("in_ready rose again while out_ready was still low");
    if (peak != ENTRIES) fail($sformatf("%0d beats were inside at most, not %0d", peak, ENTRIES));
    if (extra_seen && full_seen && !ready_rose && peak == ENTRIES)
      $display("full: ready fell at edge %0d with %0d held and the extra beat in the port register, which then filled entry %0d; ready stayed low to edge %0d",
               fall_edge, ENTRIES - 1, ENTRIES, cycle);

    // The three come out in order once out_ready rises
    set_pattern("full_drain", 0, 100, 0, 0);
    run(8);
    if (in_flight.size() != 0) fail($sformatf("%0d beats still inside after the drain", in_flight.size()));
  endtask

  // ----------------------------------------------------------------
  // One beat a cycle
  // ----------------------------------------------------------------

  task automatic stream_check();
    int unsigned first;
    int          ready_low;
    set_pattern("stream", 100, 100, 0, 0);
    run(4);
    first     = delivered;
    ready_low = 0;
    repeat (STREAM_CYCLES) begin
      if (stop_now) break;
      drive_cycle();
      if (in_ready !== 1'b1 || !delivered_now) ready_low++;
    end
    if (ready_low > 0)
      fail($sformatf("valid and out_ready always high: %0d of %0d edges without a transfer in and out",
                     ready_low, STREAM_CYCLES));
    $display("stream: %0d beats in %0d edges with valid and out_ready always high", delivered - first,
             STREAM_CYCLES);
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    $display("skid: seed %0d, clk %0.3f ns", seed, PERIOD_NS);

    #1.3;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1.1;
    rst_n = 1'b1;

    fill_check();
    stream_check();

    // Random densities, stalls and resets
    for (int round = 0; round < ROUNDS && !stop_now; round++)
      for (int valid = 0; valid < 4; valid++)
        for (int ready = 0; ready < 4; ready++) begin
          set_pattern($sformatf("random_v%0d_r%0d", VALID_PERCENTS[valid], READY_PERCENTS[ready]),
                      VALID_PERCENTS[valid], READY_PERCENTS[ready], round % 2 == 1 ? 2 : 0,
                      round >= 2 ? 1 : 0);
          run(PHASE_CYCLES);
        end

    // Drain: nothing may stay inside
    set_pattern("drain", 0, 100, 0, 0);
    while (reset_left > 0) drive_cycle();
    run(20);
    if (in_flight.size() != 0)
      fail($sformatf("%0d beats never came out, first %s", in_flight.size(), beat_name(in_flight[0])));

    if (!stop_now) begin
      if (delivered < MIN_DELIVERED)
        fail($sformatf("only %0d beats delivered, fewer than %0d", delivered, MIN_DELIVERED));
      if (full_edges < MIN_FULL)
        fail($sformatf("the buffer was full at %0d edges only, fewer than %0d", full_edges, MIN_FULL));
      if (ready_falls < MIN_READY_FALLS)
        fail($sformatf("ready fell with a beat in the port register %0d times only, fewer than %0d",
                       ready_falls, MIN_READY_FALLS));
      if (resets < MIN_RESETS)
        fail($sformatf("%0d resets only, fewer than %0d", resets, MIN_RESETS));
    end

    $display("skid: %0d beats in, %0d out, %0d lost in %0d resets, %0d offers in reset, %0d cycles",
             accepted, delivered, lost_in_reset, resets, offers_in_reset, cycle);
    $display("skid: full at %0d edges, ready fell with a beat in the port register %0d times, at most %0d beats inside",
             full_edges, ready_falls, inside_peak);
    if (errors == 0) begin
      $display("sma_input_skid_tb PASS");
    end else begin
      $display("sma_input_skid_tb FAIL (%0d errors)", errors);
      $fatal(1, "sma_input_skid_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
