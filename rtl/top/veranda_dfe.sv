// -----------------------------------------------------------------------------
// veranda_dfe.sv : eight-lane PAM8 decision-feedback equalizer, top level
// -----------------------------------------------------------------------------
module veranda_dfe
  import veranda_pkg::*;
(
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
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]  scan_out
);

  logic                           core_rst_n;
  logic [LANES-1:0]               feed_rst_n;
  logic [LANES-1:0]               out_rst_n;
  logic                           valid_rst_n;
  logic                           west_rst_n;
  logic                           smp_valid;
  logic [LANES-1:0]               lane_rst_n;
  logic [LANES-1:0][63:0]         smp_data;
  logic [LANES-1:0][7:0]          err_sign;
  logic [LANES-1:0]               res_valid;
  logic [LANES-1:0][23:0]         res_decision;
  logic [LANES-1:0][23:0]         res_reliability;
  logic [LANES-1:0][7:0]          res_burst;
  logic [LANES:0][CHAIN_BITS-1:0] chain;
  logic [LANES-1:0][5:0]          erase_back;
  logic [LANES-1:0][5:0]          erase_fwd;
  logic [LANES-1:0]               lane_erase;
  logic                           core_in_reset;
  logic                           start;
  logic                           launch;
  logic                           ack;
  logic                           ack_error;
  logic [15:0]                    ack_data;
  logic                           fabric_in_reset;
  logic                           request;
  logic                           request_write;
  logic [9:0]                     request_address;
  logic [15:0]                    request_data;
  logic                           response;
  logic                           response_error;
  logic [15:0]                    response_data;

  // ---------------------------------------------------------------------------
  // Core reset and word valid
  // ---------------------------------------------------------------------------

  reset_sync u_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // One fan-out register per region: each lane's feeder slice and output
  // slice, the valid feeder and the west block. Every consumer of the core
  // reset takes it from its own region's register.
  reset_fanout u_rst_valid (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (valid_rst_n)
  );

  reset_fanout u_rst_west (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (west_rst_n)
  );

  valid_feeder u_valid (
    .rx_clk        (rx_clk),
    .rst_n         (valid_rst_n),
    .ffe_valid     (ffe_valid),
    .smp_valid     (smp_valid),
    .ffe_err_valid (ffe_err_valid)
  );

  // ---------------------------------------------------------------------------
  // Feeders
  // ---------------------------------------------------------------------------

  reset_fanout u_rst_feed0 (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (feed_rst_n[0])
  );

  ffe_feeder u_feed0 (
    .rx_clk       (rx_clk),
    .rst_n        (feed_rst_n[0]),
    .sample       (ffe_sample[63:0]),
    .err_sign     (err_sign[0]),
    .smp_data     (smp_data[0]),
    .ffe_err_sign (ffe_err_sign[7:0]),
    .lane_rst_n   (lane_rst_n[0])
  );

  reset_fanout u_rst_feed1 (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (feed_rst_n[1])
  );

  ffe_feeder u_feed1 (
    .rx_clk       (rx_clk),
    .rst_n        (feed_rst_n[1]),
    .sample       (ffe_sample[127:64]),
    .err_sign     (err_sign[1]),
    .smp_data     (smp_data[1]),
    .ffe_err_sign (ffe_err_sign[15:8]),
    .lane_rst_n   (lane_rst_n[1])
  );

  reset_fanout u_rst_feed2 (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (feed_rst_n[2])
  );

  ffe_feeder u_feed2 (
    .rx_clk       (rx_clk),
    .rst_n        (feed_rst_n[2]),
    .sample       (ffe_sample[191:128]),
    .err_sign     (err_sign[2]),
    .smp_data     (smp_data[2]),
    .ffe_err_sign (ffe_err_sign[23:16]),
    .lane_rst_n   (lane_rst_n[2])
  );

  reset_fanout u_rst_feed3 (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (feed_rst_n[3])
  );

  ffe_feeder u_feed3 (
    .rx_clk       (rx_clk),
    .rst_n        (feed_rst_n[3]),
    .sample       (ffe_sample[255:192]),
    .err_sign     (err_sign[3]),
    .smp_data     (smp_data[3]),
    .ffe_err_sign (ffe_err_sign[31:24]),
    .lane_rst_n   (lane_rst_n[3])
  );

  reset_fanout u_rst_feed4 (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (feed_rst_n[4])
  );

  ffe_feeder u_feed4 (
    .rx_clk       (rx_clk),
    .rst_n        (feed_rst_n[4]),
    .sample       (ffe_sample[319:256]),
    .err_sign     (err_sign[4]),
    .smp_data     (smp_data[4]),
    .ffe_err_sign (ffe_err_sign[39:32]),
    .lane_rst_n   (lane_rst_n[4])
  );

  reset_fanout u_rst_feed5 (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (feed_rst_n[5])
  );

  ffe_feeder u_feed5 (
    .rx_clk       (rx_clk),
    .rst_n        (feed_rst_n[5]),
    .sample       (ffe_sample[383:320]),
    .err_sign     (err_sign[5]),
    .smp_data     (smp_data[5]),
    .ffe_err_sign (ffe_err_sign[47:40]),
    .lane_rst_n   (lane_rst_n[5])
  );

  reset_fanout u_rst_feed6 (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (feed_rst_n[6])
  );

  ffe_feeder u_feed6 (
    .rx_clk       (rx_clk),
    .rst_n        (feed_rst_n[6]),
    .sample       (ffe_sample[447:384]),
    .err_sign     (err_sign[6]),
    .smp_data     (smp_data[6]),
    .ffe_err_sign (ffe_err_sign[55:48]),
    .lane_rst_n   (lane_rst_n[6])
  );

  reset_fanout u_rst_feed7 (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (feed_rst_n[7])
  );

  ffe_feeder u_feed7 (
    .rx_clk       (rx_clk),
    .rst_n        (feed_rst_n[7]),
    .sample       (ffe_sample[511:448]),
    .err_sign     (err_sign[7]),
    .smp_data     (smp_data[7]),
    .ffe_err_sign (ffe_err_sign[63:56]),
    .lane_rst_n   (lane_rst_n[7])
  );

  // ---------------------------------------------------------------------------
  // Lane tiles
  // ---------------------------------------------------------------------------

  dfe_lane u_lane0 (
    .rx_clk          (rx_clk),
    .lane_rst_n      (lane_rst_n[0]),
    .smp_data        (smp_data[0]),
    .smp_valid       (smp_valid),
    .err_sign        (err_sign[0]),
    .res_decision    (res_decision[0]),
    .res_reliability (res_reliability[0]),
    .res_burst       (res_burst[0]),
    .res_valid       (res_valid[0]),
    .cfg_in          (chain[0]),
    .cfg_out         (chain[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  dfe_lane u_lane1 (
    .rx_clk          (rx_clk),
    .lane_rst_n      (lane_rst_n[1]),
    .smp_data        (smp_data[1]),
    .smp_valid       (smp_valid),
    .err_sign        (err_sign[1]),
    .res_decision    (res_decision[1]),
    .res_reliability (res_reliability[1]),
    .res_burst       (res_burst[1]),
    .res_valid       (res_valid[1]),
    .cfg_in          (chain[1]),
    .cfg_out         (chain[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  dfe_lane u_lane2 (
    .rx_clk          (rx_clk),
    .lane_rst_n      (lane_rst_n[2]),
    .smp_data        (smp_data[2]),
    .smp_valid       (smp_valid),
    .err_sign        (err_sign[2]),
    .res_decision    (res_decision[2]),
    .res_reliability (res_reliability[2]),
    .res_burst       (res_burst[2]),
    .res_valid       (res_valid[2]),
    .cfg_in          (chain[2]),
    .cfg_out         (chain[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  dfe_lane u_lane3 (
    .rx_clk          (rx_clk),
    .lane_rst_n      (lane_rst_n[3]),
    .smp_data        (smp_data[3]),
    .smp_valid       (smp_valid),
    .err_sign        (err_sign[3]),
    .res_decision    (res_decision[3]),
    .res_reliability (res_reliability[3]),
    .res_burst       (res_burst[3]),
    .res_valid       (res_valid[3]),
    .cfg_in          (chain[3]),
    .cfg_out         (chain[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );

  dfe_lane u_lane4 (
    .rx_clk          (rx_clk),
    .lane_rst_n      (lane_rst_n[4]),
    .smp_data        (smp_data[4]),
    .smp_valid       (smp_valid),
    .err_sign        (err_sign[4]),
    .res_decision    (res_decision[4]),
    .res_reliability (res_reliability[4]),
    .res_burst       (res_burst[4]),
    .res_valid       (res_valid[4]),
    .cfg_in          (chain[4]),
    .cfg_out         (chain[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32])
  );

  dfe_lane u_lane5 (
    .rx_clk          (rx_clk),
    .lane_rst_n      (lane_rst_n[5]),
    .smp_data        (smp_data[5]),
    .smp_valid       (smp_valid),
    .err_sign        (err_sign[5]),
    .res_decision    (res_decision[5]),
    .res_reliability (res_reliability[5]),
    .res_burst       (res_burst[5]),
    .res_valid       (res_valid[5]),
    .cfg_in          (chain[5]),
    .cfg_out         (chain[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[47:40]),
    .scan_out        (scan_out[47:40])
  );

  dfe_lane u_lane6 (
    .rx_clk          (rx_clk),
    .lane_rst_n      (lane_rst_n[6]),
    .smp_data        (smp_data[6]),
    .smp_valid       (smp_valid),
    .err_sign        (err_sign[6]),
    .res_decision    (res_decision[6]),
    .res_reliability (res_reliability[6]),
    .res_burst       (res_burst[6]),
    .res_valid       (res_valid[6]),
    .cfg_in          (chain[6]),
    .cfg_out         (chain[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[55:48]),
    .scan_out        (scan_out[55:48])
  );

  dfe_lane u_lane7 (
    .rx_clk          (rx_clk),
    .lane_rst_n      (lane_rst_n[7]),
    .smp_data        (smp_data[7]),
    .smp_valid       (smp_valid),
    .err_sign        (err_sign[7]),
    .res_decision    (res_decision[7]),
    .res_reliability (res_reliability[7]),
    .res_burst       (res_burst[7]),
    .res_valid       (res_valid[7]),
    .cfg_in          (chain[7]),
    .cfg_out         (chain[8]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[63:56]),
    .scan_out        (scan_out[63:56])
  );

  // Top chains, stitched after placement
  assign scan_out[71:64] = '0;

  // ---------------------------------------------------------------------------
  // Lane outputs
  // ---------------------------------------------------------------------------

  reset_fanout u_rst_out0 (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (out_rst_n[0])
  );

  lane_output u_out0 (
    .rx_clk          (rx_clk),
    .rst_n           (out_rst_n[0]),
    .erase_back      (erase_back[0]),
    .erase_fwd       (erase_fwd[0]),
    .lane_erase      (lane_erase[0]),
    .res_valid       (res_valid[0]),
    .res_decision    (res_decision[0]),
    .res_reliability (res_reliability[0]),
    .res_burst       (res_burst[0]),
    .fec_symbol      (fec_symbol[29:0]),
    .fec_erase       (fec_erase[2:0]),
    .fec_valid       (fec_valid[2:0])
  );

  reset_fanout u_rst_out1 (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (out_rst_n[1])
  );

  lane_output u_out1 (
    .rx_clk          (rx_clk),
    .rst_n           (out_rst_n[1]),
    .erase_back      (erase_back[1]),
    .erase_fwd       (erase_fwd[1]),
    .lane_erase      (lane_erase[1]),
    .res_valid       (res_valid[1]),
    .res_decision    (res_decision[1]),
    .res_reliability (res_reliability[1]),
    .res_burst       (res_burst[1]),
    .fec_symbol      (fec_symbol[59:30]),
    .fec_erase       (fec_erase[5:3]),
    .fec_valid       (fec_valid[5:3])
  );

  reset_fanout u_rst_out2 (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (out_rst_n[2])
  );

  lane_output u_out2 (
    .rx_clk          (rx_clk),
    .rst_n           (out_rst_n[2]),
    .erase_back      (erase_back[2]),
    .erase_fwd       (erase_fwd[2]),
    .lane_erase      (lane_erase[2]),
    .res_valid       (res_valid[2]),
    .res_decision    (res_decision[2]),
    .res_reliability (res_reliability[2]),
    .res_burst       (res_burst[2]),
    .fec_symbol      (fec_symbol[89:60]),
    .fec_erase       (fec_erase[8:6]),
    .fec_valid       (fec_valid[8:6])
  );

  reset_fanout u_rst_out3 (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (out_rst_n[3])
  );

  lane_output u_out3 (
    .rx_clk          (rx_clk),
    .rst_n           (out_rst_n[3]),
    .erase_back      (erase_back[3]),
    .erase_fwd       (erase_fwd[3]),
    .lane_erase      (lane_erase[3]),
    .res_valid       (res_valid[3]),
    .res_decision    (res_decision[3]),
    .res_reliability (res_reliability[3]),
    .res_burst       (res_burst[3]),
    .fec_symbol      (fec_symbol[119:90]),
    .fec_erase       (fec_erase[11:9]),
    .fec_valid       (fec_valid[11:9])
  );

  reset_fanout u_rst_out4 (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (out_rst_n[4])
  );

  lane_output u_out4 (
    .rx_clk          (rx_clk),
    .rst_n           (out_rst_n[4]),
    .erase_back      (erase_back[4]),
    .erase_fwd       (erase_fwd[4]),
    .lane_erase      (lane_erase[4]),
    .res_valid       (res_valid[4]),
    .res_decision    (res_decision[4]),
    .res_reliability (res_reliability[4]),
    .res_burst       (res_burst[4]),
    .fec_symbol      (fec_symbol[149:120]),
    .fec_erase       (fec_erase[14:12]),
    .fec_valid       (fec_valid[14:12])
  );

  reset_fanout u_rst_out5 (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (out_rst_n[5])
  );

  lane_output u_out5 (
    .rx_clk          (rx_clk),
    .rst_n           (out_rst_n[5]),
    .erase_back      (erase_back[5]),
    .erase_fwd       (erase_fwd[5]),
    .lane_erase      (lane_erase[5]),
    .res_valid       (res_valid[5]),
    .res_decision    (res_decision[5]),
    .res_reliability (res_reliability[5]),
    .res_burst       (res_burst[5]),
    .fec_symbol      (fec_symbol[179:150]),
    .fec_erase       (fec_erase[17:15]),
    .fec_valid       (fec_valid[17:15])
  );

  reset_fanout u_rst_out6 (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (out_rst_n[6])
  );

  lane_output u_out6 (
    .rx_clk          (rx_clk),
    .rst_n           (out_rst_n[6]),
    .erase_back      (erase_back[6]),
    .erase_fwd       (erase_fwd[6]),
    .lane_erase      (lane_erase[6]),
    .res_valid       (res_valid[6]),
    .res_decision    (res_decision[6]),
    .res_reliability (res_reliability[6]),
    .res_burst       (res_burst[6]),
    .fec_symbol      (fec_symbol[209:180]),
    .fec_erase       (fec_erase[20:18]),
    .fec_valid       (fec_valid[20:18])
  );

  reset_fanout u_rst_out7 (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (out_rst_n[7])
  );

  lane_output u_out7 (
    .rx_clk          (rx_clk),
    .rst_n           (out_rst_n[7]),
    .erase_back      (erase_back[7]),
    .erase_fwd       (erase_fwd[7]),
    .lane_erase      (lane_erase[7]),
    .res_valid       (res_valid[7]),
    .res_decision    (res_decision[7]),
    .res_reliability (res_reliability[7]),
    .res_burst       (res_burst[7]),
    .fec_symbol      (fec_symbol[239:210]),
    .fec_erase       (fec_erase[23:21]),
    .fec_valid       (fec_valid[23:21])
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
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
    .rst_n           (west_rst_n),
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
    .rst_n           (west_rst_n),
    .fabric_in_reset (fabric_in_reset),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response        (response),
    .response_error  (response_error),
    .response_data   (response_data),
    .chain_launch    (chain[0]),
    .chain_return    (chain[8]),
    .erase_back      (erase_back),
    .erase_fwd       (erase_fwd),
    .lane_erase      (lane_erase)
  );

endmodule
