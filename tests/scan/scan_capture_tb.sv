// -----------------------------------------------------------------------------
// scan_capture_tb.sv : capture with rx_rst_n low under scan
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_capture_tb;

  `include "scan_capture_tables.svh"

  localparam int CAPTURE_EDGES = 3;

  localparam int REFERENCE = 0;
  localparam int FREE      = 1;
  localparam int BYPASS    = 2;

  logic                     rx_clk      = 1'b0;
  logic                     hclk_enable = 1'b1;
  logic                     rx_rst_n    = 1'b1;
  logic                     hresetn     = 1'b1;
  logic                     scan_en     = 1'b1;
  logic                     test_mode   = 1'b1;
  logic [CHAINS-1:0]        scan_in     = '0;
  logic [STIMULUS_BITS-1:0] stimulus    = '0;
  wire  [CHAINS-1:0]        scan_out;
  wire  [CHAINS-1:0]        broken_scan_out;
  wire                      hclk;

  // Normal top and the copy with the bypass cut
  `include "scan_capture_dut.svh"

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // hclk is gated from rx_clk and changes its enable only while rx_clk is low,
  // so both clocks shift together and hclk stays low through a capture.
  always #5 rx_clk = ~rx_clk;
  assign hclk = rx_clk & hclk_enable;

  // ===========================================================================
  // Pattern source
  // ===========================================================================
  int seed   = 1;
  int passes = 24;

  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b,
                                      input logic [31:0] c);
    logic [31:0] hash;
    hash = a * 32'h9E37_79B9 ^ b * 32'h85EB_CA6B ^ c * 32'hC2B2_AE35;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    hash = hash * 32'h297A_2D39;
    hash = hash ^ (hash >> 15);
    return hash;
  endfunction

  function automatic logic load_bit(input int pass, input int chain, input int cycle);
    logic [1:0] forced;
    logic [31:0] hash;
    forced = forced_load(chain, cycle);
    if (forced[1]) return forced[0];
    hash = mix(32'(seed), 32'(pass), 32'(chain * 4096 + cycle));
    return hash[16];
  endfunction

  task automatic set_stimulus(input int pass, input int edge_number);
    logic [31:0] hash;
    for (int bit_index = 0; bit_index < STIMULUS_BITS; bit_index += 32) begin
      hash = mix(32'(seed) ^ 32'h5A5A_0000, 32'(pass), 32'(edge_number * 1024 + bit_index));
      for (int offset = 0; offset < 32 && bit_index + offset < STIMULUS_BITS; offset++)
        stimulus[bit_index + offset] = hash[offset];
    end
  endtask

  // ===========================================================================
  // Capture edge counts
  // ===========================================================================
  int capture_edges = 0;
  int reset_edges   = 0;
  int hclk_edges    = 0;

  always @(posedge rx_clk) begin
    if (!scan_en) capture_edges++;
    if (!rx_rst_n) reset_edges++;
  end

  always @(posedge hclk) begin
    if (!scan_en) hclk_edges++;
  end

  // ===========================================================================
  // Shift and capture
  // ===========================================================================
  // Each shift loads one pass and unloads the capture before it. Every step
  // starts just after a falling edge of rx_clk.
  logic [SHIFT_CYCLES-1:0] unload        [CHAINS];
  logic [SHIFT_CYCLES-1:0] broken_unload [CHAINS];

  task automatic shift(input int pass);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        unload[chain][cycle]        = scan_out[chain];
        broken_unload[chain][cycle] = broken_scan_out[chain];
        scan_in[chain]              = load_bit(pass, chain, cycle);
      end
      @(posedge rx_clk);
      @(negedge rx_clk);
      #1;
    end
  endtask

  task automatic capture(input int pass, input int mode);
    capture_edges = 0;
    reset_edges   = 0;
    hclk_edges    = 0;
    hclk_enable   = 1'b0;
    scan_en       = 1'b0;
    test_mode     = (mode != REFERENCE);
    rx_rst_n      = (mode == FREE);
    for (int edge_number = 1; edge_number <= CAPTURE_EDGES; edge_number++) begin
      set_stimulus(pass, edge_number);
      @(posedge rx_clk);
      @(negedge rx_clk);
      #1;
    end
    scan_en     = 1'b1;
    test_mode   = 1'b1;
    rx_rst_n    = 1'b1;
    hclk_enable = 1'b1;
    #1;
    $display("CAPTURE %0s %0d edges %0d reset_edges %0d hclk_edges %0d",
             mode_name(mode), pass, capture_edges, reset_edges, hclk_edges);
  endtask

  function automatic string mode_name(input int mode);
    case (mode)
      REFERENCE: return "reference";
      FREE:      return "free";
      default:   return "bypass";
    endcase
  endfunction

  task automatic print_unload(input int pass, input int mode);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("UNLOAD normal %0s %0d %0d %b", mode_name(mode), pass, chain, unload[chain]);
      $display("UNLOAD broken %0s %0d %0d %b", mode_name(mode), pass, chain,
               broken_unload[chain]);
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  // Every pass captures the same load and stimulus three times: a functional
  // reset through reset_sync, no reset at all, and a reset through the bypass.
  initial begin
    int previous_pass;
    int previous_mode;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("passes=%d", passes));
    $display("SCAN_CAPTURE passes %0d shift_cycles %0d chains %0d", passes, SHIFT_CYCLES,
             CHAINS);

    @(negedge rx_clk);
    #1;
    previous_pass = -1;
    for (int pass = 0; pass < passes; pass++) begin
      for (int mode = REFERENCE; mode <= BYPASS; mode++) begin
        shift(pass);
        if (previous_pass >= 0) print_unload(previous_pass, previous_mode);
        capture(pass, mode);
        previous_pass = pass;
        previous_mode = mode;
      end
    end
    shift(passes);
    print_unload(previous_pass, previous_mode);

    $display("SCAN_CAPTURE done");
    $finish;
  end

endmodule
