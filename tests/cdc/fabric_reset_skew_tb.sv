// -----------------------------------------------------------------------------
// fabric_reset_skew_tb.sv : fabric reset assertion taken one hclk edge apart
// -----------------------------------------------------------------------------
`timescale 1ps / 1ps

module fabric_reset_skew_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================
  localparam int     HCLK_PS     = 2500;
  localparam int     HCLK_FIRST  = 1000;
  localparam int     RX_HIGH_PS  = 451;
  localparam int     RX_LOW_PS   = 452;
  localparam int     RX_PS       = RX_HIGH_PS + RX_LOW_PS;
  localparam int     SKEW_PS     = 10;
  localparam int     ASSERT_PS   = 100;
  localparam int     EDGE        = 80;
  localparam int     RESET_EDGES = 17;
  localparam int     EDGE_PS     = HCLK_FIRST + EDGE * HCLK_PS;

  localparam logic [11:0] TAP1_ADDRESS = 12'h008;
  localparam logic [15:0] OLD_DATA     = 16'h1234;
  localparam logic [15:0] NEW_DATA     = 16'h5678;

  int phase_ps;

  // ===========================================================================
  // Design
  // ===========================================================================
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [1:0]  htrans;
  logic [11:0] haddr;
  logic        hwrite;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        start;
  logic        launch;
  logic        core_in_reset;
  logic        ack;
  logic        ack_error;
  logic [15:0] ack_data;

  logic        rx_clk;
  logic        rx_rst_n;
  logic        core_rst_n;
  logic        fabric_in_reset;
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [15:0] request_data;
  logic        response;
  logic        response_error;
  logic [15:0] response_data;
  logic [31:0] chain_launch;
  logic [31:0] chain_return;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (3'b010),
    .hready        (hreadyout),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .core_in_reset (core_in_reset),
    .start         (start),
    .launch        (launch),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_data      (ack_data)
  );

  cfg_cdc u_cdc (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .start           (start),
    .start_write     (hwrite),
    .start_address   (haddr[11:2]),
    .launch          (launch),
    .launch_data     (hwdata[15:0]),
    .core_in_reset   (core_in_reset),
    .ack             (ack),
    .ack_error       (ack_error),
    .ack_data        (ack_data),
    .rx_clk          (rx_clk),
    .rst_n           (core_rst_n),
    .fabric_in_reset (fabric_in_reset),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response        (response),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  cfg_master u_master (
    .rx_clk          (rx_clk),
    .rst_n           (core_rst_n),
    .fabric_in_reset (fabric_in_reset),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response        (response),
    .response_error  (response_error),
    .response_data   (response_data),
    .chain_launch    (chain_launch),
    .chain_return    (chain_return),
    .erase_back      (),
    .erase_fwd       (),
    .lane_erase      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Chain of eight tiles, answered by lane 0
  logic [31:0] chain [8];

  always @(posedge rx_clk) begin
    chain[0] <= chain_launch[31] ? chain_launch | 32'h2000_0000 : chain_launch;
    for (int tile = 1; tile < 8; tile++) chain[tile] <= chain[tile - 1];
  end

  assign chain_return = chain[7];

  // ===========================================================================
  // Clocks
  // ===========================================================================
  initial begin
    hclk = 1'b0;
    #(HCLK_FIRST);
    forever begin
      hclk = 1'b1;
      #(HCLK_PS / 2) hclk = 1'b0;
      #(HCLK_PS / 2);
    end
  end

  // rx_clk rises phase_ps after E
  initial begin
    phase_ps = 3;
    void'($value$plusargs("phase_ps=%d", phase_ps));
    rx_clk = 1'b0;
    #((EDGE_PS + phase_ps) % RX_PS + RX_PS);
    forever begin
      rx_clk = 1'b1;
      #(RX_HIGH_PS) rx_clk = 1'b0;
      #(RX_LOW_PS);
    end
  end

  // ===========================================================================
  // Late status flop and late first stage
  // ===========================================================================
  // Both flops of cfg_cdc take the reset at E here. The status flop is set
  // back to its old value 1 ps later, so that it takes the reset at the next
  // hclk edge, as when the asynchronous edge of hresetn reaches the two flops
  // on opposite sides of their capture window. The first stage of
  // u_fabric_reset_sync is set back in the same way after the first rx_clk
  // edge that samples the status. No clock edge falls in the 1 ps, and a
  // deposit is used instead of a force because simulators differ on the value
  // that a released variable keeps.
  initial begin
    #(EDGE_PS + 1);
    u_cdc.fabric_reset = 1'b0;
    @(posedge hclk);
    @(posedge rx_clk);
    #1 u_cdc.u_fabric_reset_sync.meta = 1'b0;
  end

  // ===========================================================================
  // AHB master
  // ===========================================================================
  task automatic write_word(input logic [11:0] address, input logic [15:0] data, output logic okay);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b1;
    @(posedge hclk);
    #(SKEW_PS);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = {16'b0, data};
    do @(negedge hclk); while (!hreadyout);
    okay = !hresp;
    @(posedge hclk);
    #(SKEW_PS);
  endtask

  // ===========================================================================
  // Requests and chain words
  // ===========================================================================
  // Span 0 holds the first write, span 1 the fabric reset from the assertion
  // to the release, and span 2 the second write after the release
  int          span;
  int          requests [3];
  int          words    [3];
  logic [31:0] word     [3];
  int          request_ps;
  logic        payload_ok = 1'b1;

  always @(posedge rx_clk) begin
    if (request) begin
      requests[span]++;
      if (span == 1 && requests[1] == 1) request_ps = $time - EDGE_PS;
      if (span == 2 && {request_write, request_address, request_data} != {1'b1, TAP1_ADDRESS[11:2], NEW_DATA})
        payload_ok = 1'b0;
    end
    if (chain_launch[31]) begin
      words[span]++;
      if (words[span] == 1) word[span] = chain_launch;
    end
  end

  // ===========================================================================
  // Arrival order
  // ===========================================================================
  // rx_clk edges are counted from E. The status edge is the one at which
  // fabric_in_reset rose, and the toggle edge the one at which the
  // synchronized toggle fell.
  int rx_edges;
  int status_edge;
  int settle_edges;
  int toggle_edge;
  int status_rx_edges;

  always @(posedge rx_clk) begin
    if ($time > EDGE_PS) begin
      rx_edges++;
      #1;
      if (status_edge == 0 && fabric_in_reset) begin
        status_edge  = rx_edges;
        settle_edges = rx_edges - status_rx_edges;
      end
      if (toggle_edge == 0 && !u_cdc.request_synced) toggle_edge = rx_edges;
    end
  end

  initial begin
    #(EDGE_PS + HCLK_PS + 1);
    status_rx_edges = rx_edges;
  end

  // Status flop set back at E
  logic status_late = 1'b0;

  initial begin
    #(EDGE_PS + 2);
    status_late = !hresetn && !u_cdc.fabric_reset;
    #(HCLK_PS);
    status_late = status_late && u_cdc.fabric_reset;
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================
  logic first_ok;
  logic second_ok;
  logic toggle_set;
  logic ready_before;

  initial begin
    hresetn  = 1'b0;
    rx_rst_n = 1'b0;
    hsel     = 1'b0;
    htrans   = 2'b00;
    haddr    = '0;
    hwrite   = 1'b0;
    hwdata   = '0;
    span     = 0;

    // Both resets
    #60_000 rx_rst_n = 1'b1;
    repeat (24) @(posedge hclk);
    #(SKEW_PS) hresetn = 1'b1;
    wait (!core_in_reset);
    @(posedge hclk);
    #(SKEW_PS);

    // Write of 0x1234 to TAP1 of lane 0
    write_word(TAP1_ADDRESS, OLD_DATA, first_ok);
    toggle_set   = u_cdc.request_toggle;
    ready_before = $time < EDGE_PS - ASSERT_PS - HCLK_PS;

    // Assertion 100 ps before E
    #(EDGE_PS - ASSERT_PS - $time);
    hresetn = 1'b0;
    span    = 1;

    // Release after 40 ns, and the next write as soon as the core is seen
    repeat (RESET_EDGES) @(posedge hclk);
    #(SKEW_PS) hresetn = 1'b1;
    span = 2;
    @(posedge hclk);
    while (core_in_reset) @(posedge hclk);
    #(SKEW_PS);
    write_word(TAP1_ADDRESS, NEW_DATA, second_ok);
    repeat (20) @(posedge hclk);

    $write("RESULT phase_ps %0d status_late %0d settle_edges %0d status_edge %0d toggle_edge %0d",
           phase_ps, status_late, settle_edges, status_edge, toggle_edge);
    $write(" first_ok %0d toggle_set %0d first_requests %0d first_words %0d first_word %08h",
           first_ok && ready_before, toggle_set, requests[0], words[0], word[0]);
    $write(" reset_requests %0d reset_request_ps %0d reset_words %0d reset_word %08h",
           requests[1], request_ps, words[1], word[1]);
    $display(" second_ok %0d payload_ok %0d second_requests %0d second_words %0d second_word %08h",
             second_ok, payload_ok, requests[2], words[2], word[2]);
    $finish;
  end

  initial begin
    #(EDGE_PS + 200_000);
    $display("RESULT timeout");
    $finish;
  end

endmodule
