// -----------------------------------------------------------------------------
// lane_config.sv : configuration chain stage and lane registers
// -----------------------------------------------------------------------------
module lane_config
  import veranda_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [CHAIN_BITS-1:0]                cfg_in,
  output logic [CHAIN_BITS-1:0]                cfg_out,
  input  logic [ACC_BITS-1:0]                  tap1_acc,
  input  logic [TARGETS-1:0][ACC_BITS-1:0]     target_acc,
  input  logic signed [THR_BITS-1:0]           threshold [THRESHOLDS],
  input  logic [FLOAT_TAPS-1:0][ACC_BITS-1:0]  float_acc,
  output logic                                 adapt_tap1,
  output logic                                 adapt_float,
  output logic                                 adapt_thr,
  output logic [2:0]                           mu_tap,
  output logic [2:0]                           mu_thr,
  output logic [2:0]                           rel_shift,
  output logic [2:0]                           burst_rel,
  output logic [TAP1_BITS-1:0]                 burst_tap,
  output logic [FLOAT_TAPS-1:0][4:0]           position,
  output logic                                 tap1_write,
  output logic [TARGETS-1:0]                   target_write,
  output logic [FLOAT_TAPS-1:0]                float_write,
  output logic [ACC_BITS-1:0]                  write_data
);

  // Register index
  localparam int CTRL_INDEX  = 0;
  localparam int BURST_INDEX = 1;
  localparam int TAP1_INDEX  = 2;
  localparam int THR_INDEX   = 3;
  localparam int FTAP_INDEX  = 10;
  localparam int FPOS_INDEX  = 16;
  localparam int INFO_INDEX  = 22;
  localparam int LVL_INDEX   = 23;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        response;
    logic [2:0]  hop;
    logic [9:0]  address;
    logic [15:0] data;
  } chain_word_t;

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------
  chain_word_t request;
  logic        act;
  logic        write_strobe;
  logic        ctrl_write;
  logic        burst_write;
  logic [FLOAT_TAPS-1:0] position_write;

  assign request      = cfg_in;
  assign act          = request.valid && !request.response && request.hop == '0;
  assign write_strobe = act && request.write;
  assign write_data   = request.data;
  assign ctrl_write   = write_strobe && request.address == 10'(CTRL_INDEX);
  assign burst_write  = write_strobe && request.address == 10'(BURST_INDEX);
  assign tap1_write   = write_strobe && request.address == 10'(TAP1_INDEX);

  // THRj is read-only, so its writes are answered and dropped
  for (genvar k = 0; k < TARGETS; k++) begin : g_target_write
    assign target_write[k] = write_strobe && request.address == 10'(LVL_INDEX + k);
  end

  for (genvar k = 0; k < FLOAT_TAPS; k++) begin : g_float_write
    assign float_write[k]    = write_strobe && request.address == 10'(FTAP_INDEX + k);
    assign position_write[k] = write_strobe && request.address == 10'(FPOS_INDEX + k);
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [15:0] read_data;

  always_comb begin
    read_data = '0;
    if (request.address == 10'(CTRL_INDEX)) begin
      read_data = {1'b0, rel_shift, 1'b0, mu_thr, 1'b0, mu_tap, 1'b0, adapt_thr, adapt_float, adapt_tap1};
    end
    if (request.address == 10'(BURST_INDEX)) begin
      read_data = {1'b0, burst_tap, 5'b0, burst_rel};
    end
    if (request.address == 10'(TAP1_INDEX)) begin
      read_data = tap1_acc;
    end
    for (int j = 0; j < THRESHOLDS; j++) begin
      if (request.address == 10'(THR_INDEX + j)) begin
        read_data = {threshold[j], 7'b0};
      end
    end
    for (int k = 0; k < FLOAT_TAPS; k++) begin
      if (request.address == 10'(FTAP_INDEX + k)) begin
        read_data = float_acc[k];
      end
      if (request.address == 10'(FPOS_INDEX + k)) begin
        read_data = 16'(position[k]);
      end
    end
    if (request.address == 10'(INFO_INDEX)) begin
      read_data = 16'(FLOAT_TAPS);
    end
    for (int k = 0; k < TARGETS; k++) begin
      if (request.address == 10'(LVL_INDEX + k)) begin
        read_data = target_acc[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chain stage
  // ---------------------------------------------------------------------------
  chain_word_t response;

  always_comb begin
    response = request;
    if (act) begin
      response.response = 1'b1;
      if (!request.write) begin
        response.data = read_data;
      end
    end else if (request.valid && !request.response) begin
      response.hop = request.hop - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out <= '0;
    end else begin
      cfg_out <= response;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  logic config_clk;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (write_strobe || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      adapt_tap1  <= 1'b0;
      adapt_float <= 1'b0;
      adapt_thr   <= 1'b0;
      mu_tap      <= 3'd2;
      mu_thr      <= 3'd2;
      rel_shift   <= 3'd2;
    end else if (ctrl_write) begin
      adapt_tap1  <= request.data[0];
      adapt_float <= request.data[1];
      adapt_thr   <= request.data[2];
      mu_tap      <= request.data[6:4];
      mu_thr      <= request.data[10:8];
      rel_shift   <= request.data[14:12];
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      burst_rel <= '0;
      burst_tap <= '1;
    end else if (burst_write) begin
      burst_rel <= request.data[2:0];
      burst_tap <= request.data[14:8];
    end
  end

  // FPOS4 and FPOS5 reset to 8k modulo 32, the field being five bits wide
  for (genvar k = 0; k < FLOAT_TAPS; k++) begin : g_position
    always_ff @(posedge config_clk) begin
      if (!rst_n) begin
        position[k] <= 5'(8 * k);
      end else if (position_write[k]) begin
        position[k] <= request.data[4:0];
      end
    end
  end

endmodule
