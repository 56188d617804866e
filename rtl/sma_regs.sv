// ----------------------------------------------------------------
// sma_regs.sv: control and status registers, coefficient access
// ----------------------------------------------------------------

module sma_regs
  import sma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_request,
  input  logic        ring_write,
  input  logic        ring_coefficient,
  input  logic [5:0]  ring_address,
  input  logic [47:0] ring_write_data,
  output logic        core_acknowledge,
  output logic [47:0] core_read_data,

  output logic [11:0] cut,
  output logic [11:0] window,
  output logic [1:0]  rounds,

  output logic        coef_request,
  input  logic        coef_grant,
  output logic        coef_write,
  output logic [5:0]  coef_bin,
  output logic [47:0] coef_write_data,
  input  logic [47:0] coef_read_data,

  input  logic        ready,
  input  logic        trailer_sent,
  input  logic [11:0] trailer_flags,
  input  logic        overflow_pulse,
  input  logic        overflow_sticky
);

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam logic [5:0] ADDRESS_STATUS    = 6'h00;
  localparam logic [5:0] ADDRESS_CUT       = 6'h01;
  localparam logic [5:0] ADDRESS_WINDOW    = 6'h02;
  localparam logic [5:0] ADDRESS_ROUNDS    = 6'h03;
  localparam logic [5:0] ADDRESS_EVENTS    = 6'h04;
  localparam logic [5:0] ADDRESS_DISCARDS  = 6'h05;
  localparam logic [5:0] ADDRESS_OVERFLOWS = 6'h06;

  localparam int FLAG_BASE = TRAILER_OVERFLOW_STICKY;

  // ----------------------------------------------------------------
  // Request
  // ----------------------------------------------------------------

  // Both synchronizer flops and the detector leave reset as "request
  // seen". A request still high after a core reset is then ignored until
  // it has fallen, even after a reset pulse shorter than a clk cycle.
  logic request;
  logic request_seen;
  logic request_rise;

  sma_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_request),
    .q     (request)
  );

  // A request that rises in the first 31 cycles after a core reset is
  // ignored too. The ring can raise one up to 172 ns (24 cycles) after a
  // short reset starts, before its synchronized core-reset flag shows the
  // reset, and it aborts that request later. Its next request reaches this
  // side at least 265 ns (37 cycles) after the reset ends.
  logic [4:0] settle_count;
  logic       settling;

  assign settling = settle_count != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 5'd31;
      request_seen <= 1'b1;
    end else begin
      if (settling) begin
        settle_count <= settle_count - 5'd1;
      end
      request_seen <= request | settling;
    end
  end

  assign request_rise = request & ~request_seen;

  // ----------------------------------------------------------------
  // Access sequence
  // ----------------------------------------------------------------

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_REGISTER,
    STATE_GRANT,
    STATE_READ_WAIT,
    STATE_READ_COPY,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t state;

  logic        access_write;
  logic [5:0]  access_address;
  logic [47:0] access_data;

  // The ring holds its fields while the request is high
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_rise) begin
      access_write   <= ring_write;
      access_address <= ring_address;
      access_data    <= ring_write_data;
    end
  end

  assign coef_bin        = access_address;
  assign coef_write_data = access_data;

  logic [15:0] register_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= STATE_IDLE;
      coef_request     <= 1'b0;
      coef_write       <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_rise) begin
            coef_request <= ring_coefficient;
            coef_write   <= ring_coefficient & ring_write;
            state        <= ring_coefficient ? STATE_GRANT : STATE_REGISTER;
          end
        end

        STATE_REGISTER: begin
          core_acknowledge <= 1'b1;
          state            <= STATE_ACKNOWLEDGE;
        end

        STATE_GRANT: begin
          if (coef_grant) begin
            coef_request <= 1'b0;
            coef_write   <= 1'b0;
            if (access_write) begin
              core_acknowledge <= 1'b1;
              state            <= STATE_ACKNOWLEDGE;
            end else begin
              state <= STATE_READ_WAIT;
            end
          end
        end

        // Lane 0 captures the read at the second edge after the grant
        STATE_READ_WAIT: begin
          state <= STATE_READ_COPY;
        end

        STATE_READ_COPY: begin
          core_acknowledge <= 1'b1;
          state            <= STATE_ACKNOWLEDGE;
        end

        STATE_ACKNOWLEDGE: begin
          if (!request) begin
            core_acknowledge <= 1'b0;
            state            <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Read data, held without reset
  always_ff @(posedge clk) begin
    if (state == STATE_REGISTER) begin
      core_read_data <= {32'd0, register_value};
    end else if (state == STATE_READ_COPY) begin
      core_read_data <= coef_read_data;
    end
  end

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------

  logic        register_write;
  logic [11:0] write_value;

  assign register_write = (state == STATE_REGISTER) & access_write;
  assign write_value    = access_data[11:0];

  logic write_status;
  logic write_events;
  logic write_discards;
  logic write_overflows;

  assign write_status    = register_write & (access_address == ADDRESS_STATUS);
  assign write_events    = register_write & (access_address == ADDRESS_EVENTS);
  assign write_discards  = register_write & (access_address == ADDRESS_DISCARDS);
  assign write_overflows = register_write & (access_address == ADDRESS_OVERFLOWS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut    <= 12'hfff;
      window <= 12'h010;
      rounds <= 2'd3;
    end else if (register_write) begin
      case (access_address)
        ADDRESS_CUT:    cut    <= write_value[11:0];
        ADDRESS_WINDOW: window <= write_value[11:0];
        ADDRESS_ROUNDS: rounds <= write_value[1:0];
        default:        ;
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Sticky status
  // ----------------------------------------------------------------

  logic order_error;
  logic count_error;
  logic format_error;
  logic list_overflow;

  logic set_order;
  logic set_count;
  logic set_format;
  logic set_overflow;

  assign set_order    = trailer_sent & (trailer_flags[TRAILER_UP_ORDER - FLAG_BASE]
                                      | trailer_flags[TRAILER_FIB_ORDER - FLAG_BASE]);
  assign set_count    = trailer_sent & (trailer_flags[TRAILER_UP_COUNT - FLAG_BASE]
                                      | trailer_flags[TRAILER_FIB_COUNT - FLAG_BASE]);
  assign set_format   = trailer_sent & (trailer_flags[TRAILER_UP_FORMAT - FLAG_BASE]
                                      | trailer_flags[TRAILER_FIB_FORMAT - FLAG_BASE]);
  assign set_overflow = trailer_sent & (trailer_flags[TRAILER_UP_OVERFLOW - FLAG_BASE]
                                      | trailer_flags[TRAILER_FIB_OVERFLOW - FLAG_BASE]);

  // A set in the cycle of a clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_error   <= 1'b0;
      count_error   <= 1'b0;
      format_error  <= 1'b0;
      list_overflow <= 1'b0;
    end else begin
      order_error   <= set_order    | (order_error   & ~(write_status & write_value[2]));
      count_error   <= set_count    | (count_error   & ~(write_status & write_value[3]));
      format_error  <= set_format   | (format_error  & ~(write_status & write_value[4]));
      list_overflow <= set_overflow | (list_overflow & ~(write_status & write_value[5]));
    end
  end

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  // A clear in the cycle of an increment wins
  logic [15:0] events;
  logic [15:0] discards;
  logic [15:0] overflows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events    <= 16'd0;
      discards  <= 16'd0;
      overflows <= 16'd0;
    end else begin
      if (write_events) begin
        events <= 16'd0;
      end else if (trailer_sent) begin
        events <= events + 16'd1;
      end

      if (write_discards) begin
        discards <= 16'd0;
      end else if (trailer_sent && trailer_flags[TRAILER_DISCARD - FLAG_BASE]) begin
        discards <= discards + 16'd1;
      end

      if (write_overflows) begin
        overflows <= 16'd0;
      end else if (overflow_pulse) begin
        overflows <= overflows + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Read multiplexer
  // ----------------------------------------------------------------

  always_comb begin
    case (access_address)
      ADDRESS_STATUS:    register_value = {10'd0, list_overflow, format_error, count_error,
                                           order_error, overflow_sticky, ready};
      ADDRESS_CUT:       register_value = {4'd0, cut};
      ADDRESS_WINDOW:    register_value = {4'd0, window};
      ADDRESS_ROUNDS:    register_value = {14'd0, rounds};
      ADDRESS_EVENTS:    register_value = events;
      ADDRESS_DISCARDS:  register_value = discards;
      ADDRESS_OVERFLOWS: register_value = overflows;
      default:           register_value = 16'd0;
    endcase
  end

endmodule
