// ----------------------------------------------------------------
// sma_resolver_fibres.sv: held flags and candidate pointers
// ----------------------------------------------------------------

module sma_resolver_fibres (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_enable,
  input  logic       clear,
  input  logic       load_snapshot,
  input  logic [6:0] lookup_fibre,
  output logic       lookup_snapshot,
  output logic [1:0] lookup_pointer,
  input  logic       result_valid,
  input  logic [6:0] result_fibre,
  input  logic       result_win,
  input  logic       result_displace,
  input  logic [6:0] result_holder
);

  localparam int FIBRES = 128;

  logic [FIBRES-1:0]      held;
  logic [FIBRES-1:0][1:0] pointer;
  logic [FIBRES-1:0]      snapshot;

  // Result decode
  logic proposer_won;
  logic proposer_lost;
  logic holder_lost;

  assign proposer_won  = result_valid & result_win;
  assign proposer_lost = result_valid & ~result_win;
  assign holder_lost   = result_valid & result_displace;

  // Per-fibre state
  // The proposer and the displaced holder of one result are never the
  // same fibre, because a fibre that holds at the start of a round does
  // not propose in it.
  for (genvar fibre = 0; fibre < FIBRES; fibre++) begin : g_fibre
    logic is_proposer;
    logic is_holder;

    assign is_proposer = result_fibre == 7'(fibre);
    assign is_holder   = result_holder == 7'(fibre);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[fibre]    <= 1'b0;
        pointer[fibre] <= 2'd0;
      end else if (clear) begin
        held[fibre]    <= 1'b0;
        pointer[fibre] <= 2'd0;
      end else begin
        if (proposer_won && is_proposer) begin
          held[fibre] <= 1'b1;
        end else if (holder_lost && is_holder) begin
          held[fibre] <= 1'b0;
        end
        if ((proposer_lost && is_proposer) || (holder_lost && is_holder)) begin
          pointer[fibre] <= pointer[fibre] + 2'd1;
        end
      end
    end
  end

  // Held flags at the start of a pass, on a gated clock in place of
  // 128 load multiplexers
  logic snapshot_clk;

  sma_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (load_snapshot),
    .scan_enable (scan_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= held;
  end

  // Lookup
  assign lookup_snapshot = snapshot[lookup_fibre];
  assign lookup_pointer  = pointer[lookup_fibre];

endmodule
