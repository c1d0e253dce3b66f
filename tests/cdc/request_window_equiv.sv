// -----------------------------------------------------------------------------
// request_window_equiv.sv : proof harness, cfg_cdc against its request-window
// mutant
// -----------------------------------------------------------------------------
// ahb_slave and a copy of cfg_cdc that holds both request windows, the
// design's and the mutant's (fabric_in_reset left out of its clear), with
// every synchronizer free to settle late (sync_2ff_formal.sv). Both clocks
// are free inputs under the limits below, and every other input is free.
// The response side of cfg_master is free too, which allows more than the
// design does.
module request_window_equiv #(
  parameter int HCLK_RESET_EDGES = 16,
  parameter int RX_RESET_EDGES   = 44
) (
  input logic        rx_clk,
  input logic        hclk,
  input logic        hresetn,
  input logic        rst_n,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic        hready,
  input logic [31:0] hwdata,
  input logic        response,
  input logic        response_error,
  input logic [15:0] response_data
);

  logic        core_in_reset, start, launch, ack, ack_error;
  logic [15:0] ack_data;
  logic [31:0] hrdata;
  logic        hreadyout, hresp;
  logic        fabric_in_reset, request, request_mutant, windows_differ, request_write;
  logic [9:0]  request_address;
  logic [15:0] request_data;

  ahb_slave u_ahb (
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans),
    .hwrite(hwrite), .hsize(hsize), .hready(hready), .hwdata(hwdata),
    .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .core_in_reset(core_in_reset), .start(start), .launch(launch),
    .ack(ack), .ack_error(ack_error), .ack_data(ack_data)
  );

  cfg_cdc_dual u_cdc (
    .hclk(hclk), .hresetn(hresetn), .start(start), .start_write(hwrite),
    .start_address(haddr[11:2]), .launch(launch), .launch_data(hwdata[15:0]),
    .core_in_reset(core_in_reset), .ack(ack), .ack_error(ack_error), .ack_data(ack_data),
    .rx_clk(rx_clk), .rst_n(rst_n), .fabric_in_reset(fabric_in_reset),
    .request(request), .request_mutant(request_mutant), .windows_differ(windows_differ), .request_write(request_write),
    .request_address(request_address), .request_data(request_data),
    .response(response), .response_error(response_error), .response_data(response_data)
  );

  // ---------------------------------------------------------------------------
  // Clocks: every step moves a clock, and any half-open interval between two
  // hclk rises holds two or three rx_clk rises (2.5 ns against 903 ps).
  // ---------------------------------------------------------------------------
  logic       rx_last, h_last;
  logic [1:0] rx_rises;
  wire        rx_rise = rx_clk && !rx_last;
  wire        h_rise  = hclk && !h_last;
  // rises in (last hclk rise, this step]; a fourth rise wraps to 0 and is
  // refused below
  wire [1:0]  rx_rises_now = rx_rises + {1'b0, rx_rise};

  // Inputs change only between the edges of their own clock, so that every
  // flop and every assumption sees the same sampled value.
  logic        hresetn_last, rst_n_last, hsel_last, hwrite_last, hready_last;
  logic        response_last, response_error_last;
  logic [11:0] haddr_last;
  logic [1:0]  htrans_last;
  logic [2:0]  hsize_last;
  logic [31:0] hwdata_last;
  logic [15:0] response_data_last;

  always @($global_clock) begin
    hresetn_last        <= hresetn;
    rst_n_last          <= rst_n;
    hsel_last           <= hsel;
    hwrite_last         <= hwrite;
    hready_last         <= hready;
    haddr_last          <= haddr;
    htrans_last         <= htrans;
    hsize_last          <= hsize;
    hwdata_last         <= hwdata;
    response_last       <= response;
    response_error_last <= response_error;
    response_data_last  <= response_data;
  end

  always @* begin
    if (h_rise) assume ({hresetn, hsel, hwrite, hready, haddr, htrans, hsize, hwdata} ==
                        {hresetn_last, hsel_last, hwrite_last, hready_last, haddr_last,
                         htrans_last, hsize_last, hwdata_last});
    if (rx_rise) assume ({rst_n, response, response_error, response_data} ==
                         {rst_n_last, response_last, response_error_last, response_data_last});
  end

  always @($global_clock) begin
    rx_last  <= rx_clk;
    h_last   <= hclk;
    rx_rises <= h_rise ? 2'd0 : rx_rises_now;
  end

  always @* begin
    assume (rx_clk != rx_last || hclk != h_last);
    if (h_rise) assume (rx_rises_now >= 2'd2);
    // a fourth rise needs an hclk rise first
    if (!h_rise) assume (!(rx_rises == 2'd3 && rx_rise));
  end

  // ---------------------------------------------------------------------------
  // Resets: each is held for a minimum number of its own clock's edges, 16
  // hclk and 44 rx_clk cycles as the specification asks. hresetn is
  // released on an hclk edge and rst_n (the core reset after its
  // synchronizer) on an rx_clk edge. The check starts once each half has
  // been through one full reset, as the interface requires at power-up.
  // ---------------------------------------------------------------------------
  logic [7:0] h_low, rx_low;
  logic       h_sampled, rx_sampled;
  logic       fabric_seen, core_seen;

  always @(posedge hclk) begin
    h_sampled <= hresetn;
    h_low     <= hresetn ? 8'd0 : (h_low == 8'd255 ? h_low : h_low + 8'd1);
    if (hresetn && !h_sampled) begin
      assume (h_low >= HCLK_RESET_EDGES);
      fabric_seen <= 1'b1;
    end
  end

  always @(posedge rx_clk) begin
    rx_sampled <= rst_n;
    rx_low     <= rst_n ? 8'd0 : (rx_low == 8'd255 ? rx_low : rx_low + 8'd1);
    if (rst_n && !rx_sampled) begin
      assume (rx_low >= RX_RESET_EDGES);
      core_seen <= 1'b1;
    end
  end

  initial begin
    fabric_seen = 1'b0;
    core_seen   = 1'b0;
    rx_rises    = 2'd2;
    h_sampled   = 1'b1;
    rx_sampled  = 1'b1;
    h_low       = 8'd0;
    rx_low      = 8'd0;
  end

  // ---------------------------------------------------------------------------
  // The mutant's request equals the design's once both halves were reset
  // ---------------------------------------------------------------------------
  always @* begin
    if (fabric_seen && core_seen) assert (request_mutant == request);
  end

  // The windows do differ after both resets, and requests do pass
  always @* begin
    cover (fabric_seen && core_seen && windows_differ);
    cover (fabric_seen && core_seen && request);
  end

endmodule
