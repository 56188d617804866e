// ----------------------------------------------------------------
// sma_coef_reset_tb.sv: coefficient memory controls at core reset
// ----------------------------------------------------------------

`timescale 1ns/1ps

// ----------------------------------------------------------------
// Pins of every lane's coefficient memory
// ----------------------------------------------------------------

// Bound into sma, so that it takes the design's own LANES
module sma_coef_reset_watch #(
  parameter int LANES = 2
) (
  input logic clk
);

  int unsigned lanes = LANES;

  logic [LANES-1:0]   enable;
  logic [LANES-1:0]   write;
  logic [6*LANES-1:0] address;
  logic [LANES-1:0]   pair_valid;
  logic [LANES-1:0]   grant;
  logic [LANES-1:0]   lane_reset_n;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pins
    assign enable[lane]           = g_lane[lane].u_coef_ram.enable;
    assign write[lane]            = g_lane[lane].u_coef_ram.write;
    assign address[6*lane +: 6]   = g_lane[lane].u_coef_ram.address;
    assign pair_valid[lane]       = g_lane[lane].u_lane.pair_valid;
    assign grant[lane]            = g_lane[lane].u_lane.coef_grant;
    assign lane_reset_n[lane]     = g_lane[lane].u_lane.rst_n;
  end

  // Held word at the pins
  //
  // A read that no grant and no reset has followed since leaves its bin
  // in the read-data register. A pair of that bin with the memory
  // disabled is on the held word, which is taken from the pins alone
  // because the rev A lane has no held flag to look at.
  logic [LANES-1:0]   held_seen;
  logic [6*LANES-1:0] held_bin_seen;
  int unsigned        disabled_pairs = 0;

  always @(posedge clk)
    for (int lane = 0; lane < LANES; lane++) begin
      if (pair_valid[lane] === 1'b1 && grant[lane] === 1'b0 && enable[lane] === 1'b0) disabled_pairs++;
      if (lane_reset_n[lane] !== 1'b1 || grant[lane] !== 1'b0) begin
        held_seen[lane] <= 1'b0;
      end else if (enable[lane] === 1'b1 && write[lane] === 1'b0) begin
        held_seen[lane]            <= 1'b1;
        held_bin_seen[6*lane +: 6] <= address[6*lane +: 6];
      end
    end

  function automatic bit on_held_word(int lane);
    return pair_valid[lane] === 1'b1 && grant[lane] === 1'b0 && enable[lane] === 1'b0
           && held_seen[lane] === 1'b1 && address[6*lane +: 6] === held_bin_seen[6*lane +: 6];
  endfunction

  // Reference values and changes off the rising clk edges
  logic [LANES-1:0]   enable_held;
  logic [LANES-1:0]   write_held;
  logic [6*LANES-1:0] address_held;
  bit                 watching = 0;
  bit                 before_edge = 0;
  realtime            fall_ns = 0.0;
  realtime            rise_ns = -1.0;
  int unsigned        changes_before_edge = 0;
  int unsigned        changes_later = 0;
  int unsigned        changes_at_edges = 0;
  string              first_change = "";

  always @(posedge clk) rise_ns = $realtime;

  function automatic string pins(int lane, logic enable_value, logic write_value, logic [5:0] address_value);
    return $sformatf("lane %0d enable %b write %b address %0d", lane, enable_value, write_value, address_value);
  endfunction

  function automatic string differences();
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      if ({enable[lane], write[lane], address[6*lane +: 6]}
          !== {enable_held[lane], write_held[lane], address_held[6*lane +: 6]}) begin
        if (text != "") text = {text, ", "};
        text = {text, pins(lane, enable_held[lane], write_held[lane], address_held[6*lane +: 6]), " -> ",
                $sformatf("enable %b write %b address %0d", enable[lane], write[lane], address[6*lane +: 6])};
      end
    end
    return text;
  endfunction

  function automatic void start(realtime at_ns);
    enable_held         = enable;
    write_held          = write;
    address_held        = address;
    fall_ns             = at_ns;
    changes_before_edge = 0;
    changes_later       = 0;
    changes_at_edges    = 0;
    first_change        = "";
    before_edge         = 1;
    watching            = 1;
  endfunction

  // Every change counts, a return to the old value and X or Z included
  always @(enable or write or address) begin
    if (watching && $realtime == rise_ns) changes_at_edges++;
    if (watching && $realtime != rise_ns) begin
      if (before_edge) changes_before_edge++;
      else changes_later++;
      if (first_change == "")
        first_change = $sformatf("%0.3f ns after the fall, %0.3f ns after the edge: %s",
                                 $realtime - fall_ns, $realtime - rise_ns, differences());
      enable_held  = enable;
      write_held   = write;
      address_held = address;
    end
  end

endmodule

bind sma sma_coef_reset_watch #(.LANES(LANES)) u_coef_reset_watch (.clk(clk));

// ----------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------

module sma_coef_reset_tb;

  localparam real CLK_PERIOD_NS  = 7.142;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int  TRIGGER_CYCLES = 3000;
  localparam real LIMIT_NS       = 2_000_000.0;

  // Coefficient bin of the write in case 1, and the event's bins
  localparam logic [5:0] WRITE_BIN      = 6'd42;
  localparam int         FIRST_BIN      = 10;
  localparam int         BINS           = 7;
  localparam int         PAIR_READ_SKIP = 2;

  // Fall points of rst_n after the rising clk edge
  localparam int  FALLS = 5;
  localparam real FALL_NS [FALLS] = '{1.0, 2.0, 3.5, 5.0, 6.0};

  // ----------------------------------------------------------------
  // Clocks and the design
  // ----------------------------------------------------------------

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        up_valid = 1'b0;
  logic        up_ready;
  logic [47:0] up_data = '0;
  logic        fib_valid = 1'b0;
  logic        fib_ready;
  logic [47:0] fib_data = '0;
  logic        match_valid;
  logic        match_ready = 1'b1;
  logic [47:0] match_data;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ----------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------

  int passed = 0;
  int failed = 0;
  int not_applicable = 0;

  task automatic finish_run();
    $display("sma_coef_reset_tb: %0d passed, %0d failed, %0d not applicable", passed, failed, not_applicable);
    if (failed == 0 && passed + not_applicable == 3 * FALLS) begin
      $display("sma_coef_reset_tb PASS");
      $finish;
    end else begin
      $display("sma_coef_reset_tb FAIL");
      $fatal(1, "sma_coef_reset_tb: %0d of %0d runs failed", failed, passed + failed + not_applicable);
    end
  endtask

  function automatic void report(bit good, string name, string kind, string detail);
    if (good) begin
      passed++;
      $display("sma_coef_reset_tb PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("sma_coef_reset_tb FAIL %s (%s): %s", name, kind, detail);
    end
  endfunction

  initial begin
    #(LIMIT_NS);
    $display("sma_coef_reset_tb FAIL (time-out): no end within %0.0f ns", LIMIT_NS);
    failed++;
    finish_run();
  end

  // ----------------------------------------------------------------
  // Ring frames
  // ----------------------------------------------------------------

  localparam logic [7:0] STATUS_DONE = 8'h01;

  // Bytes go in at the falling ring_clk edge, and each comes back one
  // ring_clk cycle later.
  task automatic ring_frame(input logic [7:0] command, input logic [47:0] write_data,
                            output logic [7:0] status, output logic [47:0] read_data);
    logic [7:0] sent;
    status    = 8'hxx;
    read_data = 'x;
    for (int index = 0; index <= 21; index++) begin
      @(negedge ring_clk);
      if (index > 0 && ring_out_frame === 1'b1) begin
        if (index - 1 >= 14 && index - 1 <= 19) read_data = {read_data[39:0], ring_out_data};
        if (index - 1 == 20) status = ring_out_data;
      end
      if (index == 0) sent = 8'h00;
      else if (index == 1) sent = command;
      else if (index <= 7) sent = write_data[(7 - index) * 8 +: 8];
      else sent = 8'h00;
      ring_in_frame = index < 21;
      ring_in_data  = index < 21 ? sent : 8'h00;
    end
    repeat (2) @(negedge ring_clk);
  endtask

  function automatic logic [7:0] coefficient_command(bit write, logic [5:0] bin);
    return {write, 1'b1, bin};
  endfunction

  // a, b, c and d of a bin, d a small offset so that pairs are kept
  function automatic logic [47:0] coefficient_word(int bin, int generation);
    return {12'(64 + bin), 12'(generation), 12'(32 + bin), 12'(bin)};
  endfunction

  int setup_errors = 0;

  task automatic write_coefficient(logic [5:0] bin, logic [47:0] word);
    logic [7:0]  status;
    logic [47:0] read_data;
    ring_frame(coefficient_command(1, bin), word, status, read_data);
    if (status !== STATUS_DONE) begin
      setup_errors++;
      $display("sma_coef_reset_tb: write of bin %0d reported status %02h", bin, status);
    end
  endtask

  task automatic read_coefficient(logic [5:0] bin, output logic [47:0] word);
    logic [7:0] status;
    ring_frame(coefficient_command(0, bin), 48'd0, status, word);
    if (status !== STATUS_DONE) begin
      setup_errors++;
      $display("sma_coef_reset_tb: read of bin %0d reported status %02h", bin, status);
    end
  endtask

  // ----------------------------------------------------------------
  // Event on the west and north ports
  // ----------------------------------------------------------------

  // Two fibre segments in FIRST_BIN, with one and two upstream
  // candidates, then one segment with three in each further bin. Where
  // the lanes hold the last word read, the second segment gives lane 0
  // a held word while lane 1 reads. A wide event gives the next bin four
  // candidates, so that two lanes both issue a held pair.
  logic [47:0] west_words [$];
  logic [47:0] north_words [$];

  function automatic void add_segment(logic [11:0] key, int candidates);
    for (int candidate = 0; candidate < candidates; candidate++)
      west_words.push_back({2'b00, key + 12'(2 * candidate) - 12'd2, 12'd5, 12'd3, 10'd0});
    north_words.push_back({2'b00, key, 12'd4, 12'd2, 2'd1, 8'd0});
    north_words.push_back({2'b01, 12'd0, 12'd0, 22'd0});
  endfunction

  function automatic void build_event(logic [7:0] number, bit wide = 0);
    west_words.delete();
    north_words.delete();
    add_segment(12'(FIRST_BIN * 64 + 16), 1);
    add_segment(12'(FIRST_BIN * 64 + 48), 2);
    for (int bin = FIRST_BIN + 1; bin < FIRST_BIN + BINS; bin++)
      add_segment(12'(bin * 64 + 32), wide && bin == FIRST_BIN + 1 ? 4 : 3);
    west_words.push_back({2'b10, number, 9'(west_words.size()), 29'd0});
    north_words.push_back({2'b10, number, 8'(north_words.size() / 2), 30'd0});
  endfunction

  // Ready comes from a register, so at the falling edge it already shows
  // whether the next rising edge transfers.
  task automatic send_west();
    bit taken;
    foreach (west_words[index]) begin
      up_valid = 1'b1;
      up_data  = west_words[index];
      do begin
        taken = up_ready === 1'b1;
        @(negedge clk);
      end while (!taken);
    end
    up_valid = 1'b0;
  endtask

  task automatic send_north();
    bit taken;
    foreach (north_words[index]) begin
      fib_valid = 1'b1;
      fib_data  = north_words[index];
      do begin
        taken = fib_ready === 1'b1;
        @(negedge clk);
      end while (!taken);
    end
    fib_valid = 1'b0;
  endtask

  task automatic send_event();
    @(negedge clk);
    fork
      send_west();
      send_north();
    join
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  // Both resets, then the ring's core-reset flag and the registers'
  // settling count must clear before the next frame.
  task automatic reset_all();
    up_valid  = 1'b0;
    fib_valid = 1'b0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    #1.0 rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
  endtask

  // ----------------------------------------------------------------
  // Conditions at the fall
  // ----------------------------------------------------------------

  // Case 1: the grant cycle of a write to WRITE_BIN in every lane
  function automatic bit grant_write_cycle();
    for (int lane = 0; lane < dut.u_coef_reset_watch.lanes; lane++) begin
      if (dut.u_coef_reset_watch.grant[lane] !== 1'b1 || dut.u_coef_reset_watch.enable[lane] !== 1'b1
          || dut.u_coef_reset_watch.write[lane] !== 1'b1
          || dut.u_coef_reset_watch.address[6*lane +: 6] !== WRITE_BIN)
        return 0;
    end
    return 1;
  endfunction

  // Case 2: a pair reads the memory of at least one lane
  function automatic int pair_read_lanes();
    int count;
    count = 0;
    for (int lane = 0; lane < dut.u_coef_reset_watch.lanes; lane++) begin
      if (dut.u_coef_reset_watch.pair_valid[lane] === 1'b1 && dut.u_coef_reset_watch.grant[lane] === 1'b0
          && dut.u_coef_reset_watch.enable[lane] === 1'b1 && dut.u_coef_reset_watch.write[lane] === 1'b0
          && !$isunknown(dut.u_coef_reset_watch.address[6*lane +: 6]))
        count++;
    end
    return count;
  endfunction

  // A pair on a held word leaves its lane's memory disabled
  function automatic int held_pair_lanes();
    int count;
    count = 0;
    for (int lane = 0; lane < dut.u_coef_reset_watch.lanes; lane++) begin
      if (dut.u_coef_reset_watch.pair_valid[lane] === 1'b1 && dut.u_coef_reset_watch.grant[lane] === 1'b0
          && dut.u_coef_reset_watch.enable[lane] === 1'b0)
        count++;
    end
    return count;
  endfunction

  function automatic string pin_values();
    string text;
    text = "";
    for (int lane = 0; lane < dut.u_coef_reset_watch.lanes; lane++) begin
      if (lane > 0) text = {text, ", "};
      text = {text, dut.u_coef_reset_watch.pins(lane, dut.u_coef_reset_watch.enable[lane],
              dut.u_coef_reset_watch.write[lane], dut.u_coef_reset_watch.address[6*lane +: 6])};
    end
    return text;
  endfunction

  // ----------------------------------------------------------------
  // Fall of rst_n and the check up to the next rising edge
  // ----------------------------------------------------------------

  // The asynchronous clear acts in the time step of the fall, so the
  // reference is taken in that step just before rst_n is driven low.
  // The watch then runs through the rest of the pulse and three cycles
  // after its release, where a change off a rising edge fails as well.
  task automatic fall_and_check(output bit good, output string kind, output string detail);
    string at_fall;
    string at_edge;
    at_fall = pin_values();
    dut.u_coef_reset_watch.start($realtime);
    rst_n = 1'b0;
    @(posedge clk);
    dut.u_coef_reset_watch.before_edge = 0;
    at_edge = dut.u_coef_reset_watch.differences();
    repeat (8) @(posedge clk);
    #(CLK_PERIOD_NS / 2.0 + 1.0) rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.5 dut.u_coef_reset_watch.watching = 0;

    good   = dut.u_coef_reset_watch.changes_before_edge == 0 && at_edge == ""
             && dut.u_coef_reset_watch.changes_later == 0;
    kind   = "change between edges";
    detail = $sformatf("at the fall %s; changes at rising edges during the pulse: %0d", at_fall,
                       dut.u_coef_reset_watch.changes_at_edges);
    if (!good) begin
      detail = $sformatf("changes off a rising edge: %0d before the next edge, %0d later; first %s",
                         dut.u_coef_reset_watch.changes_before_edge, dut.u_coef_reset_watch.changes_later,
                         dut.u_coef_reset_watch.first_change);
      if (dut.u_coef_reset_watch.first_change == "") detail = {detail, at_edge};
    end
  endtask

  // ----------------------------------------------------------------
  // Case 1: coefficient write
  // ----------------------------------------------------------------

  logic [47:0] write_bin_word;
  logic [7:0]  event_number = 8'd1;

  task automatic case_write(int fall_index);
    string       name;
    bit          found;
    bit          good;
    int          last_pair;
    string       kind;
    string       detail;
    logic [47:0] new_word;
    logic [47:0] read_word;
    logic [7:0]  status;
    logic [47:0] ignored;
    int          cycles;

    name     = $sformatf("case 1 fall %0.3f ns", FALL_NS[fall_index]);
    new_word = coefficient_word(WRITE_BIN, 100 + fall_index);
    reset_all();
    build_event(event_number);
    event_number++;
    found     = 0;
    last_pair = -1;

    fork
      begin
        fork
          send_event();
          ring_frame(coefficient_command(1, WRITE_BIN), new_word, status, ignored);
        join
      end
      begin
        cycles = 0;
        while (!found && cycles < TRIGGER_CYCLES) begin
          @(posedge clk);
          #(FALL_NS[fall_index]);
          cycles++;
          if (dut.u_coef_reset_watch.pair_valid !== '0) last_pair = cycles;
          if (grant_write_cycle()) begin
            found = 1;
            fall_and_check(good, kind, detail);
          end
        end
      end
    join
    up_valid  = 1'b0;
    fib_valid = 1'b0;

    if (!found) begin
      report(0, name, "vacuous", $sformatf("no grant cycle writing bin %0d in every lane within %0d cycles",
                                           WRITE_BIN, TRIGGER_CYCLES));
      return;
    end

    // A write completed at the edge that ends the grant cycle stays, and
    // one that never took effect leaves the old word.
    repeat (10) @(negedge ring_clk);
    read_coefficient(WRITE_BIN, read_word);
    if (read_word !== new_word && read_word !== write_bin_word) begin
      good   = 0;
      kind   = "coefficient word";
      detail = $sformatf("bin %0d reads %012h, neither the old %012h nor the new %012h",
                         WRITE_BIN, read_word, write_bin_word, new_word);
    end else begin
      detail = $sformatf("%s; bin %0d holds the %s word; %s", detail, WRITE_BIN,
                         read_word === new_word ? "new" : "old",
                         last_pair < 0 ? "no pair before the grant"
                                       : $sformatf("last pair %0d cycles before the grant", cycles - last_pair));
    end
    write_bin_word = read_word;
    report(good, name, kind, detail);
  endtask

  // ----------------------------------------------------------------
  // Case 2: pair processing
  // ----------------------------------------------------------------

  // The fall comes in the first cycle in which one lane reads while
  // another holds its word, or else in the third cycle with a read.
  task automatic case_pairs(int fall_index);
    string name;
    bit    done;
    bit    found;
    bit    good;
    string kind;
    string detail;
    int    reads;
    int    read_lanes;
    int    held_lanes;
    int    cycles;

    name = $sformatf("case 2 fall %0.3f ns", FALL_NS[fall_index]);
    reset_all();
    build_event(event_number);
    event_number++;
    done  = 0;
    found = 0;
    reads = 0;

    fork
      begin
        send_event();
        wait (done);
      end
      begin
        cycles = 0;
        while (!found && cycles < TRIGGER_CYCLES) begin
          @(posedge clk);
          #(FALL_NS[fall_index]);
          cycles++;
          read_lanes = pair_read_lanes();
          held_lanes = held_pair_lanes();
          if (read_lanes > 0) begin
            reads++;
            if (held_lanes > 0 || reads > PAIR_READ_SKIP) begin
              found = 1;
              fall_and_check(good, kind, detail);
            end
          end
        end
        done = 1;
      end
    join
    up_valid  = 1'b0;
    fib_valid = 1'b0;

    if (!found) begin
      report(0, name, "vacuous", $sformatf("%0d cycles with a pair reading the memory within %0d cycles, %0d needed",
                                           reads, TRIGGER_CYCLES, PAIR_READ_SKIP + 1));
      return;
    end
    if (good) detail = $sformatf("%s; read cycle %0d of the event, lanes read %0d, lanes on a held word %0d",
                                 detail, reads, read_lanes, held_lanes);
    report(good, name, kind, detail);
  endtask

  // ----------------------------------------------------------------
  // Case 3: pair on a held word
  // ----------------------------------------------------------------

  // Fall points take the lanes in turn, the fall coming in the first
  // cycle in which that lane issues a pair on its held word. Clearing the
  // held flag between edges would enable the memory there. A rev A lane
  // never issues a pair with its memory disabled, so where no earlier run
  // saw one either, the case does not apply. +held_word makes that a
  // failure, for the trees that must hold the word.
  task automatic case_held(int fall_index);
    string name;
    int    lane;
    bit    done;
    bit    found;
    bit    good;
    string kind;
    string detail;
    int    held_cycles;
    int    held_lanes;
    int    held_bin;
    int    cycles;

    lane = fall_index % dut.u_coef_reset_watch.lanes;
    name = $sformatf("case 3 fall %0.3f ns", FALL_NS[fall_index]);
    reset_all();
    build_event(event_number, 1);
    event_number++;
    done        = 0;
    found       = 0;
    held_cycles = 0;

    fork
      begin
        send_event();
        wait (done);
      end
      begin
        cycles = 0;
        while (!found && cycles < TRIGGER_CYCLES) begin
          @(posedge clk);
          #(FALL_NS[fall_index]);
          cycles++;
          held_lanes = held_pair_lanes();
          if (held_lanes > 0) held_cycles++;
          if (dut.u_coef_reset_watch.on_held_word(lane)) begin
            found    = 1;
            held_bin = dut.u_coef_reset_watch.address[6*lane +: 6];
            fall_and_check(good, kind, detail);
          end
        end
        done = 1;
      end
    join
    up_valid  = 1'b0;
    fib_valid = 1'b0;

    if (!found && dut.u_coef_reset_watch.disabled_pairs == 0 && !$test$plusargs("held_word")) begin
      not_applicable++;
      $display("sma_coef_reset_tb %s not applicable: no held word, no pair in any run left its lane's memory disabled",
               name);
      return;
    end
    if (!found) begin
      report(0, name, "vacuous", $sformatf("no pair of lane %0d on a held word within %0d cycles; %0d cycles with one in any lane, %0d disabled pairs in all runs",
                                           lane, TRIGGER_CYCLES, held_cycles, dut.u_coef_reset_watch.disabled_pairs));
      return;
    end
    if (good) detail = $sformatf("%s; lane %0d on its held word of bin %0d, lanes on a held word %0d",
                                 detail, lane, held_bin, held_lanes);
    report(good, name, kind, detail);
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    logic [47:0] read_word;

    $display("sma_coef_reset_tb: lanes %0d, clk %0.3f ns, ring_clk %0.1f ns",
             dut.u_coef_reset_watch.lanes, CLK_PERIOD_NS, RING_PERIOD_NS);
    if (dut.u_coef_reset_watch.lanes < 1) begin
      $display("sma_coef_reset_tb FAIL (vacuous): no coefficient memory");
      failed++;
      finish_run();
    end

    // Coefficients of the event's bins and of the written bin
    reset_all();
    for (int bin = FIRST_BIN; bin < FIRST_BIN + BINS; bin++)
      write_coefficient(6'(bin), coefficient_word(bin, 1));
    write_bin_word = coefficient_word(WRITE_BIN, 1);
    write_coefficient(WRITE_BIN, write_bin_word);
    read_coefficient(WRITE_BIN, read_word);
    if (read_word !== write_bin_word) begin
      setup_errors++;
      $display("sma_coef_reset_tb: bin %0d reads %012h after writing %012h", WRITE_BIN, read_word, write_bin_word);
    end
    if (setup_errors != 0) begin
      $display("sma_coef_reset_tb FAIL (vacuous): %0d ring accesses of the set-up failed", setup_errors);
      failed++;
      finish_run();
    end

    // Runs
    for (int fall_index = 0; fall_index < FALLS; fall_index++)
      case_write(fall_index);
    for (int fall_index = 0; fall_index < FALLS; fall_index++)
      case_pairs(fall_index);
    for (int fall_index = 0; fall_index < FALLS; fall_index++)
      case_held(fall_index);
    finish_run();
  end

endmodule
