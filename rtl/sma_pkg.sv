// ----------------------------------------------------------------
// sma_pkg.sv: shared constants of the segment-match arbiter
// ----------------------------------------------------------------

package sma_pkg;

  // Word types
  localparam logic [1:0] TYPE_FIRST  = 2'b00;
  localparam logic [1:0] TYPE_SECOND = 2'b01;
  localparam logic [1:0] TYPE_END    = 2'b10;

  // Bank error flags
  localparam int FLAG_ORDER    = 0;
  localparam int FLAG_COUNT    = 1;
  localparam int FLAG_OVERFLOW = 2;
  localparam int FLAG_FORMAT   = 3;

  // Trailer bits
  localparam int TRAILER_DISCARD         = 30;
  localparam int TRAILER_MISMATCH        = 29;
  localparam int TRAILER_UP_ORDER        = 28;
  localparam int TRAILER_UP_COUNT        = 27;
  localparam int TRAILER_UP_OVERFLOW     = 26;
  localparam int TRAILER_UP_FORMAT       = 25;
  localparam int TRAILER_FIB_ORDER       = 24;
  localparam int TRAILER_FIB_COUNT       = 23;
  localparam int TRAILER_FIB_OVERFLOW    = 22;
  localparam int TRAILER_FIB_FORMAT      = 21;
  localparam int TRAILER_WINDOW_OVERFLOW = 20;
  localparam int TRAILER_OVERFLOW_STICKY = 19;

  // Trailer flags as carried between units: bits 30:19 of the trailer
  localparam int TRAILER_FLAGS = 12;

  // Sizes
  localparam int WINDOW_DEPTH = 16;
  localparam int LANE_LATENCY = 8;

  // Extrapolation constant, 180 / 128
  localparam int EXTRAPOLATION_FACTOR = 180;
  localparam int EXTRAPOLATION_SHIFT  = 7;

endpackage
