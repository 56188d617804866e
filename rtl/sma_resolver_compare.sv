// ----------------------------------------------------------------
// sma_resolver_compare.sv: ownership compare with write bypass
// ----------------------------------------------------------------

module sma_resolver_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  tag,
  input  logic        proposal_valid,
  input  logic [7:0]  proposal_upstream,
  input  logic [11:0] proposal_chi,
  input  logic [6:0]  proposal_fibre,
  input  logic [1:0]  proposal_stations,
  // Entry bits 2:0 are always written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        busy,
  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic        result_valid,
  output logic [6:0]  result_fibre,
  output logic        result_win,
  output logic        result_displace,
  output logic [6:0]  result_holder
);

  // ----------------------------------------------------------------
  // Read stage: the entry is read at the edge that starts this stage
  // ----------------------------------------------------------------

  logic        read_valid;
  logic [7:0]  read_upstream;
  logic [11:0] read_chi;
  logic [6:0]  read_fibre;
  logic [1:0]  read_stations;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= proposal_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_upstream <= proposal_upstream;
    read_chi      <= proposal_chi;
    read_fibre    <= proposal_fibre;
    read_stations <= proposal_stations;
  end

  // ----------------------------------------------------------------
  // Compare stage registers
  // ----------------------------------------------------------------

  logic        compare_valid;
  logic [7:0]  compare_upstream;
  logic [11:0] compare_chi;
  logic [6:0]  compare_fibre;
  logic [1:0]  compare_stations;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_upstream <= read_upstream;
    compare_chi      <= read_chi;
    compare_fibre    <= read_fibre;
    compare_stations <= read_stations;
  end

  // Memory read data, captured with no logic in front
  logic [6:0]  stored_holder;
  logic [11:0] stored_chi;
  logic [1:0]  stored_stations;
  logic [7:0]  stored_tag;

  always_ff @(posedge clk) begin
    stored_holder   <= read_data[31:25];
    stored_chi      <= read_data[24:13];
    stored_stations <= read_data[12:11];
    stored_tag      <= read_data[10:3];
  end

  // ----------------------------------------------------------------
  // Bypass registers
  // ----------------------------------------------------------------

  // The entry written at the last edge (last) and the one before it
  // (older). Both are results of this event, so their tag is always the
  // current one and is not stored. The address of older is not needed,
  // because its select is formed while it is still last.
  logic        last_valid;
  logic [7:0]  last_upstream;
  logic [6:0]  last_holder;
  logic [11:0] last_chi;
  logic [1:0]  last_stations;
  logic [6:0]  older_holder;
  logic [11:0] older_chi;
  logic [1:0]  older_stations;

  logic [6:0]  winner_holder;
  logic [11:0] winner_chi;
  logic [1:0]  winner_stations;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_upstream  <= compare_upstream;
    last_holder    <= winner_holder;
    last_chi       <= winner_chi;
    last_stations  <= winner_stations;
    older_holder   <= last_holder;
    older_chi      <= last_chi;
    older_stations <= last_stations;
  end

  // Bypass selects, one cycle ahead of the compare and one-hot. The
  // entry in the compare stage now is written at the next edge and
  // becomes last when this read reaches the compare, and last becomes
  // older. The newer of two matching results wins.
  logic match_last;
  logic match_older;
  logic use_last;
  logic use_older;
  logic use_stored;

  assign match_last  = compare_valid & (read_upstream == compare_upstream);
  assign match_older = last_valid & (read_upstream == last_upstream);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_last   <= 1'b0;
      use_older  <= 1'b0;
      use_stored <= 1'b1;
    end else begin
      use_last   <= match_last;
      use_older  <= match_older & ~match_last;
      use_stored <= ~match_last & ~match_older;
    end
  end

  // ----------------------------------------------------------------
  // Compare
  // ----------------------------------------------------------------

  // The proposal is compared with all three sources at once, straight
  // from registers, and the selects pick the result. This keeps the
  // select fan-out and the entry multiplexer out of the loop from the
  // bypass registers back to themselves.
  logic chi_equal_last;
  logic chi_equal_older;
  logic chi_equal_stored;
  logic chi_lower_last;
  logic chi_lower_older;
  logic chi_lower_stored;
  logic index_lower_last;
  logic index_lower_older;
  logic index_lower_stored;
  logic entry_empty;
  logic chi_lower;

  (* keep *) logic chi_equal;
  (* keep *) logic index_lower;
  (* keep *) logic select_proposal;

  assign chi_equal_last     = compare_chi == last_chi;
  assign chi_equal_older    = compare_chi == older_chi;
  assign chi_equal_stored   = compare_chi == stored_chi;
  assign chi_lower_last     = compare_chi < last_chi;
  assign chi_lower_older    = compare_chi < older_chi;
  assign chi_lower_stored   = compare_chi < stored_chi;
  assign index_lower_last   = compare_fibre < last_holder;
  assign index_lower_older  = compare_fibre < older_holder;
  assign index_lower_stored = compare_fibre < stored_holder;

  assign chi_equal = (use_last & chi_equal_last)
                   | (use_older & chi_equal_older)
                   | (use_stored & chi_equal_stored);

  assign chi_lower = (use_last & chi_lower_last)
                   | (use_older & chi_lower_older)
                   | (use_stored & chi_lower_stored);

  assign index_lower = (use_last & index_lower_last)
                     | (use_older & index_lower_older)
                     | (use_stored & index_lower_stored);

  assign entry_empty = use_stored & (stored_tag != tag);

  assign select_proposal = entry_empty | chi_lower | (chi_equal & index_lower);

  // Entry as it stands. The holder's stations are kept by name, because
  // the station compare of rev B starts from them.
  logic [6:0]  entry_holder;
  logic [11:0] entry_chi;

  (* keep *) logic [1:0] entry_stations;

  assign entry_holder = ({7{use_last}} & last_holder)
                      | ({7{use_older}} & older_holder)
                      | ({7{use_stored}} & stored_holder);

  assign entry_chi = ({12{use_last}} & last_chi)
                   | ({12{use_older}} & older_chi)
                   | ({12{use_stored}} & stored_chi);

  assign entry_stations = ({2{use_last}} & last_stations)
                        | ({2{use_older}} & older_stations)
                        | ({2{use_stored}} & stored_stations);

  // Every proposal writes the winning entry back, so the holder's
  // stations pass the read register and both bypass registers.
  assign winner_holder   = select_proposal ? compare_fibre : entry_holder;
  assign winner_chi      = select_proposal ? compare_chi : entry_chi;
  assign winner_stations = select_proposal ? compare_stations : entry_stations;

  assign write_valid   = compare_valid;
  assign write_address = compare_upstream;
  assign write_data    = {winner_holder, winner_chi, winner_stations, tag, 3'b000};

  assign busy = read_valid | compare_valid;

  // ----------------------------------------------------------------
  // Result for the fibre state
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_fibre    <= compare_fibre;
    result_win      <= select_proposal;
    result_displace <= select_proposal & ~entry_empty;
    result_holder   <= entry_holder;
  end

endmodule
