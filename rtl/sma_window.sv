// ----------------------------------------------------------------
// sma_window.sv: merge-join window over the list banks
// ----------------------------------------------------------------

module sma_window
  import sma_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_enable,

  // Upstream list banks
  input  logic [1:0]                up_bank_full,
  input  logic [15:0]               up_bank_event,
  input  logic [17:0]               up_bank_count,
  input  logic [7:0]                up_bank_flags,
  output logic [1:0]                up_bank_release,
  output logic [1:0]                up_read_enable,
  output logic [7:0]                up_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]               up_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Fibre list banks
  input  logic [1:0]                fib_bank_full,
  input  logic [15:0]               fib_bank_event,
  input  logic [15:0]               fib_bank_count,
  input  logic [7:0]                fib_bank_flags,
  output logic [1:0]                fib_bank_release,
  output logic [1:0]                fib_read_enable,
  output logic [7:0]                fib_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]               fib_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Registers
  input  logic [11:0]               window,
  input  logic                      coef_request,
  output logic                      coef_grant,
  output logic                      overflow_pulse,

  // Lanes
  output logic [LANES-1:0]          lane_valid,
  output logic [5:0]                lane_bin,
  output logic [11:0]               lane_fib_x,
  output logic [11:0]               lane_fib_y,
  output logic [11:0]               lane_fib_tx,
  output logic [11:0]               lane_fib_ty,
  output logic [12*LANES-1:0]       lane_up_x,
  output logic [12*LANES-1:0]       lane_up_y,
  output logic [8*LANES-1:0]        lane_up_index,

  // Sort
  output logic [2:0]                sideband,
  output logic [7:0]                end_number,
  output logic [TRAILER_FLAGS-1:0]  end_flags,
  input  logic [1:0]                cand_credit
);

  localparam int DEPTH       = WINDOW_DEPTH;
  localparam int FLAG_BASE   = TRAILER_OVERFLOW_STICKY;

  // End markers are spaced so that the sort reads end_number and
  // end_flags before they change
  localparam int END_SPACING = LANE_LATENCY + 4;

  // Sideband codes, delayed in the sort to meet the lane results. The
  // last cycle of a segment is sent as 3'b1ss, with ss its stations.
  localparam logic [2:0] SIDE_NONE = 3'b000;
  localparam logic [2:0] SIDE_END  = 3'b001;

  typedef enum logic [1:0] {
    STATE_IDLE  = 2'd0,
    STATE_WALK  = 2'd1,
    STATE_CLOSE = 2'd2
  } state_t;

  state_t state;
  logic   walking;

  assign walking = (state == STATE_WALK);

  // ----------------------------------------------------------------
  // Pairing of the oldest banks
  // ----------------------------------------------------------------

  function automatic logic [TRAILER_FLAGS-1:0] up_trailer_flags(input logic [3:0] flags);
    logic [TRAILER_FLAGS-1:0] result;
    result = '0;
    result[TRAILER_UP_ORDER    - FLAG_BASE] = flags[FLAG_ORDER];
    result[TRAILER_UP_COUNT    - FLAG_BASE] = flags[FLAG_COUNT];
    result[TRAILER_UP_OVERFLOW - FLAG_BASE] = flags[FLAG_OVERFLOW];
    result[TRAILER_UP_FORMAT   - FLAG_BASE] = flags[FLAG_FORMAT];
    return result;
  endfunction

  function automatic logic [TRAILER_FLAGS-1:0] fib_trailer_flags(input logic [3:0] flags);
    logic [TRAILER_FLAGS-1:0] result;
    result = '0;
    result[TRAILER_FIB_ORDER    - FLAG_BASE] = flags[FLAG_ORDER];
    result[TRAILER_FIB_COUNT    - FLAG_BASE] = flags[FLAG_COUNT];
    result[TRAILER_FIB_OVERFLOW - FLAG_BASE] = flags[FLAG_OVERFLOW];
    result[TRAILER_FIB_FORMAT   - FLAG_BASE] = flags[FLAG_FORMAT];
    return result;
  endfunction

  logic                     up_turn;
  logic                     fib_turn;
  logic [1:0]               credits;
  logic [7:0]               up_number;
  logic [7:0]               fib_number;
  logic [3:0]               up_flags;
  logic [3:0]               fib_flags;
  logic [7:0]               number_difference;
  logic                     numbers_equal;
  logic                     up_older;
  logic                     banks_good;
  logic                     decide;
  logic [TRAILER_FLAGS-1:0] discard_flags;

  assign up_number  = up_bank_event[8*up_turn +: 8];
  assign fib_number = fib_bank_event[8*fib_turn +: 8];
  assign up_flags   = up_bank_flags[4*up_turn +: 4];
  assign fib_flags  = fib_bank_flags[4*fib_turn +: 4];

  // Upstream is older when (fibre - upstream) mod 256 lies in 1..128
  assign number_difference = fib_number - up_number;
  assign numbers_equal     = (number_difference == 8'd0);
  assign up_older          = !numbers_equal && (!number_difference[7] || number_difference == 8'h80);
  assign banks_good        = (up_flags == 4'd0) && (fib_flags == 4'd0);

  assign decide = (state == STATE_IDLE) && up_bank_full[up_turn] && fib_bank_full[fib_turn]
                  && (credits != 2'd0);

  always_comb begin
    discard_flags = '0;
    discard_flags[TRAILER_DISCARD - FLAG_BASE] = 1'b1;
    if (numbers_equal) begin
      discard_flags = discard_flags | up_trailer_flags(up_flags) | fib_trailer_flags(fib_flags);
    end else if (up_older) begin
      discard_flags = discard_flags | up_trailer_flags(up_flags);
      discard_flags[TRAILER_MISMATCH - FLAG_BASE] = 1'b1;
    end else begin
      discard_flags = discard_flags | fib_trailer_flags(fib_flags);
      discard_flags[TRAILER_MISMATCH - FLAG_BASE] = 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Event record
  // ----------------------------------------------------------------

  logic [7:0]               event_number;
  logic [TRAILER_FLAGS-1:0] event_flags;
  logic                     release_up;
  logic                     release_fib;
  logic [8:0]               up_total;
  logic [7:0]               fib_total;
  logic [11:0]              window_width;
  logic [4:0]               spacing;
  logic                     walk_done;
  logic                     close_now;
  logic                     start;
  logic                     overflow;

  assign close_now = (state == STATE_CLOSE) && (spacing == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= STATE_IDLE;
      up_turn          <= 1'b0;
      fib_turn         <= 1'b0;
      credits          <= 2'd2;
      event_number     <= 8'd0;
      event_flags      <= '0;
      release_up       <= 1'b0;
      release_fib      <= 1'b0;
      up_total         <= 9'd0;
      fib_total        <= 8'd0;
      window_width     <= 12'd0;
      spacing          <= 5'd0;
      end_number       <= 8'd0;
      end_flags        <= '0;
      up_bank_release  <= 2'b00;
      fib_bank_release <= 2'b00;
    end else begin
      up_bank_release  <= 2'b00;
      fib_bank_release <= 2'b00;
      credits <= credits - {1'b0, decide} + {1'b0, cand_credit[0]} + {1'b0, cand_credit[1]};
      if (spacing != 5'd0)
        spacing <= spacing - 5'd1;

      case (state)
        STATE_IDLE: begin
          if (decide) begin
            event_number <= (numbers_equal || up_older) ? up_number : fib_number;
            release_up   <= numbers_equal || up_older;
            release_fib  <= !up_older;
            up_total     <= up_bank_count[9*up_turn +: 9];
            fib_total    <= fib_bank_count[8*fib_turn +: 8];
            window_width <= window;
            if (numbers_equal && banks_good) begin
              event_flags <= '0;
              state       <= STATE_WALK;
            end else begin
              event_flags <= discard_flags;
              state       <= STATE_CLOSE;
            end
          end
        end

        STATE_WALK: begin
          if (start && overflow)
            event_flags[TRAILER_WINDOW_OVERFLOW - FLAG_BASE] <= 1'b1;
          if (walk_done)
            state <= STATE_CLOSE;
        end

        STATE_CLOSE: begin
          if (close_now) begin
            end_number <= event_number;
            end_flags  <= event_flags;
            up_bank_release[up_turn]   <= release_up;
            fib_bank_release[fib_turn] <= release_fib;
            up_turn  <= up_turn ^ release_up;
            fib_turn <= fib_turn ^ release_fib;
            spacing  <= 5'(END_SPACING);
            state    <= STATE_IDLE;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Coefficient bubble
  // ----------------------------------------------------------------

  logic bubble;
  logic advance;

  // The registers drop the request at the edge that ends the grant cycle
  assign bubble  = coef_request && !coef_grant;
  assign advance = !bubble;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coef_grant <= 1'b0;
    else
      coef_grant <= bubble;
  end

  // ----------------------------------------------------------------
  // Read data capture
  // ----------------------------------------------------------------

  logic [35:0] up_capture0;
  logic [35:0] up_capture1;
  logic [37:0] fib_capture0;
  logic [37:0] fib_capture1;

  always_ff @(posedge clk) begin
    up_capture0  <= up_read_data[45:10];
    up_capture1  <= up_read_data[93:58];
    fib_capture0 <= fib_read_data[45:8];
    fib_capture1 <= fib_read_data[93:56];
  end

  logic [35:0] up_word;
  logic [11:0] up_word_key;
  logic [37:0] fib_word_data;

  assign up_word       = up_turn ? up_capture1 : up_capture0;
  assign up_word_key   = up_word[35:24];
  assign fib_word_data = fib_turn ? fib_capture1 : fib_capture0;

  // ----------------------------------------------------------------
  // Upstream reads
  // ----------------------------------------------------------------

  logic [8:0]       requested;
  logic [8:0]       written;
  logic [4:0]       count;
  logic [4:0]       ahead;
  logic             held;
  logic [1:0]       up_pending;
  logic             up_landed;
  logic [7:0]       started;
  logic             up_read_decide;
  logic [DEPTH-1:0] drop;
  logic [4:0]       drop_count;
  logic             word_valid;
  logic             write_word;
  logic [DEPTH-1:0] slot_write;

  // At most 17 words ahead of the front (16 slots and the held word),
  // counting the slots that this cycle's drop frees.
  assign up_read_decide = walking && (requested != up_total) && (ahead != 5'd17 || drop != '0)
                          && (started != fib_total);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_read_enable  <= 2'b00;
      up_read_address <= 8'd0;
      up_pending      <= 2'b00;
      up_landed       <= 1'b0;
    end else begin
      up_read_enable  <= {up_read_decide && up_turn, up_read_decide && !up_turn};
      up_read_address <= requested[7:0];
      up_pending      <= {up_pending[0], up_read_decide};
      up_landed       <= up_pending[1];
    end
  end

  // ----------------------------------------------------------------
  // Window slots
  // ----------------------------------------------------------------

  logic [35:0]      slot_entry [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] below_lower;
  logic [DEPTH-1:0] within_upper;
  logic [11:0]      prep_lower;
  logic [11:0]      prep_upper;
  logic [11:0]      lower_bound;
  logic [11:0]      upper_bound;
  logic             word_below;
  logic             word_within;

  assign word_below  = (up_word_key < lower_bound);
  assign word_within = (up_word_key <= upper_bound);

  assign word_valid = up_landed || held;
  assign write_word = word_valid && (count != 5'(DEPTH));

  always_comb begin
    slot_write = '0;
    slot_write[written[3:0]] = write_word;
  end

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic        slot_clk;
    logic [35:0] entry;

    sma_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[s]),
      .scan_enable (scan_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      entry <= up_word;

    assign slot_entry[s] = entry;

    // Bounds compare, taken from the landing word when the slot is written
    always_ff @(posedge clk) begin
      if (slot_write[s]) begin
        below_lower[s]  <= word_below;
        within_upper[s] <= word_within;
      end else begin
        below_lower[s]  <= (entry[35:24] < lower_bound);
        within_upper[s] <= (entry[35:24] <= upper_bound);
      end
    end
  end

  // ----------------------------------------------------------------
  // Fibre fetch
  // ----------------------------------------------------------------

  logic [8:0]  fib_word;
  logic        fib_read_decide;
  logic [1:0]  fib_pending;
  logic [1:0]  fib_pending_second;
  logic        fib_landed;
  logic        fib_landed_second;
  logic        record_busy;
  logic        record_waiting;
  logic        record_available;
  logic        prep_load;
  logic        first_load;
  logic [55:0] fetch_first;
  logic [11:0] landed_key;
  logic [12:0] landed_lower;
  logic [12:0] landed_upper;
  logic [55:0] landed_first;

  // A segment's two words are read back to back once the record buffer frees
  assign fib_read_decide = walking && (fib_word != {fib_total, 1'b0})
                           && (fib_word[0] || !record_busy || prep_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fib_read_enable    <= 2'b00;
      fib_read_address   <= 8'd0;
      fib_pending        <= 2'b00;
      fib_pending_second <= 2'b00;
      fib_landed         <= 1'b0;
      fib_landed_second  <= 1'b0;
    end else begin
      fib_read_enable    <= {fib_read_decide && fib_turn, fib_read_decide && !fib_turn};
      fib_read_address   <= fib_word[7:0];
      fib_pending        <= {fib_pending[0], fib_read_decide};
      fib_pending_second <= {fib_pending_second[0], fib_word[0]};
      fib_landed         <= fib_pending[1];
      fib_landed_second  <= fib_pending_second[1];
    end
  end

  assign first_load       = fib_landed && !fib_landed_second;
  assign record_available = (fib_landed && fib_landed_second) || record_waiting;

  logic first_clk;

  sma_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .scan_enable (scan_enable),
    .gated_clk   (first_clk)
  );

  // Bounds clamped to the key range, so the compares need no sign
  assign landed_key   = fib_word_data[37:26];
  assign landed_lower = {1'b0, landed_key} - {1'b0, window_width};
  assign landed_upper = {1'b0, landed_key} + {1'b0, window_width};
  assign landed_first = {landed_lower[12] ? 12'd0 : landed_lower[11:0],
                         landed_upper[12] ? 12'hfff : landed_upper[11:0],
                         landed_key[11:6], fib_word_data[25:0]};

  always_ff @(posedge first_clk)
    fetch_first <= landed_first;

  // ----------------------------------------------------------------
  // Fibre segment under evaluation
  // ----------------------------------------------------------------

  logic        prep_valid;
  logic        prep_started;
  logic        prep_settled;
  logic        prep_leaving;
  logic [5:0]  prep_bin;
  logic [11:0] prep_x;
  logic [11:0] prep_y;
  logic [11:0] prep_tx;
  logic [11:0] prep_ty;
  logic [1:0]  prep_stations;
  logic [11:0] record_lower;
  logic [11:0] record_upper;
  logic        issue_active;
  logic        issue_opened;

  assign record_lower = fetch_first[55:44];
  assign record_upper = fetch_first[43:32];

  // The lanes take a started segment's fields on the next edge, whether
  // or not that cycle is a bubble, so the hand-off does not wait on the
  // coefficient request.
  assign prep_settled = prep_valid && !prep_started;
  assign prep_leaving = prep_started && issue_opened;
  assign prep_load    = record_available && (!prep_valid || prep_leaving);

  logic prep_clk;

  sma_clock_gate u_prep_gate (
    .clk         (clk),
    .enable      (prep_load),
    .scan_enable (scan_enable),
    .gated_clk   (prep_clk)
  );

  always_ff @(posedge prep_clk) begin
    prep_bin      <= fetch_first[31:26];
    prep_x        <= fetch_first[25:14];
    prep_y        <= fetch_first[13:2];
    prep_stations <= fetch_first[1:0];
    prep_tx       <= fib_word_data[37:26];
    prep_ty       <= fib_word_data[25:14];
    prep_lower    <= record_lower;
    prep_upper    <= record_upper;
  end

  // The compares take a new segment's bounds in the cycle it is loaded
  assign lower_bound = prep_load ? record_lower : prep_lower;
  assign upper_bound = prep_load ? record_upper : prep_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fib_word       <= 9'd0;
      record_busy    <= 1'b0;
      record_waiting <= 1'b0;
      prep_valid     <= 1'b0;
      prep_started   <= 1'b0;
    end else if (decide) begin
      fib_word       <= 9'd0;
      record_busy    <= 1'b0;
      record_waiting <= 1'b0;
      prep_valid     <= 1'b0;
      prep_started   <= 1'b0;
    end else begin
      fib_word       <= fib_word + {8'd0, fib_read_decide};
      record_busy    <= (fib_read_decide && !fib_word[0]) || (record_busy && !prep_load);
      record_waiting <= record_available && !prep_load;
      if (prep_load) begin
        prep_valid   <= 1'b1;
        prep_started <= 1'b0;
      end else if (prep_leaving) begin
        prep_valid   <= 1'b0;
        prep_started <= 1'b0;
      end else if (start) begin
        prep_started <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Front drop, refill and readiness
  // ----------------------------------------------------------------

  // Population count as an adder tree
  function automatic logic [4:0] ones(input logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++)
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    for (int i = 0; i < 4; i++)
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    for (int i = 0; i < 2; i++)
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  logic [7:0] front;
  logic       window_complete;
  logic       ready;
  logic       issue_last;
  logic       issue_free;
  logic [4:0] candidate_count;

  // Keys are sorted, so the entries below the bound are a prefix of the
  // window; entries not yet passed by the issue are a suffix.
  assign drop       = {DEPTH{prep_settled}} & occupied & below_lower & ~blocked;
  assign drop_count = ones(drop);

  // Index of the oldest entry, needed only when a segment starts
  assign front = written[7:0] - {3'd0, count};

  assign window_complete = (written == up_total) || (count == 5'(DEPTH) && word_valid);
  assign ready           = walking && prep_settled && ((occupied & below_lower) == '0)
                           && window_complete;
  assign issue_free      = !issue_active || (issue_last && advance);
  assign start           = ready && issue_free;
  assign candidate_count = ones(occupied & within_upper);
  assign overflow        = (count == 5'(DEPTH)) && word_valid && word_within;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested <= 9'd0;
      written   <= 9'd0;
      count     <= 5'd0;
      ahead     <= 5'd0;
      held      <= 1'b0;
      occupied  <= '0;
      started   <= 8'd0;
    end else if (decide) begin
      requested <= 9'd0;
      written   <= 9'd0;
      count     <= 5'd0;
      ahead     <= 5'd0;
      held      <= 1'b0;
      occupied  <= '0;
      started   <= 8'd0;
    end else begin
      requested <= requested + {8'd0, up_read_decide};
      written   <= written + {8'd0, write_word};
      count     <= count + {4'd0, write_word} - drop_count;
      ahead     <= ahead + {4'd0, up_read_decide} - drop_count;
      held      <= word_valid && !write_word;
      occupied  <= (occupied & ~drop) | slot_write;
      started   <= started + {7'd0, start};
    end
  end

  // ----------------------------------------------------------------
  // Issue
  // ----------------------------------------------------------------

  logic [4:0]  issue_count;
  logic [4:0]  issue_position;
  logic [7:0]  issue_index;
  logic [3:0]  lane_slot [LANES];
  logic [1:0]  issue_stations;
  logic [5:0]  issue_end;

  assign issue_end  = {1'b0, issue_position} + 6'(LANES);
  assign issue_last = (issue_end >= {1'b0, issue_count});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active   <= 1'b0;
      issue_opened   <= 1'b0;
      issue_count    <= 5'd0;
      issue_position <= 5'd0;
      issue_index    <= 8'd0;
      issue_stations <= 2'd0;
      overflow_pulse <= 1'b0;
      blocked        <= '0;
      for (int l = 0; l < LANES; l++)
        lane_slot[l] <= 4'd0;
    end else begin
      overflow_pulse <= start && overflow;
      issue_opened   <= start;
      if (start) begin
        issue_active   <= 1'b1;
        issue_count    <= candidate_count;
        issue_position <= 5'd0;
        issue_index    <= front;
        issue_stations <= prep_stations;
        blocked        <= occupied;
        for (int l = 0; l < LANES; l++)
          lane_slot[l] <= front[3:0] + 4'(l);
      end else if (issue_active && advance) begin
        issue_position <= issue_end[4:0];
        issue_index    <= issue_index + 8'(LANES);
        for (int l = 0; l < LANES; l++)
          lane_slot[l] <= lane_slot[l] + 4'(LANES);
        if (issue_last) begin
          issue_active <= 1'b0;
          blocked      <= '0;
        end else begin
          for (int l = 0; l < LANES; l++)
            blocked[lane_slot[l]] <= 1'b0;
          blocked[written[3:0]] <= write_word;
        end
      end else if (issue_active) begin
        if (write_word)
          blocked[written[3:0]] <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Lane and sideband outputs
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      sideband   <= SIDE_NONE;
    end else begin
      for (int l = 0; l < LANES; l++)
        lane_valid[l] <= issue_active && advance && ({1'b0, issue_position} + 6'(l) < {1'b0, issue_count});
      if (issue_active && advance && issue_last)
        sideband <= {1'b1, issue_stations};
      else if (close_now)
        sideband <= SIDE_END;
      else
        sideband <= SIDE_NONE;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_up_x[12*l +: 12]   <= slot_entry[lane_slot[l]][23:12];
      lane_up_y[12*l +: 12]   <= slot_entry[lane_slot[l]][11:0];
      lane_up_index[8*l +: 8] <= issue_index + 8'(l);
    end
  end

  logic fibre_clk;

  sma_clock_gate u_fibre_gate (
    .clk         (clk),
    .enable      (prep_leaving),
    .scan_enable (scan_enable),
    .gated_clk   (fibre_clk)
  );

  always_ff @(posedge fibre_clk) begin
    lane_bin    <= prep_bin;
    lane_fib_x  <= prep_x;
    lane_fib_y  <= prep_y;
    lane_fib_tx <= prep_tx;
    lane_fib_ty <= prep_ty;
  end

  // ----------------------------------------------------------------
  // End of the walk
  // ----------------------------------------------------------------

  assign walk_done = walking && (started == fib_total) && !issue_active && !prep_valid
                     && (up_pending == 2'b00) && !up_landed
                     && (fib_pending == 2'b00) && !fib_landed;

endmodule
