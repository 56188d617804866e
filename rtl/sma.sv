// ----------------------------------------------------------------
// sma.sv: segment-match arbiter top level
// ----------------------------------------------------------------

module sma
  import sma_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        up_valid,
  output logic        up_ready,
  input  logic [47:0] up_data,

  input  logic        fib_valid,
  output logic        fib_ready,
  input  logic [47:0] fib_data,

  output logic        match_valid,
  input  logic        match_ready,
  output logic [47:0] match_data,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  logic core_rst_n;
  logic ring_reset_n;

  sma_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  sma_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // ----------------------------------------------------------------
  // Upstream writer and lists
  // ----------------------------------------------------------------

  logic [1:0]  up_bank_full;
  logic [15:0] up_bank_event;
  logic [17:0] up_bank_count;
  logic [7:0]  up_bank_flags;
  logic [1:0]  up_bank_release;
  logic [1:0]  up_read_enable;
  logic [7:0]  up_read_address;
  logic [95:0] up_read_data;
  logic [1:0]  up_ram_enable;
  logic [1:0]  up_ram_write;
  logic [15:0] up_ram_address;
  logic [47:0] up_ram_write_data;

  sma_up_writer u_up_writer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .up_valid       (up_valid),
    .up_ready       (up_ready),
    .up_data        (up_data),
    .bank_full      (up_bank_full),
    .bank_event     (up_bank_event),
    .bank_count     (up_bank_count),
    .bank_flags     (up_bank_flags),
    .bank_release   (up_bank_release),
    .read_enable    (up_read_enable),
    .read_address   (up_read_address),
    .ram_enable     (up_ram_enable),
    .ram_write      (up_ram_write),
    .ram_address    (up_ram_address),
    .ram_write_data (up_ram_write_data)
  );

  sma_sram_1p_256x48 u_up_list0 (
    .clk        (clk),
    .enable     (up_ram_enable[0]),
    .write      (up_ram_write[0]),
    .address    (up_ram_address[7:0]),
    .write_data (up_ram_write_data),
    .read_data  (up_read_data[47:0])
  );

  sma_sram_1p_256x48 u_up_list1 (
    .clk        (clk),
    .enable     (up_ram_enable[1]),
    .write      (up_ram_write[1]),
    .address    (up_ram_address[15:8]),
    .write_data (up_ram_write_data),
    .read_data  (up_read_data[95:48])
  );

  // ----------------------------------------------------------------
  // Fibre writer and lists
  // ----------------------------------------------------------------

  logic [1:0]  fib_bank_full;
  logic [15:0] fib_bank_event;
  logic [15:0] fib_bank_count;
  logic [7:0]  fib_bank_flags;
  logic [1:0]  fib_bank_release;
  logic [1:0]  fib_read_enable;
  logic [7:0]  fib_read_address;
  logic [95:0] fib_read_data;
  logic [1:0]  fib_ram_enable;
  logic [1:0]  fib_ram_write;
  logic [15:0] fib_ram_address;
  logic [47:0] fib_ram_write_data;

  sma_fib_writer u_fib_writer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .fib_valid      (fib_valid),
    .fib_ready      (fib_ready),
    .fib_data       (fib_data),
    .bank_full      (fib_bank_full),
    .bank_event     (fib_bank_event),
    .bank_count     (fib_bank_count),
    .bank_flags     (fib_bank_flags),
    .bank_release   (fib_bank_release),
    .read_enable    (fib_read_enable),
    .read_address   (fib_read_address),
    .ram_enable     (fib_ram_enable),
    .ram_write      (fib_ram_write),
    .ram_address    (fib_ram_address),
    .ram_write_data (fib_ram_write_data)
  );

  sma_sram_1p_256x48 u_fib_list0 (
    .clk        (clk),
    .enable     (fib_ram_enable[0]),
    .write      (fib_ram_write[0]),
    .address    (fib_ram_address[7:0]),
    .write_data (fib_ram_write_data),
    .read_data  (fib_read_data[47:0])
  );

  sma_sram_1p_256x48 u_fib_list1 (
    .clk        (clk),
    .enable     (fib_ram_enable[1]),
    .write      (fib_ram_write[1]),
    .address    (fib_ram_address[15:8]),
    .write_data (fib_ram_write_data),
    .read_data  (fib_read_data[95:48])
  );

  // ----------------------------------------------------------------
  // Merge-join window
  // ----------------------------------------------------------------

  logic [11:0]              cut;
  logic [11:0]              window;
  logic [1:0]               rounds;
  logic                     coef_request;
  logic                     coef_grant;
  logic                     overflow_pulse;

  logic [LANES-1:0]         lane_valid;
  logic [5:0]               lane_bin;
  logic [11:0]              lane_fib_x;
  logic [11:0]              lane_fib_y;
  logic [11:0]              lane_fib_tx;
  logic [11:0]              lane_fib_ty;
  logic [12*LANES-1:0]      lane_up_x;
  logic [12*LANES-1:0]      lane_up_y;
  logic [8*LANES-1:0]       lane_up_index;

  logic [2:0]               sideband;
  logic [7:0]               end_number;
  logic [TRAILER_FLAGS-1:0] end_flags;
  logic [1:0]               cand_credit;

  sma_window #(
    .LANES (LANES)
  ) u_window (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_en),
    .up_bank_full     (up_bank_full),
    .up_bank_event    (up_bank_event),
    .up_bank_count    (up_bank_count),
    .up_bank_flags    (up_bank_flags),
    .up_bank_release  (up_bank_release),
    .up_read_enable   (up_read_enable),
    .up_read_address  (up_read_address),
    .up_read_data     (up_read_data),
    .fib_bank_full    (fib_bank_full),
    .fib_bank_event   (fib_bank_event),
    .fib_bank_count   (fib_bank_count),
    .fib_bank_flags   (fib_bank_flags),
    .fib_bank_release (fib_bank_release),
    .fib_read_enable  (fib_read_enable),
    .fib_read_address (fib_read_address),
    .fib_read_data    (fib_read_data),
    .window           (window),
    .coef_request     (coef_request),
    .coef_grant       (coef_grant),
    .overflow_pulse   (overflow_pulse),
    .lane_valid       (lane_valid),
    .lane_bin         (lane_bin),
    .lane_fib_x       (lane_fib_x),
    .lane_fib_y       (lane_fib_y),
    .lane_fib_tx      (lane_fib_tx),
    .lane_fib_ty      (lane_fib_ty),
    .lane_up_x        (lane_up_x),
    .lane_up_y        (lane_up_y),
    .lane_up_index    (lane_up_index),
    .sideband         (sideband),
    .end_number       (end_number),
    .end_flags        (end_flags),
    .cand_credit      (cand_credit)
  );

  // ----------------------------------------------------------------
  // Chi-square lanes and coefficient memories
  // ----------------------------------------------------------------

  logic                coef_write;
  logic [5:0]          coef_bin;
  logic [47:0]         coef_write_data;
  logic [47:0]         coef_read_data;

  logic [LANES-1:0]    result_valid;
  logic [12*LANES-1:0] result_chi;
  logic [8*LANES-1:0]  result_up_index;

  // Ring reads use lane 0's copy only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [48*LANES-1:0] lane_coef_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign coef_read_data = lane_coef_read_data[47:0];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic        ram_enable;
    logic        ram_write;
    logic [5:0]  ram_address;
    logic [63:0] ram_write_data;
    logic [63:0] ram_write_mask;
    logic [63:0] ram_read_data;

    sma_lane u_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .pair_valid      (lane_valid[i]),
      .bin             (lane_bin),
      .fib_x           (lane_fib_x),
      .fib_y           (lane_fib_y),
      .fib_tx          (lane_fib_tx),
      .fib_ty          (lane_fib_ty),
      .up_x            (lane_up_x[12*i +: 12]),
      .up_y            (lane_up_y[12*i +: 12]),
      .up_index        (lane_up_index[8*i +: 8]),
      .cut             (cut),
      .coef_grant      (coef_grant),
      .coef_write      (coef_write),
      .coef_bin        (coef_bin),
      .coef_write_data (coef_write_data),
      .ram_enable      (ram_enable),
      .ram_write       (ram_write),
      .ram_address     (ram_address),
      .ram_write_data  (ram_write_data),
      .ram_write_mask  (ram_write_mask),
      .ram_read_data   (ram_read_data),
      .result_valid    (result_valid[i]),
      .result_chi      (result_chi[12*i +: 12]),
      .result_up_index (result_up_index[8*i +: 8]),
      .coef_read_data  (lane_coef_read_data[48*i +: 48])
    );

    sma_sram_1p_64x64 u_coef_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .write_mask (ram_write_mask),
      .read_data  (ram_read_data)
    );
  end

  // ----------------------------------------------------------------
  // Candidate sort
  // ----------------------------------------------------------------

  logic                     cand_write;
  logic                     cand_write_bank;
  logic [6:0]               cand_write_fibre;
  logic [63:0]              cand_write_data;
  logic                     event_valid;
  logic                     event_bank;
  logic [7:0]               event_number;
  logic [7:0]               event_fibre_count;
  logic [TRAILER_FLAGS-1:0] event_flags;
  logic [1:0]               cand_bank_release;

  sma_sort #(
    .LANES (LANES)
  ) u_sort (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .result_valid      (result_valid),
    .result_chi        (result_chi),
    .result_up_index   (result_up_index),
    .sideband          (sideband),
    .end_number        (end_number),
    .end_flags         (end_flags),
    .cand_credit       (cand_credit),
    .cand_write        (cand_write),
    .cand_write_bank   (cand_write_bank),
    .cand_write_fibre  (cand_write_fibre),
    .cand_write_data   (cand_write_data),
    .event_valid       (event_valid),
    .event_bank        (event_bank),
    .event_number      (event_number),
    .event_fibre_count (event_fibre_count),
    .event_flags       (event_flags),
    .bank_release      (cand_bank_release)
  );

  // ----------------------------------------------------------------
  // Resolver, output and its memories
  // ----------------------------------------------------------------

  logic [3:0]               cand_ram_enable;
  logic [3:0]               cand_ram_write;
  logic [23:0]              cand_ram_address;
  logic [63:0]              cand_ram_write_data;
  logic [255:0]             cand_ram_read_data;

  logic                     owner_a_enable;
  logic                     owner_a_write;
  logic [7:0]               owner_a_address;
  logic [31:0]              owner_a_write_data;
  logic [31:0]              owner_a_read_data;
  logic                     owner_b_enable;
  logic                     owner_b_write;
  logic [7:0]               owner_b_address;
  logic [31:0]              owner_b_write_data;

  logic                     ready;
  logic                     trailer_sent;
  logic [TRAILER_FLAGS-1:0] trailer_flags;
  logic                     overflow_sticky;

  sma_resolver u_resolver (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_enable         (scan_en),
    .cand_write          (cand_write),
    .cand_write_bank     (cand_write_bank),
    .cand_write_fibre    (cand_write_fibre),
    .cand_write_data     (cand_write_data),
    .event_valid         (event_valid),
    .event_bank          (event_bank),
    .event_number        (event_number),
    .event_fibre_count   (event_fibre_count),
    .event_flags         (event_flags),
    .bank_release        (cand_bank_release),
    .rounds              (rounds),
    .cand_ram_enable     (cand_ram_enable),
    .cand_ram_write      (cand_ram_write),
    .cand_ram_address    (cand_ram_address),
    .cand_ram_write_data (cand_ram_write_data),
    .cand_ram_read_data  (cand_ram_read_data),
    .owner_a_enable      (owner_a_enable),
    .owner_a_write       (owner_a_write),
    .owner_a_address     (owner_a_address),
    .owner_a_write_data  (owner_a_write_data),
    .owner_a_read_data   (owner_a_read_data),
    .owner_b_enable      (owner_b_enable),
    .owner_b_write       (owner_b_write),
    .owner_b_address     (owner_b_address),
    .owner_b_write_data  (owner_b_write_data),
    .match_valid         (match_valid),
    .match_ready         (match_ready),
    .match_data          (match_data),
    .ready               (ready),
    .trailer_sent        (trailer_sent),
    .trailer_flags       (trailer_flags),
    .overflow_sticky     (overflow_sticky)
  );

  // Candidate words are always written whole
  sma_sram_1p_64x64 u_cand_ram0 (
    .clk        (clk),
    .enable     (cand_ram_enable[0]),
    .write      (cand_ram_write[0]),
    .address    (cand_ram_address[5:0]),
    .write_data (cand_ram_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (cand_ram_read_data[63:0])
  );

  sma_sram_1p_64x64 u_cand_ram1 (
    .clk        (clk),
    .enable     (cand_ram_enable[1]),
    .write      (cand_ram_write[1]),
    .address    (cand_ram_address[11:6]),
    .write_data (cand_ram_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (cand_ram_read_data[127:64])
  );

  sma_sram_1p_64x64 u_cand_ram2 (
    .clk        (clk),
    .enable     (cand_ram_enable[2]),
    .write      (cand_ram_write[2]),
    .address    (cand_ram_address[17:12]),
    .write_data (cand_ram_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (cand_ram_read_data[191:128])
  );

  sma_sram_1p_64x64 u_cand_ram3 (
    .clk        (clk),
    .enable     (cand_ram_enable[3]),
    .write      (cand_ram_write[3]),
    .address    (cand_ram_address[23:18]),
    .write_data (cand_ram_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (cand_ram_read_data[255:192])
  );

  sma_sram_2p_256x32 u_owner_ram (
    .clk          (clk),
    .a_enable     (owner_a_enable),
    .a_write      (owner_a_write),
    .a_address    (owner_a_address),
    .a_write_data (owner_a_write_data),
    .a_read_data  (owner_a_read_data),
    .b_enable     (owner_b_enable),
    .b_write      (owner_b_write),
    .b_address    (owner_b_address),
    .b_write_data (owner_b_write_data)
  );

  // ----------------------------------------------------------------
  // Ring interface and registers
  // ----------------------------------------------------------------

  logic        ring_request;
  logic        ring_write;
  logic        ring_coefficient;
  logic [5:0]  ring_address;
  logic [47:0] ring_write_data;
  logic        core_acknowledge;
  logic [47:0] core_read_data;

  sma_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .core_rst_n       (core_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_coefficient (ring_coefficient),
    .ring_address     (ring_address),
    .ring_write_data  (ring_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  sma_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_coefficient (ring_coefficient),
    .ring_address     (ring_address),
    .ring_write_data  (ring_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .cut              (cut),
    .window           (window),
    .rounds           (rounds),
    .coef_request     (coef_request),
    .coef_grant       (coef_grant),
    .coef_write       (coef_write),
    .coef_bin         (coef_bin),
    .coef_write_data  (coef_write_data),
    .coef_read_data   (coef_read_data),
    .ready            (ready),
    .trailer_sent     (trailer_sent),
    .trailer_flags    (trailer_flags),
    .overflow_pulse   (overflow_pulse),
    .overflow_sticky  (overflow_sticky)
  );

endmodule
