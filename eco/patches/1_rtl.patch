--- a/rtl/top/ahb_slave.sv
+++ b/rtl/top/ahb_slave.sv
@@ -38,6 +38,7 @@
   logic   word_size;
   logic   status_hit;
   logic   core_hit;
+  logic   unmapped;
   logic   refused;
   logic   reading;
   logic   status_write;
@@ -49,7 +50,8 @@
   assign word_size  = hsize == 3'b010;
   assign status_hit = haddr[11:2] == 10'h300;
   assign core_hit   = !haddr[11] || haddr[11:5] == 7'h40 || haddr[11:2] == 10'h208;
-  assign refused    = !word_size || (core_hit && core_in_reset);
+  assign unmapped   = !core_hit && !status_hit;
+  assign refused    = !word_size || unmapped || (core_hit && core_in_reset);
   assign start      = transfer && !refused && core_hit;
   assign launch     = state == LAUNCH && !core_in_reset;
 
@@ -73,7 +75,7 @@
             state     <= LAUNCH;
             hreadyout <= 1'b0;
           end else if (transfer && !hwrite) begin
-            hrdata <= status_hit ? {30'b0, sticky_next, core_in_reset} : 32'b0;
+            hrdata <= {30'b0, sticky_next, core_in_reset};
           end
         end
         LAUNCH: begin
