// ----------------------------------------------------------------
// sma_lane.sv: chi-square lane, one pair a cycle
// ----------------------------------------------------------------

module sma_lane
  import sma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Pair from the window
  input  logic        pair_valid,
  input  logic [5:0]  bin,
  input  logic [11:0] fib_x,
  input  logic [11:0] fib_y,
  input  logic [11:0] fib_tx,
  input  logic [11:0] fib_ty,
  input  logic [11:0] up_x,
  input  logic [11:0] up_y,
  input  logic [7:0]  up_index,
  input  logic [11:0] cut,

  // Ring access to the coefficients
  input  logic        coef_grant,
  input  logic        coef_write,
  input  logic [5:0]  coef_bin,
  input  logic [47:0] coef_write_data,

  // Coefficient memory
  output logic        ram_enable,
  output logic        ram_write,
  output logic [5:0]  ram_address,
  output logic [63:0] ram_write_data,
  output logic [63:0] ram_write_mask,
  input  logic [63:0] ram_read_data,

  // Results
  output logic        result_valid,
  output logic [11:0] result_chi,
  output logic [7:0]  result_up_index,
  output logic [47:0] coef_read_data
);

  // ----------------------------------------------------------------
  // Coefficient memory port
  // ----------------------------------------------------------------

  // Bits 63:48 of a word are unused. They are written 0 and masked off.
  assign ram_enable     = pair_valid | coef_grant;
  assign ram_write      = coef_grant & coef_write;
  assign ram_address    = coef_grant ? coef_bin : bin;
  assign ram_write_data = {16'h0000, coef_write_data};
  assign ram_write_mask = {16'h0000, {48{1'b1}}};

  // ----------------------------------------------------------------
  // Valid and upstream index
  // ----------------------------------------------------------------

  logic [LANE_LATENCY-1:1] valid_pipe;
  logic [7:0]              index_pipe [1:LANE_LATENCY-1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[LANE_LATENCY-2:1], pair_valid};

  always_ff @(posedge clk) begin
    index_pipe[1] <= up_index;
    for (int stage = 2; stage < LANE_LATENCY; stage++)
      index_pipe[stage] <= index_pipe[stage-1];
  end

  // ----------------------------------------------------------------
  // Stage 1: extrapolation
  // ----------------------------------------------------------------

  logic signed [19:0] slope_x;
  logic signed [19:0] slope_y;
  logic signed [13:0] s1_extrapolated_x;
  logic signed [13:0] s1_extrapolated_y;
  logic signed [11:0] s1_up_x;
  logic signed [11:0] s1_up_y;

  assign slope_x = $signed(fib_tx) * 20'sd180;
  assign slope_y = $signed(fib_ty) * 20'sd180;

  always_ff @(posedge clk) begin
    s1_extrapolated_x <= 14'($signed(fib_x)) + 14'(slope_x >>> 7);
    s1_extrapolated_y <= 14'($signed(fib_y)) + 14'(slope_y >>> 7);
    s1_up_x           <= up_x;
    s1_up_y           <= up_y;
  end

  // ----------------------------------------------------------------
  // Stage 2: residuals and coefficients
  // ----------------------------------------------------------------

  logic signed [14:0] difference_x;
  logic signed [14:0] difference_y;
  logic signed [9:0]  residual_x;
  logic signed [9:0]  residual_y;
  logic signed [9:0]  s2_residual_x;
  logic signed [9:0]  s2_residual_y;
  logic        [47:0] s2_coefficients;
  logic        [15:0] unused_read_data;

  assign difference_x = 15'(s1_up_x) - 15'(s1_extrapolated_x);
  assign difference_y = 15'(s1_up_y) - 15'(s1_extrapolated_y);

  always_comb
    if (difference_x > 15'sd511)
      residual_x = 10'sd511;
    else if (difference_x < -15'sd512)
      residual_x = -10'sd512;
    else
      residual_x = difference_x[9:0];

  always_comb
    if (difference_y > 15'sd511)
      residual_y = 10'sd511;
    else if (difference_y < -15'sd512)
      residual_y = -10'sd512;
    else
      residual_y = difference_y[9:0];

  // The memory's read data must reach this register without logic,
  // because its clock-to-output leaves no time for any.
  always_ff @(posedge clk) begin
    s2_residual_x   <= residual_x;
    s2_residual_y   <= residual_y;
    s2_coefficients <= ram_read_data[47:0];
  end

  assign coef_read_data   = s2_coefficients;
  assign unused_read_data = ram_read_data[63:48];

  // ----------------------------------------------------------------
  // Stage 3: inner products
  // ----------------------------------------------------------------

  // q = a rx^2 + b rx ry + c ry^2 is taken as rx (a rx + b ry) + ry (c ry),
  // which needs fewer partial products than the three squares.
  logic signed [12:0] coefficient_a;
  logic signed [11:0] coefficient_b;
  logic signed [12:0] coefficient_c;
  logic signed [22:0] inner_x;
  logic signed [21:0] inner_y;
  logic signed [22:0] s3_inner_x;
  logic signed [21:0] s3_inner_y;
  logic signed [9:0]  s3_residual_x;
  logic signed [9:0]  s3_residual_y;
  logic        [11:0] s3_offset;

  assign coefficient_a = {1'b0, s2_coefficients[47:36]};
  assign coefficient_b = s2_coefficients[35:24];
  assign coefficient_c = {1'b0, s2_coefficients[23:12]};

  assign inner_x = coefficient_a * s2_residual_x + coefficient_b * s2_residual_y;
  assign inner_y = coefficient_c * s2_residual_y;

  always_ff @(posedge clk) begin
    s3_inner_x    <= inner_x;
    s3_inner_y    <= inner_y;
    s3_residual_x <= s2_residual_x;
    s3_residual_y <= s2_residual_y;
    s3_offset     <= s2_coefficients[11:0];
  end

  // ----------------------------------------------------------------
  // Stage 4: quadratic form and offset
  // ----------------------------------------------------------------

  // (q >>> 12) + d is formed as (q + 4096 d) >>> 12, in one sum.
  logic signed [33:0] form;
  logic signed [21:0] s4_level;

  assign form = s3_residual_x * s3_inner_x + s3_residual_y * s3_inner_y + $signed({10'h000, s3_offset, 12'h000});

  always_ff @(posedge clk)
    s4_level <= 22'(form >>> 12);

  // ----------------------------------------------------------------
  // Stages 5 to 7: clamp
  // ----------------------------------------------------------------

  logic [11:0] chi;
  logic [11:0] chi_pipe [5:LANE_LATENCY-1];

  always_comb
    if (s4_level < 22'sd0)
      chi = 12'd0;
    else if (s4_level > 22'sd4095)
      chi = 12'd4095;
    else
      chi = s4_level[11:0];

  always_ff @(posedge clk) begin
    chi_pipe[5] <= chi;
    for (int stage = 6; stage < LANE_LATENCY; stage++)
      chi_pipe[stage] <= chi_pipe[stage-1];
  end

  // ----------------------------------------------------------------
  // Stage 8: cut and results
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= valid_pipe[LANE_LATENCY-1] && chi_pipe[LANE_LATENCY-1] <= cut;

  always_ff @(posedge clk) begin
    result_chi      <= chi_pipe[LANE_LATENCY-1];
    result_up_index <= index_pipe[LANE_LATENCY-1];
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // The window leaves the address stage empty in a grant cycle.
  grant_is_bubble: assert property (@(posedge clk) coef_grant |-> !pair_valid);

endmodule
