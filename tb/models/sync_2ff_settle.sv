// -----------------------------------------------------------------------------
// sync_2ff_settle.sv : sync_2ff with random first-stage settling
// -----------------------------------------------------------------------------
module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic        meta;
  logic        held;
  int unsigned seed;
  int unsigned percent;
  int unsigned place;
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
    string path;
    int    level;

    seed    = 1;
    percent = 50;
    edges   = 0;
    void'($value$plusargs("settle_seed=%d", seed));
    void'($value$plusargs("settle_percent=%d", percent));
    path  = $sformatf("%m");
    level = 0;
    place = 17;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") level++;
      else if (level >= 2) place = place * 31 + int'(path[i]);
    end
  end

  // The draw hashes the seed, the edge count and the instance path below its
  // second level, so that two copies of a design under one bench settle alike
  function automatic logic settles();
    return mix(mix(seed) ^ mix(place + edges)) % 100 < percent;
  endfunction

  always_ff @(posedge clk) begin
    edges <= edges + 1;
    if (!rst_n) begin
      meta <= RESET_VALUE;
      q    <= RESET_VALUE;
      held <= 1'b0;
    end else begin
      // First stage resolved to the old value
      if (d != meta && !held && settles()) begin
        held <= 1'b1;
      end else begin
        meta <= d;
        held <= 1'b0;
      end
      q <= meta;
    end
  end

endmodule
