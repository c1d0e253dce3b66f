// -----------------------------------------------------------------------------
// landing_monitor.sv : erasure register writes against their landing edges
// -----------------------------------------------------------------------------
`timescale 1ps / 1ps

// Bound into cfg_master in the landing build only, because the sign-off bench
// must not reach inside the design. Each write taken is matched with the next
// line of landing.hex, so a missing or extra write shows as well.
module landing_monitor (
  input logic            rx_clk,
  input logic            rst_n,
  input logic            request,
  input logic            request_write,
  input logic [9:0]      request_address,
  input logic [15:0]     request_data,
  input logic [7:0][5:0] erase_back,
  input logic [7:0][5:0] erase_fwd,
  input logic [7:0]      lane_erase
);

  localparam int          MAX_WRITES = 1 << 10;
  localparam logic [31:0] GAP_WRITE  = 32'hFFFF_FFFF;

  logic [75:0] listed [0:MAX_WRITES-1];
  int          count;
  int          taken;

  function automatic int count_values(string path);
    int    file;
    int    values;
    string line;
    file = $fopen(path, "r");
    if (file == 0) return -1;
    values = 0;
    while ($fgets(line, file) > 0)
      if (line.len() > 0 && line[0] != "/" && line[0] != " " && line[0] != "\n") values++;
    $fclose(file);
    return values;
  endfunction

  function automatic void error(string message);
    $display("LANDING ERROR at %0t ps: %s", $time, message);
    $display("BENCH FAIL");
  endfunction

  // Landing list of the case
  initial begin
    string test_name;
    string folder;
    string path;
    taken = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    path  = {folder, "/", test_name, "/landing.hex"};
    count = count_values(path);
    if (count <= 0 || count > MAX_WRITES) error($sformatf("%s holds no landing list", path));
    else $readmemh(path, listed, 0, count - 1);
  end

  // The register loads at the edge that samples the request, and the cycle
  // number of the testbench is read once that edge has been counted
  always @(posedge rx_clk) begin
    logic [9:0]  address;
    logic [15:0] data;
    logic [31:0] edge_listed;
    logic [15:0] operation;
    logic [11:0] listed_address;
    logic [15:0] listed_data;
    logic [2:0]  lane;
    int          landed;

    if (rst_n && request && request_write && request_address[9]) begin
      address = request_address;
      data    = request_data;
      lane    = address[2:0];
      #1;
      landed = veranda_dfe_tb.cycle;

      if (taken >= count) begin
        error($sformatf("write of 0x%04h to 0x%03h at edge %0d is not listed", data, {address, 2'b00}, landed));
      end else begin
        {edge_listed, operation, listed_address, listed_data} = listed[taken];
        if (address[3] ? lane_erase != data[7:0] : {erase_fwd[lane], erase_back[lane]} != {data[13:8], data[5:0]})
          error($sformatf("write of 0x%04h to 0x%03h at edge %0d did not load the register",
                          data, {address, 2'b00}, landed));
        if ({address, 2'b00} != listed_address || data != listed_data)
          error($sformatf("write of 0x%04h to 0x%03h at edge %0d, operation %0d writes 0x%04h to 0x%03h",
                          data, {address, 2'b00}, landed, operation, listed_data, listed_address));
        else if (edge_listed == GAP_WRITE)
          $display("LANDING op %0d 0x%03h 0x%04h at edge %0d, in a gap", operation, listed_address, data, landed);
        else if (landed != int'(edge_listed))
          error($sformatf("operation %0d lands at edge %0d, the vectors use edge %0d",
                          operation, landed, edge_listed));
        else
          $display("LANDING op %0d 0x%03h 0x%04h at edge %0d as listed", operation, listed_address, data, landed);
      end
      taken++;
    end
  end

endmodule

bind cfg_master landing_monitor u_landing_monitor (
  .rx_clk          (rx_clk),
  .rst_n           (rst_n),
  .request         (request),
  .request_write   (request_write),
  .request_address (request_address),
  .request_data    (request_data),
  .erase_back      (erase_back),
  .erase_fwd       (erase_fwd),
  .lane_erase      (lane_erase)
);
