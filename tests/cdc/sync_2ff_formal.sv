// -----------------------------------------------------------------------------
// sync_2ff_formal.sv : sync_2ff whose first stage may settle late, for proofs
// -----------------------------------------------------------------------------
// On a change of its input, the first stage may keep the old value for one
// more edge, as a settling flop may. The choice is free at every edge.
module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic held;
  (* anyseq *) logic late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      q    <= RESET_VALUE;
      held <= 1'b0;
    end else begin
      if (d != meta && !held && late) begin
        held <= 1'b1;
      end else begin
        meta <= d;
        held <= 1'b0;
      end
      q <= meta;
    end
  end

endmodule
