// -----------------------------------------------------------------------------
// erasure_mark.sv : burst windows around each leaving word
// -----------------------------------------------------------------------------
module erasure_mark (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic [5:0]  erase_back,
  input  logic [5:0]  erase_fwd,
  input  logic        lane_erase,
  input  logic [7:0]  res_burst,
  input  logic        line_valid,
  input  logic [23:0] line_decision,
  output logic        word_valid,
  output logic [23:0] word_decision,
  output logic        word_erase
);

  logic [63:0] marks;
  logic [63:0] window;
  logic [5:0]  forward_count;
  logic        erase;

  // Burst marks, leaving word in bit 0
  always_ff @(posedge rx_clk) begin
    if (!rst_n)
      marks <= '0;
    else
      marks <= {|res_burst, marks[63:1]};
  end

  // Backward window
  always_comb begin
    for (int k = 0; k < 64; k++)
      window[k] = 6'(k) <= erase_back;
  end

  // Forward window
  always_ff @(posedge rx_clk) begin
    if (!rst_n)
      forward_count <= '0;
    else if (marks[0])
      forward_count <= erase_fwd;
    else if (forward_count != 6'd0)
      forward_count <= forward_count - 6'd1;
  end

  // A forced lane marks every word, so held bits carry it too
  assign erase = |(marks & window) || forward_count != 6'd0 || lane_erase;

  // Output stage
  always_ff @(posedge rx_clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= line_valid;
  end

  always_ff @(posedge rx_clk) begin
    word_decision <= line_decision;
    word_erase    <= erase;
  end

endmodule
