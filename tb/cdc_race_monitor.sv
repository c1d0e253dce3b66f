// -----------------------------------------------------------------------------
// cdc_race_monitor.sv : reset toggle flips seen ahead of the reset
// -----------------------------------------------------------------------------
`timescale 1ps / 1ps

// Bound into cfg_cdc in the settling build only, because the sign-off bench
// must not reach inside the design
module cdc_race_monitor (
  input logic hclk,
  input logic hresetn,
  input logic request_toggle,
  input logic fabric_reset,
  input logic core_in_reset,
  input logic ack_synced,
  input logic ack_synced_last,
  input logic rx_clk,
  input logic rst_n,
  input logic ack_toggle,
  input logic core_reset,
  input logic fabric_in_reset,
  input logic request_synced,
  input logic request_synced_last
);

  logic request_toggle_last = 1'b0;
  logic fabric_reset_last   = 1'b0;
  logic request_by_reset    = 1'b0;
  logic ack_toggle_last     = 1'b0;
  logic core_reset_last     = 1'b0;
  logic ack_by_reset        = 1'b0;

  // Request toggle. Each flip is sampled just after its edge, because the
  // far side can detect it before the next hclk edge. A flip with the status
  // set is a reset flip, which always clears the toggle, and the far side
  // counts it when it detects the fall with the reset not yet seen.
  always @(posedge hclk) begin
    #1;
    if (request_toggle != request_toggle_last) request_by_reset = fabric_reset;
    request_toggle_last = request_toggle;
    fabric_reset_last   = fabric_reset;
  end

  always @(posedge rx_clk) begin
    if (request_synced_last && !request_synced && request_by_reset && rst_n && !fabric_in_reset)
      $display("SETTLE request toggle ahead of the fabric reset at %0t ps", $time);
  end

  // Acknowledge toggle
  always @(posedge rx_clk) begin
    #1;
    if (ack_toggle != ack_toggle_last) ack_by_reset = core_reset && !core_reset_last;
    ack_toggle_last = ack_toggle;
    core_reset_last = core_reset;
  end

  always @(posedge hclk) begin
    if (ack_synced_last && !ack_synced && ack_by_reset && hresetn && !core_in_reset)
      $display("SETTLE acknowledge toggle ahead of the core reset at %0t ps", $time);
  end

endmodule

bind cfg_cdc cdc_race_monitor u_race_monitor (
  .hclk                (hclk),
  .hresetn             (hresetn),
  .request_toggle      (request_toggle),
  .fabric_reset        (fabric_reset),
  .core_in_reset       (core_in_reset),
  .ack_synced          (ack_synced),
  .ack_synced_last     (ack_synced_last),
  .rx_clk              (rx_clk),
  .rst_n               (rst_n),
  .ack_toggle          (ack_toggle),
  .core_reset          (core_reset),
  .fabric_in_reset     (fabric_in_reset),
  .request_synced      (request_synced),
  .request_synced_last (request_synced_last)
);
