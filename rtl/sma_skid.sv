// ----------------------------------------------------------------
// sma_skid.sv: two-entry skid buffer with registered outputs
// ----------------------------------------------------------------

module sma_skid #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take_input;
  logic             load_output;
  logic             load_skid;
  logic             skid_valid_next;

  assign take_input  = in_valid & in_ready;
  assign load_output = out_ready | ~out_valid;
  assign load_skid   = take_input & ~load_output;

  always_comb begin
    skid_valid_next = skid_valid;
    if (load_output) begin
      skid_valid_next = 1'b0;
    end else if (take_input) begin
      skid_valid_next = 1'b1;
    end
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (load_output) begin
        out_valid <= skid_valid | take_input;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (load_output && skid_valid) begin
      out_data <= skid_data;
    end else if (load_output && take_input) begin
      out_data <= in_data;
    end
    if (load_skid) begin
      skid_data <= in_data;
    end
  end

endmodule
