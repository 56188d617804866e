// ----------------------------------------------------------------
// sma_tb.sv: self-checking top-level testbench of sma
// ----------------------------------------------------------------

`timescale 1ns/1ps

module sma_tb;
  import sma_tb_pkg::*;

  // The ring clock is 0.6 % slow of 50 ns, so that its phase against
  // clk (7.142 ns, nearly a seventh of 50 ns) sweeps a whole clk period
  // every 23 ring_clk cycles.
  localparam real RING_PERIOD_NS   = 50.3;
  localparam int  WATCHDOG_CYCLES  = 30000;
  localparam int  MAX_ERRORS       = 20;
  localparam int  DRAIN_CYCLES     = 300;
  localparam int  MAX_EVENT_CYCLES = 2800;

  // ----------------------------------------------------------------
  // Clocks and the design
  // ----------------------------------------------------------------

  real         period_ns = 7.142;
  real         run_period_ns = 7.142;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;

  logic        up_valid = 1'b0;
  logic        up_ready;
  logic [47:0] up_data = '0;
  logic        fib_valid = 1'b0;
  logic        fib_ready;
  logic [47:0] fib_data = '0;
  logic        match_valid;
  logic        match_ready = 1'b0;
  logic [47:0] match_data;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  sma dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .up_valid       (up_valid),
    .up_ready       (up_ready),
    .up_data        (up_data),
    .fib_valid      (fib_valid),
    .fib_ready      (fib_ready),
    .fib_data       (fib_data),
    .match_valid    (match_valid),
    .match_ready    (match_ready),
    .match_data     (match_data),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    run_period_ns = period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ----------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------

  case_file    cases;
  string       test_name;
  string       phase_name = "start";
  int          seed = 0;
  int          errors = 0;
  bit          stop_now = 0;
  int unsigned cycle = 0;
  int unsigned last_progress = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns cycle %0d phase %s: %s", $realtime, cycle, phase_name, message);
    if (errors >= MAX_ERRORS) stop_now = 1;
  endfunction

  function automatic string describe(logic [47:0] word);
    string flags;
    flags = "";
    if (!word[47]) begin
      if (word[9:0] != 0) flags = " (bits 9:0 set)";
      return $sformatf("match event %0d fibre %0d upstream %0d chi %0d stations %0d%s",
                       word[46:39], word[38:32], word[31:24], word[23:12], word[11:10], flags);
    end
    if (word[30]) flags = {flags, " DISCARD"};
    if (word[29]) flags = {flags, " MISMATCH"};
    if (word[28]) flags = {flags, " UP_ORDER"};
    if (word[27]) flags = {flags, " UP_COUNT"};
    if (word[26]) flags = {flags, " UP_OVERFLOW"};
    if (word[25]) flags = {flags, " UP_FORMAT"};
    if (word[24]) flags = {flags, " FIB_ORDER"};
    if (word[23]) flags = {flags, " FIB_COUNT"};
    if (word[22]) flags = {flags, " FIB_OVERFLOW"};
    if (word[21]) flags = {flags, " FIB_FORMAT"};
    if (word[20]) flags = {flags, " WINDOW_OVERFLOW"};
    if (word[19]) flags = {flags, " OVERFLOW_STICKY"};
    if (word[18:0] != 0) flags = {flags, " (bits 18:0 set)"};
    return $sformatf("trailer event %0d matches %0d%s", word[46:39], word[38:31], flags);
  endfunction

  // ----------------------------------------------------------------
  // Reset checks
  // ----------------------------------------------------------------

  function automatic void check_ports_in_reset();
    if (up_ready !== 1'b0 || fib_ready !== 1'b0 || match_valid !== 1'b0)
      fail($sformatf("rst_n is low but up_ready %b fib_ready %b match_valid %b",
                     up_ready, fib_ready, match_valid));
  endfunction

  always @(negedge clk) begin
    if (!rst_n) check_ports_in_reset();
  end

  always @(negedge rst_n) begin
    #0.2;
    if (!rst_n) check_ports_in_reset();
  end

  // ----------------------------------------------------------------
  // West and north drivers
  // ----------------------------------------------------------------

  // Inputs change at the falling edge of clk; a transfer at the next
  // rising edge is known then, because ready comes from a register.
  int          west_index = 0;
  int          west_first = 0;
  int          west_last = 0;
  int          west_loops = 0;
  int          west_gap_left = 0;
  bit          west_moving = 0;
  int          north_index = 0;
  int          north_first = 0;
  int          north_last = 0;
  int          north_loops = 0;
  int          north_gap_left = 0;
  bit          north_moving = 0;
  logic [47:0] noise = 48'h5A5A_0F0F_3C3C;

  always @(negedge clk) begin
    noise = {noise[46:0], noise[47] ^ noise[46] ^ noise[20] ^ noise[19]};

    if (west_moving) begin
      west_index++;
      if (west_index == west_last && west_loops > 0) begin
        west_index = west_first;
        west_loops--;
      end
      west_gap_left = west_index < west_last ? cases.west_gap[west_index] : 0;
      last_progress = cycle;
    end
    if (west_index < west_last && west_gap_left == 0) begin
      up_valid = 1'b1;
      up_data  = cases.west_data[west_index];
    end else begin
      up_valid = 1'b0;
      up_data  = noise;
      if (west_gap_left > 0) west_gap_left--;
    end
    west_moving = up_valid && up_ready === 1'b1 && rst_n;
    if (rst_n && $isunknown({up_ready, fib_ready}))
      fail($sformatf("up_ready %b fib_ready %b unknown", up_ready, fib_ready));

    if (north_moving) begin
      north_index++;
      if (north_index == north_last && north_loops > 0) begin
        north_index = north_first;
        north_loops--;
      end
      north_gap_left = north_index < north_last ? cases.north_gap[north_index] : 0;
      last_progress = cycle;
    end
    if (north_index < north_last && north_gap_left == 0) begin
      fib_valid = 1'b1;
      fib_data  = cases.north_data[north_index];
    end else begin
      fib_valid = 1'b0;
      fib_data  = ~noise;
      if (north_gap_left > 0) north_gap_left--;
    end
    north_moving = fib_valid && fib_ready === 1'b1 && rst_n;
  end

  task automatic start_traffic(phase_t phase);
    west_index     = phase.west_first;
    west_first     = phase.west_first;
    west_last      = phase.west_last;
    west_loops     = phase.west_last > phase.west_first ? phase.loops - 1 : 0;
    west_gap_left  = west_index < west_last ? cases.west_gap[west_index] : 0;
    west_moving    = 0;
    north_index    = phase.north_first;
    north_first    = phase.north_first;
    north_last     = phase.north_last;
    north_loops    = phase.north_last > phase.north_first ? phase.loops - 1 : 0;
    north_gap_left = north_index < north_last ? cases.north_gap[north_index] : 0;
    north_moving   = 0;
  endtask

  // ----------------------------------------------------------------
  // Race frames
  // ----------------------------------------------------------------

  // Transfer edges of the trailers and request edges of the frames
  realtime     all_trailer_ns[$];
  realtime     frame_request_ns[int];

  // A race frame holds a trailer of its phase at the east port and
  // releases it at a chosen clk edge after the frame's request edge. The
  // value read back places the trailer's count before or after the access,
  // and the frames of one race together bound the access edge.
  int          align_frames[$];
  ring_op_t    align_op[int];
  int          align_base[int];
  int          align_measured[int];
  int          race_low[int];
  int          race_high[int];
  int          race_aim[int];
  int          race_seen[int];
  bit          race_met[int];
  int          races_checked = 0;
  int          races_missed = 0;

  function automatic void miss(string message);
    races_missed++;
    fail({"coincidence missed: ", message});
  endfunction

  // Edge 1 is the first clk edge after the request edge, edge 0 the last
  // one at or before it
  function automatic int edge_after(realtime request_ns, realtime edge_ns);
    if (edge_ns > request_ns) return int'($floor((edge_ns - request_ns) / period_ns)) + 1;
    return -int'($floor((request_ns - edge_ns) / period_ns));
  endfunction

  function automatic bit aligned_trailer_offered(int number);
    return match_valid === 1'b1 && match_data[47] === 1'b1
           && all_trailer_ns.size() - align_base[number] == align_op[number].align_trailer;
  endfunction

  function automatic bit release_due(int number);
    return frame_request_ns.exists(number)
           && edge_after(frame_request_ns[number], $realtime + period_ns / 2.0)
              >= align_op[number].align_edge;
  endfunction

  task automatic queue_race(ring_op_t op, int number, int trailer_base);
    align_op[number]   = op;
    align_base[number] = trailer_base;
    align_frames.push_back(number);
    // An access may fall at edges 1 to 6
    if (!race_aim.exists(op.align_race)) begin
      race_low[op.align_race]  = 1;
      race_high[op.align_race] = 6;
      race_aim[op.align_race]  = op.align_aim;
      race_seen[op.align_race] = 0;
      race_met[op.align_race]  = 0;
    end
  endtask

  task automatic measure_race(int number, int first, int last);
    ring_op_t op;
    int       race;
    int       counted;
    int       shown;
    bit       earlier;
    string    side;
    op   = align_op[number];
    race = op.align_race;
    if (!align_measured.exists(number)) begin
      miss($sformatf("race %0d (%s): the trailer of ring frame %0d was never released",
                     race, cases.race_label[race], number));
      return;
    end
    if (last <= op.align_trailer) begin
      earlier = 0;
    end else if (first > op.align_trailer) begin
      earlier = 1;
    end else begin
      miss($sformatf("race %0d (%s): the value read after ring frame %0d allows trailer %0d on either side of the access",
                     race, cases.race_label[race], number, op.align_trailer));
      return;
    end
    // An access at edge shown or later finds the trailer counted. A read
    // or a sticky clear in the cycle of the count still finds it after the
    // access, a counter clear finds it before.
    counted = align_measured[number] + 1;
    shown   = op.align_rule == RULE_CLEAR ? counted : counted + 1;
    if (earlier && shown > race_low[race]) race_low[race] = shown;
    if (!earlier && shown - 1 < race_high[race]) race_high[race] = shown - 1;
    if (counted == race_aim[race]) race_met[race] = 1;
    race_seen[race]++;
    if (earlier) side = "before";
    else side = "after";
    $display("race %0d (%s): ring frame %0d, trailer %0d counted at edge %0d after the request edge, %s the access, which lies at edges %0d to %0d",
             race, cases.race_label[race], number, op.align_trailer, counted, side,
             race_low[race], race_high[race]);
  endtask

  task automatic check_races();
    foreach (cases.race_frames[race]) begin
      races_checked++;
      if (!race_seen.exists(race) || race_seen[race] != cases.race_frames[race])
        miss($sformatf("race %0d (%s): %0d of its %0d frames were measured", race,
                       cases.race_label[race], race_seen.exists(race) ? race_seen[race] : 0,
                       cases.race_frames[race]));
      else if (race_low[race] != race_aim[race] || race_high[race] != race_aim[race] || !race_met[race])
        miss($sformatf("race %0d (%s): the frames place the access at edge %0d or later and at edge %0d or earlier, and the trailer's count was aimed at edge %0d",
                       race, cases.race_label[race], race_low[race], race_high[race], race_aim[race]));
      else
        $display("race %0d (%s): the access and the trailer's count met at edge %0d after the request edge",
                 race, cases.race_label[race], race_aim[race]);
    end
  endtask

  // ----------------------------------------------------------------
  // East checker
  // ----------------------------------------------------------------

  int          east_index = 0;
  int          east_limit = 0;
  int          east_phase_first = 0;
  int          east_phase_words = 0;
  int          east_total = 0;
  int          east_loops = 0;
  int          east_percent = 100;
  int          hold_at = -1;
  int          hold_cycles = 0;
  int          hold_left = 0;
  bit          hold_done = 0;
  bit          east_waiting = 0;
  logic [47:0] east_waiting_data = '0;
  bit          upstream_seen [256] = '{default: 1'b0};
  int unsigned lfsr = 0;
  bit          measuring = 0;
  int unsigned trailer_cycles[$];
  realtime     trailer_times[$];

  // Events with several outcomes: the words up to the trailer are
  // gathered, then matched. The outcomes of one group share one unknown
  // position, which each match narrows.
  logic [47:0] event_words[$];
  int          group_low[int];
  int          group_high[int];
  bit          group_split[int];
  bit          group_failed[int];

  function automatic bit outcome_matches(int outcome);
    if (cases.outcome_words[outcome] != event_words.size()) return 0;
    foreach (event_words[index])
      if (event_words[index] !== cases.east_data[cases.outcome_first[outcome] + index]) return 0;
    return 1;
  endfunction

  task automatic resolve_event(int slot);
    int group;
    int chosen;
    int outcome;
    bit elsewhere;
    group = cases.event_group[slot];
    if (!group_low.exists(group)) begin
      group_low[group]   = 0;
      group_high[group]  = 32'h7FFF_FFFF;
      group_split[group]  = 0;
      group_failed[group] = 0;
    end
    chosen    = -1;
    elsewhere = 0;
    for (int index = 0; index < cases.event_count[slot] && chosen < 0; index++) begin
      outcome = cases.event_first[slot] + index;
      if (outcome_matches(outcome)) begin
        if (cases.outcome_high[outcome] >= group_low[group]
            && cases.outcome_low[outcome] <= group_high[group]) chosen = outcome;
        else elsewhere = 1;
      end
    end
    if (chosen < 0) begin
      group_failed[group] = 1;
      if (elsewhere)
        fail($sformatf("event of group %0d (trailer %012h) matches an outcome for positions outside %0d to %0d, which earlier events left",
                       group, event_words[event_words.size() - 1], group_low[group], group_high[group]));
      else
        fail($sformatf("event of group %0d: %0d received words match none of its %0d outcomes; trailer %012h (%s)",
                       group, event_words.size(), cases.event_count[slot],
                       event_words[event_words.size() - 1], describe(event_words[event_words.size() - 1])));
      foreach (event_words[index])
        if (index < 24) $display("  received %0d: %012h (%s)", index, event_words[index], describe(event_words[index]));
    end else begin
      if (cases.outcome_low[chosen] > group_low[group]) group_low[group] = cases.outcome_low[chosen];
      if (cases.outcome_high[chosen] < group_high[group]) group_high[group] = cases.outcome_high[chosen];
      if (cases.outcome_mixed[chosen]) begin
        group_split[group] = 1;
        $display("group %0d: event %0d took the new setting part way, at position %0d",
                 group, event_words[event_words.size() - 1][46:39], cases.outcome_low[chosen]);
      end
    end
    event_words.delete();
    east_index = cases.event_end[slot];
  endtask

  task automatic take_east(logic [47:0] word);
    int upstream;
    int number;
    if (word[47] && align_frames.size() > 0 && aligned_trailer_offered(align_frames[0])) begin
      number = align_frames.pop_front();
      align_measured[number] = edge_after(frame_request_ns[number], $realtime + period_ns / 2.0);
      if (align_measured[number] != align_op[number].align_edge)
        fail($sformatf("ring frame %0d: trailer %0d of its phase left at edge %0d after the request edge, not at edge %0d",
                       number, align_op[number].align_trailer, align_measured[number],
                       align_op[number].align_edge));
    end
    if (east_index >= east_limit) begin
      fail($sformatf("unexpected east word %012h (%s)", word, describe(word)));
    end else if (cases.east_event[east_index] >= 0) begin
      event_words.push_back(word);
      if (word[47]) resolve_event(cases.east_event[east_index]);
    end else begin
      if (word !== cases.east_data[east_index])
        fail($sformatf("east word %0d of the phase: expected %012h (%s), received %012h (%s)",
                       east_index - east_phase_first, cases.east_data[east_index],
                       describe(cases.east_data[east_index]), word, describe(word)));
      east_index++;
    end
    if (east_index == east_limit && east_loops > 0) begin
      east_index = east_phase_first;
      east_loops--;
    end
    east_phase_words++;
    east_total++;
    last_progress = cycle;
    if (word[47]) all_trailer_ns.push_back($realtime + period_ns / 2.0);

    // No upstream segment in two matches of one event
    if (!word[47]) begin
      upstream = int'(word[31:24]);
      if (upstream_seen[upstream])
        fail($sformatf("upstream %0d matched twice in event %0d", upstream, word[46:39]));
      upstream_seen[upstream] = 1;
    end else begin
      foreach (upstream_seen[index]) upstream_seen[index] = 0;
      if (measuring) begin
        trailer_cycles.push_back(cycle + 1);
        trailer_times.push_back($realtime + period_ns / 2.0);
      end
    end
  endtask

  // A reset pulse between two falling edges of clk withdraws the word
  always @(negedge rst_n) east_waiting = 0;

  always @(negedge clk) begin
    logic ready;
    if (rst_n && east_waiting && !(match_valid === 1'b1 && match_data === east_waiting_data))
      fail($sformatf("east word %012h withdrawn or changed before its transfer", east_waiting_data));

    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    if (hold_at >= 0 && !hold_done && east_phase_words == hold_at) begin
      hold_left = hold_cycles;
      hold_done = 1;
    end
    if (hold_left > 0) begin
      ready = 1'b0;
      hold_left--;
    end else begin
      ready = (lfsr % 100) < east_percent;
    end
    if (align_frames.size() > 0 && aligned_trailer_offered(align_frames[0]))
      ready = release_due(align_frames[0]);
    match_ready = ready;

    east_waiting      = rst_n && match_valid === 1'b1 && !ready;
    east_waiting_data = match_data;
    if (rst_n && match_valid !== 1'b0 && match_valid !== 1'b1)
      fail("match_valid is unknown");
    if (rst_n && match_valid === 1'b1 && ready) take_east(match_data);
  end

  // ----------------------------------------------------------------
  // Ring driver and checker
  // ----------------------------------------------------------------

  ring_op_t    ring_queue[$];
  int          ring_issued = 0;
  int          ring_checked = 0;
  bit          ring_busy = 0;
  ring_op_t    ring_op;
  int          ring_byte = 0;
  int          ring_number = 0;
  bit          expect_valid = 0;
  bit          expect_frame = 0;
  logic [7:0]  expect_data = '0;
  logic [7:0]  expect_mask = '0;
  bit          expect_last = 0;
  int          expect_byte = 0;
  int          expect_number = 0;
  bit          ring_drop = 1;
  int          ring_since_release = 0;
  bit          ring_reset_seen = 0;
  logic [7:0]  idle_byte = 8'h00;

  // Read data checked against positions: the request edge of each frame,
  // and the trailers of the run, give each frame a range of positions.
  bit          expect_values = 0;
  ring_op_t    expect_op;
  logic [47:0] read_value = '0;
  int          phase_trailer_base = 0;
  real         frame_period_ns[int];
  int          frame_trailer_base[int];

  // Reset pulses timed from a frame's byte edges
  event        pulse_start;
  int          pulse_kind = 0;
  realtime     pulse_assert_ns = 0;
  realtime     pulse_release_ns = 0;

  initial forever begin
    @(pulse_start);
    #(pulse_assert_ns - $realtime);
    $display("%s low from %0.3f to %0.3f ns, timed from ring frame %0d",
             pulse_kind == PULSE_CORE ? "rst_n" : "ring_rst_n", pulse_assert_ns,
             pulse_release_ns, ring_number);
    if (pulse_kind == PULSE_CORE) rst_n = 1'b0;
    else ring_rst_n = 1'b0;
    #(pulse_release_ns - pulse_assert_ns);
    if (pulse_kind == PULSE_CORE) rst_n = 1'b1;
    else ring_rst_n = 1'b1;
  end

  always @(negedge ring_rst_n) ring_reset_seen = 1;

  // Trailers of the frame's phase surely counted at the core's capture,
  // and those that may be: the capture comes between the request edge
  // and six clk cycles after it.
  task automatic frame_positions(int number, output int low, output int high);
    realtime request_ns;
    low  = 0;
    high = 0;
    request_ns = frame_request_ns[number];
    for (int index = frame_trailer_base[number]; index < all_trailer_ns.size(); index++) begin
      if (all_trailer_ns[index] < request_ns) low++;
      if (all_trailer_ns[index] <= request_ns + 6 * frame_period_ns[number]) high++;
    end
  endtask

  task automatic check_values(ring_op_t op, int number, logic [47:0] data);
    int          anchor;
    int          low;
    int          high;
    int          entry;
    bit          found;
    int          first;
    int          last;
    found = 0;
    low   = 0;
    high  = 0;
    first = 32'h7FFF_FFFF;
    last  = -1;
    for (int index = 0; index < op.value_count; index++) begin
      entry  = op.value_first + index;
      anchor = number - cases.value_anchor[entry];
      if (!frame_request_ns.exists(anchor)) begin
        fail($sformatf("ring frame %0d: its anchor frame %0d made no request", number, anchor));
        return;
      end
      frame_positions(anchor, low, high);
      if (cases.value_high[entry] >= low && cases.value_low[entry] <= high
          && ((data ^ cases.value_data[entry]) & op.mask) === 48'h0) begin
        found = 1;
        if (cases.value_low[entry] < first) first = cases.value_low[entry];
        if (cases.value_high[entry] > last) last = cases.value_high[entry];
      end
    end
    if (first < low) first = low;
    if (last > high) last = high;
    if (!found) begin
      fail($sformatf("ring frame %0d: read data %012h is none of the values for positions %0d to %0d of frame %0d",
                     number, data, low, high, anchor));
      for (int index = 0; index < op.value_count; index++)
        $display("  allowed %012h at positions %0d to %0d", cases.value_data[op.value_first + index],
                 cases.value_low[op.value_first + index], cases.value_high[op.value_first + index]);
    end else if (align_op.exists(anchor)) begin
      measure_race(anchor, first, last);
    end
  endtask

  function automatic logic [7:0] sent_byte(ring_op_t op, int index);
    if (index == 0) return op.hop;
    if (index == 1) return op.cmd;
    if (index <= 7) return op.wdata[(7 - index) * 8 +: 8];
    if (index <= 13) return op.turn[(13 - index) * 8 +: 8];
    if (index <= 19) return op.rdata_in[(19 - index) * 8 +: 8];
    if (index == 20) return op.status_in;
    return 8'(index * 37) ^ 8'hA5;
  endfunction

  always @(negedge ring_clk) begin
    logic [7:0] in_data;
    logic       in_frame;

    // Output of the last rising edge
    if (!ring_rst_n || ring_reset_seen) begin
      ring_drop          = 1;
      ring_since_release = 0;
    end else begin
      ring_since_release++;
    end
    ring_reset_seen = 0;
    if (ring_drop) begin
      if (ring_out_frame !== 1'b0)
        fail($sformatf("ring_out_frame %b during or just after a ring reset", ring_out_frame));
    end else if (expect_valid) begin
      if (ring_out_frame !== expect_frame || ((ring_out_data ^ expect_data) & expect_mask) !== 8'h00)
        fail($sformatf("ring frame %0d byte %0d: expected frame %b data %02h (mask %02h), received frame %b data %02h",
                       expect_number, expect_byte, expect_frame, expect_data, expect_mask,
                       ring_out_frame, ring_out_data));
    end
    if (expect_values && !ring_drop) begin
      read_value = {read_value[39:0], ring_out_data};
      if (expect_byte == 19) check_values(expect_op, expect_number, read_value);
    end
    if (expect_last) begin
      ring_checked++;
      last_progress = cycle;
    end

    // Forwarding restarts with a low strobe once the reset has passed
    if (ring_drop && ring_rst_n && ring_since_release >= 4 && ring_in_frame === 1'b0)
      ring_drop = 0;

    // Next input byte and what it must give one cycle later
    // A race frame starts once its trailer waits at the east port
    if (!ring_busy && ring_queue.size() > 0
        && (ring_queue[0].align_race < 0 || aligned_trailer_offered(ring_number + 1))) begin
      ring_op   = ring_queue.pop_front();
      ring_busy = 1;
      ring_byte = -ring_op.gap;
      ring_number++;
      if (ring_op.pulse != PULSE_NONE) begin
        pulse_kind       = ring_op.pulse;
        pulse_assert_ns  = $realtime + (ring_op.gap + ring_op.from_byte + 0.5) * RING_PERIOD_NS
                           + ring_op.from_ps / 1000.0;
        pulse_release_ns = $realtime + (ring_op.gap + ring_op.to_byte + 0.5) * RING_PERIOD_NS
                           + ring_op.to_ps / 1000.0;
        -> pulse_start;
      end
    end
    expect_valid  = 1;
    expect_last   = 0;
    expect_values = 0;
    expect_number = ring_number;
    if (ring_busy && ring_byte >= 0) begin
      in_frame     = 1'b1;
      in_data      = sent_byte(ring_op, ring_byte);
      expect_byte  = ring_byte;
      expect_frame = ring_op.check != CHECK_DROPPED;
      expect_data  = in_data;
      expect_mask  = ring_op.check == CHECK_DROPPED ? 8'h00 : 8'hFF;
      if (ring_byte == 7) begin
        frame_request_ns[ring_number]   = $realtime + RING_PERIOD_NS / 2.0;
        frame_period_ns[ring_number]    = period_ns;
        frame_trailer_base[ring_number] = phase_trailer_base;
      end
      if (ring_byte == 0) begin
        expect_data = ring_op.hop - 8'd1;
      end else if (ring_byte >= 14 && ring_byte <= 19 && ring_op.value_count > 0
                   && ring_op.check == CHECK_NORMAL) begin
        expect_mask   = 8'h00;
        expect_values = 1;
        expect_op     = ring_op;
      end else if (ring_byte >= 14 && ring_byte <= 19) begin
        expect_data = ring_op.rdata[(19 - ring_byte) * 8 +: 8];
        expect_mask = expect_mask & ring_op.mask[(19 - ring_byte) * 8 +: 8];
      end else if (ring_byte == 20) begin
        expect_data = ring_op.status;
      end
      ring_byte++;
      if (ring_byte == ring_op.length) begin
        ring_busy   = 0;
        expect_last = 1;
      end
    end else begin
      idle_byte++;
      in_frame     = 1'b0;
      in_data      = idle_byte;
      expect_byte  = -1;
      expect_frame = 1'b0;
      expect_data  = in_data;
      expect_mask  = 8'hFF;
      if (ring_busy) ring_byte++;
    end
    ring_in_frame = in_frame;
    ring_in_data  = in_data;
  end

  // ----------------------------------------------------------------
  // Phases
  // ----------------------------------------------------------------

  function automatic bit phase_done(phase_t phase);
    if (west_index < west_last || north_index < north_last) return 0;
    if (ring_checked < ring_issued) return 0;
    if (phase.end_words >= 0) return east_phase_words >= phase.end_words;
    return east_index >= east_limit;
  endfunction

  task automatic queue_frames(bit during, int first, int last);
    ring_op_t op;
    for (int index = first; index < last; index++) begin
      op = during ? cases.ring_ops[index] : cases.pre_ops[index];
      ring_queue.push_back(op);
      ring_issued++;
      if (op.align_race >= 0) queue_race(op, ring_issued, phase_trailer_base);
    end
  endtask

  task automatic report_measure(int skip);
    int      count;
    real     mean;
    count = trailer_cycles.size();
    if (count < skip + 2) begin
      fail($sformatf("%0d trailers are too few to measure the event interval", count));
      return;
    end
    mean = real'(trailer_cycles[count - 1] - trailer_cycles[skip]) / (count - 1 - skip);
    $display("FIGURE event_cycles %0d", int'(mean + 0.5));
    if (mean > MAX_EVENT_CYCLES)
      fail($sformatf("mean event interval %0.1f cycles is over %0d", mean, MAX_EVENT_CYCLES));
    $display("FIGURE steady_from_ns %0d", int'(trailer_times[skip]));
    $display("FIGURE steady_to_ns %0d", int'(trailer_times[count - 1]));
  endtask

  // Writes during events: the change must fall inside one event (SPLIT),
  // or between the phase's first and last event (WITHIN)
  task automatic check_split(int group);
    races_checked++;
    if (!group_split.exists(group))
      miss($sformatf("group %0d saw no event at all", group));
    else if (!group_split[group] && !group_failed[group])
      miss($sformatf("group %0d: the change fell between events, so no event used both settings",
                     group));
  endtask

  task automatic check_within(int group, int last);
    races_checked++;
    if (!group_low.exists(group))
      miss($sformatf("group %0d saw no event at all", group));
    else if (!group_failed[group] && group_low[group] == 0)
      miss($sformatf("group %0d: every event may have used the new setting, so the write may have come before the events",
                     group));
    else if (!group_failed[group] && group_high[group] > last)
      miss($sformatf("group %0d: every event used the old setting, so the write came after the events",
                     group));
    else if (!group_failed[group])
      $display("group %0d: the change fell between positions %0d and %0d of the events", group,
               group_low[group], group_high[group]);
  endtask

  task automatic run_phase(int number);
    phase_t phase;
    phase      = cases.phases[number];
    phase_name = phase.name;

    // A core reset starts between a rising and a falling edge of clk,
    // after every transfer that the drivers and the checker counted.
    @(posedge clk);
    if (phase.clock_ps > 0 || period_ns != run_period_ns) begin
      period_ns = phase.clock_ps > 0 ? phase.clock_ps / 1000.0 : run_period_ns;
      $display("clk period %0.3f ns from cycle %0d", period_ns, cycle);
    end
    phase_trailer_base = all_trailer_ns.size();
    if (phase.reset) begin
      #(phase.offset_ps / 1000.0);
      rst_n = 1'b0;
      $display("rst_n low at cycle %0d for %0d ps: %0d of %0d east words of the phase before had arrived",
               cycle, phase.reset_ps, east_index - east_phase_first, east_limit - east_phase_first);
    end

    east_index       = phase.east_first;
    east_limit       = phase.east_last;
    east_phase_first = phase.east_first;
    east_phase_words = 0;
    east_loops       = phase.east_last > phase.east_first ? phase.loops - 1 : 0;
    east_percent     = phase.east_percent;
    hold_at          = phase.hold_at;
    hold_cycles      = phase.hold_cycles;
    hold_left        = 0;
    hold_done        = 0;
    measuring        = phase.measure_skip >= 0;
    trailer_cycles.delete();
    trailer_times.delete();
    foreach (upstream_seen[index]) upstream_seen[index] = 0;

    if (phase.reset) begin
      if (phase.offer) start_traffic(phase);
      #(phase.reset_ps / 1000.0);
      rst_n = 1'b1;
      @(posedge clk);
    end
    repeat (phase.idle) @(posedge clk);

    queue_frames(0, phase.pre_first, phase.pre_last);
    while (ring_checked < ring_issued && !stop_now) @(posedge clk);
    if (!(phase.reset && phase.offer)) start_traffic(phase);
    queue_frames(1, phase.ring_first, phase.ring_last);

    while (!phase_done(phase) && !stop_now) @(posedge clk);
    if (phase.end_words >= 0) repeat (phase.end_wait) @(posedge clk);
    if (measuring) report_measure(phase.measure_skip);
    if (phase.split_group >= 0) check_split(phase.split_group);
    if (phase.within_group >= 0) check_within(phase.within_group, phase.within_last);
    $display("phase %s done at cycle %0d: %0d west, %0d north, %0d east words, %0d frames",
             phase.name, cycle, phase.west_last - phase.west_first,
             phase.north_last - phase.north_first, east_phase_words, ring_issued);
  endtask

  // ----------------------------------------------------------------
  // Watchdog and end of run
  // ----------------------------------------------------------------

  task automatic finish_run();
    check_races();
    if (races_checked > 0)
      $display("races: %0d checked, %0d missed their coincidence", races_checked, races_missed);
    $display("bench %s: %0d errors, %0d east words, %0d ring frames, %0d clk cycles",
             cases.name, errors, east_total, ring_checked, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d cycles (west %0d of %0d, north %0d of %0d, east %0d of %0d, frames %0d of %0d)",
                     WATCHDOG_CYCLES, west_index, west_last, north_index, north_last,
                     east_index, east_limit, ring_checked, ring_issued));
      stop_now = 1;
    end
    if (cases != null && cases.limit > 0 && cycle > cases.limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cases.limit));
      stop_now = 1;
    end
    if (stop_now) finish_run();
  end

  initial begin
    string path;
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case=%s", path)) begin
      if (test_name == "random") path = $sformatf("tests/cases/random_%0d.txt", seed);
      else path = $sformatf("tests/cases/%s.txt", test_name);
    end
    lfsr  = 32'h9E37_79B9 ^ seed;
    cases = new;
    if (!cases.read(path)) begin
      $display("ERROR %s", cases.problem);
      $display("BENCH FAIL");
      $finish;
    end
    $display("bench %s: %s, clk %0.3f ns, ring_clk %0.1f ns", test_name, path, period_ns,
             RING_PERIOD_NS);

    #1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #200;
    ring_rst_n = 1'b1;
    #53;
    rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);

    for (int number = 0; number < cases.phases.size() && !stop_now; number++) run_phase(number);
    phase_name = "drain";
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (west_index < west_last || north_index < north_last)
      fail("words left unsent at the end");
    finish_run();
  end

endmodule
