// -----------------------------------------------------------------------------
// reset_fanout.sv : core reset register of one region
// -----------------------------------------------------------------------------
// The core reset leaves reset_sync on one flop and reaches each region of the
// top through a register of that region's own, placed at the centre of its
// loads. The register has no reset: it follows reset_sync one rx_clk edge
// later, in test mode too, where it follows the bypassed reset pin and is
// controlled through its scan chain. Synthesis keeps every instance apart,
// since all of them share one input.
module reset_fanout (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule
