// -----------------------------------------------------------------------------
// spec_thresholds.sv : speculative thresholds and decision snapshot
// -----------------------------------------------------------------------------
module spec_thresholds
  import veranda_pkg::*;
#(
  localparam int LEVELS    = 2 ** LEVEL_BITS,
  localparam int SPEC_BITS = 11
) (
  input  logic                                 clk,
  input  logic signed [TAP1_BITS-1:0]          tap1,
  input  logic signed [THR_BITS-1:0]           threshold [THRESHOLDS],
  input  logic signed [THR_BITS-1:0]           target [TARGETS],
  output logic signed [SPEC_BITS-1:0]          spec_threshold [LEVELS][THRESHOLDS],
  output logic signed [TAP1_BITS-1:0]          snapshot_tap1,
  output logic signed [THR_BITS-1:0]           snapshot_threshold [THRESHOLDS],
  output logic signed [THR_BITS-1:0]           snapshot_target [TARGETS]
);

  // ---------------------------------------------------------------------------
  // Tap 1 multiples
  // ---------------------------------------------------------------------------
  logic signed [TAP1_BITS+3:0] tap1_multiple [LEVELS];

  level_multiples #(
    .WIDTH (TAP1_BITS)
  ) u_multiples (
    .value    (tap1),
    .multiple (tap1_multiple)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  // No reset. The coefficient gate is open during reset, so these registers
  // hold the reset coefficients from the second reset cycle on. The lower
  // hypotheses subtract the mirrored multiple to keep the three-input negative
  // multiples off this path.
  always_ff @(posedge clk) begin
    for (int h = 0; h < LEVELS; h++) begin
      for (int j = 0; j < THRESHOLDS; j++) begin
        if (h >= LEVELS / 2) begin
          spec_threshold[h][j] <= SPEC_BITS'(threshold[j]) + SPEC_BITS'(tap1_multiple[h]);
        end else begin
          spec_threshold[h][j] <= SPEC_BITS'(threshold[j]) - SPEC_BITS'(tap1_multiple[LEVELS-1-h]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    snapshot_tap1      <= tap1;
    snapshot_threshold <= threshold;
    snapshot_target    <= target;
  end

endmodule
