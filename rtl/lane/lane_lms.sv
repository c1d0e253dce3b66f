// -----------------------------------------------------------------------------
// lane_lms.sv : sign-sign LMS sums and coefficient accumulators
// -----------------------------------------------------------------------------
module lane_lms
  import veranda_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [SYMBOLS-1:0][SAMPLE_BITS-1:0]  sample,
  input  logic [FLOAT_TAPS-1:0][SYMBOLS-1:0]   tap_sign,
  input  logic [SYMBOLS-1:0][LEVEL_BITS-1:0]   decision,
  input  logic                                 previous_sign,
  input  logic [SYMBOLS-1:0]                   error_sign,
  input  logic [SYMBOLS-1:0][TARGETS-1:0]      target_above,
  input  logic [SYMBOLS-1:0]                   marginal,
  input  logic                                 valid,
  input  logic                                 adapt_tap1,
  input  logic                                 adapt_float,
  input  logic                                 adapt_thr,
  input  logic [2:0]                           mu_tap,
  input  logic [2:0]                           mu_thr,
  input  logic                                 tap1_write,
  input  logic [TARGETS-1:0]                   target_write,
  input  logic [FLOAT_TAPS-1:0]                float_write,
  input  logic [ACC_BITS-1:0]                  write_data,
  output logic                                 coef_clk,
  output logic [ACC_BITS-1:0]                  tap1_acc,
  output logic [TARGETS-1:0][ACC_BITS-1:0]     target_acc,
  output logic [FLOAT_TAPS-1:0][ACC_BITS-1:0]  float_acc
);

  localparam int STEP_BITS     = 5;
  localparam int CARRY         = 5;
  localparam int ACTIVE_SPREAD = 16;
  localparam int ACTIVE_JUMP   = 16;
  localparam int ACTIVE_JUMPS  = 3;
  localparam int ACTIVE_DEPTH  = 7;
  localparam int LOCK_BITS     = 15;

  localparam logic [ACC_BITS-1:0] ACC_MAX = {1'b0, {(ACC_BITS-1){1'b1}}};
  localparam logic [ACC_BITS-1:0] ACC_MIN = {1'b1, {(ACC_BITS-1){1'b0}}};

  function automatic logic [ACC_BITS-1:0] adapted(
    logic signed [ACC_BITS-1:0]  acc,
    logic signed [STEP_BITS-1:0] sum,
    logic [2:0]                  mu
  );
    logic signed [ACC_BITS:0] total;
    total = (ACC_BITS+1)'(acc) + ((ACC_BITS+1)'(sum) <<< mu);
    if (total[ACC_BITS] == total[ACC_BITS-1]) begin
      return total[ACC_BITS-1:0];
    end else if (total[ACC_BITS]) begin
      return ACC_MIN;
    end
    return ACC_MAX;
  endfunction

  // ---------------------------------------------------------------------------
  // Bit count
  // ---------------------------------------------------------------------------
  function automatic logic [3:0] count_ones(logic [SYMBOLS-1:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    quad[0] = 3'(pair[0]) + 3'(pair[1]);
    quad[1] = 3'(pair[2]) + 3'(pair[3]);
    return 4'(quad[0]) + 4'(quad[1]);
  endfunction

  // ---------------------------------------------------------------------------
  // F1 word activity, carried to F7
  // ---------------------------------------------------------------------------
  // A word adapts only when a sample lies ACTIVE_SPREAD or more from its first
  // and at least ACTIVE_JUMPS neighbouring samples lie ACTIVE_JUMP or more
  // apart. A lost signal that holds one value, or wanders slowly, makes few
  // level transitions, and its decisions would otherwise step the taps on
  // what the feedback itself decided.
  localparam logic signed [SAMPLE_BITS:0] SPREAD_HIGH = (SAMPLE_BITS+1)'(ACTIVE_SPREAD);
  localparam logic signed [SAMPLE_BITS:0] SPREAD_LOW  = (SAMPLE_BITS+1)'(-ACTIVE_SPREAD);
  localparam logic signed [SAMPLE_BITS:0] JUMP_HIGH   = (SAMPLE_BITS+1)'(ACTIVE_JUMP);
  localparam logic signed [SAMPLE_BITS:0] JUMP_LOW    = (SAMPLE_BITS+1)'(-ACTIVE_JUMP);

  logic signed [SAMPLE_BITS:0] spread [SYMBOLS];
  logic signed [SAMPLE_BITS:0] step [1:SYMBOLS-1];
  logic                        spread_seen;
  logic [SYMBOLS-1:0]          jump;
  logic                        active_s0;
  logic [ACTIVE_DEPTH-1:0]     active_line;
  logic                        active;

  always_comb begin
    spread_seen = 1'b0;
    jump        = '0;
    for (int s = 0; s < SYMBOLS; s++) begin
      spread[s] = (SAMPLE_BITS+1)'(signed'(sample[s])) - (SAMPLE_BITS+1)'(signed'(sample[0]));
      if (spread[s] >= SPREAD_HIGH || spread[s] <= SPREAD_LOW) begin
        spread_seen = 1'b1;
      end
    end
    for (int s = 1; s < SYMBOLS; s++) begin
      step[s] = (SAMPLE_BITS+1)'(signed'(sample[s])) - (SAMPLE_BITS+1)'(signed'(sample[s-1]));
      jump[s] = step[s] >= JUMP_HIGH || step[s] <= JUMP_LOW;
    end
    active_s0 = spread_seen && (count_ones(jump) >= 4'(ACTIVE_JUMPS));
  end

  always_ff @(posedge clk) begin
    active_line <= {active_line[ACTIVE_DEPTH-2:0], active_s0};
  end

  assign active = active_line[ACTIVE_DEPTH-1];

  // ---------------------------------------------------------------------------
  // Tap signs carried from F1 to F6
  // ---------------------------------------------------------------------------
  logic [CARRY-1:0][FLOAT_TAPS-1:0][SYMBOLS-1:0] sign_line;

  always_ff @(posedge clk) begin
    sign_line <= {sign_line[CARRY-2:0], tap_sign};
  end

  // ---------------------------------------------------------------------------
  // F7 sums
  // ---------------------------------------------------------------------------
  // A sum of eight +1/-1 terms is twice the count of +1 terms less eight
  function automatic logic signed [STEP_BITS-1:0] sign_sum(logic [SYMBOLS-1:0] agree);
    return {count_ones(agree), 1'b0} - STEP_BITS'(SYMBOLS);
  endfunction

  logic signed [STEP_BITS-1:0] tap1_sum;
  logic signed [STEP_BITS-1:0] float_sum [FLOAT_TAPS];
  logic [SYMBOLS-1:0]          previous;

  always_comb begin
    previous = '0;
    for (int s = 0; s < SYMBOLS; s++) begin
      previous[s] = (s == 0) ? previous_sign : decision[s-1][LEVEL_BITS-1];
    end
    tap1_sum = sign_sum(~(error_sign ^ previous));
    for (int k = 0; k < FLOAT_TAPS; k++) begin
      float_sum[k] = sign_sum(~(error_sign ^ sign_line[CARRY-1][k]));
    end
  end

  logic signed [STEP_BITS-1:0] tap1_sum_f7;
  logic signed [STEP_BITS-1:0] float_sum_f7 [FLOAT_TAPS];

  always_ff @(posedge clk) begin
    tap1_sum_f7  <= tap1_sum;
    float_sum_f7 <= float_sum;
  end

  // ---------------------------------------------------------------------------
  // F6 and F7 target sums
  // ---------------------------------------------------------------------------
  // The sums are taken from the F5 signs and carried one stage, which keeps
  // 40 bits in the F6 register instead of 64. The bias 2k - 7 balances the
  // sum of target k where (2k + 1)/16 of the samples lie below it, so each
  // target settles on its own level whatever the others hold.
  logic [TARGETS-1:0][SYMBOLS-1:0] target_column;
  logic signed [STEP_BITS-1:0]     target_sum [TARGETS];
  logic signed [STEP_BITS-1:0]     target_sum_f6 [TARGETS];
  logic signed [STEP_BITS-1:0]     target_sum_f7 [TARGETS];

  always_comb begin
    for (int k = 0; k < TARGETS; k++) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        target_column[k][s] = target_above[s][k];
      end
      target_sum[k] = sign_sum(target_column[k]) + STEP_BITS'(2 * k - 7);
    end
  end

  always_ff @(posedge clk) begin
    target_sum_f6 <= target_sum;
    target_sum_f7 <= target_sum_f6;
  end

  // Every symbol steps every target, so the odd sum is halved to keep the
  // wander of the targets small. Its rounding alternates up and down from
  // one adapting word to the next, which leaves the balance point in place.
  logic                        thr_phase;
  logic signed [STEP_BITS:0]   target_rounded [TARGETS];
  logic signed [STEP_BITS-1:0] target_step [TARGETS];

  always_comb begin
    for (int k = 0; k < TARGETS; k++) begin
      target_rounded[k] = (STEP_BITS+1)'(target_sum_f7[k]) + (thr_phase ? 6'sd1 : -6'sd1);
      target_step[k]    = target_rounded[k][STEP_BITS:1];
    end
  end

  // ---------------------------------------------------------------------------
  // F7 lock monitor
  // ---------------------------------------------------------------------------
  // The count rises by 4 for each marginal symbol of a valid word and falls by
  // 8 per word, floored at 0 and held at 2^14, so it climbs only while more
  // than a quarter of the symbols lie next to a threshold. A word is open when
  // its count stays under 256. The first time after a reset that 1,024 valid
  // words in a row are open, the lane takes a snapshot of its coefficients
  // and arms. A lane that has not armed is still converging from its reset
  // values, and the monitor leaves it alone.
  //
  // Once an armed lane's count reaches 2^14, its eye has been closed for some
  // 5,000 words, and the next valid word puts the snapshot on trial: the
  // enabled tap groups swap their coefficients with their snapshot, the
  // targets, when enabled, load theirs, each loaded coefficient lands in the
  // middle of its step, the count starts again from 0 and every coefficient
  // holds. The trial passes when 1,024 words in a row are open: the held
  // taps return to the snapshot, and adaptation goes on from them. It fails
  // at the first word that is not open: the same swap puts back the taps of
  // before the trial and the snapshot, and adaptation goes on from them and
  // from the snapshot's targets, while the count climbs on from where it
  // stands. A lane that converges on a channel
  // with another post-cursor thus keeps what its taps have learned, and a
  // loss that pulls the targets together has them put back at each trial.
  localparam int ARM_BITS  = 10;
  localparam int BAND_BITS = 8;

  logic [3:0]              marginal_count_f7;
  logic                    any_adapt;
  logic                    counting;
  logic                    restart;
  logic                    trial_fail;
  logic                    trial_pass;
  logic                    swap;
  logic                    snap_taps;
  logic                    open_word;
  logic                    arm;
  logic                    armed;
  logic                    trial;
  logic [ARM_BITS-1:0]     open_run;
  logic [LOCK_BITS-1:0]    lock_count;
  logic [LOCK_BITS-1:0]    lock_next;
  logic [LOCK_BITS:0]      lock_sum;

  // Snapshot of the coefficients, the tops of the accumulators. It is read
  // only by a restart or a failed trial, which need an armed lane, and
  // arming writes it, so it needs no reset.
  logic [ACC_BITS-10:0]                   snap_tap1;
  logic [FLOAT_TAPS-1:0][ACC_BITS-11:0]   snap_float;
  logic [TARGETS-1:0][ACC_BITS-8:0]       snap_target;

  always_ff @(posedge clk) begin
    marginal_count_f7 <= count_ones(marginal);
  end

  assign any_adapt  = adapt_tap1 || adapt_float || adapt_thr;
  assign counting   = any_adapt && valid;
  assign restart    = counting && armed && !trial && lock_count[LOCK_BITS-1];
  assign lock_sum   = (LOCK_BITS+1)'(lock_count) + (LOCK_BITS+1)'({marginal_count_f7, 2'b00})
                      - (LOCK_BITS+1)'(8);

  always_comb begin
    if (lock_sum[LOCK_BITS]) begin
      lock_next = '0;
    end else if (lock_sum[LOCK_BITS-1]) begin
      lock_next = LOCK_BITS'(1) << (LOCK_BITS-1);
    end else begin
      lock_next = lock_sum[LOCK_BITS-1:0];
    end
  end

  assign open_word  = lock_next[LOCK_BITS-1:BAND_BITS] == '0;
  assign arm        = counting && !armed && open_word && (&open_run);
  assign trial_fail = counting && trial && !open_word;
  assign trial_pass = counting && trial && open_word && (&open_run);
  assign swap       = restart || trial_fail;

  always_ff @(posedge coef_clk) begin
    if (!rst_n) begin
      lock_count <= '0;
    end else if (restart) begin
      lock_count <= '0;
    end else if (counting) begin
      lock_count <= lock_next;
    end
  end

  always_ff @(posedge coef_clk) begin
    if (!rst_n) begin
      armed    <= 1'b0;
      trial    <= 1'b0;
      open_run <= '0;
    end else if (counting) begin
      if (arm) begin
        armed <= 1'b1;
      end
      if (restart) begin
        trial <= 1'b1;
      end else if (trial_fail || trial_pass) begin
        trial <= 1'b0;
      end
      if (swap) begin
        open_run <= '0;
      end else if (trial || !armed) begin
        open_run <= open_word ? open_run + 1'b1 : '0;
      end
    end
  end

  // Arming writes every group. A swap writes the enabled tap groups, and a
  // trial that passes writes them back from the held coefficients, which
  // are the snapshot's
  assign snap_taps = swap || trial_pass;

  always_ff @(posedge coef_clk) begin
    if (arm || (snap_taps && adapt_tap1)) begin
      snap_tap1 <= tap1_acc[ACC_BITS-1:9];
    end
    for (int k = 0; k < FLOAT_TAPS; k++) begin
      if (arm || (snap_taps && adapt_float)) begin
        snap_float[k] <= float_acc[k][ACC_BITS-1:10];
      end
    end
    if (arm) begin
      for (int k = 0; k < TARGETS; k++) begin
        snap_target[k] <= target_acc[k][ACC_BITS-1:7];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient clock gate
  // ---------------------------------------------------------------------------
  // The gate stays open one cycle after its request falls, so the speculative
  // thresholds and the snapshot take the last accumulator change. The hold
  // flop needs no reset because the request is high during reset.
  logic gate_request;
  logic gate_hold;

  assign gate_request = adapt_tap1 || adapt_float || adapt_thr || tap1_write
                        || (|target_write) || (|float_write) || !rst_n;

  always_ff @(posedge clk) begin
    gate_hold <= gate_request;
  end

  clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (gate_request || gate_hold),
    .scan_en   (scan_en),
    .gated_clk (coef_clk)
  );

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------
  always_ff @(posedge coef_clk) begin
    if (!rst_n) begin
      tap1_acc <= '0;
    end else if (tap1_write) begin
      tap1_acc <= write_data;
    end else if (swap && adapt_tap1) begin
      tap1_acc <= {snap_tap1, 9'h100};
    end else if (adapt_tap1 && valid && active && !trial) begin
      tap1_acc <= adapted(tap1_acc, tap1_sum_f7, mu_tap);
    end
  end

  for (genvar k = 0; k < FLOAT_TAPS; k++) begin : g_float
    always_ff @(posedge coef_clk) begin
      if (!rst_n) begin
        float_acc[k] <= '0;
      end else if (float_write[k]) begin
        float_acc[k] <= write_data;
      end else if (swap && adapt_float) begin
        float_acc[k] <= {snap_float[k], 10'h200};
      end else if (adapt_float && valid && active && !trial) begin
        float_acc[k] <= adapted(float_acc[k], float_sum_f7[k], mu_tap);
      end
    end
  end

  always_ff @(posedge coef_clk) begin
    if (!rst_n) begin
      thr_phase <= 1'b0;
    end else if (restart && adapt_thr) begin
      thr_phase <= 1'b0;
    end else if (adapt_thr && valid && active && !trial) begin
      thr_phase <= !thr_phase;
    end
  end

  // Targets reset to 16 L(k), the levels of an eye with a spacing of 32
  for (genvar k = 0; k < TARGETS; k++) begin : g_target
    always_ff @(posedge coef_clk) begin
      if (!rst_n) begin
        target_acc[k] <= ACC_BITS'(4096 * k - 14336);
      end else if (target_write[k]) begin
        target_acc[k] <= write_data;
      end else if (restart && adapt_thr) begin
        target_acc[k] <= {snap_target[k], 7'h40};
      end else if (adapt_thr && valid && active && !trial) begin
        target_acc[k] <= adapted(target_acc[k], target_step[k], mu_thr);
      end
    end
  end

endmodule
