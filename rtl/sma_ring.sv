// ----------------------------------------------------------------
// sma_ring.sv: ring frame forwarding and core access
// ----------------------------------------------------------------

module sma_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        ring_request,
  output logic        ring_write,
  output logic        ring_coefficient,
  output logic [5:0]  ring_address,
  output logic [47:0] ring_write_data,
  input  logic        core_acknowledge,
  input  logic [47:0] core_read_data
);

  // ----------------------------------------------------------------
  // Frame bytes
  // ----------------------------------------------------------------

  localparam logic [4:0] BYTE_HOP        = 5'd0;
  localparam logic [4:0] BYTE_CMD        = 5'd1;
  localparam logic [4:0] BYTE_WDATA      = 5'd2;
  localparam logic [4:0] BYTE_WDATA_LAST = 5'd7;
  localparam logic [4:0] BYTE_RDATA      = 5'd14;
  localparam logic [4:0] BYTE_RDATA_LAST = 5'd19;
  localparam logic [4:0] BYTE_STATUS     = 5'd20;
  localparam logic [4:0] BYTE_PAST_END   = 5'd21;

  localparam logic [7:0] STATUS_DONE  = 8'h01;
  localparam logic [7:0] STATUS_ERROR = 8'h03;

  // ----------------------------------------------------------------
  // Core-reset flag
  // ----------------------------------------------------------------

  // The flag is set asynchronously, so that a core reset pulse shorter than
  // a ring_clk cycle still aborts the access, and it is read only through
  // core_reset_seen. core_released comes from a reset synchronizer on the
  // core reset, so the flag's D input stays 1 while its set releases.
  logic core_reset_flag;
  logic core_reset_seen;
  logic core_released;
  logic ring_running;
  logic flag_clear;

  always_ff @(posedge ring_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (flag_clear) begin
      core_reset_flag <= 1'b0;
    end
  end

  sma_sync #(
    .RESET_VALUE (1'b0)
  ) u_flag_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_reset_flag),
    .q     (core_reset_seen)
  );

  sma_sync #(
    .RESET_VALUE (1'b0)
  ) u_release_sync (
    .clk   (ring_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_released)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_running <= 1'b0;
    end else begin
      ring_running <= 1'b1;
    end
  end

  // core_reset_seen aborts any access in the same cycle. A ring reset
  // clears the flag at the first ring_clk edge in it, once the core reset
  // has been released too.
  assign flag_clear = core_released & (core_reset_seen | ~ring_running);

  // ----------------------------------------------------------------
  // Acknowledge
  // ----------------------------------------------------------------

  logic acknowledge;

  sma_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_acknowledge),
    .q     (acknowledge)
  );

  // ----------------------------------------------------------------
  // Frame position
  // ----------------------------------------------------------------

  // After a ring reset, frames are dropped until the strobe has been low
  logic       forwarding;
  logic       in_frame;
  logic [4:0] position;

  assign in_frame = ring_in_frame & forwarding;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      forwarding <= 1'b0;
      position   <= 5'd0;
    end else begin
      if (!ring_in_frame) begin
        forwarding <= 1'b1;
      end

      if (!in_frame) begin
        position <= 5'd0;
      end else if (position != BYTE_PAST_END) begin
        position <= position + 5'd1;
      end
    end
  end

  logic at_hop;
  logic at_cmd;
  logic at_wdata;
  logic at_request;
  logic at_rdata;
  logic at_rdata_first;
  logic at_status;

  assign at_hop         = in_frame & (position == BYTE_HOP);
  assign at_cmd         = in_frame & (position == BYTE_CMD);
  assign at_wdata       = in_frame & (position >= BYTE_WDATA) & (position <= BYTE_WDATA_LAST);
  assign at_request     = in_frame & (position == BYTE_WDATA_LAST);
  assign at_rdata       = in_frame & (position >= BYTE_RDATA) & (position <= BYTE_RDATA_LAST);
  assign at_rdata_first = in_frame & (position == BYTE_RDATA);
  assign at_status      = in_frame & (position == BYTE_STATUS);

  // ----------------------------------------------------------------
  // Access
  // ----------------------------------------------------------------

  // An access runs from the edge that takes byte 7 to the one that takes
  // byte 20. A core reset seen in that time makes it report error, and so
  // does an acknowledge that has not come back by byte 14.
  logic        local_frame;
  logic        failed;
  logic        acknowledged;
  logic        answered;
  logic        handshake_idle;
  logic        access_open;
  logic        access_running;
  logic [47:0] read_data;

  assign handshake_idle = ~ring_request & ~acknowledge;
  assign access_open    = local_frame & ~failed;
  assign access_running = in_frame & (position >= BYTE_WDATA_LAST);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      local_frame  <= 1'b0;
      failed       <= 1'b0;
      acknowledged <= 1'b0;
      answered     <= 1'b0;
      ring_request <= 1'b0;
    end else begin
      // Frame for this block
      if (at_hop) begin
        local_frame  <= ring_in_data == 8'd0;
        failed       <= ~handshake_idle;
        acknowledged <= 1'b0;
      end else if (!in_frame) begin
        local_frame <= 1'b0;
      end else if (access_running && core_reset_seen) begin
        failed <= 1'b1;
      end

      // Request and acknowledge
      if (at_request && access_open && !core_reset_seen) begin
        ring_request <= 1'b1;
      end else if (ring_request && (acknowledge || core_reset_seen)) begin
        ring_request <= 1'b0;
      end else if (at_rdata_first && access_open) begin
        ring_request <= 1'b0;
      end

      if (ring_request && acknowledge && !core_reset_seen) begin
        acknowledged <= 1'b1;
      end

      // Acknowledge in time for byte 14
      if (at_rdata_first) begin
        answered <= acknowledged;
      end else if (!in_frame) begin
        answered <= 1'b0;
      end
    end
  end

  // Access fields and read data, held without reset
  always_ff @(posedge ring_clk) begin
    if (at_cmd && access_open) begin
      ring_write       <= ring_in_data[7];
      ring_coefficient <= ring_in_data[6];
      ring_address     <= ring_in_data[5:0];
    end
    if (at_wdata && access_open) begin
      ring_write_data <= {ring_write_data[39:0], ring_in_data};
    end
    if (ring_request && acknowledge) begin
      read_data <= core_read_data;
    end
  end

  // ----------------------------------------------------------------
  // Forwarding
  // ----------------------------------------------------------------

  logic       report_done;
  logic [7:0] return_byte;
  logic [2:0] rdata_index;
  logic [7:0] next_byte;

  assign report_done = (at_rdata_first ? acknowledged : answered) & access_open & ~core_reset_seen;
  assign rdata_index = 3'(position - BYTE_RDATA);

  // Read data, most significant byte first
  always_comb begin
    case (rdata_index)
      3'd0:    return_byte = read_data[47:40];
      3'd1:    return_byte = read_data[39:32];
      3'd2:    return_byte = read_data[31:24];
      3'd3:    return_byte = read_data[23:16];
      3'd4:    return_byte = read_data[15:8];
      default: return_byte = read_data[7:0];
    endcase
  end

  always_comb begin
    next_byte = ring_in_data;
    if (at_hop) begin
      next_byte = ring_in_data - 8'd1;
    end else if (local_frame && at_rdata) begin
      next_byte = (report_done && !ring_write) ? return_byte : 8'd0;
    end else if (local_frame && at_status) begin
      next_byte = report_done ? STATUS_DONE : STATUS_ERROR;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_frame <= in_frame;
      ring_out_data  <= forwarding ? next_byte : 8'd0;
    end
  end

endmodule
