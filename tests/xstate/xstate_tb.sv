// -----------------------------------------------------------------------------
// xstate_tb.sv : unknown-state check of the top after reset
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module xstate_tb;

  localparam real    HCLK_HALF      = 1.25;
  localparam integer QUIET_CYCLES   = 40;
  localparam integer TRAFFIC_CYCLES = 200;
  localparam integer AHB_WAIT_LIMIT = 200;
  localparam real    WATCHDOG_NS    = 1000.0;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         rx_clk     = 1'b0;
  logic         hclk       = 1'b0;
  logic         rx_rst_n   = 1'b1;
  logic         hresetn    = 1'b1;
  logic [511:0] ffe_sample = '0;
  logic         ffe_valid  = 1'b0;
  wire  [63:0]  ffe_err_sign;
  wire          ffe_err_valid;
  wire  [239:0] fec_symbol;
  wire  [23:0]  fec_erase;
  wire  [23:0]  fec_valid;
  logic         hsel       = 1'b0;
  logic [11:0]  haddr      = '0;
  logic [1:0]   htrans     = 2'b00;
  logic         hwrite     = 1'b0;
  logic [2:0]   hsize      = 3'b010;
  wire          hready;
  logic [31:0]  hwdata     = '0;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [71:0]  scan_in    = '0;
  wire  [71:0]  scan_out;

  // Single slave, so the bus ready is its own. An unknown hreadyout is
  // counted by the checks below and reads as not ready here, to keep the
  // bus inputs known.
  assign hready = hreadyout === 1'b1;

  veranda_dfe dut (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ffe_sample    (ffe_sample),
    .ffe_valid     (ffe_valid),
    .ffe_err_sign  (ffe_err_sign),
    .ffe_err_valid (ffe_err_valid),
    .fec_symbol    (fec_symbol),
    .fec_erase     (fec_erase),
    .fec_valid     (fec_valid),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // 903 ps cannot be halved at 1 ps resolution, so the high phase is 451 ps.
  always begin
    #0.452 rx_clk = 1'b1;
    #0.451 rx_clk = 1'b0;
  end

  always #(HCLK_HALF) hclk = ~hclk;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Both resets are asserted shortly after power-up and held for the
  // minimum length. A length of 0 leaves that reset deasserted.
  real    rx_reset_ns;
  real    fabric_reset_ns;
  logic   rx_released      = 1'b0;
  logic   fabric_released  = 1'b0;
  integer rx_reset_edges   = 0;
  integer hclk_reset_edges = 0;

  initial begin
    if (!$value$plusargs("rx_reset_ns=%f", rx_reset_ns))
      rx_reset_ns = 40.0;
    if (!$value$plusargs("fabric_reset_ns=%f", fabric_reset_ns))
      fabric_reset_ns = 40.0;
    $display("xstate setup rx_reset_ns %0.1f fabric_reset_ns %0.1f", rx_reset_ns,
             fabric_reset_ns);
  end

  // Core reset, asynchronous at both ends
  initial begin
    #0.1;
    if (rx_reset_ns > 0.0) begin
      rx_rst_n = 1'b0;
      #(rx_reset_ns);
      rx_rst_n = 1'b1;
    end
    @(negedge rx_clk);
    rx_released = 1'b1;
  end

  // Fabric reset, released on a clock edge as the system does
  initial begin
    #0.1;
    if (fabric_reset_ns > 0.0) begin
      hresetn = 1'b0;
      #(fabric_reset_ns - 0.1);
      @(posedge hclk);
      hresetn <= 1'b1;
    end
    @(negedge hclk);
    fabric_released = 1'b1;
  end

  always @(posedge rx_clk)
    if (!rx_rst_n)
      rx_reset_edges = rx_reset_edges + 1;

  always @(posedge hclk)
    if (!hresetn)
      hclk_reset_edges = hclk_reset_edges + 1;

  // ---------------------------------------------------------------------------
  // Check counters
  // ---------------------------------------------------------------------------
  localparam integer CHECKS = 11;

  localparam integer C_RX_RESET      = 0;
  localparam integer C_FABRIC_RESET  = 1;
  localparam integer C_QUIET         = 2;
  localparam integer C_ERR_VALID     = 3;
  localparam integer C_FEC_VALID     = 4;
  localparam integer C_FEC_ERASE     = 5;
  localparam integer C_HREADYOUT     = 6;
  localparam integer C_HRESP         = 7;
  localparam integer C_ERR_SIGN      = 8;
  localparam integer C_FEC_SYMBOL    = 9;
  localparam integer C_HRDATA        = 10;

  integer samples   [CHECKS];
  integer unknown   [CHECKS];
  integer wrong     [CHECKS];
  real    first_bad [CHECKS];

  function automatic string check_name(input integer check);
    case (check)
      C_RX_RESET:     return "rx_outputs_in_reset";
      C_FABRIC_RESET: return "ahb_outputs_in_reset";
      C_QUIET:        return "rx_outputs_before_traffic";
      C_ERR_VALID:    return "ffe_err_valid";
      C_FEC_VALID:    return "fec_valid";
      C_FEC_ERASE:    return "fec_erase";
      C_HREADYOUT:    return "hreadyout";
      C_HRESP:        return "hresp";
      C_ERR_SIGN:     return "ffe_err_sign";
      C_FEC_SYMBOL:   return "fec_symbol";
      C_HRDATA:       return "hrdata";
      default:        return "unknown_check";
    endcase
  endfunction

  initial begin
    for (int check = 0; check < CHECKS; check++) begin
      samples[check]   = 0;
      unknown[check]   = 0;
      wrong[check]     = 0;
      first_bad[check] = -1.0;
    end
  end

  // One sample of a check
  task automatic record(input integer check, input logic is_unknown, input logic is_wrong);
    samples[check] = samples[check] + 1;
    if (is_unknown)
      unknown[check] = unknown[check] + 1;
    else if (is_wrong)
      wrong[check] = wrong[check] + 1;
    if ((is_unknown || is_wrong) && first_bad[check] < 0.0)
      first_bad[check] = $realtime;
  endtask

  function automatic logic has_x(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  // ---------------------------------------------------------------------------
  // rx_clk outputs
  // ---------------------------------------------------------------------------
  logic        traffic_started = 1'b0;
  integer      fec_valid_seen  = 0;
  integer      err_valid_seen  = 0;
  logic [23:0] slot_mask;
  logic [63:0] sign_mask;
  logic        any_x;
  logic        any_set;

  always @(negedge rx_clk) begin
    any_x   = has_x(ffe_err_sign) || has_x(ffe_err_valid) || has_x(fec_symbol)
              || has_x(fec_erase) || has_x(fec_valid);
    any_set = |{ffe_err_sign, ffe_err_valid, fec_symbol, fec_erase, fec_valid};

    // Cleared from the second edge of the core reset on. The region flops
    // stay unknown until the fan-out registers have loaded at the first.
    if (!rx_released && !rx_rst_n && rx_reset_edges >= 2)
      record(C_RX_RESET, any_x, any_set);

    if (rx_released) begin
      if (!traffic_started)
        record(C_QUIET, any_x, any_set);

      record(C_ERR_VALID, has_x(ffe_err_valid), 1'b0);
      record(C_FEC_VALID, has_x(fec_valid), 1'b0);

      // A slot with fec_valid low carries zeros, and so do the error signs
      // while ffe_err_valid is low.
      for (int slot = 0; slot < 24; slot++)
        slot_mask[slot] = fec_valid[slot] !== 1'b0;
      sign_mask = {64{ffe_err_valid !== 1'b0}};
      record(C_FEC_ERASE, has_x(fec_erase), |(fec_erase & ~slot_mask));
      record(C_ERR_SIGN, has_x(ffe_err_sign), |(ffe_err_sign & ~sign_mask));
      begin : symbol_slots
        logic symbol_x;
        logic symbol_set;
        symbol_x   = has_x(fec_symbol);
        symbol_set = 1'b0;
        for (int slot = 0; slot < 24; slot++)
          if (!slot_mask[slot])
            symbol_set = symbol_set || |fec_symbol[10*slot +: 10];
        record(C_FEC_SYMBOL, symbol_x, symbol_set);
      end

      if (fec_valid === {24{1'b1}})
        fec_valid_seen = fec_valid_seen + 1;
      if (ffe_err_valid === 1'b1)
        err_valid_seen = err_valid_seen + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // hclk outputs
  // ---------------------------------------------------------------------------
  // The AHB-Lite protocol wants HREADYOUT high and HRESP OKAY in reset.
  always @(negedge hclk) begin
    if (!fabric_released && !hresetn && hclk_reset_edges >= 1)
      record(C_FABRIC_RESET, has_x(hreadyout) || has_x(hresp), hreadyout !== 1'b1 || hresp !== 1'b0);

    if (fabric_released) begin
      record(C_HREADYOUT, has_x(hreadyout), 1'b0);
      record(C_HRESP, has_x(hresp), 1'b0);
    end
  end

  // ---------------------------------------------------------------------------
  // Samples
  // ---------------------------------------------------------------------------
  // Known words of random PAM8 levels, every seventh word invalid
  integer rx_cycle = 0;

  always @(posedge rx_clk) begin
    if (rx_released)
      rx_cycle <= rx_cycle + 1;
    if (rx_released && rx_cycle >= QUIET_CYCLES) begin
      traffic_started <= 1'b1;
      ffe_valid <= rx_cycle % 7 != 3;
      for (int symbol = 0; symbol < 64; symbol++)
        ffe_sample[8*symbol +: 8] <= 8'(32 * ($urandom % 8) - 112 + $urandom % 9 - 4);
    end
  end

  // ---------------------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------------------
  // Signals change on the falling edge, and the data phase ends at the first
  // falling edge that sees hreadyout high.
  integer ahb_transfers  = 0;
  integer ahb_mismatches = 0;
  integer ahb_timeouts   = 0;

  task automatic ahb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     input logic [2:0] size, output logic [31:0] rdata, output logic error);
    integer waited;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'b0;
    waited = 0;
    while (hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT) begin
      @(negedge hclk);
      waited = waited + 1;
    end
    if (waited >= AHB_WAIT_LIMIT)
      ahb_timeouts = ahb_timeouts + 1;
    rdata = hrdata;
    error = hresp;
    ahb_transfers = ahb_transfers + 1;
    if (!write)
      record(C_HRDATA, has_x(hrdata), 1'b0);
  endtask

  task automatic expect_transfer(input logic write, input logic [11:0] address,
                                 input logic [31:0] data, input logic [2:0] size,
                                 input logic expect_error, input logic check_data,
                                 input logic [31:0] expect_data);
    logic [31:0] rdata;
    logic        error;
    ahb(write, address, data, size, rdata, error);
    if (error !== expect_error || (check_data && rdata !== expect_data)) begin
      ahb_mismatches = ahb_mismatches + 1;
      $display("xstate note ahb %s 0x%03h: hresp %b hrdata 0x%08h, expected %b 0x%08h",
               write ? "write" : "read", address, error, rdata, expect_error, expect_data);
    end
  endtask

  // Register addresses: lane in haddr[10:8], register index in haddr[7:2]
  function automatic logic [11:0] lane_register(input integer lane, input integer index);
    return 12'(lane * 256 + index * 4);
  endfunction

  localparam logic [11:0] STATUS = 12'hC00;
  localparam logic [11:0] ERASE3 = 12'h80C;
  localparam logic [31:0] CTRL_ADAPT = 32'h0000_2227;

  logic   ahb_done = 1'b0;
  logic [31:0] status;
  logic        status_error;
  integer      polls;

  initial begin
    wait (fabric_released);

    // Status straight after the release, then wait for the core
    ahb(1'b0, STATUS, 32'b0, 3'b010, status, status_error);
    polls = 0;
    while (status[0] !== 1'b0 && polls < AHB_WAIT_LIMIT) begin
      ahb(1'b0, STATUS, 32'b0, 3'b010, status, status_error);
      polls = polls + 1;
    end
    if (polls >= AHB_WAIT_LIMIT)
      ahb_timeouts = ahb_timeouts + 1;

    // Adaptation on in the first and last lane, then register round trips
    expect_transfer(1'b1, lane_register(0, 0), CTRL_ADAPT, 3'b010, 1'b0, 1'b0, 32'b0);
    expect_transfer(1'b1, lane_register(7, 0), CTRL_ADAPT, 3'b010, 1'b0, 1'b0, 32'b0);
    expect_transfer(1'b0, lane_register(7, 0), 32'b0, 3'b010, 1'b0, 1'b1, CTRL_ADAPT);
    expect_transfer(1'b0, lane_register(3, 22), 32'b0, 3'b010, 1'b0, 1'b1, 32'd2);
    expect_transfer(1'b1, ERASE3, 32'h0000_0302, 3'b010, 1'b0, 1'b0, 32'b0);
    expect_transfer(1'b0, ERASE3, 32'b0, 3'b010, 1'b0, 1'b1, 32'h0000_0302);

    // Byte access and an unmapped address are refused, hrdata keeps ERASE3
    expect_transfer(1'b0, STATUS, 32'b0, 3'b000, 1'b1, 1'b0, 32'b0);
    expect_transfer(1'b0, 12'hE00, 32'b0, 3'b010, 1'b1, 1'b1, 32'h0000_0302);
    ahb_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------
  task automatic report(input string reason);
    $display("xstate end %s time_ns %0.3f rx_reset_edges %0d hclk_reset_edges %0d", reason,
             $realtime, rx_reset_edges, hclk_reset_edges);
    for (int check = 0; check < CHECKS; check++)
      $display("xstate check %s samples %0d unknown %0d wrong %0d first_ns %0.3f",
               check_name(check), samples[check], unknown[check], wrong[check],
               first_bad[check]);
    $display("xstate traffic rx_cycles %0d err_valid_samples %0d fec_all_valid_samples %0d",
             rx_cycle, err_valid_seen, fec_valid_seen);
    $display("xstate ahb transfers %0d mismatches %0d timeouts %0d", ahb_transfers,
             ahb_mismatches, ahb_timeouts);
    $display("xstate done");
    $finish;
  endtask

  initial begin
    wait (ahb_done && rx_cycle >= QUIET_CYCLES + TRAFFIC_CYCLES);
    @(negedge rx_clk);
    @(negedge rx_clk);
    report("complete");
  end

  initial begin
    #(WATCHDOG_NS);
    report("watchdog");
  end

endmodule
