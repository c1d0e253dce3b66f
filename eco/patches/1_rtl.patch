diff --git a/rtl/top/ahb_slave.sv b/rtl/top/ahb_slave.sv
index 3b8d848..78dc304 100644
--- a/rtl/top/ahb_slave.sv
+++ b/rtl/top/ahb_slave.sv
@@ -48,7 +48,7 @@ module ahb_slave (
   assign transfer   = state == IDLE && hsel && hready && htrans[1];
   assign word_size  = hsize == 3'b010;
   assign status_hit = haddr[11:2] == 10'h300;
-  assign core_hit   = !haddr[11] || haddr[11:5] == 7'h40;
+  assign core_hit   = !haddr[11] || haddr[11:5] == 7'h40 || haddr[11:2] == 10'h208;
   assign refused    = !word_size || (core_hit && core_in_reset);
   assign start      = transfer && !refused && core_hit;
   assign launch     = state == LAUNCH && !core_in_reset;
diff --git a/rtl/top/cfg_master.sv b/rtl/top/cfg_master.sv
index c5cb276..7d8a4f8 100644
--- a/rtl/top/cfg_master.sv
+++ b/rtl/top/cfg_master.sv
@@ -1,5 +1,5 @@
 // -----------------------------------------------------------------------------
-// cfg_master.sv : configuration chain master and ERASE registers
+// cfg_master.sv : configuration chain master and erasure registers
 // -----------------------------------------------------------------------------
 module cfg_master (
   input  logic            rx_clk,
@@ -17,10 +17,12 @@ module cfg_master (
   input  logic [31:0]     chain_return,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [7:0][5:0] erase_back,
-  output logic [7:0][5:0] erase_fwd
+  output logic [7:0][5:0] erase_fwd,
+  output logic [7:0]      lane_erase
 );
 
   logic        erase_access;
+  logic        lane_access;
   logic [2:0]  erase_lane;
   logic        chain_access;
   logic        waiting;
@@ -30,6 +32,7 @@ module cfg_master (
 
   // Request decode
   assign erase_access = request_address[9];
+  assign lane_access  = request_address[3];
   assign erase_lane   = request_address[2:0];
   assign chain_access = request && !erase_access;
 
@@ -71,15 +74,25 @@ module cfg_master (
     if (!rst_n) begin
       erase_back <= '0;
       erase_fwd  <= '0;
-    end else if (request && erase_access && request_write) begin
+    end else if (request && erase_access && !lane_access && request_write) begin
       erase_back[erase_lane] <= request_data[5:0];
       erase_fwd[erase_lane]  <= request_data[13:8];
     end
   end
 
+  // LANEERASE register
+  always_ff @(posedge rx_clk) begin
+    if (!rst_n)
+      lane_erase <= '0;
+    else if (request && erase_access && lane_access && request_write)
+      lane_erase <= request_data[7:0];
+  end
+
   // Response
   assign response       = (request && erase_access) || (waiting && return_valid && !fabric_in_reset);
   assign response_error = waiting && !return_answered;
-  assign response_data  = waiting ? return_data : {2'b0, erase_fwd[erase_lane], 2'b0, erase_back[erase_lane]};
+  assign response_data  = waiting      ? return_data :
+                          lane_access  ? {8'b0, lane_erase} :
+                                         {2'b0, erase_fwd[erase_lane], 2'b0, erase_back[erase_lane]};
 
 endmodule
diff --git a/rtl/top/erasure_mark.sv b/rtl/top/erasure_mark.sv
index 4a07a79..054ac66 100644
--- a/rtl/top/erasure_mark.sv
+++ b/rtl/top/erasure_mark.sv
@@ -6,6 +6,7 @@ module erasure_mark (
   input  logic        rst_n,
   input  logic [5:0]  erase_back,
   input  logic [5:0]  erase_fwd,
+  input  logic        lane_erase,
   input  logic [7:0]  res_burst,
   input  logic        line_valid,
   input  logic [23:0] line_decision,
@@ -43,7 +44,8 @@ module erasure_mark (
       forward_count <= forward_count - 6'd1;
   end
 
-  assign erase = |(marks & window) || forward_count != 6'd0;
+  // A forced lane marks every word, so held bits carry it too
+  assign erase = |(marks & window) || forward_count != 6'd0 || lane_erase;
 
   // Output stage
   always_ff @(posedge rx_clk) begin
diff --git a/rtl/top/lane_output.sv b/rtl/top/lane_output.sv
index acc69cf..820a790 100644
--- a/rtl/top/lane_output.sv
+++ b/rtl/top/lane_output.sv
@@ -6,6 +6,7 @@ module lane_output (
   input  logic        rst_n,
   input  logic [5:0]  erase_back,
   input  logic [5:0]  erase_fwd,
+  input  logic        lane_erase,
   input  logic        res_valid,
   input  logic [23:0] res_decision,
   input  logic [23:0] res_reliability,
@@ -37,6 +38,7 @@ module lane_output (
     .rst_n         (rst_n),
     .erase_back    (erase_back),
     .erase_fwd     (erase_fwd),
+    .lane_erase    (lane_erase),
     .res_burst     (res_burst),
     .line_valid    (line_valid),
     .line_decision (line_decision),
diff --git a/rtl/top/veranda_dfe.sv b/rtl/top/veranda_dfe.sv
index 0fbc631..948f6af 100644
--- a/rtl/top/veranda_dfe.sv
+++ b/rtl/top/veranda_dfe.sv
@@ -45,6 +45,7 @@ module veranda_dfe
   logic [LANES:0][CHAIN_BITS-1:0] chain;
   logic [LANES-1:0][5:0]          erase_back;
   logic [LANES-1:0][5:0]          erase_fwd;
+  logic [LANES-1:0]               lane_erase;
   logic                           core_in_reset;
   logic                           start;
   logic                           launch;
@@ -323,6 +324,7 @@ module veranda_dfe
     .rst_n           (core_rst_n),
     .erase_back      (erase_back[0]),
     .erase_fwd       (erase_fwd[0]),
+    .lane_erase      (lane_erase[0]),
     .res_valid       (res_valid[0]),
     .res_decision    (res_decision[0]),
     .res_reliability (res_reliability[0]),
@@ -337,6 +339,7 @@ module veranda_dfe
     .rst_n           (core_rst_n),
     .erase_back      (erase_back[1]),
     .erase_fwd       (erase_fwd[1]),
+    .lane_erase      (lane_erase[1]),
     .res_valid       (res_valid[1]),
     .res_decision    (res_decision[1]),
     .res_reliability (res_reliability[1]),
@@ -351,6 +354,7 @@ module veranda_dfe
     .rst_n           (core_rst_n),
     .erase_back      (erase_back[2]),
     .erase_fwd       (erase_fwd[2]),
+    .lane_erase      (lane_erase[2]),
     .res_valid       (res_valid[2]),
     .res_decision    (res_decision[2]),
     .res_reliability (res_reliability[2]),
@@ -365,6 +369,7 @@ module veranda_dfe
     .rst_n           (core_rst_n),
     .erase_back      (erase_back[3]),
     .erase_fwd       (erase_fwd[3]),
+    .lane_erase      (lane_erase[3]),
     .res_valid       (res_valid[3]),
     .res_decision    (res_decision[3]),
     .res_reliability (res_reliability[3]),
@@ -379,6 +384,7 @@ module veranda_dfe
     .rst_n           (core_rst_n),
     .erase_back      (erase_back[4]),
     .erase_fwd       (erase_fwd[4]),
+    .lane_erase      (lane_erase[4]),
     .res_valid       (res_valid[4]),
     .res_decision    (res_decision[4]),
     .res_reliability (res_reliability[4]),
@@ -393,6 +399,7 @@ module veranda_dfe
     .rst_n           (core_rst_n),
     .erase_back      (erase_back[5]),
     .erase_fwd       (erase_fwd[5]),
+    .lane_erase      (lane_erase[5]),
     .res_valid       (res_valid[5]),
     .res_decision    (res_decision[5]),
     .res_reliability (res_reliability[5]),
@@ -407,6 +414,7 @@ module veranda_dfe
     .rst_n           (core_rst_n),
     .erase_back      (erase_back[6]),
     .erase_fwd       (erase_fwd[6]),
+    .lane_erase      (lane_erase[6]),
     .res_valid       (res_valid[6]),
     .res_decision    (res_decision[6]),
     .res_reliability (res_reliability[6]),
@@ -421,6 +429,7 @@ module veranda_dfe
     .rst_n           (core_rst_n),
     .erase_back      (erase_back[7]),
     .erase_fwd       (erase_fwd[7]),
+    .lane_erase      (lane_erase[7]),
     .res_valid       (res_valid[7]),
     .res_decision    (res_decision[7]),
     .res_reliability (res_reliability[7]),
@@ -493,7 +502,8 @@ module veranda_dfe
     .chain_launch    (chain[0]),
     .chain_return    (chain[8]),
     .erase_back      (erase_back),
-    .erase_fwd       (erase_fwd)
+    .erase_fwd       (erase_fwd),
+    .lane_erase      (lane_erase)
   );
 
 endmodule
