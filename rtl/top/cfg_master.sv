// -----------------------------------------------------------------------------
// cfg_master.sv : configuration chain master and erasure registers
// -----------------------------------------------------------------------------
module cfg_master (
  input  logic            rx_clk,
  input  logic            rst_n,
  input  logic            fabric_in_reset,
  input  logic            request,
  input  logic            request_write,
  input  logic [9:0]      request_address,
  input  logic [15:0]     request_data,
  output logic            response,
  output logic            response_error,
  output logic [15:0]     response_data,
  output logic [31:0]     chain_launch,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     chain_return,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0][5:0] erase_back,
  output logic [7:0][5:0] erase_fwd,
  output logic [7:0]      lane_erase
);

  logic        erase_access;
  logic        lane_access;
  logic [2:0]  erase_lane;
  logic        chain_access;
  logic        waiting;
  logic        return_valid;
  logic        return_answered;
  logic [15:0] return_data;

  // Request decode
  assign erase_access = request_address[9];
  assign lane_access  = request_address[3];
  assign erase_lane   = request_address[2:0];
  assign chain_access = request && !erase_access;

  // Chain word launch
  always_ff @(posedge rx_clk) begin
    if (!rst_n)
      chain_launch <= '0;
    else if (chain_access)
      chain_launch <= {1'b1, request_write, 1'b0, request_address[8:6], 4'b0, request_address[5:0], request_data};
    else
      chain_launch <= '0;
  end

  // Chain return register
  always_ff @(posedge rx_clk) begin
    if (!rst_n)
      return_valid <= 1'b0;
    else
      return_valid <= chain_return[31];
  end

  always_ff @(posedge rx_clk) begin
    return_answered <= chain_return[29];
    return_data     <= chain_return[15:0];
  end

  // Round trip
  always_ff @(posedge rx_clk) begin
    if (!rst_n || fabric_in_reset)
      waiting <= 1'b0;
    else if (chain_access)
      waiting <= 1'b1;
    else if (return_valid)
      waiting <= 1'b0;
  end

  // ERASE registers
  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      erase_back <= '0;
      erase_fwd  <= '0;
    end else if (request && erase_access && !lane_access && request_write) begin
      erase_back[erase_lane] <= request_data[5:0];
      erase_fwd[erase_lane]  <= request_data[13:8];
    end
  end

  // LANEERASE register
  always_ff @(posedge rx_clk) begin
    if (!rst_n)
      lane_erase <= '0;
    else if (request && erase_access && lane_access && request_write)
      lane_erase <= request_data[7:0];
  end

  // Response
  assign response       = (request && erase_access) || (waiting && return_valid && !fabric_in_reset);
  assign response_error = waiting && !return_answered;
  assign response_data  = waiting      ? return_data :
                          lane_access  ? {8'b0, lane_erase} :
                                         {2'b0, erase_fwd[erase_lane], 2'b0, erase_back[erase_lane]};

endmodule
