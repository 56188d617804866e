// ----------------------------------------------------------------
// sma_sort.sv: best three candidates of each fibre segment
// ----------------------------------------------------------------

module sma_sort
  import sma_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // Lanes
  input  logic [LANES-1:0]          result_valid,
  input  logic [12*LANES-1:0]       result_chi,
  input  logic [8*LANES-1:0]        result_up_index,

  // Window
  input  logic [2:0]                sideband,
  input  logic [7:0]                end_number,
  input  logic [TRAILER_FLAGS-1:0]  end_flags,
  output logic [1:0]                cand_credit,

  // Resolver
  output logic                      cand_write,
  output logic                      cand_write_bank,
  output logic [6:0]                cand_write_fibre,
  output logic [63:0]               cand_write_data,
  output logic                      event_valid,
  output logic                      event_bank,
  output logic [7:0]                event_number,
  output logic [7:0]                event_fibre_count,
  output logic [TRAILER_FLAGS-1:0]  event_flags,
  input  logic [1:0]                bank_release
);

  localparam int KEEP = 3;

  localparam logic [2:0] SIDE_END = 3'b001;

  // ----------------------------------------------------------------
  // Sideband delay to the lane results
  // ----------------------------------------------------------------

  logic [2:0] side_aligned;

  sma_delay #(
    .WIDTH (3),
    .DEPTH (LANE_LATENCY)
  ) u_side_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (sideband),
    .out_data (side_aligned)
  );

  // ----------------------------------------------------------------
  // Order the results of one cycle
  // ----------------------------------------------------------------

  // Lane l holds a lower upstream index than lane l + 1, so it wins a tie
  logic [LANES-1:0] sorted_valid_next;
  logic [11:0]      sorted_chi_next   [LANES];
  logic [7:0]       sorted_index_next [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      sorted_valid_next[k] = 1'b0;
      sorted_chi_next[k]   = 12'd0;
      sorted_index_next[k] = 8'd0;
    end
    for (int l = 0; l < LANES; l++) begin
      int rank;
      rank = 0;
      for (int m = 0; m < LANES; m++) begin
        if (m < l && result_valid[m] && result_chi[12*m +: 12] <= result_chi[12*l +: 12])
          rank = rank + 1;
        if (m > l && result_valid[m] && result_chi[12*m +: 12] < result_chi[12*l +: 12])
          rank = rank + 1;
      end
      for (int k = 0; k < LANES; k++) begin
        if (result_valid[l] && rank == k) begin
          sorted_valid_next[k] = 1'b1;
          sorted_chi_next[k]   = sorted_chi_next[k] | result_chi[12*l +: 12];
          sorted_index_next[k] = sorted_index_next[k] | result_up_index[8*l +: 8];
        end
      end
    end
  end

  logic [LANES-1:0] sorted_valid;
  logic [11:0]      sorted_chi   [LANES];
  logic [7:0]       sorted_index [LANES];
  logic [2:0]       side_sorted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_valid <= '0;
      side_sorted  <= 3'd0;
    end else begin
      sorted_valid <= sorted_valid_next;
      side_sorted  <= side_aligned;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      sorted_chi[k]   <= sorted_chi_next[k];
      sorted_index[k] <= sorted_index_next[k];
    end
  end

  // ----------------------------------------------------------------
  // Merge into the best three of the fibre segment
  // ----------------------------------------------------------------

  // Kept entries come from earlier cycles and so win every tie
  logic [KEEP-1:0] best_valid;
  logic [11:0]     best_chi   [KEEP];
  logic [7:0]      best_index [KEEP];
  logic [KEEP-1:0] merged_valid;
  logic [11:0]     merged_chi   [KEEP];
  logic [7:0]      merged_index [KEEP];

  always_comb begin
    for (int k = 0; k < KEEP; k++) begin
      merged_valid[k] = 1'b0;
      merged_chi[k]   = 12'd0;
      merged_index[k] = 8'd0;
    end
    for (int i = 0; i < KEEP; i++) begin
      int rank;
      rank = i;
      for (int m = 0; m < LANES; m++)
        if (sorted_valid[m] && sorted_chi[m] < best_chi[i])
          rank = rank + 1;
      for (int k = 0; k < KEEP; k++) begin
        if (best_valid[i] && rank == k) begin
          merged_valid[k] = 1'b1;
          merged_chi[k]   = merged_chi[k] | best_chi[i];
          merged_index[k] = merged_index[k] | best_index[i];
        end
      end
    end
    for (int m = 0; m < LANES; m++) begin
      int rank;
      rank = m;
      for (int i = 0; i < KEEP; i++)
        if (best_valid[i] && best_chi[i] <= sorted_chi[m])
          rank = rank + 1;
      for (int k = 0; k < KEEP; k++) begin
        if (sorted_valid[m] && rank == k) begin
          merged_valid[k] = 1'b1;
          merged_chi[k]   = merged_chi[k] | sorted_chi[m];
          merged_index[k] = merged_index[k] | sorted_index[m];
        end
      end
    end
  end

  logic       fibre_last;
  logic       event_end;
  logic [1:0] merged_count;
  logic [7:0] fibre_count;

  assign fibre_last = side_sorted[2];
  assign event_end  = (side_sorted == SIDE_END);

  assign merged_count = merged_valid[2] ? 2'd3 :
                        merged_valid[1] ? 2'd2 :
                        merged_valid[0] ? 2'd1 : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid       <= '0;
      fibre_count      <= 8'd0;
      cand_write       <= 1'b0;
      cand_write_fibre <= 7'd0;
    end else begin
      cand_write <= fibre_last;
      if (fibre_last) begin
        best_valid       <= '0;
        cand_write_fibre <= fibre_count[6:0];
        fibre_count      <= fibre_count + 8'd1;
      end else begin
        best_valid <= merged_valid;
        if (event_end)
          fibre_count <= 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < KEEP; k++) begin
      best_chi[k]   <= merged_chi[k];
      best_index[k] <= merged_index[k];
    end
    cand_write_data <= {merged_count, side_sorted[1:0],
                        merged_index[0], merged_chi[0],
                        merged_index[1], merged_chi[1],
                        merged_index[2], merged_chi[2]};
  end

  // ----------------------------------------------------------------
  // Events and candidate banks
  // ----------------------------------------------------------------

  logic end_seen;

  // The pulse follows the end by two cycles, after the last word is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_seen          <= 1'b0;
      event_valid       <= 1'b0;
      event_bank        <= 1'b0;
      event_number      <= 8'd0;
      event_fibre_count <= 8'd0;
      event_flags       <= '0;
      cand_write_bank   <= 1'b0;
      cand_credit       <= 2'b00;
    end else begin
      end_seen    <= event_end;
      event_valid <= end_seen;
      cand_credit <= bank_release;
      if (event_end) begin
        event_number      <= end_number;
        event_flags       <= end_flags;
        event_fibre_count <= fibre_count;
        event_bank        <= cand_write_bank;
      end
      if (end_seen)
        cand_write_bank <= !cand_write_bank;
    end
  end

endmodule
