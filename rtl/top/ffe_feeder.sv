// -----------------------------------------------------------------------------
// ffe_feeder.sv : south-edge registers of one lane
// -----------------------------------------------------------------------------
module ffe_feeder (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic [63:0] sample,
  input  logic [7:0]  err_sign,
  output logic [63:0] smp_data,
  output logic [7:0]  ffe_err_sign,
  output logic        lane_rst_n
);

  // Samples
  always_ff @(posedge rx_clk) begin
    smp_data <= sample;
  end

  // Error signs
  always_ff @(posedge rx_clk) begin
    if (!rst_n)
      ffe_err_sign <= '0;
    else
      ffe_err_sign <= err_sign;
  end

  // Tile reset, one cycle behind this feeder slice's own reset register
  always_ff @(posedge rx_clk) begin
    lane_rst_n <= rst_n;
  end

endmodule
