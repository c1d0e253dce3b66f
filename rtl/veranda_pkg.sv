// -----------------------------------------------------------------------------
// veranda_pkg.sv : sizes shared by the lane tile and the top
// -----------------------------------------------------------------------------
package veranda_pkg;

  // Sizing
  localparam int FLOAT_TAPS = 2;
  localparam int LANES      = 8;
  localparam int SYMBOLS    = 8;

  // Widths
  localparam int SAMPLE_BITS    = 8;
  localparam int CORRECTED_BITS = 9;
  localparam int LEVEL_BITS     = 3;
  localparam int ACC_BITS       = 16;
  localparam int TAP1_BITS      = 7;
  localparam int FTAP_BITS      = 6;
  localparam int THR_BITS       = 9;
  localparam int THRESHOLDS     = 7;
  localparam int TARGETS        = 8;
  localparam int CHAIN_BITS     = 32;

  // Level of an invalid word and of the history after reset
  localparam logic [2:0] IDLE_LEVEL = 3'd3;

endpackage
