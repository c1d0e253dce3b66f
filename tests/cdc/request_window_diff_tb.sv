// -----------------------------------------------------------------------------
// request_window_diff_tb.sv : cfg_cdc against its request-window mutant
// -----------------------------------------------------------------------------
`timescale 1ps / 1ps

module request_window_diff_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================
  localparam int HCLK_PS     = 2500;
  localparam int RX_HIGH_PS  = 451;
  localparam int RX_LOW_PS   = 452;
  localparam int SKEW_PS     = 10;
  localparam int REPORT_DIFF = 3;

  int unsigned seed;
  int          fabric_min;
  int          fabric_max;
  int          core_min_ps;
  int          core_max_ps;
  longint      run_ps;

  initial begin
    seed        = 1;
    fabric_min  = 17;
    fabric_max  = 20;
    core_min_ps = 40_001;
    core_max_ps = 60_000;
    run_ps      = 64'd2_000_000_000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fabric_min=%d", fabric_min));
    void'($value$plusargs("fabric_max=%d", fabric_max));
    void'($value$plusargs("core_min_ps=%d", core_min_ps));
    void'($value$plusargs("core_max_ps=%d", core_max_ps));
    void'($value$plusargs("run_ps=%d", run_ps));
    void'($urandom(seed));
  end

  // ===========================================================================
  // Two copies
  // ===========================================================================
  // Copy 0 is the RTL and copy 1 the mutant. Each has its own slave, core
  // reset synchronizer and responder, and both take the same inputs.
  logic        rx_clk;
  logic        hclk;
  logic        rx_rst_n;
  logic        hresetn;
  logic        hsel;
  logic [1:0]  htrans;
  logic [11:0] haddr;
  logic        hwrite;
  logic [31:0] hwdata;

  logic        core_rst_n      [2];
  logic        start           [2];
  logic        launch          [2];
  logic        core_in_reset   [2];
  logic        ack             [2];
  logic        ack_error       [2];
  logic [15:0] ack_data        [2];
  logic        fabric_in_reset [2];
  logic        request         [2];
  logic        request_write   [2];
  logic [9:0]  request_address [2];
  logic [15:0] request_data    [2];
  logic        response        [2];
  logic [31:0] hrdata          [2];
  logic        hreadyout       [2];
  logic        hresp           [2];
  int          pending         [2];

  for (genvar c = 0; c < 2; c++) begin : copy
    reset_sync u_reset_sync (
      .clk       (rx_clk),
      .rst_n_in  (rx_rst_n),
      .test_mode (1'b0),
      .rst_n_out (core_rst_n[c])
    );

    ahb_slave u_ahb (
      .hclk          (hclk),
      .hresetn       (hresetn),
      .hsel          (hsel),
      .haddr         (haddr),
      .htrans        (htrans),
      .hwrite        (hwrite),
      .hsize         (3'b010),
      .hready        (hreadyout[0]),
      .hwdata        (hwdata),
      .hrdata        (hrdata[c]),
      .hreadyout     (hreadyout[c]),
      .hresp         (hresp[c]),
      .core_in_reset (core_in_reset[c]),
      .start         (start[c]),
      .launch        (launch[c]),
      .ack           (ack[c]),
      .ack_error     (ack_error[c]),
      .ack_data      (ack_data[c])
    );

    // Answers each request three cycles later
    always @(posedge rx_clk) begin
      if (!core_rst_n[c]) pending[c] <= 0;
      else if (request[c]) pending[c] <= 3;
      else if (pending[c] > 0) pending[c] <= pending[c] - 1;
    end

    assign response[c] = pending[c] == 1;
  end

  cfg_cdc gold (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .start           (start[0]),
    .start_write     (hwrite),
    .start_address   (haddr[11:2]),
    .launch          (launch[0]),
    .launch_data     (hwdata[15:0]),
    .core_in_reset   (core_in_reset[0]),
    .ack             (ack[0]),
    .ack_error       (ack_error[0]),
    .ack_data        (ack_data[0]),
    .rx_clk          (rx_clk),
    .rst_n           (core_rst_n[0]),
    .fabric_in_reset (fabric_in_reset[0]),
    .request         (request[0]),
    .request_write   (request_write[0]),
    .request_address (request_address[0]),
    .request_data    (request_data[0]),
    .response        (response[0]),
    .response_error  (1'b0),
    .response_data   (16'h1234)
  );

  cfg_cdc_mutant mutant (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .start           (start[1]),
    .start_write     (hwrite),
    .start_address   (haddr[11:2]),
    .launch          (launch[1]),
    .launch_data     (hwdata[15:0]),
    .core_in_reset   (core_in_reset[1]),
    .ack             (ack[1]),
    .ack_error       (ack_error[1]),
    .ack_data        (ack_data[1]),
    .rx_clk          (rx_clk),
    .rst_n           (core_rst_n[1]),
    .fabric_in_reset (fabric_in_reset[1]),
    .request         (request[1]),
    .request_write   (request_write[1]),
    .request_address (request_address[1]),
    .request_data    (request_data[1]),
    .response        (response[1]),
    .response_error  (1'b0),
    .response_data   (16'h1234)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================
  initial begin
    rx_clk = 1'b0;
    #1;
    #($urandom_range(RX_HIGH_PS + RX_LOW_PS));
    forever begin
      #(RX_HIGH_PS) rx_clk = 1'b1;
      #(RX_LOW_PS)  rx_clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #1100;
    forever begin
      hclk = 1'b1;
      #(HCLK_PS / 2) hclk = 1'b0;
      #(HCLK_PS / 2);
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  // Word transfers to core addresses in three of four cycles
  initial begin
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = '0;
    hwrite = 1'b0;
    hwdata = '0;
  end

  int transfers;

  always @(posedge hclk) begin
    #(SKEW_PS);
    if (hreadyout[0] && $urandom_range(3) != 0) begin
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = 12'($urandom) & 12'h7FC;
      hwrite = 1'($urandom);
      transfers++;
    end else begin
      hsel   = 1'b0;
      htrans = 2'b00;
    end
    hwdata = $urandom;
  end

  // Fabric reset, asserted anywhere in an hclk cycle and released after an edge
  int fabric_resets;

  initial begin
    hresetn = 1'b0;
    repeat (20) @(posedge hclk);
    #(SKEW_PS) hresetn = 1'b1;
    forever begin
      repeat ($urandom_range(60, 4)) @(posedge hclk);
      #($urandom_range(HCLK_PS - SKEW_PS, 1)) hresetn = 1'b0;
      fabric_resets++;
      repeat ($urandom_range(fabric_max, fabric_min)) @(posedge hclk);
      #(SKEW_PS) hresetn = 1'b1;
    end
  end

  // Core reset, asynchronous at both ends
  int core_resets;

  initial begin
    rx_rst_n = 1'b0;
    #60_000 rx_rst_n = 1'b1;
    forever begin
      #($urandom_range(200_000, 5_000));
      rx_rst_n = 1'b0;
      core_resets++;
      #($urandom_range(core_max_ps, core_min_ps));
      rx_rst_n = 1'b1;
    end
  end

  // ===========================================================================
  // Race and comparison
  // ===========================================================================
  // A flip of the request toggle by the fabric reset, detected as a fall
  // with the reset not yet seen, is the race of review case S1. The flip is
  // sampled just after its edge, because the far side can detect it before
  // the next hclk edge.
  int   rx_cycles;
  int   toggle_ahead;
  int   window_cleared;
  int   differences;
  logic toggle_last       = 1'b0;
  logic fabric_reset_last = 1'b0;
  logic flip_by_reset     = 1'b0;

  always @(posedge hclk) begin
    #1;
    if (gold.request_toggle != toggle_last) flip_by_reset = gold.fabric_reset && !fabric_reset_last;
    toggle_last       = gold.request_toggle;
    fabric_reset_last = gold.fabric_reset;
  end

  always @(posedge rx_clk) begin
    rx_cycles++;
    if (gold.request_synced_last && !gold.request_synced && flip_by_reset && gold.rst_n && !gold.fabric_in_reset)
      toggle_ahead++;
    if (gold.rst_n && gold.fabric_in_reset && gold.request_window[1:0] != '0)
      window_cleared++;
  end

  function automatic void differ(string what);
    differences++;
    if (differences <= REPORT_DIFF) $display("difference at %0t ps: %s", $time, what);
  endfunction

  always @(negedge rx_clk) begin
    if (request[0] !== request[1]) differ("request");
    if (fabric_in_reset[0] !== fabric_in_reset[1]) differ("fabric_in_reset");
    if ({request_write[0], request_address[0], request_data[0]} !== {request_write[1], request_address[1], request_data[1]})
      differ("request payload");
  end

  always @(negedge hclk) begin
    if (hreadyout[0] !== hreadyout[1] || hresp[0] !== hresp[1]) differ("AHB response");
    if (hrdata[0] !== hrdata[1]) differ("hrdata");
  end

  initial begin
    #(run_ps);
    $display("RESULT rx_cycles %0d transfers %0d fabric_resets %0d core_resets %0d toggle_ahead %0d window_cleared %0d differences %0d",
             rx_cycles, transfers, fabric_resets, core_resets, toggle_ahead, window_cleared, differences);
    $finish;
  end

endmodule
