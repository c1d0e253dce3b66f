// -----------------------------------------------------------------------------
// dfe_lane.sv : PAM8 DFE lane tile
// -----------------------------------------------------------------------------
module dfe_lane
  import veranda_pkg::*;
(
  input  logic                                rx_clk,
  input  logic                                lane_rst_n,
  input  logic [SYMBOLS*SAMPLE_BITS-1:0]      smp_data,
  input  logic                                smp_valid,
  output logic [SYMBOLS-1:0]                  err_sign,
  output logic [SYMBOLS*LEVEL_BITS-1:0]       res_decision,
  output logic [SYMBOLS*3-1:0]                res_reliability,
  output logic [SYMBOLS-1:0]                  res_burst,
  output logic                                res_valid,
  input  logic [CHAIN_BITS-1:0]               cfg_in,
  output logic [CHAIN_BITS-1:0]               cfg_out,
  input  logic                                scan_en,
  // test_mode and scan_in have no function in the tile RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                test_mode,
  input  logic [7:0]                          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                          scan_out
);

  localparam int LEVELS     = 2 ** LEVEL_BITS;
  localparam int SPEC_BITS  = 11;
  localparam int SUM_BITS   = 12;
  localparam int PARTIALS   = 2 * ((FLOAT_TAPS + 1) / 3) + (FLOAT_TAPS + 1) % 3;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic                                 coef_clk;
  logic [ACC_BITS-1:0]                  tap1_acc;
  logic [TARGETS-1:0][ACC_BITS-1:0]     target_acc;
  logic [FLOAT_TAPS-1:0][ACC_BITS-1:0]  float_acc;
  logic                                 adapt_tap1;
  logic                                 adapt_float;
  logic                                 adapt_thr;
  logic [2:0]                           mu_tap;
  logic [2:0]                           mu_thr;
  logic [2:0]                           rel_shift;
  logic [2:0]                           burst_rel;
  logic [TAP1_BITS-1:0]                 burst_tap;
  logic [FLOAT_TAPS-1:0][4:0]           position;
  logic                                 tap1_write;
  logic [TARGETS-1:0]                   target_write;
  logic [FLOAT_TAPS-1:0]                float_write;
  logic [ACC_BITS-1:0]                  write_data;

  logic signed [TAP1_BITS-1:0]          tap1;
  logic signed [THR_BITS-1:0]           target [TARGETS];
  logic signed [THR_BITS:0]             threshold_sum [THRESHOLDS];
  logic signed [THR_BITS-1:0]           threshold [THRESHOLDS];
  logic [FLOAT_TAPS-1:0][FTAP_BITS-1:0] coefficient;

  assign tap1 = tap1_acc[ACC_BITS-1 -: TAP1_BITS];

  for (genvar k = 0; k < TARGETS; k++) begin : g_target
    assign target[k] = target_acc[k][ACC_BITS-1 -: THR_BITS];
  end

  // Thresholds halfway between neighbouring targets, rounded down
  for (genvar j = 0; j < THRESHOLDS; j++) begin : g_threshold
    assign threshold_sum[j] = (THR_BITS+1)'(target[j]) + (THR_BITS+1)'(target[j+1]);
    assign threshold[j]     = threshold_sum[j][THR_BITS:1];
  end

  for (genvar k = 0; k < FLOAT_TAPS; k++) begin : g_coefficient
    assign coefficient[k] = float_acc[k][ACC_BITS-1 -: FTAP_BITS];
  end

  lane_config u_config (
    .clk             (rx_clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .cfg_in          (cfg_in),
    .cfg_out         (cfg_out),
    .tap1_acc        (tap1_acc),
    .target_acc      (target_acc),
    .threshold       (threshold),
    .float_acc       (float_acc),
    .adapt_tap1      (adapt_tap1),
    .adapt_float     (adapt_float),
    .adapt_thr       (adapt_thr),
    .mu_tap          (mu_tap),
    .mu_thr          (mu_thr),
    .rel_shift       (rel_shift),
    .burst_rel       (burst_rel),
    .burst_tap       (burst_tap),
    .position        (position),
    .tap1_write      (tap1_write),
    .target_write    (target_write),
    .float_write     (float_write),
    .write_data      (write_data)
  );

  // ---------------------------------------------------------------------------
  // S0 to F2 corrected sample
  // ---------------------------------------------------------------------------
  logic [SYMBOLS-1:0][SAMPLE_BITS-1:0]            sample_s0;
  logic                                           valid_s0;
  logic [5*SYMBOLS-1:0][LEVEL_BITS-1:0]           history;
  logic [SYMBOLS-1:0][PARTIALS-1:0][SUM_BITS-1:0] partial_f1;
  logic [FLOAT_TAPS-1:0][SYMBOLS-1:0]             tap_sign_f1;
  logic                                           valid_f1;
  logic signed [CORRECTED_BITS-1:0]               corrected_f2 [SYMBOLS];
  logic                                           valid_f2;

  lane_input u_input (
    .clk       (rx_clk),
    .rst_n     (lane_rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .sample    (sample_s0),
    .valid     (valid_s0)
  );

  float_taps u_float_taps (
    .clk         (rx_clk),
    .rst_n       (lane_rst_n),
    .sample      (sample_s0),
    .valid_in    (valid_s0),
    .history     (history),
    .coefficient (coefficient),
    .position    (position),
    .partial     (partial_f1),
    .tap_sign    (tap_sign_f1),
    .valid       (valid_f1)
  );

  corrected_sum u_corrected_sum (
    .clk       (rx_clk),
    .rst_n     (lane_rst_n),
    .partial   (partial_f1),
    .valid_in  (valid_f1),
    .corrected (corrected_f2),
    .valid     (valid_f2)
  );

  // ---------------------------------------------------------------------------
  // F3 and F4 slicer and decision
  // ---------------------------------------------------------------------------
  logic signed [SPEC_BITS-1:0]                    spec_threshold [LEVELS][THRESHOLDS];
  logic signed [TAP1_BITS-1:0]                    snapshot_tap1;
  logic signed [THR_BITS-1:0]                     snapshot_threshold [THRESHOLDS];
  logic signed [THR_BITS-1:0]                     snapshot_target [TARGETS];
  logic [SYMBOLS-1:0][LEVELS-1:0][LEVEL_BITS-1:0] level_f3;
  logic                                           valid_f3;
  logic [SYMBOLS-1:0][LEVEL_BITS-1:0]             decision_f4;
  logic [LEVEL_BITS-1:0]                          previous_decision;
  logic                                           valid_f4;

  spec_thresholds u_spec_thresholds (
    .clk                (coef_clk),
    .tap1               (tap1),
    .threshold          (threshold),
    .target             (target),
    .spec_threshold     (spec_threshold),
    .snapshot_tap1      (snapshot_tap1),
    .snapshot_threshold (snapshot_threshold),
    .snapshot_target    (snapshot_target)
  );

  slicer_bank u_slicer_bank (
    .clk            (rx_clk),
    .rst_n          (lane_rst_n),
    .corrected      (corrected_f2),
    .valid_in       (valid_f2),
    .spec_threshold (spec_threshold),
    .level          (level_f3),
    .valid          (valid_f3)
  );

  decision_select u_decision_select (
    .clk               (rx_clk),
    .rst_n             (lane_rst_n),
    .level             (level_f3),
    .valid_in          (valid_f3),
    .decision          (decision_f4),
    .history           (history),
    .previous_decision (previous_decision),
    .valid             (valid_f4)
  );

  // ---------------------------------------------------------------------------
  // F5 to F7 results and adaptation
  // ---------------------------------------------------------------------------
  logic [SYMBOLS-1:0][LEVEL_BITS-1:0] lms_decision;
  logic                               lms_previous_sign;
  logic [SYMBOLS-1:0]                 lms_error_sign;
  logic [SYMBOLS-1:0][TARGETS-1:0]    lms_target_above;
  logic [SYMBOLS-1:0]                 lms_marginal;

  error_reliability u_error_reliability (
    .clk                (rx_clk),
    .rst_n              (lane_rst_n),
    .corrected          (corrected_f2),
    .snapshot_tap1      (snapshot_tap1),
    .snapshot_threshold (snapshot_threshold),
    .snapshot_target    (snapshot_target),
    .decision           (decision_f4),
    .previous_decision  (previous_decision),
    .valid_in           (valid_f4),
    .rel_shift          (rel_shift),
    .burst_rel          (burst_rel),
    .burst_tap          (burst_tap),
    .lms_decision       (lms_decision),
    .lms_previous_sign  (lms_previous_sign),
    .lms_error_sign     (lms_error_sign),
    .lms_target_above   (lms_target_above),
    .lms_marginal       (lms_marginal),
    .err_sign           (err_sign),
    .res_decision       (res_decision),
    .res_reliability    (res_reliability),
    .res_burst          (res_burst),
    .res_valid          (res_valid)
  );

  lane_lms u_lms (
    .clk             (rx_clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .sample          (sample_s0),
    .tap_sign        (tap_sign_f1),
    .decision        (lms_decision),
    .previous_sign   (lms_previous_sign),
    .error_sign      (lms_error_sign),
    .target_above    (lms_target_above),
    .marginal        (lms_marginal),
    .valid           (res_valid),
    .adapt_tap1      (adapt_tap1),
    .adapt_float     (adapt_float),
    .adapt_thr       (adapt_thr),
    .mu_tap          (mu_tap),
    .mu_thr          (mu_thr),
    .tap1_write      (tap1_write),
    .target_write    (target_write),
    .float_write     (float_write),
    .write_data      (write_data),
    .coef_clk        (coef_clk),
    .tap1_acc        (tap1_acc),
    .target_acc      (target_acc),
    .float_acc       (float_acc)
  );

endmodule
