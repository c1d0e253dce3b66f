// -----------------------------------------------------------------------------
// reset_sync_settle.sv : reset_sync with random settling on release
// -----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic        stage;
  logic        released;
  logic        held;
  int unsigned seed;
  int unsigned percent;
  int unsigned edges;

  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7FEB_352D;
    value ^= value >> 15;
    value *= 32'h846C_A68B;
    value ^= value >> 16;
    return value;
  endfunction

  initial begin
    seed    = 1;
    percent = 50;
    edges   = 0;
    void'($value$plusargs("settle_seed=%d", seed));
    void'($value$plusargs("settle_percent=%d", percent));
  end

  always_ff @(posedge clk) edges <= edges + 1;

  // The first stage may resolve to 0 on the edge after the release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage    <= 1'b0;
      released <= 1'b0;
      held     <= 1'b0;
    end else begin
      if (!stage && !held && mix(mix(seed) ^ mix(32'h5EED + edges)) % 100 < percent) begin
        held <= 1'b1;
      end else begin
        stage <= 1'b1;
        held  <= 1'b0;
      end
      released <= stage;
    end
  end

  // Test bypass
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
