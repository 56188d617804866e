// ----------------------------------------------------------------
// sma_lane_tb.sv: unit testbench of the lane's held coefficients
// ----------------------------------------------------------------

`timescale 1ns/1ps

module sma_lane_tb;
  import sma_pkg::*;

  localparam int MAX_ERRORS     = 20;
  localparam int SEGMENT_BIN    = 5;
  localparam int OTHER_BIN      = 41;
  localparam int SPARE_BIN      = 63;
  localparam int CHANGE_BIN     = 12;
  localparam int CUT            = 2000;
  localparam int PAIRS_BEFORE   = 4;
  localparam int PAIRS_AFTER    = 6;
  localparam int RESET_CYCLES   = 3;
  localparam int DRAW_TRIES     = 200;
  localparam int WATCHDOG_NS    = 200000;

  // ----------------------------------------------------------------
  // Clock and the design
  // ----------------------------------------------------------------

  real         period_ns = 7.142;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_enable = 1'b0;

  logic        pair_valid = 1'b0;
  logic [5:0]  bin = '0;
  logic [11:0] fib_x = '0;
  logic [11:0] fib_y = '0;
  logic [11:0] fib_tx = '0;
  logic [11:0] fib_ty = '0;
  logic [11:0] up_x = '0;
  logic [11:0] up_y = '0;
  logic [7:0]  up_index = '0;
  logic [11:0] cut = 12'(CUT);
  logic        coef_grant = 1'b0;
  logic        coef_write = 1'b0;
  logic [5:0]  coef_bin = '0;
  logic [47:0] coef_write_data = '0;

  logic        ram_enable;
  logic        ram_write;
  logic [5:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;
  logic [63:0] ram_read_data;
  logic        result_valid;
  logic [11:0] result_chi;
  logic [7:0]  result_up_index;
  logic [47:0] coef_read_data;

  sma_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .pair_valid      (pair_valid),
    .bin             (bin),
    .fib_x           (fib_x),
    .fib_y           (fib_y),
    .fib_tx          (fib_tx),
    .fib_ty          (fib_ty),
    .up_x            (up_x),
    .up_y            (up_y),
    .up_index        (up_index),
    .cut             (cut),
    .coef_grant      (coef_grant),
    .coef_write      (coef_write),
    .coef_bin        (coef_bin),
    .coef_write_data (coef_write_data),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_address     (ram_address),
    .ram_write_data  (ram_write_data),
    .ram_write_mask  (ram_write_mask),
    .ram_read_data   (ram_read_data),
    .result_valid    (result_valid),
    .result_chi      (result_chi),
    .result_up_index (result_up_index),
    .coef_read_data  (coef_read_data)
  );

  sma_sram_1p_64x64 u_coef_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask (ram_write_mask),
    .read_data  (ram_read_data)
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

  // ----------------------------------------------------------------
  // Reference chi-square
  // ----------------------------------------------------------------

  typedef struct {
    logic [5:0]  bin;
    logic [11:0] fib_x;
    logic [11:0] fib_y;
    logic [11:0] fib_tx;
    logic [11:0] fib_ty;
    logic [11:0] up_x;
    logic [11:0] up_y;
    logic [7:0]  up_index;
  } pair_t;

  function automatic longint sat10(longint value);
    if (value < -512) return -512;
    if (value > 511) return 511;
    return value;
  endfunction

  function automatic longint extrapolate(logic [11:0] position, logic [11:0] slope);
    return longint'($signed(position)) + ((longint'($signed(slope)) * 180) >>> 7);
  endfunction

  function automatic int chi_of(logic [47:0] word, pair_t pair);
    longint a, b, c, d, residual_x, residual_y, form, level;
    a = longint'(word[47:36]);
    b = longint'($signed(word[35:24]));
    c = longint'(word[23:12]);
    d = longint'(word[11:0]);
    residual_x = sat10(longint'($signed(pair.up_x)) - extrapolate(pair.fib_x, pair.fib_tx));
    residual_y = sat10(longint'($signed(pair.up_y)) - extrapolate(pair.fib_y, pair.fib_ty));
    form  = a * residual_x * residual_x + b * residual_x * residual_y + c * residual_y * residual_y;
    level = (form >>> 12) + d;
    if (level < 0) return 0;
    if (level > 4095) return 4095;
    return int'(level);
  endfunction

  // ----------------------------------------------------------------
  // Memory contents and held bin, as the specification gives them
  // ----------------------------------------------------------------

  logic [47:0] memory_model [64];
  logic [47:0] words_seen [$];
  bit          held_valid = 0;
  logic [5:0]  held_bin = '0;

  function automatic logic [47:0] random_word();
    logic [11:0] a, b, c, d;
    bit          fresh;
    do begin
      a = 12'(draw(64, 1023));
      b = 12'(draw(-512, 511));
      c = 12'(draw(64, 1023));
      d = 12'(draw(0, 400));
      fresh = 1;
      foreach (words_seen[k])
        if (words_seen[k] == {a, b, c, d}) fresh = 0;
    end while (!fresh);
    return {a, b, c, d};
  endfunction

  // A pair is drawn so that every other word loaded so far gives it
  // another chi. A lane that weighs it with a stale word then shows a
  // chi mismatch, not only a memory enable error.
  function automatic pair_t draw_pair(int pair_bin);
    pair_t  pair;
    longint target_x, target_y;
    bit     distinct;
    int     chi;
    for (int attempt = 0; attempt < DRAW_TRIES; attempt++) begin
      pair.bin      = 6'(pair_bin);
      pair.fib_x    = 12'(draw(-1500, 1500));
      pair.fib_y    = 12'(draw(-1500, 1500));
      pair.fib_tx   = 12'(draw(-600, 600));
      pair.fib_ty   = 12'(draw(-600, 600));
      pair.up_index = 8'(next_random());
      if (draw(0, 9) == 0) begin
        target_x = extrapolate(pair.fib_x, pair.fib_tx) + draw(-900, 900);
        target_y = extrapolate(pair.fib_y, pair.fib_ty) + draw(-900, 900);
      end else begin
        target_x = extrapolate(pair.fib_x, pair.fib_tx) + draw(-90, 90);
        target_y = extrapolate(pair.fib_y, pair.fib_ty) + draw(-90, 90);
      end
      if (target_x < -2048 || target_x > 2047 || target_y < -2048 || target_y > 2047) continue;
      pair.up_x = 12'(target_x);
      pair.up_y = 12'(target_y);
      chi = chi_of(memory_model[pair_bin], pair);
      distinct = 1;
      foreach (words_seen[k])
        if (words_seen[k] != memory_model[pair_bin] && chi_of(words_seen[k], pair) == chi) distinct = 0;
      if (distinct) return pair;
    end
    fail($sformatf("no pair of bin %0d found in %0d draws that the other words tell apart", pair_bin,
                   DRAW_TRIES));
    return pair;
  endfunction

  // ----------------------------------------------------------------
  // Expected results and group counts
  // ----------------------------------------------------------------

  typedef struct {
    int unsigned due;
    int          number;
    int          pair_bin;
    int          chi;
    logic [7:0]  up_index;
  } result_t;

  result_t     expected [$];
  int          pair_number = 0;
  int unsigned read_data_cycle = 0;
  logic [47:0] read_data_word = '0;
  int          read_data_bin = 0;

  int group_errors = 0;
  int group_pairs = 0;
  int group_results = 0;
  int group_kept = 0;
  int group_reads = 0;
  int group_held = 0;
  int group_grants = 0;
  int group_lost = 0;

  task automatic start_group(string name);
    group_name    = name;
    group_errors  = errors;
    group_pairs   = 0;
    group_results = 0;
    group_kept    = 0;
    group_reads   = 0;
    group_held    = 0;
    group_grants  = 0;
    group_lost    = 0;
  endtask

  task automatic end_group(string what);
    $display("%s: %s, %0d pairs, %0d results (%0d kept), %0d memory reads, %0d held, %0d grants, %0d lost in reset: %s",
             group_name, what, group_pairs, group_results, group_kept, group_reads, group_held, group_grants,
             group_lost, errors == group_errors ? "ok" : $sformatf("%0d errors", errors - group_errors));
  endtask

  // ----------------------------------------------------------------
  // One clock cycle
  // ----------------------------------------------------------------

  // Inputs change after the falling edge. The memory port is checked a
  // quarter period later, and the registered outputs after the next
  // falling edge.
  task automatic check_memory_port(bit do_pair, pair_t pair, bit grant, bit write, int grant_bin,
                                   logic [47:0] word);
    bit read_due;
    read_due = do_pair && !(held_valid && held_bin == pair.bin);
    if (ram_enable !== (read_due || grant)) begin
      if (do_pair && !read_due)
        fail($sformatf("pair %0d of bin %0d, whose word is held, has memory enable %b (memory enable)",
                       pair_number, pair.bin, ram_enable));
      else if (do_pair)
        fail($sformatf("pair %0d of bin %0d, the first since a grant, a reset or another bin, has memory enable %b (memory enable)",
                       pair_number, pair.bin, ram_enable));
      else if (grant)
        fail($sformatf("ring %s of bin %0d has memory enable %b", write ? "write" : "read", grant_bin, ram_enable));
      else
        fail($sformatf("memory enable %b in a cycle with no pair and no grant", ram_enable));
    end
    if (grant) begin
      if (ram_write !== write || ram_address !== 6'(grant_bin))
        fail($sformatf("ring %s of bin %0d: memory write %b, address %0d", write ? "write" : "read",
                       grant_bin, ram_write, ram_address));
      if (write && (ram_write_data[47:0] !== word || ram_write_mask[47:0] !== {48{1'b1}}))
        fail($sformatf("ring write of bin %0d: memory data %012h mask %012h, where %012h was written",
                       grant_bin, ram_write_data[47:0], ram_write_mask[47:0], word));
    end else if (read_due) begin
      if (ram_write !== 1'b0 || ram_address !== pair.bin)
        fail($sformatf("pair %0d of bin %0d: memory write %b, address %0d", pair_number, pair.bin,
                       ram_write, ram_address));
    end
    if (do_pair && ram_enable === 1'b1) group_reads++;
    if (do_pair && ram_enable === 1'b0) group_held++;
  endtask

  task automatic check_outputs();
    result_t due;
    if (expected.size() > 0 && expected[0].due == cycle) begin
      due = expected.pop_front();
      group_results++;
      if ($isunknown({result_valid, result_chi, result_up_index}))
        fail($sformatf("pair %0d of bin %0d: result valid %b, chi %h, index %h unknown", due.number,
                       due.pair_bin, result_valid, result_chi, result_up_index));
      else begin
        if (result_chi !== 12'(due.chi))
          fail($sformatf("pair %0d of bin %0d: chi %0d where %0d was due (chi mismatch)", due.number,
                         due.pair_bin, result_chi, due.chi));
        if (result_up_index !== due.up_index)
          fail($sformatf("pair %0d of bin %0d: index %0d where %0d was due", due.number, due.pair_bin,
                         result_up_index, due.up_index));
        if (result_valid !== (due.chi <= CUT))
          fail($sformatf("pair %0d of bin %0d: valid %b with chi %0d and cut %0d", due.number,
                         due.pair_bin, result_valid, due.chi, CUT));
      end
      if (due.chi <= CUT) group_kept++;
    end else if (result_valid !== 1'b0) begin
      fail($sformatf("result valid %b with no pair due (chi %0d, index %0d)", result_valid, result_chi,
                     result_up_index));
    end
    if (read_data_cycle == cycle && coef_read_data !== read_data_word)
      fail($sformatf("ring read of bin %0d: read data %012h where %012h was due", read_data_bin,
                     coef_read_data, read_data_word));
  endtask

  task automatic run_cycle(bit do_pair, pair_t pair, bit grant, bit write, int grant_bin, logic [47:0] word);
    pair_valid      = do_pair;
    bin             = do_pair ? pair.bin : 6'(next_random());
    fib_x           = do_pair ? pair.fib_x : 12'(next_random());
    fib_y           = do_pair ? pair.fib_y : 12'(next_random());
    fib_tx          = do_pair ? pair.fib_tx : 12'(next_random());
    fib_ty          = do_pair ? pair.fib_ty : 12'(next_random());
    up_x            = do_pair ? pair.up_x : 12'(next_random());
    up_y            = do_pair ? pair.up_y : 12'(next_random());
    up_index        = do_pair ? pair.up_index : 8'(next_random());
    coef_grant      = grant;
    coef_write      = grant ? write : 1'(next_random());
    coef_bin        = grant ? 6'(grant_bin) : 6'(next_random());
    coef_write_data = grant && write ? word : {16'(next_random()), next_random()};

    #(period_ns / 4.0);
    if (rst_n === 1'b1) check_memory_port(do_pair, pair, grant, write, grant_bin, word);

    // Model at the edge
    @(posedge clk);
    cycle++;
    if (do_pair) begin
      expected.push_back('{cycle - 1 + LANE_LATENCY, pair_number, pair.bin,
                           chi_of(memory_model[pair.bin], pair), pair.up_index});
      if (!(held_valid && held_bin == pair.bin)) begin
        held_valid = 1;
        held_bin   = pair.bin;
      end
      pair_number++;
      group_pairs++;
    end
    if (grant) begin
      held_valid = 0;
      group_grants++;
      if (write) begin
        memory_model[grant_bin] = word;
        words_seen.push_back(word);
      end else begin
        read_data_cycle = cycle + 1;
        read_data_word  = memory_model[grant_bin];
        read_data_bin   = grant_bin;
      end
    end

    @(negedge clk);
    check_outputs();
  endtask

  pair_t no_pair;

  task automatic idle(int cycles);
    repeat (cycles) run_cycle(0, no_pair, 0, 0, 0, '0);
  endtask

  task automatic send_pairs(int pair_bin, int count);
    repeat (count) run_cycle(1, draw_pair(pair_bin), 0, 0, 0, '0);
  endtask

  task automatic ring_write(int grant_bin, logic [47:0] word);
    run_cycle(0, no_pair, 1, 1, grant_bin, word);
  endtask

  task automatic ring_read(int grant_bin);
    run_cycle(0, no_pair, 1, 0, grant_bin, '0);
  endtask

  // The core reset starts and ends between edges. Pairs in flight are
  // lost and the memories keep their contents.
  task automatic core_reset();
    #(period_ns / 8.0);
    rst_n      = 1'b0;
    pair_valid = 1'b0;
    coef_grant = 1'b0;
    group_lost += expected.size();
    expected.delete();
    held_valid = 0;
    read_data_cycle = 0;
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      cycle++;
      @(negedge clk);
      if (result_valid !== 1'b0) fail($sformatf("result valid %b in reset", result_valid));
      if (ram_enable !== 1'b0) fail($sformatf("memory enable %b in reset", ram_enable));
    end
    #(period_ns / 8.0);
    rst_n = 1'b1;
  endtask

  task automatic drain();
    idle(LANE_LATENCY + 2);
    if (expected.size() != 0) fail($sformatf("%0d results still due after the drain", expected.size()));
  endtask

  // ----------------------------------------------------------------
  // Access between two pairs of the segment's bin
  // ----------------------------------------------------------------

  typedef enum {READ_SAME, READ_OTHER, WRITE_SAME, WRITE_OTHER, RESET} access_t;

  task automatic access_case(access_t access, int gap_before, int gap_after);
    string name;
    string what;
    case (access)
      READ_SAME:   begin name = "read_same";   what = $sformatf("ring read of bin %0d in use", SEGMENT_BIN); end
      READ_OTHER:  begin name = "read_other";  what = $sformatf("ring read of bin %0d", OTHER_BIN); end
      WRITE_SAME:  begin name = "write_same";  what = $sformatf("ring write of bin %0d in use", SEGMENT_BIN); end
      WRITE_OTHER: begin name = "write_other"; what = $sformatf("ring write of bin %0d", SPARE_BIN); end
      default:     begin name = "reset";       what = "core reset"; end
    endcase
    start_group($sformatf("%s %0d/%0d", name, gap_before, gap_after));
    send_pairs(SEGMENT_BIN, PAIRS_BEFORE);
    idle(gap_before);
    case (access)
      READ_SAME:   ring_read(SEGMENT_BIN);
      READ_OTHER:  ring_read(OTHER_BIN);
      WRITE_SAME:  ring_write(SEGMENT_BIN, random_word());
      WRITE_OTHER: ring_write(SPARE_BIN, random_word());
      default:     core_reset();
    endcase
    idle(gap_after);
    send_pairs(SEGMENT_BIN, PAIRS_AFTER);
    drain();
    end_group($sformatf("%s between pairs of bin %0d", what, SEGMENT_BIN));
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("no verdict after %0d ns", WATCHDOG_NS));
    $display("sma_lane_tb FAIL (watchdog)");
    $fatal(1, "sma_lane_tb: watchdog");
  end

  initial begin
    int seed;
    int loads [4];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    $display("sma_lane_tb: seed %0d, clk %0.3f ns, latency %0d, cut %0d", seed, period_ns, LANE_LATENCY, CUT);

    // Reset, then the coefficients by ring writes
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    start_group("load");
    loads = '{SEGMENT_BIN, CHANGE_BIN, OTHER_BIN, SPARE_BIN};
    foreach (loads[k]) begin
      ring_write(loads[k], random_word());
      idle(k % 2);
    end
    drain();
    end_group("ring writes of bins 5, 12, 41 and 63");

    // One segment: the first pair reads, the others reuse the word
    start_group("segment");
    send_pairs(SEGMENT_BIN, 12);
    idle(3);
    send_pairs(SEGMENT_BIN, 4);
    drain();
    if (group_reads != 1) fail($sformatf("%0d memory reads for one bin, not 1", group_reads));
    end_group($sformatf("pairs of bin %0d", SEGMENT_BIN));

    // Each access between two pairs, adjacent and then with gaps
    for (int access = READ_SAME; access <= RESET; access++) begin
      int gap_before;
      int gap_after;
      access_case(access_t'(access), 0, 0);
      gap_before = draw(1, 4);
      gap_after  = draw(1, 4);
      access_case(access_t'(access), gap_before, gap_after);
    end

    // Another bin between pairs of the segment's bin
    start_group("bin_change");
    send_pairs(CHANGE_BIN, 3);
    send_pairs(SEGMENT_BIN, 3);
    send_pairs(CHANGE_BIN, 3);
    drain();
    if (group_reads != 3) fail($sformatf("%0d memory reads for three runs of bins, not 3", group_reads));
    end_group($sformatf("bins %0d, %0d and %0d", CHANGE_BIN, SEGMENT_BIN, CHANGE_BIN));

    $display("sma_lane_tb: %0d pairs, %0d cycles", pair_number, cycle);
    if (errors == 0) begin
      $display("sma_lane_tb PASS");
    end else begin
      $display("sma_lane_tb FAIL (%0d errors)", errors);
      $fatal(1, "sma_lane_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
