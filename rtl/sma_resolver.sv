// ----------------------------------------------------------------
// sma_resolver.sv: ownership resolver and match output
// ----------------------------------------------------------------

module sma_resolver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  // Candidate writes and events from the sort
  input  logic         cand_write,
  input  logic         cand_write_bank,
  input  logic [6:0]   cand_write_fibre,
  input  logic [63:0]  cand_write_data,
  input  logic         event_valid,
  input  logic         event_bank,
  input  logic [7:0]   event_number,
  input  logic [7:0]   event_fibre_count,
  // Flag bit 0 is trailer bit 19, which comes from the sticky register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  event_flags,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   bank_release,
  input  logic [1:0]   rounds,

  // Candidate memories, bank b half h in macro 2b+h
  output logic [3:0]   cand_ram_enable,
  output logic [3:0]   cand_ram_write,
  output logic [23:0]  cand_ram_address,
  output logic [63:0]  cand_ram_write_data,
  input  logic [255:0] cand_ram_read_data,

  // Ownership memory
  output logic         owner_a_enable,
  output logic         owner_a_write,
  output logic [7:0]   owner_a_address,
  output logic [31:0]  owner_a_write_data,
  input  logic [31:0]  owner_a_read_data,
  output logic         owner_b_enable,
  output logic         owner_b_write,
  output logic [7:0]   owner_b_address,
  output logic [31:0]  owner_b_write_data,

  // East port
  output logic         match_valid,
  input  logic         match_ready,
  output logic [47:0]  match_data,

  // Status
  output logic         ready,
  output logic         trailer_sent,
  output logic [11:0]  trailer_flags,
  output logic         overflow_sticky
);

  typedef enum logic [2:0] {
    STATE_IDLE    = 3'd0,
    STATE_ROUND   = 3'd1,
    STATE_OUTPUT  = 3'd2,
    STATE_TRAILER = 3'd3,
    STATE_SENDING = 3'd4
  } state_t;

  state_t state;
  state_t next_state;
  logic   start_pass;
  logic   start_sweep;
  logic   release_event;

  // ----------------------------------------------------------------
  // Events waiting in the candidate banks
  // ----------------------------------------------------------------

  logic [1:0]       event_pending;
  logic [1:0][7:0]  bank_number;
  logic [1:0][7:0]  bank_count;
  logic [1:0][11:1] bank_flags;
  logic             bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= 2'b00;
    end else begin
      if (release_event) begin
        event_pending[bank] <= 1'b0;
      end
      if (event_valid) begin
        event_pending[event_bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      bank_number[event_bank] <= event_number;
      bank_count[event_bank]  <= event_fibre_count;
      bank_flags[event_bank]  <= event_flags[11:1];
    end
  end

  // Event in progress
  logic [7:0]  current_number;
  logic [7:0]  current_count;
  logic [11:1] current_flags;
  logic [6:0]  last_fibre;

  assign current_number = bank_number[bank];
  assign current_count  = bank_count[bank];
  assign current_flags  = bank_flags[bank];
  assign last_fibre     = current_count[6:0] - 7'd1;

  // ----------------------------------------------------------------
  // Ownership table initialization and sweep
  // ----------------------------------------------------------------

  // The tag starts at 255 for the initialization and steps to 0 when it
  // ends. A sweep writes the tag of the event that just finished, then
  // steps it. The index covers entry pairs, A on the even entry and B on
  // the odd one.
  logic       table_init;
  logic       table_sweep;
  logic [6:0] sweep_index;
  logic [7:0] tag;
  logic       init_done;

  assign init_done = table_init & (sweep_index == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_init  <= 1'b1;
      table_sweep <= 1'b0;
      sweep_index <= 7'd0;
      tag         <= 8'hff;
      ready       <= 1'b0;
    end else begin
      table_sweep <= start_sweep;
      if (table_init || table_sweep) begin
        sweep_index <= sweep_index + 7'd1;
      end
      if (init_done || table_sweep) begin
        tag <= tag + 8'd1;
      end
      if (init_done) begin
        table_init <= 1'b0;
        ready      <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Fetch pipeline
  // ----------------------------------------------------------------

  // A pass visits fibres 0 to N-1, one a cycle: fetch drives the
  // candidate read, lookup reads the fibre state while the word is in
  // the memory, and the word stage has the captured candidate word.
  logic       fetch_active;
  logic [6:0] fetch_index;
  logic       lookup_valid;
  logic [6:0] lookup_index;
  logic       lookup_snapshot;
  logic [1:0] lookup_pointer;
  logic       word_valid;
  logic [6:0] word_index;
  logic       word_snapshot;
  logic [1:0] word_pointer;
  logic       replay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_index  <= 7'd0;
      lookup_valid <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      lookup_valid <= fetch_active & ~replay;
      word_valid   <= lookup_valid & ~replay;
      if (replay) begin
        fetch_active <= 1'b1;
        fetch_index  <= word_index;
      end else if (start_pass) begin
        fetch_active <= 1'b1;
        fetch_index  <= 7'd0;
      end else if (fetch_active) begin
        if (fetch_index == last_fibre) begin
          fetch_active <= 1'b0;
        end
        fetch_index <= fetch_index + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_index  <= fetch_index;
    word_index    <= lookup_index;
    word_snapshot <= lookup_snapshot;
    word_pointer  <= lookup_pointer;
  end

  // ----------------------------------------------------------------
  // Candidate memories
  // ----------------------------------------------------------------

  // The sort writes only the bank that it fills, which is never the bank
  // read here, so the two sources never meet on one macro.
  logic [3:0]       capture_enable;
  logic [3:0][63:0] candidate_words;

  for (genvar macro = 0; macro < 4; macro++) begin : g_candidate
    localparam logic [1:0] MACRO = 2'(macro);

    logic        write_select;
    logic        read_select;
    logic        capture_clk;
    logic [63:0] captured_word;

    assign write_select = cand_write & (cand_write_bank == MACRO[1]) & (cand_write_fibre[0] == MACRO[0]);
    assign read_select  = fetch_active & (bank == MACRO[1]) & (fetch_index[0] == MACRO[0]);

    assign cand_ram_enable[macro]          = write_select | read_select;
    assign cand_ram_write[macro]           = write_select;
    assign cand_ram_address[6*macro +: 6] = write_select ? cand_write_fibre[6:1] : fetch_index[6:1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_enable[macro] <= 1'b0;
      end else begin
        capture_enable[macro] <= read_select & ~write_select;
      end
    end

    // Read data captured with no logic in front, clocked only after a read
    sma_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable[macro]),
      .scan_enable (scan_enable),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured_word <= cand_ram_read_data[64*macro +: 64];
    end

    assign candidate_words[macro] = captured_word;
  end

  assign cand_ram_write_data = cand_write_data;

  // ----------------------------------------------------------------
  // Word stage: candidate p(f) of the captured word
  // ----------------------------------------------------------------

  logic [63:0] word;
  logic [1:0]  word_count;
  logic [1:0]  word_stations;
  logic [7:0]  word_upstream;
  logic [11:0] word_chi;
  logic        pointer_live;
  logic        proposal_valid;
  logic        emit_match;
  logic        skid_in_ready;

  assign word          = candidate_words[{bank, word_index[0]}];
  assign word_count    = word[63:62];
  assign word_stations = word[61:60];

  always_comb begin
    case (word_pointer)
      2'd0: begin
        word_upstream = word[59:52];
        word_chi      = word[51:40];
      end
      2'd1: begin
        word_upstream = word[39:32];
        word_chi      = word[31:20];
      end
      default: begin
        word_upstream = word[19:12];
        word_chi      = word[11:0];
      end
    endcase
  end

  // In a round the snapshot holds the fibres held at its start, which do
  // not propose. In the output pass it holds the final held flags.
  assign pointer_live   = word_pointer < word_count;
  assign proposal_valid = (state == STATE_ROUND) & word_valid & ~word_snapshot & pointer_live;
  assign emit_match     = (state == STATE_OUTPUT) & word_valid & word_snapshot;

  // A match word that the skid buffer refuses is fetched again, together
  // with the fibres behind it.
  assign replay = emit_match & ~skid_in_ready;

  // ----------------------------------------------------------------
  // Fibre state
  // ----------------------------------------------------------------

  logic       load_snapshot;
  logic       result_valid;
  logic [6:0] result_fibre;
  logic       result_win;
  logic       result_displace;
  logic [6:0] result_holder;

  // The snapshot is taken in the first cycle of a pass, after every
  // result of the pass before has landed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_snapshot <= 1'b0;
    end else begin
      load_snapshot <= start_pass;
    end
  end

  sma_resolver_fibres u_fibres (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .clear           (release_event),
    .load_snapshot   (load_snapshot),
    .lookup_fibre    (lookup_index),
    .lookup_snapshot (lookup_snapshot),
    .lookup_pointer  (lookup_pointer),
    .result_valid    (result_valid),
    .result_fibre    (result_fibre),
    .result_win      (result_win),
    .result_displace (result_displace),
    .result_holder   (result_holder)
  );

  // ----------------------------------------------------------------
  // Ownership table
  // ----------------------------------------------------------------

  logic        compare_busy;
  logic        owner_write_valid;
  logic [7:0]  owner_write_address;
  logic        table_blind;

  sma_resolver_compare u_compare (
    .clk               (clk),
    .rst_n             (rst_n),
    .tag               (tag),
    .proposal_valid    (proposal_valid),
    .proposal_upstream (word_upstream),
    .proposal_chi      (word_chi),
    .proposal_fibre    (word_index),
    .proposal_stations (word_stations),
    .read_data         (owner_a_read_data),
    .busy              (compare_busy),
    .write_valid       (owner_write_valid),
    .write_address     (owner_write_address),
    .write_data        (owner_b_write_data),
    .result_valid      (result_valid),
    .result_fibre      (result_fibre),
    .result_win        (result_win),
    .result_displace   (result_displace),
    .result_holder     (result_holder)
  );

  // Blind writes of the initialization and the sweep
  assign table_blind = table_init | table_sweep;

  assign owner_a_enable     = table_blind | proposal_valid;
  assign owner_a_write      = table_blind;
  assign owner_a_address    = table_blind ? {sweep_index, 1'b0} : word_upstream;
  assign owner_a_write_data = {21'd0, tag, 3'b000};

  assign owner_b_enable  = table_blind | owner_write_valid;
  assign owner_b_write   = table_blind | owner_write_valid;
  assign owner_b_address = table_blind ? {sweep_index, 1'b1} : owner_write_address;

  // ----------------------------------------------------------------
  // Event control
  // ----------------------------------------------------------------

  logic [1:0] round_number;
  logic       round_proposed;
  logic [7:0] match_count;
  logic       pass_drained;
  logic       last_round;

  assign pass_drained = ~fetch_active & ~lookup_valid & ~word_valid & ~compare_busy;
  assign last_round   = ~round_proposed | (round_number >= rounds);

  // A round starts only when every result of the round before has
  // reached the fibre state, so that its proposers are fixed from final
  // held flags and pointers.
  always_comb begin
    next_state    = state;
    start_pass    = 1'b0;
    start_sweep   = 1'b0;
    release_event = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (ready && event_pending[bank]) begin
          if (current_count == 8'd0) begin
            start_sweep = 1'b1;
            next_state  = STATE_TRAILER;
          end else begin
            start_pass = 1'b1;
            next_state = STATE_ROUND;
          end
        end
      end
      STATE_ROUND: begin
        if (pass_drained) begin
          start_pass = 1'b1;
          if (last_round) begin
            start_sweep = 1'b1;
            next_state  = STATE_OUTPUT;
          end
        end
      end
      STATE_OUTPUT: begin
        if (!fetch_active && !lookup_valid && !replay) begin
          next_state = STATE_TRAILER;
        end
      end
      STATE_TRAILER: begin
        if (skid_in_ready) begin
          next_state = STATE_SENDING;
        end
      end
      STATE_SENDING: begin
        if (trailer_sent) begin
          release_event = 1'b1;
          next_state    = STATE_IDLE;
        end
      end
      default: begin
        next_state = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      bank           <= 1'b0;
      bank_release   <= 2'b00;
      round_number   <= 2'd0;
      round_proposed <= 1'b0;
      match_count    <= 8'd0;
    end else begin
      state        <= next_state;
      bank_release <= 2'b00;
      if (release_event) begin
        bank                <= ~bank;
        bank_release[bank] <= 1'b1;
      end

      if (state == STATE_IDLE) begin
        round_number   <= 2'd0;
        round_proposed <= 1'b0;
      end else if (state == STATE_ROUND && pass_drained) begin
        round_number   <= round_number + 2'd1;
        round_proposed <= 1'b0;
      end else if (proposal_valid) begin
        round_proposed <= 1'b1;
      end

      if (state == STATE_IDLE) begin
        match_count <= 8'd0;
      end else if (emit_match && skid_in_ready) begin
        match_count <= match_count + 8'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Match and trailer words
  // ----------------------------------------------------------------

  // Input tied low in rev A. The register is kept so that rev B can
  // feed the sticky window overflow into it from spare gates.
  (* keep *) logic overflow_sticky_register;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_sticky_register <= 1'b0;
    end else begin
      overflow_sticky_register <= 1'b0;
    end
  end

  assign overflow_sticky = overflow_sticky_register;

  logic [47:0] match_word;
  logic [47:0] trailer_word;
  logic        skid_in_valid;
  logic [47:0] skid_in_data;

  assign match_word   = {1'b0, current_number, word_index, word_upstream, word_chi, word_stations, 10'd0};
  assign trailer_word = {1'b1, current_number, match_count, current_flags, overflow_sticky_register, 19'd0};

  assign skid_in_valid = emit_match | (state == STATE_TRAILER);
  assign skid_in_data  = (state == STATE_TRAILER) ? trailer_word : match_word;

  sma_skid #(
    .WIDTH (48)
  ) u_match_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (skid_in_valid),
    .in_ready  (skid_in_ready),
    .in_data   (skid_in_data),
    .out_valid (match_valid),
    .out_ready (match_ready),
    .out_data  (match_data)
  );

  // Trailer leaving the east port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_sent  <= 1'b0;
      trailer_flags <= 12'd0;
    end else begin
      trailer_sent  <= match_valid & match_ready & match_data[47];
      trailer_flags <= match_data[sma_pkg::TRAILER_DISCARD:sma_pkg::TRAILER_OVERFLOW_STICKY];
    end
  end

endmodule
