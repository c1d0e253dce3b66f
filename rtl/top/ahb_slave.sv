// -----------------------------------------------------------------------------
// ahb_slave.sv : AHB-Lite slave and STATUS register
// -----------------------------------------------------------------------------
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        core_in_reset,
  output logic        start,
  output logic        launch,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [15:0] ack_data
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic   transfer;
  logic   word_size;
  logic   status_hit;
  logic   core_hit;
  logic   unmapped;
  logic   refused;
  logic   reading;
  logic   status_write;
  logic   sticky;
  logic   sticky_next;

  // Address phase decode
  assign transfer   = state == IDLE && hsel && hready && htrans[1];
  assign word_size  = hsize == 3'b010;
  assign status_hit = haddr[11:2] == 10'h300;
  assign core_hit   = !haddr[11] || haddr[11:5] == 7'h40 || haddr[11:2] == 10'h208;
  assign unmapped   = !core_hit && !status_hit;
  assign refused    = !word_size || unmapped || (core_hit && core_in_reset);
  assign start      = transfer && !refused && core_hit;
  assign launch     = state == LAUNCH && !core_in_reset;

  // Transfer state and registered response. hrdata changes only with a read
  // response and holds between them.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else begin
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (transfer && refused) begin
            state     <= ERROR;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (start) begin
            state     <= LAUNCH;
            hreadyout <= 1'b0;
          end else if (transfer && !hwrite) begin
            hrdata <= {30'b0, sticky_next, core_in_reset};
          end
        end
        LAUNCH: begin
          if (core_in_reset) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_in_reset || (ack && ack_error)) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (ack) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
            if (reading)
              hrdata <= {16'b0, ack_data};
          end
        end
        // Second ERROR cycle, hresp held
        ERROR: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (start)
      reading <= !hwrite;
  end

  // STATUS
  always_ff @(posedge hclk) begin
    if (!hresetn)
      status_write <= 1'b0;
    else
      status_write <= transfer && word_size && status_hit && hwrite;
  end

  assign sticky_next = core_in_reset || (sticky && !(status_write && hwdata[1]));

  always_ff @(posedge hclk) begin
    if (!hresetn)
      sticky <= 1'b1;
    else
      sticky <= sticky_next;
  end

endmodule
