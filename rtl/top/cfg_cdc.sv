// -----------------------------------------------------------------------------
// cfg_cdc.sv : configuration handshake between hclk and rx_clk
// -----------------------------------------------------------------------------
module cfg_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        start,
  input  logic        start_write,
  input  logic [9:0]  start_address,
  input  logic        launch,
  input  logic [15:0] launch_data,
  output logic        core_in_reset,
  output logic        ack,
  output logic        ack_error,
  output logic [15:0] ack_data,
  input  logic        rx_clk,
  input  logic        rst_n,
  output logic        fabric_in_reset,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [15:0] request_data,
  input  logic        response,
  input  logic        response_error,
  input  logic [15:0] response_data
);

  logic       request_toggle;
  logic       fabric_reset;
  logic       ack_toggle;
  logic       ack_synced;
  logic       ack_synced_last;
  logic [2:0] ack_window;
  logic       core_reset;
  logic       request_synced;
  logic       request_synced_last;
  logic [2:0] request_window;

  // ---------------------------------------------------------------------------
  // Fabric half
  // ---------------------------------------------------------------------------

  // Request payload. It is held from the toggle flip until the access
  // completes, so its paths into rx_clk need only a max-delay bound.
  always_ff @(posedge hclk) begin
    if (start) begin
      request_write   <= start_write;
      request_address <= start_address;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch)
      request_data <= request_write ? launch_data : 16'b0;
  end

  // Fabric reset status
  always_ff @(posedge hclk) begin
    fabric_reset <= !hresetn;
  end

  // Request toggle. It is cleared from the status rather than the pin, because
  // an asynchronous assertion can reach two flops one edge apart, and the
  // discard window needs the status to change no later than the toggle.
  always_ff @(posedge hclk) begin
    if (fabric_reset)
      request_toggle <= 1'b0;
    else if (launch)
      request_toggle <= !request_toggle;
  end

  // Core reset as seen on hclk
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_reset),
    .q     (core_in_reset)
  );

  // The far toggle synchronizer has no reset, so the detector keeps following
  // the far toggle through a reset of either side and sees no stale change.
  sync_2ff u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  always_ff @(posedge hclk) begin
    ack_synced_last <= ack_synced;
  end

  // Acknowledge discard window
  always_ff @(posedge hclk) begin
    if (!hresetn || core_in_reset)
      ack_window <= '0;
    else
      ack_window <= {ack_window[1:0], ack_synced != ack_synced_last};
  end

  assign ack = ack_window[2] && !core_in_reset;

  // ---------------------------------------------------------------------------
  // Core half
  // ---------------------------------------------------------------------------

  // Core reset status, on the same edge as the acknowledge toggle
  always_ff @(posedge rx_clk) begin
    core_reset <= !rst_n;
  end

  // Fabric reset as seen on rx_clk
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_fabric_reset_sync (
    .clk   (rx_clk),
    .rst_n (rst_n),
    .d     (fabric_reset),
    .q     (fabric_in_reset)
  );

  // Request detector
  sync_2ff u_request_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_synced)
  );

  always_ff @(posedge rx_clk) begin
    request_synced_last <= request_synced;
  end

  // Request discard window
  always_ff @(posedge rx_clk) begin
    if (!rst_n || fabric_in_reset)
      request_window <= '0;
    else
      request_window <= {request_window[1:0], request_synced != request_synced_last};
  end

  assign request = request_window[2] && !fabric_in_reset;

  // Acknowledge toggle and response, held for the fabric until the next request
  always_ff @(posedge rx_clk) begin
    if (!rst_n)
      ack_toggle <= 1'b0;
    else if (response)
      ack_toggle <= !ack_toggle;
  end

  always_ff @(posedge rx_clk) begin
    if (response) begin
      ack_error <= response_error;
      ack_data  <= response_data;
    end
  end

endmodule
