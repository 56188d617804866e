// ----------------------------------------------------------------
// sma_fib_writer.sv: fibre list bank writer
// ----------------------------------------------------------------

module sma_fib_writer
  import sma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fib_valid,
  output logic        fib_ready,
  input  logic [47:0] fib_data,

  output logic [1:0]  bank_full,
  output logic [15:0] bank_event,
  output logic [15:0] bank_count,
  output logic [7:0]  bank_flags,
  input  logic [1:0]  bank_release,
  input  logic [1:0]  read_enable,
  input  logic [7:0]  read_address,

  output logic [1:0]  ram_enable,
  output logic [1:0]  ram_write,
  output logic [15:0] ram_address,
  output logic [47:0] ram_write_data
);

  // ----------------------------------------------------------------
  // Input skid buffer
  // ----------------------------------------------------------------

  logic        beat_valid;
  logic        beat_ready;
  logic [47:0] beat;

  sma_skid #(
    .WIDTH (48)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fib_valid),
    .in_ready  (fib_ready),
    .in_data   (fib_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat)
  );

  // ----------------------------------------------------------------
  // Beat decode
  // ----------------------------------------------------------------

  logic        fill_bank;
  logic        beat_taken;
  logic [1:0]  beat_type;
  logic        is_first;
  logic        is_second;
  logic        is_end;
  logic        is_bad_type;

  // Running state of the event being received
  logic [7:0]  received;
  logic        first_held;
  logic [11:0] first_key;
  logic [11:0] last_key;
  logic        order_error;
  logic        overflow_error;
  logic        format_error;

  assign beat_ready  = ~bank_full[fill_bank];
  assign beat_taken  = beat_valid & beat_ready;
  assign beat_type   = beat[47:46];
  assign is_first    = beat_taken & (beat_type == TYPE_FIRST);
  assign is_second   = beat_taken & (beat_type == TYPE_SECOND);
  assign is_end      = beat_taken & (beat_type == TYPE_END);
  assign is_bad_type = beat_taken & (beat_type == 2'b11);

  // A second beat completes the held first beat; any other beat drops it
  logic segment_done;
  logic format_fault;
  logic key_lower;
  logic list_space;
  logic count_differs;

  assign segment_done  = is_second & first_held;
  assign format_fault  = (is_second & ~first_held)
                       | ((is_first | is_end) & first_held)
                       | is_bad_type;
  assign key_lower     = (received != 8'd0) & (first_key < last_key);
  assign list_space    = ~received[7];
  assign count_differs = received != beat[37:30];

  // ----------------------------------------------------------------
  // Event state
  // ----------------------------------------------------------------

  // The received count stops at 129, so an overflowing list never matches
  // a count word of 128.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received       <= 8'd0;
      first_held     <= 1'b0;
      first_key      <= 12'd0;
      last_key       <= 12'd0;
      order_error    <= 1'b0;
      overflow_error <= 1'b0;
      format_error   <= 1'b0;
      fill_bank      <= 1'b0;
    end else if (is_end) begin
      received       <= 8'd0;
      first_held     <= 1'b0;
      order_error    <= 1'b0;
      overflow_error <= 1'b0;
      format_error   <= 1'b0;
      fill_bank      <= ~fill_bank;
    end else begin
      if (is_first) begin
        first_held <= 1'b1;
        first_key  <= beat[45:34];
      end else if (beat_taken) begin
        first_held <= 1'b0;
      end

      if (segment_done) begin
        if (received != 8'd129) begin
          received <= received + 8'd1;
        end
        last_key <= first_key;
        if (key_lower) begin
          order_error <= 1'b1;
        end
        if (!list_space) begin
          overflow_error <= 1'b1;
        end
      end

      if (format_fault) begin
        format_error <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Bank records
  // ----------------------------------------------------------------

  // A format fault on the end-of-event word itself still marks its bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full  <= 2'b00;
      bank_event <= 16'd0;
      bank_count <= 16'd0;
      bank_flags <= 8'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (is_end && fill_bank == b[0]) begin
          bank_full[b]                  <= 1'b1;
          bank_event[8*b +: 8]          <= beat[45:38];
          bank_count[8*b +: 8]          <= received;
          bank_flags[4*b+FLAG_ORDER]    <= order_error;
          bank_flags[4*b+FLAG_COUNT]    <= count_differs;
          bank_flags[4*b+FLAG_OVERFLOW] <= overflow_error;
          bank_flags[4*b+FLAG_FORMAT]   <= format_error | first_held;
        end else if (bank_release[b]) begin
          bank_full[b] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Memory ports
  // ----------------------------------------------------------------

  // A full bank belongs to the window, the free one to the writer
  logic       beat_write;
  logic [7:0] write_address;
  logic [1:0] write_select;

  assign beat_write     = (is_first | segment_done) & list_space;
  assign write_address  = {received[6:0], is_second};
  assign ram_write_data = beat;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_select[b]       = beat_write & (fill_bank == b[0]);
      ram_enable[b]         = bank_full[b] ? read_enable[b] : write_select[b];
      ram_write[b]          = write_select[b];
      ram_address[8*b +: 8] = bank_full[b] ? read_address : write_address;
    end
  end

endmodule
