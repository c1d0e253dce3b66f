// -----------------------------------------------------------------------------
// scan_func_tb.sv : final netlist under random scan data
// -----------------------------------------------------------------------------
`timescale 1ps / 1ps

// Stands in for veranda_dfe under tb/veranda_dfe_tb.sv, which replays a case
// and compares every output. The netlist gets fresh random scan_in bits after
// every rx_clk edge, and scan_en and test_mode at 0, whatever the bench
// drives on those pins.
module veranda_dfe (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [511:0] ffe_sample,
  input  logic         ffe_valid,
  output logic [63:0]  ffe_err_sign,
  output logic         ffe_err_valid,
  output logic [239:0] fec_symbol,
  output logic [23:0]  fec_erase,
  output logic [23:0]  fec_valid,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [71:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]  scan_out
);

  localparam int SKEW_PS = 10;

  logic [71:0] scan_data   = '0;
  logic        scan_enable = 1'b0;
  logic        test_enable = 1'b0;

  `include "scan_func_dut.svh"

  // ===========================================================================
  // Random scan data
  // ===========================================================================
  logic [63:0] state = 64'h9E37_79B9_7F4A_7C15;
  int          seed;

  function automatic logic [63:0] step(logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  initial begin
    if ($value$plusargs("scan_seed=%d", seed)) state ^= 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
    forever begin
      @(posedge rx_clk);
      #(SKEW_PS);
      state = step(state);
      scan_data[63:0] = state;
      state = step(state);
      scan_data[71:64] = state[39:32];
    end
  end

  // ===========================================================================
  // Cycle count and the scan_en pulse
  // ===========================================================================
  // Cycle 0 starts at the first rx_clk edge after rx_rst_n first rises, as
  // in the bench. +scan_en_pulse=N raises scan_en for cycle N alone, so
  // exactly one rx_clk edge shifts the chains.
  int cycle       = -1;
  int pulse_cycle = -1;
  int pulse_edges = 0;

  initial begin
    void'($value$plusargs("scan_en_pulse=%d", pulse_cycle));
    wait (rx_rst_n === 1'b1);
    forever begin
      @(posedge rx_clk);
      if (scan_enable) pulse_edges++;
      cycle++;
      #(SKEW_PS);
      scan_enable = (cycle == pulse_cycle);
    end
  end

  // ===========================================================================
  // Toggle counts
  // ===========================================================================
  // Core outputs are sampled where the bench compares them, on the falling
  // rx_clk edge, and the AHB outputs on the rising hclk edge.
  logic [71:0]  scan_previous   = '0;
  logic [71:0]  scan_toggled    = '0;
  longint       scan_toggles    = 0;
  logic [352:0] core_previous   = '0;
  logic [352:0] core_toggled    = '0;
  longint       core_toggles    = 0;
  logic [33:0]  ahb_previous    = '0;
  logic [33:0]  ahb_toggled     = '0;
  longint       ahb_toggles     = 0;
  logic         core_started    = 1'b0;
  logic         ahb_started     = 1'b0;

  always @(scan_data) begin
    scan_toggled |= scan_data ^ scan_previous;
    scan_toggles += $countones(scan_data ^ scan_previous);
    scan_previous = scan_data;
  end

  always @(negedge rx_clk) begin
    logic [352:0] core;
    core = {ffe_err_valid, ffe_err_sign, fec_valid, fec_erase, fec_symbol};
    if (cycle >= 0 && core_started) begin
      core_toggled |= core ^ core_previous;
      core_toggles += $countones(core ^ core_previous);
    end
    core_started  = cycle >= 0;
    core_previous = core;
  end

  always @(posedge hclk) begin
    logic [33:0] ahb;
    ahb = {hrdata, hreadyout, hresp};
    if (cycle >= 0 && ahb_started) begin
      ahb_toggled |= ahb ^ ahb_previous;
      ahb_toggles += $countones(ahb ^ ahb_previous);
    end
    ahb_started  = cycle >= 0;
    ahb_previous = ahb;
  end

  final begin
    $display("SCAN_FUNC cycles %0d pulse %0d pulse_edges %0d", cycle + 1, pulse_cycle, pulse_edges);
    $display("SCAN_FUNC scan_in bits %0d of 72 toggles %0d", $countones(scan_toggled), scan_toggles);
    $display("SCAN_FUNC core bits %0d of 353 toggles %0d", $countones(core_toggled), core_toggles);
    $display("SCAN_FUNC ahb bits %0d of 34 toggles %0d", $countones(ahb_toggled), ahb_toggles);
    $display("SCAN_FUNC port ffe_err_valid %0d of 1", $countones(core_toggled[352]));
    $display("SCAN_FUNC port ffe_err_sign %0d of 64", $countones(core_toggled[351:288]));
    $display("SCAN_FUNC port fec_valid %0d of 24", $countones(core_toggled[287:264]));
    $display("SCAN_FUNC port fec_erase %0d of 24", $countones(core_toggled[263:240]));
    $display("SCAN_FUNC port fec_symbol %0d of 240", $countones(core_toggled[239:0]));
    $display("SCAN_FUNC port hrdata %0d of 32", $countones(ahb_toggled[33:2]));
    $display("SCAN_FUNC port hreadyout %0d of 1", $countones(ahb_toggled[1]));
    $display("SCAN_FUNC port hresp %0d of 1", $countones(ahb_toggled[0]));
  end

endmodule
