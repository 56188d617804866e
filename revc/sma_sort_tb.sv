// ----------------------------------------------------------------
// sma_sort_tb.sv: unit testbench of the sort's words and credits
// ----------------------------------------------------------------

`timescale 1ns/1ps

module sma_sort_tb;
  import sma_pkg::*;

  localparam int         LANES       = 2;
  localparam int         KEEP        = 3;
  localparam logic [2:0] SIDE_NONE   = 3'b000;
  localparam logic [2:0] SIDE_END    = 3'b001;
  localparam int         MAX_ERRORS  = 20;
  localparam int         MAX_LATENCY = 4;
  localparam int         END_SPACING = LANE_LATENCY + 4;
  localparam int         WATCHDOG_NS = 200000;

  // ----------------------------------------------------------------
  // Clock and the design
  // ----------------------------------------------------------------

  real                      period_ns = 7.142;
  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     scan_enable = 1'b0;

  logic [LANES-1:0]         result_valid = '0;
  logic [12*LANES-1:0]      result_chi = '0;
  logic [8*LANES-1:0]       result_up_index = '0;
  logic [2:0]               sideband = SIDE_NONE;
  logic [7:0]               end_number = '0;
  logic [TRAILER_FLAGS-1:0] end_flags = '0;
  logic [1:0]               bank_release = '0;

  logic [1:0]               cand_credit;
  logic                     cand_write;
  logic                     cand_write_bank;
  logic [6:0]               cand_write_fibre;
  logic [63:0]              cand_write_data;
  logic                     event_valid;
  logic                     event_bank;
  logic [7:0]               event_number;
  logic [7:0]               event_fibre_count;
  logic [TRAILER_FLAGS-1:0] event_flags;

  sma_sort dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .result_valid      (result_valid),
    .result_chi        (result_chi),
    .result_up_index   (result_up_index),
    .sideband          (sideband),
    .end_number        (end_number),
    .end_flags         (end_flags),
    .cand_credit       (cand_credit),
    .cand_write        (cand_write),
    .cand_write_bank   (cand_write_bank),
    .cand_write_fibre  (cand_write_fibre),
    .cand_write_data   (cand_write_data),
    .event_valid       (event_valid),
    .event_bank        (event_bank),
    .event_number      (event_number),
    .event_fibre_count (event_fibre_count),
    .event_flags       (event_flags),
    .bank_release      (bank_release)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ----------------------------------------------------------------
  // Reporting and random numbers
  // ----------------------------------------------------------------

  int          errors = 0;
  int unsigned cycle = 0;
  string       group_name = "start";
  int          group_errors = 0;
  int unsigned random_state = 32'h2545_F491;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.3f ns cycle %0d group %s: %s", $realtime, cycle, group_name, message);
    if (errors == MAX_ERRORS)
      $display("ERROR: %0d errors, later ones are counted only", MAX_ERRORS);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  task automatic start_group(string name);
    group_name   = name;
    group_errors = errors;
  endtask

  function automatic string verdict(int count);
    return count == 0 ? "ok" : $sformatf("%0d errors", count);
  endfunction

  function automatic string group_verdict();
    return verdict(errors - group_errors);
  endfunction

  // ----------------------------------------------------------------
  // Issue timeline and the expected outputs
  // ----------------------------------------------------------------

  // One cycle of the window's issue. Its sideband reaches the sort at
  // once and its lane results LANE_LATENCY cycles later.
  typedef struct {
    logic [2:0]          side;
    logic [LANES-1:0]    valid;
    logic [12*LANES-1:0] chi;
    logic [8*LANES-1:0]  index;
    logic [7:0]          number;
    logic [11:0]         flags;
    int                  word;
    int                  event_order;
  } issue_t;

  typedef struct {
    logic        bank;
    logic [6:0]  fibre;
    logic [63:0] data;
    int unsigned deadline;
  } word_t;

  typedef struct {
    logic        bank;
    logic [7:0]  number;
    logic [7:0]  fibre_count;
    logic [11:0] flags;
    int          words_end;
    int unsigned deadline;
  } event_t;

  issue_t      timeline [$];
  issue_t      in_flight [$];
  word_t       words [$];
  event_t      events [$];
  int          next_word = 0;
  int          next_event = 0;
  int          event_segments = 0;
  int          issue_since_end = END_SPACING;
  logic [11:0] candidate_chi [$];
  bit          candidate_kept [$];

  function automatic issue_t idle_issue();
    issue_t issue;
    issue.side        = SIDE_NONE;
    issue.valid       = '0;
    issue.chi         = '0;
    issue.index       = '0;
    issue.number      = '0;
    issue.flags       = '0;
    issue.word        = -1;
    issue.event_order = -1;
    return issue;
  endfunction

  function automatic void add_idle(int cycles);
    repeat (cycles) timeline.push_back(idle_issue());
    issue_since_end += cycles;
  endfunction

  // The candidates of one fibre segment, from candidate_chi and
  // candidate_kept, go out LANES a cycle in increasing upstream index.
  function automatic void add_segment(logic [1:0] stations);
    int          count;
    int          front;
    int          cycles;
    logic [11:0] best_chi [$];
    logic [7:0]  best_index [$];
    logic [63:0] data;
    int          place;
    issue_t      issue;

    count  = candidate_chi.size();
    front  = draw(0, 255 - count);
    cycles = count == 0 ? 1 : (count + LANES - 1) / LANES;
    for (int step = 0; step < cycles; step++) begin
      issue = idle_issue();
      for (int lane = 0; lane < LANES; lane++) begin
        int candidate;
        candidate = step * LANES + lane;
        if (candidate < count && candidate_kept[candidate]) begin
          issue.valid[lane]         = 1'b1;
          issue.chi[12*lane +: 12]  = candidate_chi[candidate];
          issue.index[8*lane +: 8]  = 8'(front + candidate);
        end
      end
      if (step == cycles - 1) begin
        issue.side = {1'b1, stations};
        issue.word = words.size();
      end
      timeline.push_back(issue);
    end
    issue_since_end += cycles;

    // Best three: lowest chi first, the lower upstream index on a tie
    for (int candidate = 0; candidate < count; candidate++) begin
      if (!candidate_kept[candidate]) continue;
      place = 0;
      while (place < best_chi.size() && best_chi[place] <= candidate_chi[candidate]) place++;
      best_chi.insert(place, candidate_chi[candidate]);
      best_index.insert(place, 8'(front + candidate));
    end
    data = '0;
    data[63:62] = 2'(best_chi.size() > KEEP ? KEEP : best_chi.size());
    data[61:60] = stations;
    for (int rank = 0; rank < KEEP && rank < best_chi.size(); rank++)
      data[59 - 20*rank -: 20] = {best_index[rank], best_chi[rank]};
    words.push_back('{1'(events.size() % 2), 7'(event_segments), data, 0});
    event_segments++;
    candidate_chi.delete();
    candidate_kept.delete();
  endfunction

  function automatic void add_candidate(int chi, bit kept);
    candidate_chi.push_back(12'(chi));
    candidate_kept.push_back(kept);
  endfunction

  function automatic void add_random_segment(int count, int chi_high, int kept_percent);
    int chi;
    bit kept;
    repeat (count) begin
      chi  = draw(0, chi_high);
      kept = draw(0, 99) < kept_percent;
      add_candidate(chi, kept);
    end
    add_segment(2'(next_random()));
  endfunction

  // The window holds the event number and flags from the end marker to
  // the next one, at least END_SPACING cycles later.
  function automatic void add_end(logic [7:0] number, logic [11:0] flags);
    issue_t issue;
    if (issue_since_end < END_SPACING) add_idle(END_SPACING - issue_since_end);
    issue             = idle_issue();
    issue.side        = SIDE_END;
    issue.number      = number;
    issue.flags       = flags;
    issue.event_order = events.size();
    timeline.push_back(issue);
    events.push_back('{1'(events.size() % 2), number, 8'(event_segments), flags, words.size(), 0});
    event_segments  = 0;
    issue_since_end = 1;
  endfunction

  // ----------------------------------------------------------------
  // Bank releases from the resolver
  // ----------------------------------------------------------------

  // A release waits until the events before it have reached the
  // resolver and, if asked, for a cycle that brings lane results.
  typedef struct {
    logic [1:0] banks;
    int         after_events;
    bit         with_results;
    int         idle_before;
  } release_t;

  release_t    releases [$];
  int unsigned credit_due [2][$];
  int unsigned released_at [2][$];
  int          credits_seen = 0;
  int          releases_done = 0;
  int          releases_with_results = 0;
  int          releases_idle = 0;
  int          credit_latency_max = 0;
  int          quiet_cycles = 0;
  bit          credit_unknown_seen = 0;
  int          event_failures = 0;

  function automatic void add_release(logic [1:0] banks, int after_events, bit with_results, int idle_before);
    releases.push_back('{banks, after_events, with_results, idle_before});
  endfunction

  // ----------------------------------------------------------------
  // One clock cycle
  // ----------------------------------------------------------------

  task automatic check_outputs();
    word_t  word;
    event_t event_due;

    // Candidate words
    if ($isunknown(cand_write)) begin
      fail($sformatf("cand_write %b unknown", cand_write));
    end else if (cand_write) begin
      if (next_word >= words.size() || words[next_word].deadline == 0) begin
        fail($sformatf("word %016h written to bank %b fibre %0d, but no fibre segment has ended",
                       cand_write_data, cand_write_bank, cand_write_fibre));
      end else begin
        word = words[next_word];
        if (cand_write_bank !== word.bank || cand_write_fibre !== word.fibre || cand_write_data !== word.data)
          fail($sformatf("word %0d: bank %b fibre %0d data %016h, where bank %b fibre %0d data %016h was due",
                         next_word, cand_write_bank, cand_write_fibre, cand_write_data, word.bank,
                         word.fibre, word.data));
        next_word++;
      end
    end
    if (next_word < words.size() && words[next_word].deadline != 0 && cycle > words[next_word].deadline) begin
      fail($sformatf("word %0d for bank %b fibre %0d never written (word lost)", next_word,
                     words[next_word].bank, words[next_word].fibre));
      next_word++;
    end

    // Events to the resolver
    if ($isunknown(event_valid)) begin
      fail($sformatf("event_valid %b unknown", event_valid));
    end else if (event_valid) begin
      if (next_event >= events.size() || events[next_event].deadline == 0) begin
        event_failures++;
        fail($sformatf("event_valid for event %0d bank %b, but no end marker has arrived", event_number,
                       event_bank));
      end else begin
        event_due = events[next_event];
        if (event_bank !== event_due.bank || event_number !== event_due.number ||
            event_fibre_count !== event_due.fibre_count || event_flags !== event_due.flags) begin
          event_failures++;
          fail($sformatf("event %0d: bank %b number %0d fibres %0d flags %03h, where bank %b number %0d fibres %0d flags %03h was due",
                         next_event, event_bank, event_number, event_fibre_count, event_flags,
                         event_due.bank, event_due.number, event_due.fibre_count, event_due.flags));
        end
        if (next_word < event_due.words_end) begin
          event_failures++;
          fail($sformatf("event %0d passed on before its word %0d was written", next_event, next_word));
        end
        next_event++;
      end
    end
    if (next_event < events.size() && events[next_event].deadline != 0 && cycle > events[next_event].deadline) begin
      event_failures++;
      fail($sformatf("event %0d (number %0d) never passed to the resolver", next_event, events[next_event].number));
      next_event++;
    end

    // Credits, one pulse for every release
    if ($isunknown(cand_credit)) begin
      if (!credit_unknown_seen)
        fail($sformatf("cand_credit %b unknown (reported once)", cand_credit));
      credit_unknown_seen = 1;
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (cand_credit[bank] === 1'b1) begin
        if (credit_due[bank].size() == 0) begin
          fail($sformatf("credit for bank %0d with no release pending (credit repeated or made up)", bank));
        end else begin
          void'(credit_due[bank].pop_front());
          if (int'(cycle - released_at[bank][0]) > credit_latency_max)
            credit_latency_max = cycle - released_at[bank][0];
          void'(released_at[bank].pop_front());
          credits_seen++;
        end
      end
      if (credit_due[bank].size() > 0 && cycle > credit_due[bank][0]) begin
        fail($sformatf("credit lost: bank %0d released in cycle %0d, no cand_credit by cycle %0d", bank,
                       released_at[bank][0], credit_due[bank][0]));
        void'(credit_due[bank].pop_front());
        void'(released_at[bank].pop_front());
      end
    end
  endtask

  task automatic step();
    issue_t     now;
    issue_t     late;
    logic [1:0] release_banks;

    now  = timeline.size() > 0 ? timeline.pop_front() : idle_issue();
    in_flight.push_back(now);
    late = in_flight.size() > LANE_LATENCY ? in_flight.pop_front() : idle_issue();

    sideband = now.side;
    if (now.side == SIDE_END) begin
      end_number = now.number;
      end_flags  = now.flags;
    end
    result_valid = late.valid;
    for (int lane = 0; lane < LANES; lane++) begin
      result_chi[12*lane +: 12]     = late.valid[lane] ? late.chi[12*lane +: 12] : 12'(next_random());
      result_up_index[8*lane +: 8]  = late.valid[lane] ? late.index[8*lane +: 8] : 8'(next_random());
    end

    // Release of the next bank when its conditions hold
    quiet_cycles = |late.valid ? 0 : quiet_cycles + 1;
    release_banks = '0;
    if (releases.size() > 0 && next_event >= releases[0].after_events &&
        (releases[0].with_results ? |late.valid : quiet_cycles > releases[0].idle_before)) begin
      release_banks = releases[0].banks;
      if (|late.valid) releases_with_results++;
      else releases_idle++;
      releases_done++;
      void'(releases.pop_front());
    end
    bank_release = release_banks;

    @(posedge clk);
    cycle++;
    if (late.word >= 0) words[late.word].deadline = cycle + MAX_LATENCY;
    if (late.event_order >= 0) events[late.event_order].deadline = cycle + MAX_LATENCY;
    for (int bank = 0; bank < 2; bank++)
      if (release_banks[bank]) begin
        credit_due[bank].push_back(cycle + MAX_LATENCY);
        released_at[bank].push_back(cycle - 1);
      end

    @(negedge clk);
    check_outputs();
  endtask

  // Steps until the timeline, the lanes and the releases are done and
  // every word, event and credit has come out
  task automatic run_all(int limit);
    int steps;
    steps = 0;
    while ((timeline.size() > 0 || releases.size() > 0 || next_word < words.size() || next_event < events.size() ||
            credit_due[0].size() > 0 || credit_due[1].size() > 0) && steps < limit) begin
      step();
      steps++;
    end
    repeat (LANE_LATENCY + MAX_LATENCY) step();
    if (releases.size() > 0) fail($sformatf("%0d releases never made", releases.size()));
    if (next_word < words.size()) fail($sformatf("%0d words never written", words.size() - next_word));
    if (next_event < events.size()) fail($sformatf("%0d events never passed on", events.size() - next_event));
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("no verdict after %0d ns", WATCHDOG_NS));
    $display("sma_sort_tb FAIL (watchdog)");
    $fatal(1, "sma_sort_tb: watchdog");
  end

  initial begin
    int seed;
    int first_word;
    int first_event;
    int first_credit;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    $display("sma_sort_tb: seed %0d, clk %0.3f ns, latency %0d, %0d lanes", seed, period_ns, LANE_LATENCY, LANES);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Two events, one in each bank
    start_group("words");
    add_idle(2);
    // ties across cycles and within one
    add_candidate(30, 1); add_candidate(12, 1); add_candidate(12, 1); add_candidate(40, 1);
    add_candidate(5, 1);  add_candidate(12, 1); add_candidate(50, 1);
    add_segment(2'd1);
    // no candidates
    add_segment(2'd2);
    // one of two kept
    add_candidate(900, 0); add_candidate(901, 1);
    add_segment(2'd3);
    add_idle(1);
    // results in the first cycle only, then cycles with none kept
    add_candidate(77, 1); add_candidate(76, 1);
    repeat (9) add_candidate(3, 0);
    add_segment(2'd0);
    // one chi in every lane and cycle
    repeat (5) add_candidate(7, 1);
    add_segment(2'd1);
    add_random_segment(16, 15, 70);
    add_end(8'd17, 12'h5A3);
    for (int segment = 0; segment < 4; segment++) begin
      add_random_segment(draw(0, 16), 4095, 80);
      add_idle(draw(0, 2));
    end
    add_end(8'd18, 12'h001);
    run_all(400);
    $display("words: %0d words of 2 events checked against the best three by chi: %s", next_word, group_verdict());

    // Both banks released with no lane result for many cycles
    start_group("credits_idle");
    first_credit = credits_seen;
    add_release(2'b01, 2, 0, 30);
    add_release(2'b10, 2, 0, 60);
    run_all(400);
    $display("credits_idle: banks 0 and 1 released after 30 and 60 cycles with no lane result, %0d credits: %s",
             credits_seen - first_credit, group_verdict());

    // Bank 0 released while the next event's results arrive
    start_group("credits_busy");
    first_credit = credits_seen;
    first_word   = next_word;
    first_event  = next_event;
    for (int segment = 0; segment < 3; segment++) add_random_segment(draw(4, 12), 4095, 90);
    add_end(8'd19, 12'h800);
    for (int segment = 0; segment < 6; segment++) add_random_segment(draw(8, 16), 4095, 90);
    add_end(8'd20, 12'h000);
    add_release(2'b01, 3, 1, 0);
    run_all(600);
    $display("credits_busy: bank 0 released in a cycle with lane results, %0d credits, %0d words, %0d events: %s",
             credits_seen - first_credit, next_word - first_word, next_event - first_event, group_verdict());

    // An event with no fibre segments, then both banks in one cycle
    start_group("credits_both");
    first_credit = credits_seen;
    first_event  = next_event;
    add_release(2'b10, 4, 0, 20);
    run_all(400);
    add_end(8'd21, 12'h400);
    add_random_segment(5, 4095, 100);
    add_end(8'd22, 12'h002);
    add_release(2'b11, 6, 0, 40);
    run_all(400);
    $display("credits_both: bank 1 released idle, an event with no fibre segments, both banks released in one idle cycle, %0d credits, %0d events: %s",
             credits_seen - first_credit, next_event - first_event, group_verdict());

    // Totals over the run
    start_group("events");
    if (next_event != 6) fail($sformatf("%0d events passed on, not 6", next_event));
    $display("events: %0d events passed to the resolver in bank order, with number, fibre count and flags: %s",
             next_event, verdict(errors - group_errors + event_failures));
    start_group("credits");
    if (releases_idle != 4) fail($sformatf("%0d releases with no lane result, not 4", releases_idle));
    if (releases_with_results != 1) fail($sformatf("%0d releases with lane results, not 1", releases_with_results));
    if (credits_seen != 6) fail($sformatf("%0d credits for 6 bank releases", credits_seen));
    $display("credits: %0d releases, %0d of them with no lane result, %0d credit pulses, the latest %0d cycles after its release: %s",
             releases_done, releases_idle, credits_seen, credit_latency_max, group_verdict());
    $display("sma_sort_tb: %0d words, %0d events, %0d cycles", next_word, next_event, cycle);
    if (errors == 0) begin
      $display("sma_sort_tb PASS");
    end else begin
      $display("sma_sort_tb FAIL (%0d errors)", errors);
      $fatal(1, "sma_sort_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
