diff --git a/tb/bench.mk b/tb/bench.mk
index 4f917a7..5af3bc9 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -15,6 +15,7 @@ BENCH_RUNS := \
   +test=resets \
   +test=adapt \
   +test=regs \
+  +test=laneerase \
   +test=ahb \
   +test=cdc
 
@@ -111,3 +112,41 @@ bench-settle: $(SETTLE_BIN)
 	if [ $$request -eq 0 ] || [ $$ack -eq 0 ]; then echo "bench-settle: race not reproduced"; failed=$$((failed + 1)); fi; \
 	if [ $$failed -ne 0 ]; then echo "bench-settle: $$failed failures"; exit 1; fi; \
 	echo "bench-settle: all runs passed"
+
+# ============================================================================
+# Landing run
+# ============================================================================
+# The laneerase vectors with a monitor bound into cfg_master, which matches
+# every erasure register write that the core takes with landing.hex and checks
+# the edge of each write in traffic. The monitor reaches inside the design, so
+# this run stays out of BENCH_RUNS and the sign-off.
+LANDING_DIR     := $(BENCH_DIR)/landing
+LANDING_BIN     := $(LANDING_DIR)/obj/V$(BENCH_TOP)
+LANDING_TESTS   := laneerase
+LANDING_CASES   := tests/cases
+LANDING_SOURCES := $(BENCH_SOURCES) tb/landing_monitor.sv
+
+.PHONY: bench-landing
+
+$(LANDING_BIN): $(LANDING_SOURCES) tb/bench.mk
+	@mkdir -p $(LANDING_DIR)
+	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
+	  --top-module $(BENCH_TOP) --Mdir $(LANDING_DIR)/obj $(LANDING_SOURCES) \
+	  > $(LANDING_DIR)/build.log 2>&1 || { tail -n 40 $(LANDING_DIR)/build.log; exit 1; }
+	@echo "bench-landing build: $$(grep -c '^%Warning' $(LANDING_DIR)/build.log) warnings"
+
+# Every listed write must be seen, or the run did not check them all
+bench-landing: $(LANDING_BIN)
+	@failed=0; \
+	for name in $(LANDING_TESTS); do \
+	  log=$(LANDING_DIR)/$$name.log; \
+	  listed=$$(cat $(LANDING_CASES)/$$name/landing.hex 2>/dev/null | grep -vc '^//'); \
+	  tb/run_bench.sh $(LANDING_BIN) $$log $$name +test=$$name +cases=$(LANDING_CASES) \
+	    +period_ns=$(BENCH_PERIOD_NS) || failed=$$((failed + 1)); \
+	  seen=$$(grep -c '^LANDING op' $$log); \
+	  traffic=$$(grep -c '^LANDING op .* as listed' $$log); \
+	  echo "bench-landing: $$name: $$seen of $$listed listed writes seen, $$traffic of them in traffic at their edges"; \
+	  if [ $$listed -eq 0 ] || [ $$seen -ne $$listed ] || [ $$traffic -eq 0 ]; then failed=$$((failed + 1)); fi; \
+	done; \
+	if [ $$failed -ne 0 ]; then echo "bench-landing: $$failed failures"; exit 1; fi; \
+	echo "bench-landing: all runs passed"
diff --git b/tb/landing_monitor.sv b/tb/landing_monitor.sv
new file mode 100644
index 0000000..a7813a2
--- /dev/null
+++ b/tb/landing_monitor.sv
@@ -0,0 +1,113 @@
+// -----------------------------------------------------------------------------
+// landing_monitor.sv : erasure register writes against their landing edges
+// -----------------------------------------------------------------------------
+`timescale 1ps / 1ps
+
+// Bound into cfg_master in the landing build only, because the sign-off bench
+// must not reach inside the design. Each write taken is matched with the next
+// line of landing.hex, so a missing or extra write shows as well.
+module landing_monitor (
+  input logic            rx_clk,
+  input logic            rst_n,
+  input logic            request,
+  input logic            request_write,
+  input logic [9:0]      request_address,
+  input logic [15:0]     request_data,
+  input logic [7:0][5:0] erase_back,
+  input logic [7:0][5:0] erase_fwd,
+  input logic [7:0]      lane_erase
+);
+
+  localparam int          MAX_WRITES = 1 << 10;
+  localparam logic [31:0] GAP_WRITE  = 32'hFFFF_FFFF;
+
+  logic [75:0] listed [0:MAX_WRITES-1];
+  int          count;
+  int          taken;
+
+  function automatic int count_values(string path);
+    int    file;
+    int    values;
+    string line;
+    file = $fopen(path, "r");
+    if (file == 0) return -1;
+    values = 0;
+    while ($fgets(line, file) > 0)
+      if (line.len() > 0 && line[0] != "/" && line[0] != " " && line[0] != "\n") values++;
+    $fclose(file);
+    return values;
+  endfunction
+
+  function automatic void error(string message);
+    $display("LANDING ERROR at %0t ps: %s", $time, message);
+    $display("BENCH FAIL");
+  endfunction
+
+  // Landing list of the case
+  initial begin
+    string test_name;
+    string folder;
+    string path;
+    taken = 0;
+    if (!$value$plusargs("test=%s", test_name)) test_name = "";
+    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
+    path  = {folder, "/", test_name, "/landing.hex"};
+    count = count_values(path);
+    if (count <= 0 || count > MAX_WRITES) error($sformatf("%s holds no landing list", path));
+    else $readmemh(path, listed, 0, count - 1);
+  end
+
+  // The register loads at the edge that samples the request, and the cycle
+  // number of the testbench is read once that edge has been counted
+  always @(posedge rx_clk) begin
+    logic [9:0]  address;
+    logic [15:0] data;
+    logic [31:0] edge_listed;
+    logic [15:0] operation;
+    logic [11:0] listed_address;
+    logic [15:0] listed_data;
+    logic [2:0]  lane;
+    int          landed;
+
+    if (rst_n && request && request_write && request_address[9]) begin
+      address = request_address;
+      data    = request_data;
+      lane    = address[2:0];
+      #1;
+      landed = veranda_dfe_tb.cycle;
+
+      if (taken >= count) begin
+        error($sformatf("write of 0x%04h to 0x%03h at edge %0d is not listed", data, {address, 2'b00}, landed));
+      end else begin
+        {edge_listed, operation, listed_address, listed_data} = listed[taken];
+        if (address[3] ? lane_erase != data[7:0] : {erase_fwd[lane], erase_back[lane]} != {data[13:8], data[5:0]})
+          error($sformatf("write of 0x%04h to 0x%03h at edge %0d did not load the register",
+                          data, {address, 2'b00}, landed));
+        if ({address, 2'b00} != listed_address || data != listed_data)
+          error($sformatf("write of 0x%04h to 0x%03h at edge %0d, operation %0d writes 0x%04h to 0x%03h",
+                          data, {address, 2'b00}, landed, operation, listed_data, listed_address));
+        else if (edge_listed == GAP_WRITE)
+          $display("LANDING op %0d 0x%03h 0x%04h at edge %0d, in a gap", operation, listed_address, data, landed);
+        else if (landed != int'(edge_listed))
+          error($sformatf("operation %0d lands at edge %0d, the vectors use edge %0d",
+                          operation, landed, edge_listed));
+        else
+          $display("LANDING op %0d 0x%03h 0x%04h at edge %0d as listed", operation, listed_address, data, landed);
+      end
+      taken++;
+    end
+  end
+
+endmodule
+
+bind cfg_master landing_monitor u_landing_monitor (
+  .rx_clk          (rx_clk),
+  .rst_n           (rst_n),
+  .request         (request),
+  .request_write   (request_write),
+  .request_address (request_address),
+  .request_data    (request_data),
+  .erase_back      (erase_back),
+  .erase_fwd       (erase_fwd),
+  .lane_erase      (lane_erase)
+);
diff --git a/tb/veranda_dfe_tb.sv b/tb/veranda_dfe_tb.sv
index 8b5f74f..3e27b99 100644
--- a/tb/veranda_dfe_tb.sv
+++ b/tb/veranda_dfe_tb.sv
@@ -22,12 +22,14 @@ module veranda_dfe_tb;
   localparam int RELEASE_LAG    = 4;
   localparam int SETTLE_CYCLES  = 100;
   localparam int TRANSFER_LIMIT = 2000;
+  localparam int TRAFFIC_LIMIT  = 64;
   localparam int REPORT_LIMIT   = 12;
   localparam int MESSAGE_LIMIT  = 40;
   localparam int SKEW_PS        = 10;
 
-  localparam logic [11:0] ERASE_ADDR  = 12'h800;
-  localparam logic [11:0] STATUS_ADDR = 12'hC00;
+  localparam logic [11:0] ERASE_ADDR     = 12'h800;
+  localparam logic [11:0] LANEERASE_ADDR = 12'h820;
+  localparam logic [11:0] STATUS_ADDR    = 12'hC00;
 
   localparam logic [1:0]  IDLE   = 2'b00;
   localparam logic [1:0]  BUSY   = 2'b01;
@@ -36,7 +38,7 @@ module veranda_dfe_tb;
   localparam logic [2:0]  WORD   = 3'b010;
   localparam logic [31:0] JUNK   = 32'hDEAD_BEEF;
 
-  localparam logic [11:0] UNMAPPED [6] = '{12'h820, 12'h8FC, 12'hA00, 12'hBFC, 12'hC04, 12'hFFC};
+  localparam logic [11:0] UNMAPPED [6] = '{12'h824, 12'h8FC, 12'hA00, 12'hBFC, 12'hC04, 12'hFFC};
 
   localparam logic [15:0] TAP1_RESET = 16'h0000;
   localparam logic [15:0] THR6_RESET = 16'h3000;
@@ -736,20 +738,29 @@ module veranda_dfe_tb;
       if (int'(start) >= cycles) abort_run($sformatf("operation %0d at cycle %0d, after the end", n, start));
 
       case (kind)
-        4'd1, 4'd2: begin
+        // A write in traffic lands at an edge fixed by its start, so it must
+        // start on time
+        4'd1, 4'd2, 4'd5: begin
           if (want > 4'd1) abort_run($sformatf("operation %0d: response code %0d", n, want));
+          if (kind == 4'd5 && cycle >= int'(start))
+            fail($sformatf("operation %0d: started late, in cycle %0d instead of %0d", n, cycle, start));
           wait (cycle >= int'(start));
-          ahb_word(kind == 4'd1, address, data, WORD, 1'b0, resp, rdata, waits);
+          ahb_word(kind != 4'd2, address, data, WORD, 1'b0, resp, rdata, waits);
           if (resp != (want[0] ? RESP_ERROR : RESP_OKAY))
             fail($sformatf("operation %0d (%s 0x%03h): answered %s, expected %s", n,
-                           kind == 4'd1 ? "write" : "read", address, resp_name(resp),
+                           kind != 4'd2 ? "write" : "read", address, resp_name(resp),
                            want[0] ? "ERROR" : "OKAY"));
           else if (kind == 4'd2 && resp == RESP_OKAY && rdata !== data)
             fail($sformatf("operation %0d: read of 0x%03h returned 0x%08h, expected 0x%08h",
                            n, address, rdata, data));
-          if (cycle >= gap_end[start])
+          if (kind == 4'd5) begin
+            if (cycle >= int'(start) + TRAFFIC_LIMIT)
+              fail($sformatf("operation %0d: write in traffic finished in cycle %0d, %0d or more cycles after it started",
+                             n, cycle, TRAFFIC_LIMIT));
+          end else if (cycle >= gap_end[start]) begin
             fail($sformatf("operation %0d: finished in cycle %0d, after its gap ended in cycle %0d",
                            n, cycle, gap_end[start]));
+          end
         end
 
         4'd3: begin
@@ -913,6 +924,7 @@ module veranda_dfe_tb;
       read_check(lane_register(lane, 63), '0, $sformatf("lane %0d unmapped index 63", lane));
       read_check(erase_register(lane), '0, $sformatf("ERASE%0d after reset", lane));
     end
+    read_check(LANEERASE_ADDR, '0, "LANEERASE after reset");
     read_check(STATUS_ADDR, 32'h2, "STATUS after the power-on reset");
   endtask
 
@@ -928,6 +940,13 @@ module veranda_dfe_tb;
     write_okay(erase_register(4), 32'hFFFF_FFFF);
     read_check(erase_register(4), 32'h0000_3F3F, "ERASE4 after writing all ones");
     read_check(erase_register(3), '0, "ERASE3 untouched");
+    read_check(LANEERASE_ADDR, '0, "LANEERASE untouched by ERASE4");
+    write_okay(LANEERASE_ADDR, 32'hFFFF_FFFF);
+    read_check(LANEERASE_ADDR, 32'h0000_00FF, "LANEERASE after writing all ones");
+    read_check(erase_register(4), 32'h0000_3F3F, "ERASE4 untouched by LANEERASE");
+    read_check(erase_register(0), '0, "ERASE0 untouched by LANEERASE");
+    write_okay(LANEERASE_ADDR, 32'h0000_FF00);
+    read_check(LANEERASE_ADDR, '0, "LANEERASE after writing bits 15:8");
     write_okay(erase_register(4), '0);
 
     // Unmapped addresses
@@ -1278,11 +1297,14 @@ module veranda_dfe_tb;
     test_core_in_reset(lane_register(0, 2), 32'h0000_5A5A, {16'h0, TAP1_RESET});
     test_core_in_reset(lane_register(7, 9), 32'h0000_1234, {16'h0, THR6_RESET});
     test_core_in_reset(erase_register(7), 32'h0000_0203, '0);
+    write_okay(LANEERASE_ADDR, 32'h0000_0081);
+    test_core_in_reset(LANEERASE_ADDR, 32'h0000_00A5, '0);
     test_launch_race();
     test_sizes();
     test_idle_busy();
     test_fabric_first_cycle(lane_register(3, 2), 32'h0000_1357);
     test_fabric_first_cycle(erase_register(5), 32'h0000_0A0B);
+    test_fabric_first_cycle(LANEERASE_ADDR, 32'h0000_0042);
     test_fabric_first_cycle(lane_register(7, 12), 32'h0000_0246);
   endtask
 
@@ -1559,7 +1581,7 @@ module veranda_dfe_tb;
     $display("%s: rx_clk %0d ps, hclk %0d ps", test_name, rx_period_ps, HCLK_PS);
 
     case (test_name)
-      "workload", "reflect", "extremes", "gaps", "resets", "adapt", "regs": begin
+      "workload", "reflect", "extremes", "gaps", "resets", "adapt", "regs", "laneerase": begin
         test_vectors(test_name);
       end
       "ahb", "cdc": begin
diff --git a/design.json b/design.json
index 32ffc94..39f9e19 100644
--- a/design.json
+++ b/design.json
@@ -72,6 +72,7 @@
       "+test=resets",
       "+test=adapt",
       "+test=regs",
+      "+test=laneerase",
       "+test=ahb",
       "+test=cdc"
     ]
