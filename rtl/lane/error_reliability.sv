// -----------------------------------------------------------------------------
// error_reliability.sv : F5 to F7 error sign, reliability and burst flag
// -----------------------------------------------------------------------------
module error_reliability
  import veranda_pkg::*;
#(
  localparam int LEVELS           = 2 ** LEVEL_BITS,
  localparam int DISTANCE_BITS    = 12,
  localparam int RELIABILITY_BITS = 3
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic signed [CORRECTED_BITS-1:0]              corrected [SYMBOLS],
  input  logic signed [TAP1_BITS-1:0]                   snapshot_tap1,
  input  logic signed [THR_BITS-1:0]                    snapshot_threshold [THRESHOLDS],
  input  logic signed [THR_BITS-1:0]                    snapshot_target [TARGETS],
  input  logic [SYMBOLS-1:0][LEVEL_BITS-1:0]            decision,
  input  logic [LEVEL_BITS-1:0]                         previous_decision,
  input  logic                                          valid_in,
  input  logic [RELIABILITY_BITS-1:0]                   rel_shift,
  input  logic [RELIABILITY_BITS-1:0]                   burst_rel,
  input  logic [TAP1_BITS-1:0]                          burst_tap,
  output logic [SYMBOLS-1:0][LEVEL_BITS-1:0]            lms_decision,
  output logic                                          lms_previous_sign,
  output logic [SYMBOLS-1:0]                            lms_error_sign,
  output logic [SYMBOLS-1:0][TARGETS-1:0]               lms_target_above,
  output logic [SYMBOLS-1:0]                            lms_marginal,
  output logic [SYMBOLS-1:0]                            err_sign,
  output logic [SYMBOLS-1:0][LEVEL_BITS-1:0]            res_decision,
  output logic [SYMBOLS-1:0][RELIABILITY_BITS-1:0]      res_reliability,
  output logic [SYMBOLS-1:0]                            res_burst,
  output logic                                          res_valid
);

  // ---------------------------------------------------------------------------
  // Snapshot and sample carried through F3 and F4
  // ---------------------------------------------------------------------------
  logic signed [CORRECTED_BITS-1:0] corrected_f3 [SYMBOLS];
  logic signed [TAP1_BITS-1:0]      tap1_f3;
  logic signed [THR_BITS-1:0]       threshold_f3 [THRESHOLDS];
  logic signed [THR_BITS-1:0]       target_f3 [TARGETS];

  always_ff @(posedge clk) begin
    corrected_f3 <= corrected;
    tap1_f3      <= snapshot_tap1;
    threshold_f3 <= snapshot_threshold;
    target_f3    <= snapshot_target;
  end

  logic signed [TAP1_BITS+3:0]      tap1_multiple [LEVELS];
  logic signed [CORRECTED_BITS-1:0] corrected_f4 [SYMBOLS];
  logic signed [TAP1_BITS-1:0]      tap1_f4;
  logic signed [TAP1_BITS+3:0]      multiple_f4 [LEVELS];
  logic signed [THR_BITS-1:0]       threshold_f4 [THRESHOLDS];
  logic signed [THR_BITS-1:0]       target_f4 [TARGETS];

  level_multiples #(
    .WIDTH (TAP1_BITS)
  ) u_multiples (
    .value    (tap1_f3),
    .multiple (tap1_multiple)
  );

  always_ff @(posedge clk) begin
    corrected_f4 <= corrected_f3;
    tap1_f4      <= tap1_f3;
    multiple_f4  <= tap1_multiple;
    threshold_f4 <= threshold_f3;
    target_f4    <= target_f3;
  end

  // ---------------------------------------------------------------------------
  // F5 distances to the thresholds and signs against every target
  // ---------------------------------------------------------------------------
  logic signed [THR_BITS-1:0]         lower_bound [LEVELS];
  logic signed [THR_BITS-1:0]         upper_bound [LEVELS];
  logic signed [DISTANCE_BITS-1:0]    distance_low_next [SYMBOLS];
  logic signed [DISTANCE_BITS-1:0]    distance_high_next [SYMBOLS];
  logic [SYMBOLS-1:0][TARGETS-1:0]    above_next;
  logic [LEVEL_BITS-1:0]              previous;
  logic signed [DISTANCE_BITS-1:0]    offset;
  logic signed [DISTANCE_BITS-1:0]    equalized;
  logic signed [DISTANCE_BITS-1:0]    low;
  logic signed [DISTANCE_BITS-1:0]    high;

  // Level 0 has no threshold below it and level 7 none above. Their outer
  // entries only fill the select, because the reliability of an end level
  // reads its inner distance alone.
  always_comb begin
    lower_bound[0]        = threshold_f4[0];
    upper_bound[LEVELS-1] = threshold_f4[THRESHOLDS-1];
    for (int i = 1; i < LEVELS; i++) begin
      lower_bound[i]   = threshold_f4[i-1];
      upper_bound[i-1] = threshold_f4[i-1];
    end
    previous  = '0;
    offset    = '0;
    equalized = '0;
    low       = '0;
    high      = '0;
    for (int s = 0; s < SYMBOLS; s++) begin
      previous              = (s == 0) ? previous_decision : decision[s-1];
      offset                = DISTANCE_BITS'(multiple_f4[previous]);
      equalized             = DISTANCE_BITS'(corrected_f4[s]) - offset;
      low                   = DISTANCE_BITS'(lower_bound[decision[s]]);
      high                  = DISTANCE_BITS'(upper_bound[decision[s]]);
      distance_low_next[s]  = equalized - low;
      distance_high_next[s] = high - equalized;
      for (int k = 0; k < TARGETS; k++) begin
        above_next[s][k] = equalized >= DISTANCE_BITS'(target_f4[k]);
      end
    end
  end

  logic [TAP1_BITS-1:0] magnitude_next;

  assign magnitude_next = tap1_f4[TAP1_BITS-1] ? TAP1_BITS'(-tap1_f4) : TAP1_BITS'(tap1_f4);

  logic signed [DISTANCE_BITS-1:0]    distance_low_f5 [SYMBOLS];
  logic signed [DISTANCE_BITS-1:0]    distance_high_f5 [SYMBOLS];
  logic [SYMBOLS-1:0][TARGETS-1:0]    above_f5;
  logic [SYMBOLS-1:0][LEVEL_BITS-1:0] decision_f5;
  logic                               previous_sign_f5;
  logic [TAP1_BITS-1:0]               magnitude_f5;
  logic                               valid_f5;

  always_ff @(posedge clk) begin
    distance_low_f5  <= distance_low_next;
    distance_high_f5 <= distance_high_next;
    above_f5         <= above_next;
    decision_f5      <= decision;
    previous_sign_f5 <= previous_decision[LEVEL_BITS-1];
    magnitude_f5     <= magnitude_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_f5 <= 1'b0;
    end else begin
      valid_f5 <= valid_in;
    end
  end

  // ---------------------------------------------------------------------------
  // F6 error sign, reliability and burst flag
  // ---------------------------------------------------------------------------
  function automatic logic [RELIABILITY_BITS-1:0] reliability(
    logic signed [DISTANCE_BITS-1:0] distance,
    logic [RELIABILITY_BITS-1:0]     shift
  );
    logic [DISTANCE_BITS-1:0] shifted;
    shifted = distance[DISTANCE_BITS-1] ? '0 : unsigned'(distance) >> shift;
    return (|shifted[DISTANCE_BITS-1:RELIABILITY_BITS]) ? '1 : shifted[RELIABILITY_BITS-1:0];
  endfunction

  // Clamp, shift and clip are monotonic, so both distances are mapped first and
  // the compare only selects between them. This keeps the compare and the
  // shifter in parallel.
  logic [SYMBOLS-1:0]                       error_sign_next;
  logic [SYMBOLS-1:0]                       high_nearer;
  logic [SYMBOLS-1:0][RELIABILITY_BITS-1:0] reliability_next;
  logic [SYMBOLS-1:0]                       burst_next;
  logic [SYMBOLS-1:0]                       marginal_next;
  logic signed [DISTANCE_BITS-1:0]          nearer;
  logic signed [DISTANCE_BITS+1:0]          region;
  logic [RELIABILITY_BITS-1:0]              reliability_low;
  logic [RELIABILITY_BITS-1:0]              reliability_high;
  logic                                     tap1_strong;

  assign tap1_strong = magnitude_f5 >= burst_tap;

  always_comb begin
    reliability_low  = '0;
    reliability_high = '0;
    nearer           = '0;
    region           = '0;
    for (int s = 0; s < SYMBOLS; s++) begin
      error_sign_next[s] = above_f5[s][decision_f5[s]];
      high_nearer[s]     = distance_low_f5[s] >= distance_high_f5[s];
      reliability_low    = reliability(distance_low_f5[s], rel_shift);
      reliability_high   = reliability(distance_high_f5[s], rel_shift);
      if (decision_f5[s] == '0) begin
        reliability_next[s] = reliability_high;
      end else if (decision_f5[s] == LEVEL_BITS'(LEVELS - 1)) begin
        reliability_next[s] = reliability_low;
      end else if (high_nearer[s]) begin
        reliability_next[s] = reliability_high;
      end else begin
        reliability_next[s] = reliability_low;
      end
      burst_next[s] = valid_f5 && tap1_strong && (reliability_next[s] <= burst_rel);
      // A symbol of levels 1 to 6 is marginal when its sample lies in the
      // quarter of its decision region next to a threshold, 4 m < dlo + dhi
      nearer = high_nearer[s] ? distance_high_f5[s] : distance_low_f5[s];
      region = (DISTANCE_BITS+2)'(distance_low_f5[s]) + (DISTANCE_BITS+2)'(distance_high_f5[s]);
      marginal_next[s] = (decision_f5[s] != '0) && (decision_f5[s] != LEVEL_BITS'(LEVELS - 1))
                         && (((DISTANCE_BITS+2)'(nearer) <<< 2) < region);
    end
  end

  logic [SYMBOLS-1:0]                       error_sign_f6;
  logic [SYMBOLS-1:0][RELIABILITY_BITS-1:0] reliability_f6;
  logic [SYMBOLS-1:0]                       burst_f6;
  logic [SYMBOLS-1:0]                       marginal_f6;
  logic [SYMBOLS-1:0][LEVEL_BITS-1:0]       decision_f6;
  logic                                     previous_sign_f6;
  logic                                     valid_f6;

  always_ff @(posedge clk) begin
    error_sign_f6    <= error_sign_next & {SYMBOLS{valid_f5}};
    reliability_f6   <= reliability_next;
    burst_f6         <= burst_next;
    marginal_f6      <= marginal_next;
    decision_f6      <= decision_f5;
    previous_sign_f6 <= previous_sign_f5;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_f6 <= 1'b0;
    end else begin
      valid_f6 <= valid_f5;
    end
  end

  assign lms_decision      = decision_f6;
  assign lms_previous_sign = previous_sign_f6;
  assign lms_error_sign    = error_sign_f6;
  assign lms_target_above  = above_f5;
  assign lms_marginal      = marginal_f6;

  // ---------------------------------------------------------------------------
  // F7 result and error-sign registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_decision    <= '0;
      res_reliability <= '0;
      res_burst       <= '0;
      res_valid       <= 1'b0;
      err_sign        <= '0;
    end else begin
      res_decision    <= decision_f6;
      res_reliability <= reliability_f6;
      res_burst       <= burst_f6;
      res_valid       <= valid_f6;
      err_sign        <= error_sign_f6;
    end
  end

endmodule
