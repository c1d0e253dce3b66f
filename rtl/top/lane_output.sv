// -----------------------------------------------------------------------------
// lane_output.sv : delay line, erasure marking and gearbox of one lane
// -----------------------------------------------------------------------------
module lane_output (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic [5:0]  erase_back,
  input  logic [5:0]  erase_fwd,
  input  logic        lane_erase,
  input  logic        res_valid,
  input  logic [23:0] res_decision,
  input  logic [23:0] res_reliability,
  input  logic [7:0]  res_burst,
  output logic [29:0] fec_symbol,
  output logic [2:0]  fec_erase,
  output logic [2:0]  fec_valid
);

  logic        line_valid;
  logic [23:0] line_decision;
  logic        word_valid;
  logic [23:0] word_decision;
  logic        word_erase;

  delay_line u_delay (
    .rx_clk          (rx_clk),
    .rst_n           (rst_n),
    .res_valid       (res_valid),
    .res_decision    (res_decision),
    .res_reliability (res_reliability),
    .res_burst       (res_burst),
    .line_valid      (line_valid),
    .line_decision   (line_decision)
  );

  erasure_mark u_erasure (
    .rx_clk        (rx_clk),
    .rst_n         (rst_n),
    .erase_back    (erase_back),
    .erase_fwd     (erase_fwd),
    .lane_erase    (lane_erase),
    .res_burst     (res_burst),
    .line_valid    (line_valid),
    .line_decision (line_decision),
    .word_valid    (word_valid),
    .word_decision (word_decision),
    .word_erase    (word_erase)
  );

  fec_gearbox u_gearbox (
    .rx_clk        (rx_clk),
    .rst_n         (rst_n),
    .word_valid    (word_valid),
    .word_decision (word_decision),
    .word_erase    (word_erase),
    .fec_symbol    (fec_symbol),
    .fec_erase     (fec_erase),
    .fec_valid     (fec_valid)
  );

endmodule
