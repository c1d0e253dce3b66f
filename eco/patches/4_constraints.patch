diff --git a/constraints/veranda_dfe.sdc b/constraints/veranda_dfe.sdc
index a20c8b6..43150d9 100644
--- a/constraints/veranda_dfe.sdc
+++ b/constraints/veranda_dfe.sdc
@@ -202,10 +202,10 @@ set_false_path -hold \
     -from [get_cells u_cdc.core_reset_reg] -to [get_pins u_cdc.u_core_reset_sync.meta_reg/D]
 
 # Request payload, held from launch until the access completes. Synthesis
-# names the register of address bit 9 after the cfg_master wire that it
-# feeds (erase_access).
+# names the registers of address bits 9 and 3 after the cfg_master wires
+# that they feed (erase_access, lane_access).
 set payload [get_cells {request_write_reg request_address*_reg request_data*_reg
-                        u_master.erase_access_reg}]
+                        u_master.erase_access_reg u_master.lane_access_reg}]
 set_max_delay $rx_period -ignore_clock_latency -from $payload -to [get_clocks rx_clk]
 set_false_path -hold -from $payload -to [get_clocks rx_clk]
 
