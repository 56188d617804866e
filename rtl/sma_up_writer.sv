// ----------------------------------------------------------------
// sma_up_writer.sv: upstream list bank writer
// ----------------------------------------------------------------

module sma_up_writer
  import sma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        up_valid,
  output logic        up_ready,
  input  logic [47:0] up_data,

  output logic [1:0]  bank_full,
  output logic [15:0] bank_event,
  output logic [17:0] bank_count,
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

  logic        word_valid;
  logic        word_ready;
  logic [47:0] word;

  sma_skid #(
    .WIDTH (48)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (up_valid),
    .in_ready  (up_ready),
    .in_data   (up_data),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  (word)
  );

  // ----------------------------------------------------------------
  // Word decode
  // ----------------------------------------------------------------

  logic        fill_bank;
  logic        word_taken;
  logic [1:0]  word_type;
  logic [11:0] word_key;
  logic        is_segment;
  logic        is_end;
  logic        is_bad_type;

  // Running state of the event being received
  logic [8:0]  received;
  logic [11:0] last_key;
  logic        order_error;
  logic        overflow_error;
  logic        format_error;

  assign word_ready  = ~bank_full[fill_bank];
  assign word_taken  = word_valid & word_ready;
  assign word_type   = word[47:46];
  assign word_key    = word[45:34];
  assign is_segment  = word_taken & (word_type == TYPE_FIRST);
  assign is_end      = word_taken & (word_type == TYPE_END);
  assign is_bad_type = word_taken & ((word_type == TYPE_SECOND) | (word_type == 2'b11));

  logic key_lower;
  logic list_space;
  logic count_differs;

  assign key_lower     = (received != 9'd0) & (word_key < last_key);
  assign list_space    = ~received[8];
  assign count_differs = received != word[37:29];

  // ----------------------------------------------------------------
  // Event state
  // ----------------------------------------------------------------

  // The received count stops at 257, so an overflowing list never matches
  // a count word of 256.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received       <= 9'd0;
      last_key       <= 12'd0;
      order_error    <= 1'b0;
      overflow_error <= 1'b0;
      format_error   <= 1'b0;
      fill_bank      <= 1'b0;
    end else if (is_end) begin
      received       <= 9'd0;
      order_error    <= 1'b0;
      overflow_error <= 1'b0;
      format_error   <= 1'b0;
      fill_bank      <= ~fill_bank;
    end else if (is_segment) begin
      if (received != 9'd257) begin
        received <= received + 9'd1;
      end
      last_key <= word_key;
      if (key_lower) begin
        order_error <= 1'b1;
      end
      if (!list_space) begin
        overflow_error <= 1'b1;
      end
    end else if (is_bad_type) begin
      format_error <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Bank records
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full  <= 2'b00;
      bank_event <= 16'd0;
      bank_count <= 18'd0;
      bank_flags <= 8'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (is_end && fill_bank == b[0]) begin
          bank_full[b]                  <= 1'b1;
          bank_event[8*b +: 8]          <= word[45:38];
          bank_count[9*b +: 9]          <= received;
          bank_flags[4*b+FLAG_ORDER]    <= order_error;
          bank_flags[4*b+FLAG_COUNT]    <= count_differs;
          bank_flags[4*b+FLAG_OVERFLOW] <= overflow_error;
          bank_flags[4*b+FLAG_FORMAT]   <= format_error;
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
  logic [1:0] write_select;

  assign ram_write_data = word;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_select[b]       = is_segment & list_space & (fill_bank == b[0]);
      ram_enable[b]         = bank_full[b] ? read_enable[b] : write_select[b];
      ram_write[b]          = write_select[b];
      ram_address[8*b +: 8] = bank_full[b] ? read_address : received[7:0];
    end
  end

endmodule
