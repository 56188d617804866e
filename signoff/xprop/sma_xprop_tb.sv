// ----------------------------------------------------------------
// sma_xprop_tb.sv: unknown control outputs after reset
// ----------------------------------------------------------------

`timescale 1ns/1ps

module sma_xprop_tb;

  localparam real CLK_PERIOD_NS  = 7.142;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int  RESET_CYCLES   = 20;
  localparam int  IDLE_CYCLES    = 400;
  localparam int  EVENT_CYCLES   = 4000;
  localparam int  DRAIN_CYCLES   = 300;
  localparam int  FRAME_BYTES    = 21;
  localparam int  FRAME_GAP      = 4;
  localparam int  REPORT_LIMIT   = 10;

  // Slope bin of the event, its key base and coefficients a, b, c, d
  localparam logic [5:0]  BIN          = 6'd9;
  localparam logic [11:0] KEY_BASE     = {BIN, 6'd0};
  localparam logic [7:0]  EVENT        = 8'd5;
  localparam logic [47:0] COEFFICIENTS = {12'd3, 12'd0, 12'd3, 12'd2};

  // ----------------------------------------------------------------
  // Design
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

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ----------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------

  // Checks start once both resets have been low for a few ns, and run to
  // the end. Outputs are sampled at the falling edge of their clock.
  bit          checking = 0;
  string       phase = "reset";
  int unsigned clk_checked = 0;
  int unsigned ring_checked = 0;
  int unsigned unknown_count = 0;
  int unsigned unknown_by_output [string];
  int unsigned cycles_by_phase [string];

  function automatic void unknown(string output_name, string value);
    unknown_count++;
    if (unknown_by_output.exists(output_name)) unknown_by_output[output_name]++;
    else unknown_by_output[output_name] = 1;
    if (unknown_count <= REPORT_LIMIT)
      $display("unknown %s = %s at %0.3f ns in phase %s", output_name, value, $realtime, phase);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      clk_checked++;
      if (cycles_by_phase.exists(phase)) cycles_by_phase[phase]++;
      else cycles_by_phase[phase] = 1;
      if ($isunknown(up_ready)) unknown("up_ready", $sformatf("%b", up_ready));
      if ($isunknown(fib_ready)) unknown("fib_ready", $sformatf("%b", fib_ready));
      if ($isunknown(match_valid)) unknown("match_valid", $sformatf("%b", match_valid));
      if (match_valid === 1'b1 && $isunknown(match_data)) unknown("match_data", $sformatf("%h", match_data));
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checked++;
      if ($isunknown(ring_out_frame)) unknown("ring_out_frame", $sformatf("%b", ring_out_frame));
      if (ring_out_frame === 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data", $sformatf("%b", ring_out_data));
    end
  end

  // ----------------------------------------------------------------
  // East port
  // ----------------------------------------------------------------

  int unsigned match_words = 0;
  int unsigned trailers = 0;
  logic [47:0] last_trailer = '0;

  always @(posedge clk) begin
    if (rst_n && match_valid === 1'b1 && match_ready) begin
      if (match_data[47] === 1'b1) begin
        trailers++;
        last_trailer = match_data;
      end else begin
        match_words++;
      end
    end
  end

  // ----------------------------------------------------------------
  // Ring frames
  // ----------------------------------------------------------------

  // Bytes leave at the falling edge of ring_clk; the returning frame is
  // collected from ring_out at the same edges.
  logic [7:0]  frame_out [FRAME_BYTES];
  int          out_index = 0;
  int unsigned frames_back = 0;
  logic [7:0]  statuses [$];

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      if (out_index < FRAME_BYTES) frame_out[out_index] = ring_out_data;
      out_index++;
    end else begin
      if (out_index >= FRAME_BYTES) begin
        frames_back++;
        statuses.push_back(frame_out[FRAME_BYTES - 1]);
      end
      out_index = 0;
    end
  end

  task automatic send_frame(logic [7:0] hop, logic [7:0] command, logic [47:0] write_data);
    logic [7:0] bytes [FRAME_BYTES];
    bytes[0] = hop;
    bytes[1] = command;
    for (int index = 0; index < 6; index++) begin
      bytes[2 + index]  = write_data[(5 - index) * 8 +: 8];
      bytes[8 + index]  = 8'h50 + 8'(index);
      bytes[14 + index] = 8'h00;
    end
    bytes[20] = 8'h00;
    for (int index = 0; index < FRAME_BYTES; index++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data  = bytes[index];
    end
    repeat (FRAME_GAP) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data  = 8'h00;
    end
  endtask

  // ----------------------------------------------------------------
  // West and north ports
  // ----------------------------------------------------------------

  function automatic logic [47:0] up_segment(logic [11:0] key, logic [11:0] x, logic [11:0] y);
    return {2'b00, key, x, y, 10'd0};
  endfunction

  function automatic logic [47:0] fib_first(logic [11:0] key, logic [11:0] x, logic [11:0] y, logic [1:0] stations);
    return {2'b00, key, x, y, stations, 8'd0};
  endfunction

  function automatic logic [47:0] fib_second(logic [11:0] tx, logic [11:0] ty);
    return {2'b01, tx, ty, 22'd0};
  endfunction

  logic [47:0] west_words [$];
  logic [47:0] north_words [$];
  bit          west_moving = 0;
  bit          north_moving = 0;

  // Words change at the falling edge; ready comes from a register, so a
  // transfer at the next rising edge is known there.
  always @(negedge clk) begin
    if (west_moving) void'(west_words.pop_front());
    up_valid    = west_words.size() > 0;
    up_data     = up_valid ? west_words[0] : 48'd0;
    west_moving = up_valid && up_ready === 1'b1;
    if (north_moving) void'(north_words.pop_front());
    fib_valid    = north_words.size() > 0;
    fib_data     = fib_valid ? north_words[0] : 48'd0;
    north_moving = fib_valid && fib_ready === 1'b1;
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  int unsigned waited;
  bit          failed = 0;

  initial begin
    #20.0;
    checking = 1;
    repeat (RESET_CYCLES) @(posedge clk);
    #1.3;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #2.0;
    rst_n = 1'b1;

    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);

    // Cut, coefficients of the event's bin, two reads and a frame for
    // another block. The coefficient memories hold X after power-up, as
    // the real ones hold random data, so the event's bin is written first.
    phase = "ring";
    send_frame(8'h00, 8'h81, 48'h0000_0000_0800);
    send_frame(8'h00, {2'b11, BIN}, COEFFICIENTS);
    send_frame(8'h00, 8'h00, 48'h0);
    send_frame(8'h00, {2'b01, BIN}, 48'h0);
    send_frame(8'h03, 8'h81, 48'h0000_0000_0123);
    repeat (4) @(posedge ring_clk);

    // Three upstream and two fibre segments, all in one bin
    phase = "event";
    west_words.push_back(up_segment(KEY_BASE + 12'd10, 12'd100, 12'd200));
    west_words.push_back(up_segment(KEY_BASE + 12'd12, 12'd120, 12'd220));
    west_words.push_back(up_segment(KEY_BASE + 12'd20, 12'd300, 12'd400));
    west_words.push_back({2'b10, EVENT, 9'd3, 29'd0});
    north_words.push_back(fib_first(KEY_BASE + 12'd11, 12'd100, 12'd200, 2'd3));
    north_words.push_back(fib_second(12'd0, 12'd0));
    north_words.push_back(fib_first(KEY_BASE + 12'd19, 12'd300, 12'd400, 2'd2));
    north_words.push_back(fib_second(12'd0, 12'd0));
    north_words.push_back({2'b10, EVENT, 8'd2, 30'd0});
    waited = 0;
    while (trailers == 0 && waited < EVENT_CYCLES) begin
      @(posedge clk);
      waited++;
    end

    phase = "drain";
    repeat (DRAIN_CYCLES) @(posedge clk);
    checking = 0;

    // ----------------------------------------------------------------
    // Figures and verdict
    // ----------------------------------------------------------------

    $display("checked: %0d clk cycles, %0d ring_clk cycles", clk_checked, ring_checked);
    $display("checked clk cycles: reset %0d, idle %0d, ring %0d, event %0d, drain %0d",
             cycles_by_phase["reset"], cycles_by_phase["idle"], cycles_by_phase["ring"],
             cycles_by_phase["event"], cycles_by_phase["drain"]);
    $display("ring: %0d frames returned, statuses %p", frames_back, statuses);
    $display("event: %0d words left west, %0d left north, %0d match words, %0d trailers, trailer %012h",
             west_words.size(), north_words.size(), match_words, trailers, last_trailer);
    foreach (unknown_by_output[name]) $display("unknown: %s in %0d samples", name, unknown_by_output[name]);
    $display("unknown samples: %0d", unknown_count);

    if (unknown_count != 0) begin
      $display("unknown control outputs after reset");
      failed = 1;
    end
    if (frames_back != 5 || statuses.size() != 5 || statuses[0] !== 8'h01 || statuses[1] !== 8'h01
        || statuses[2] !== 8'h01 || statuses[3] !== 8'h01 || statuses[4] !== 8'h00) begin
      $display("ring frames did not complete: the stimulus is not exercised");
      failed = 1;
    end
    if (trailers != 1 || west_words.size() != 0 || north_words.size() != 0) begin
      $display("the event did not pass: the stimulus is not exercised");
      failed = 1;
    end
    if (failed) begin
      $error("xprop FAIL");
      $display("xprop FAIL");
    end else begin
      $display("xprop PASS");
    end
    $finish;
  end

endmodule
