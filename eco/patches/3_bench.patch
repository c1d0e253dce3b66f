--- a/tb/veranda_dfe_tb.sv
+++ b/tb/veranda_dfe_tb.sv
@@ -37,8 +37,10 @@
   localparam logic [1:0]  SEQ    = 2'b11;
   localparam logic [2:0]  WORD   = 3'b010;
   localparam logic [31:0] JUNK   = 32'hDEAD_BEEF;
+  localparam logic [31:0] ONES   = 32'hFFFF_FFFF;
 
-  localparam logic [11:0] UNMAPPED [6] = '{12'h824, 12'h8FC, 12'hA00, 12'hBFC, 12'hC04, 12'hFFC};
+  localparam logic [11:0] UNMAPPED [10] = '{12'h824, 12'h828, 12'h8FC, 12'hA00, 12'hA08,
+                                            12'hBFC, 12'hC04, 12'hC08, 12'hE00, 12'hFFC};
 
   localparam logic [15:0] TAP1_RESET = 16'h0000;
   localparam logic [15:0] THR6_RESET = 16'h3000;
@@ -755,13 +757,16 @@
           wait (!core_held && !fabric_held);
           if (first) count_outcome("first access after a reset");
           ahb_word(kind != 4'd2, address, data, WORD, first, resp, rdata, waits);
+
+          // The data of a read is hrdata at the end of its response, which an
+          // ERROR leaves at the value of the last read
           if (resp != (want[0] ? RESP_ERROR : RESP_OKAY))
             fail($sformatf("operation %0d (%s 0x%03h): answered %s, expected %s", n,
                            kind != 4'd2 ? "write" : "read", address, resp_name(resp),
                            want[0] ? "ERROR" : "OKAY"));
-          else if (kind == 4'd2 && resp == RESP_OKAY && rdata !== data)
-            fail($sformatf("operation %0d: read of 0x%03h returned 0x%08h, expected 0x%08h",
-                           n, address, rdata, data));
+          else if (kind == 4'd2 && rdata !== data)
+            fail($sformatf("operation %0d: read of 0x%03h %s with hrdata 0x%08h, expected 0x%08h",
+                           n, address, resp_name(resp), rdata, data));
           if (kind == 4'd5) begin
             if (cycle >= int'(start) + TRAFFIC_LIMIT)
               fail($sformatf("operation %0d: write in traffic finished in cycle %0d, %0d or more cycles after it started",
@@ -936,6 +941,25 @@
                      min_waits, max_waits));
   endtask
 
+  function automatic void check_data(int index, logic [31:0] want, string what);
+    if (beats[index].rdata !== want)
+      fail($sformatf("%s: hrdata 0x%08h, expected 0x%08h", what, beats[index].rdata, want));
+  endfunction
+
+  // A refused transfer gets the two-cycle ERROR and leaves hrdata at the
+  // value of the last read
+  task automatic check_refused(logic write, logic [11:0] address, logic [2:0] size, logic [31:0] held,
+                               string what);
+    resp_t       resp;
+    logic [31:0] rdata;
+    int          waits;
+    ahb_word(write, address, ONES, size, 1'b0, resp, rdata, waits);
+    if (resp != RESP_ERROR || waits != 1)
+      fail($sformatf("%s: %s after %0d waits, expected ERROR after 1", what, resp_name(resp), waits));
+    if (rdata !== held)
+      fail($sformatf("%s: hrdata 0x%08h, expected 0x%08h from the last read", what, rdata, held));
+  endtask
+
   // A write in the first cycle after a reset ends must be answered ERROR and
   // have no effect, or answered OKAY and take effect
   task automatic check_first_write(resp_t resp, logic [11:0] address, logic [31:0] written,
@@ -952,8 +976,8 @@
       for (int index = 0; index <= 22; index++)
         read_check(lane_register(lane, index), {16'h0, reset_value(index)},
                    $sformatf("lane %0d register %0d after reset", lane, index));
-      read_check(lane_register(lane, 23), '0, $sformatf("lane %0d unmapped index 23", lane));
-      read_check(lane_register(lane, 63), '0, $sformatf("lane %0d unmapped index 63", lane));
+      read_check(lane_register(lane, 23), '0, $sformatf("lane %0d unused index 23", lane));
+      read_check(lane_register(lane, 63), '0, $sformatf("lane %0d unused index 63", lane));
       read_check(erase_register(lane), '0, $sformatf("ERASE%0d after reset", lane));
     end
     read_check(LANEERASE_ADDR, '0, "LANEERASE after reset");
@@ -981,19 +1005,17 @@
     read_check(LANEERASE_ADDR, '0, "LANEERASE after writing bits 15:8");
     write_okay(erase_register(4), '0);
 
-    // Unmapped addresses
+    // Unmapped addresses, behind a read of all ones from lane 6
     foreach (UNMAPPED[i]) begin
-      resp_t resp;
-      logic [31:0] rdata;
-      int waits;
-      ahb_word(1'b1, UNMAPPED[i], 32'hFFFF_FFFF, WORD, 1'b0, resp, rdata, waits);
-      if (resp != RESP_OKAY || waits != 0)
-        fail($sformatf("write to unmapped 0x%03h: %s after %0d waits", UNMAPPED[i], resp_name(resp), waits));
-      ahb_word(1'b0, UNMAPPED[i], JUNK, WORD, 1'b0, resp, rdata, waits);
-      if (resp != RESP_OKAY || waits != 0 || rdata !== '0)
-        fail($sformatf("read of unmapped 0x%03h: %s after %0d waits, data 0x%08h",
-                       UNMAPPED[i], resp_name(resp), waits, rdata));
-    end
+      read_check(lane_register(6, 2), 32'h0000_FFFF, "lane 6 TAP1 ahead of an unmapped access");
+      check_refused(1'b0, UNMAPPED[i], WORD, 32'h0000_FFFF, $sformatf("read of unmapped 0x%03h", UNMAPPED[i]));
+      check_refused(1'b1, UNMAPPED[i], WORD, 32'h0000_FFFF, $sformatf("write to unmapped 0x%03h", UNMAPPED[i]));
+    end
+    read_check(erase_register(0), '0, "ERASE0 after unmapped writes");
+    read_check(erase_register(1), '0, "ERASE1 after unmapped writes");
+    read_check(erase_register(2), '0, "ERASE2 after unmapped writes");
+    read_check(LANEERASE_ADDR, '0, "LANEERASE after unmapped writes");
+    read_check(STATUS_ADDR, '0, "STATUS after unmapped writes");
   endtask
 
   task automatic test_status();
@@ -1030,9 +1052,7 @@
         ahb_word(1'b0, target, JUNK, WORD, 1'b0, resp, rdata, waits);
         if (resp != RESP_ERROR || waits != 1)
           fail($sformatf("read of 0x%03h in core reset: %s after %0d waits", target, resp_name(resp), waits));
-        ahb_word(1'b0, 12'hA00, JUNK, WORD, 1'b0, resp, rdata, waits);
-        if (resp != RESP_OKAY || waits != 0 || rdata !== '0)
-          fail($sformatf("unmapped read in core reset: %s after %0d waits", resp_name(resp), waits));
+        check_refused(1'b0, 12'hA00, WORD, 32'h3, "unmapped read in core reset");
       end
     join
     @(posedge rx_clk);
@@ -1075,7 +1095,7 @@
 
   task automatic test_sizes();
     logic [11:0] targets [4];
-    logic [31:0] values  [4];
+    logic [31:0] values  [3];
     resp_t       resp;
     logic [31:0] rdata;
     int          waits;
@@ -1088,7 +1108,7 @@
     wait_core_visible();
     write_okay(targets[0], 32'h0000_0123);
     write_okay(targets[1], 32'h0000_0A05);
-    values = '{32'h0000_0123, 32'h0000_0A05, 32'h0000_0002, 32'h0};
+    values = '{32'h0000_0123, 32'h0000_0A05, 32'h0000_0002};
 
     for (int size = 0; size < 8; size++) begin
       if (size == 2) continue;
@@ -1107,20 +1127,21 @@
     if (resp != RESP_ERROR || waits != 1)
       fail($sformatf("byte write to 0x%03h: %s after %0d waits", lane_register(5, 2) + 12'h1,
                      resp_name(resp), waits));
-    foreach (targets[t]) read_check(targets[t], values[t], "register after transfers of other sizes");
+    foreach (values[t]) read_check(targets[t], values[t], "register after transfers of other sizes");
+    check_refused(1'b0, targets[3], WORD, values[2], "unmapped read after transfers of other sizes");
     read_check(lane_register(5, 2), '0, "TAP1 after a byte write");
   endtask
 
   task automatic test_idle_busy();
     logic [11:0] targets [4];
-    logic [31:0] values  [4];
+    logic [31:0] values  [3];
     logic [1:0]  kinds   [2];
 
     targets[0] = lane_register(5, 0);
     targets[1] = erase_register(0);
     targets[2] = STATUS_ADDR;
     targets[3] = 12'h900;
-    values  = '{32'h0000_0123, 32'h0000_0A05, 32'h0000_0002, 32'h0};
+    values  = '{32'h0000_0123, 32'h0000_0A05, 32'h0000_0002};
     kinds   = '{IDLE, BUSY};
     foreach (kinds[k]) begin
       foreach (targets[t]) begin
@@ -1133,7 +1154,8 @@
         end
       end
     end
-    foreach (targets[t]) read_check(targets[t], values[t], "register after IDLE and BUSY transfers");
+    foreach (values[t]) read_check(targets[t], values[t], "register after IDLE and BUSY transfers");
+    check_refused(1'b0, targets[3], WORD, values[2], "unmapped read after IDLE and BUSY transfers");
   endtask
 
   task automatic test_pipelined();
@@ -1165,7 +1187,7 @@
     check_beat(5,  RESP_OKAY, 0, 0,              "STATUS read behind a lane access");
     check_beat(6,  RESP_OKAY, 1, TRANSFER_LIMIT, "ERASE write behind STATUS");
     check_beat(7,  RESP_OKAY, 1, TRANSFER_LIMIT, "ERASE read");
-    check_beat(8,  RESP_OKAY, 0, 0,              "unmapped read behind ERASE");
+    check_beat(8,  RESP_ERROR, 1, 1,             "unmapped read behind ERASE");
     check_beat(9,  RESP_OKAY, 1, TRANSFER_LIMIT, "first of two writes");
     check_beat(10, RESP_OKAY, 1, TRANSFER_LIMIT, "second of two writes");
     check_beat(11, RESP_OKAY, 1, TRANSFER_LIMIT, "read after two writes");
@@ -1175,7 +1197,7 @@
     if (beats[4].rdata !== 32'h0000_2222) fail($sformatf("read behind IDLE returned 0x%08h", beats[4].rdata));
     if (beats[5].rdata !== 32'h0)         fail($sformatf("STATUS behind a lane access: 0x%08h", beats[5].rdata));
     if (beats[7].rdata !== 32'h0000_0102) fail($sformatf("ERASE read returned 0x%08h", beats[7].rdata));
-    if (beats[8].rdata !== 32'h0)         fail($sformatf("unmapped read returned 0x%08h", beats[8].rdata));
+    if (beats[8].rdata !== 32'h0000_0102) fail($sformatf("unmapped read changed hrdata to 0x%08h", beats[8].rdata));
     if (beats[11].rdata !== 32'h0000_1234) fail($sformatf("read after two writes returned 0x%08h", beats[11].rdata));
     if (beats[13].rdata !== 32'h0)        fail($sformatf("STATUS after clear: 0x%08h", beats[13].rdata));
     read_check(lane_register(6, 3), 32'h0000_2222, "THR0 after an IDLE write");
@@ -1344,6 +1366,365 @@
   endtask
 
   // ===========================================================================
+  // Unmapped address tests
+  // ===========================================================================
+  localparam logic [31:0] LANEERASE_VALUE = 32'h0000_005A;
+
+  // Top register values that differ from each other and from all ones, so a
+  // stray write or a stale hrdata shows
+  function automatic logic [31:0] erase_value(int lane);
+    return 32'((lane + 1) << 8 | (lane + 17));
+  endfunction
+
+  function automatic logic index_used(int index);
+    return index <= 9 || (index >= 10 && index < 10 + float_taps) ||
+           (index >= 16 && index < 16 + float_taps) || index == 22;
+  endfunction
+
+  task automatic load_top_registers();
+    for (int lane = 0; lane < LANES; lane++) write_okay(erase_register(lane), erase_value(lane));
+    write_okay(LANEERASE_ADDR, LANEERASE_VALUE);
+  endtask
+
+  task automatic check_top_registers(logic [31:0] status, string what);
+    for (int lane = 0; lane < LANES; lane++)
+      read_check(erase_register(lane), erase_value(lane), $sformatf("ERASE%0d %s", lane, what));
+    read_check(LANEERASE_ADDR, LANEERASE_VALUE, {"LANEERASE ", what});
+    read_check(STATUS_ADDR, status, {"STATUS ", what});
+  endtask
+
+  // The round trip to one lane, in hclk wait cycles. The phase of the two
+  // clocks moves it by one cycle at most, so later accesses to that lane are
+  // held to this value plus or minus one.
+  task automatic lane_round_trip(int lane, output int waits);
+    resp_t       resp;
+    logic [31:0] rdata;
+    ahb_word(1'b0, lane_register(lane, 22), JUNK, WORD, 1'b0, resp, rdata, waits);
+    if (resp != RESP_OKAY || rdata !== 32'(float_taps))
+      fail($sformatf("INFO of lane %0d: %s, data 0x%08h", lane, resp_name(resp), rdata));
+  endtask
+
+  task automatic test_unmapped_edges();
+    load_top_registers();
+
+    // Each address behind a read that sets hrdata
+    foreach (UNMAPPED[i]) begin
+      read_check(erase_register(i % LANES), erase_value(i % LANES),
+                 $sformatf("ERASE%0d ahead of 0x%03h", i % LANES, UNMAPPED[i]));
+      check_refused(1'b0, UNMAPPED[i], WORD, erase_value(i % LANES), $sformatf("read of 0x%03h", UNMAPPED[i]));
+      check_refused(1'b1, UNMAPPED[i], WORD, erase_value(i % LANES), $sformatf("write to 0x%03h", UNMAPPED[i]));
+    end
+
+    // Both ranges and their edges back to back
+    beats.delete();
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, LANEERASE_ADDR,    JUNK));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'h824,           JUNK));
+    beats.push_back(make_beat(1'b1, SEQ,    1'b1, WORD, 12'h824,           ONES));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, 12'hBFC,           ONES));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hBFC,           JUNK));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, STATUS_ADDR,       JUNK));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hC04,           JUNK));
+    beats.push_back(make_beat(1'b1, SEQ,    1'b1, WORD, 12'hC04,           ONES));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, 12'hFFC,           ONES));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hFFC,           JUNK));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, erase_register(7), JUNK));
+    ahb_run(1'b0);
+
+    check_beat(0,  RESP_OKAY,  1, TRANSFER_LIMIT, "LANEERASE read at 0x820");
+    check_beat(1,  RESP_ERROR, 1, 1,              "read of 0x824 behind LANEERASE");
+    check_beat(2,  RESP_ERROR, 1, 1,              "SEQ write to 0x824");
+    check_beat(3,  RESP_ERROR, 1, 1,              "write to 0xBFC");
+    check_beat(4,  RESP_ERROR, 1, 1,              "read of 0xBFC ahead of STATUS");
+    check_beat(5,  RESP_OKAY,  0, 0,              "STATUS read between the two ranges");
+    check_beat(6,  RESP_ERROR, 1, 1,              "read of 0xC04 behind STATUS");
+    check_beat(7,  RESP_ERROR, 1, 1,              "SEQ write to 0xC04");
+    check_beat(8,  RESP_ERROR, 1, 1,              "write to 0xFFC");
+    check_beat(9,  RESP_ERROR, 1, 1,              "read of 0xFFC");
+    check_beat(10, RESP_OKAY,  1, TRANSFER_LIMIT, "ERASE7 read behind 0xFFC");
+    for (int k = 0; k <= 4; k++) check_data(k, LANEERASE_VALUE, $sformatf("edge beat %0d", k));
+    for (int k = 5; k <= 9; k++) check_data(k, 32'h2, $sformatf("edge beat %0d", k));
+    check_data(10, erase_value(7), "ERASE7 read behind 0xFFC");
+
+    // STATUS still holds the sticky bit of the power-on reset
+    check_top_registers(32'h2, "after unmapped accesses");
+  endtask
+
+  task automatic test_unmapped_back_to_back();
+    int trip;
+
+    lane_round_trip(4, trip);
+    beats.delete();
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, lane_register(4, 2), 32'h0000_1A2B));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hC04,             JUNK));
+    beats.push_back(make_beat(1'b1, SEQ,    1'b0, WORD, lane_register(4, 2), JUNK));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, 12'h824,             ONES));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, STATUS_ADDR,         JUNK));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hBFC,             JUNK));
+    beats.push_back(make_beat(1'b1, SEQ,    1'b0, WORD, 12'hFFC,             JUNK));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, erase_register(2),   32'h0000_2C03));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, 12'hA08,             ONES));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, erase_register(2),   JUNK));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, 12'hE00,             ONES));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, lane_register(4, 2), 32'h0000_0C0D));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hC08,             JUNK));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, lane_register(4, 2), JUNK));
+    ahb_run(1'b0);
+
+    check_beat(0,  RESP_OKAY,  trip - 1, trip + 1, "lane 4 write ahead of 0xC04");
+    check_beat(1,  RESP_ERROR, 1, 1,               "read of 0xC04 behind a lane write");
+    check_beat(2,  RESP_OKAY,  trip - 1, trip + 1, "lane 4 read behind 0xC04");
+    check_beat(3,  RESP_ERROR, 1, 1,               "write to 0x824 behind a lane read");
+    check_beat(4,  RESP_OKAY,  0, 0,               "STATUS read behind 0x824");
+    check_beat(5,  RESP_ERROR, 1, 1,               "read of 0xBFC behind STATUS");
+    check_beat(6,  RESP_ERROR, 1, 1,               "read of 0xFFC behind 0xBFC");
+    check_beat(7,  RESP_OKAY,  1, TRANSFER_LIMIT,  "ERASE2 write behind 0xFFC");
+    check_beat(8,  RESP_ERROR, 1, 1,               "write to 0xA08 behind ERASE2");
+    check_beat(9,  RESP_OKAY,  1, TRANSFER_LIMIT,  "ERASE2 read behind 0xA08");
+    check_beat(10, RESP_ERROR, 1, 1,               "write to 0xE00 behind ERASE2");
+    check_beat(11, RESP_OKAY,  trip - 1, trip + 1, "lane 4 write behind 0xE00");
+    check_beat(12, RESP_ERROR, 1, 1,               "read of 0xC08 behind a lane write");
+    check_beat(13, RESP_OKAY,  trip - 1, trip + 1, "lane 4 read behind 0xC08");
+    check_data(0,  32'(float_taps), "lane 4 write ahead of 0xC04");
+    check_data(1,  32'(float_taps), "read of 0xC04 behind a lane write");
+    check_data(2,  32'h0000_1A2B,   "lane 4 read behind 0xC04");
+    check_data(3,  32'h0000_1A2B,   "write to 0x824 behind a lane read");
+    check_data(4,  32'h2,           "STATUS read behind 0x824");
+    check_data(5,  32'h2,           "read of 0xBFC behind STATUS");
+    check_data(6,  32'h2,           "read of 0xFFC behind 0xBFC");
+    check_data(8,  32'h2,           "write to 0xA08 behind ERASE2");
+    check_data(9,  32'h0000_2C03,   "ERASE2 read behind 0xA08");
+    check_data(12, 32'h0000_2C03,   "read of 0xC08 behind a lane write");
+    check_data(13, 32'h0000_0C0D,   "lane 4 read behind 0xC08");
+
+    write_okay(erase_register(2), erase_value(2));
+    check_top_registers(32'h2, "after back-to-back unmapped accesses");
+  endtask
+
+  task automatic test_unmapped_sizes();
+    logic [11:0] targets [3];
+
+    targets = '{12'h824, 12'hC04, 12'hFFC};
+
+    // STATUS cleared first, so that a refused write that sets it shows
+    write_okay(STATUS_ADDR, 32'h2);
+    read_check(STATUS_ADDR, '0, "STATUS cleared ahead of the size checks");
+    read_check(erase_register(5), erase_value(5), "ERASE5 ahead of the size checks");
+    for (int size = 0; size < 8; size++) begin
+      if (size == 2) continue;
+      foreach (targets[t]) begin
+        check_refused(1'b0, targets[t], 3'(size), erase_value(5),
+                      $sformatf("read of size %0d from 0x%03h", size, targets[t]));
+        check_refused(1'b1, targets[t], 3'(size), erase_value(5),
+                      $sformatf("write of size %0d to 0x%03h", size, targets[t]));
+      end
+    end
+
+    // One ERROR each, and the next transfer as usual
+    beats.delete();
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, 3'b000, 12'hC04,           JUNK));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD,   STATUS_ADDR,       JUNK));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, 3'b001, 12'h824,           ONES));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD,   LANEERASE_ADDR,    JUNK));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, 3'b011, 12'hBFC,           JUNK));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, 3'b000, 12'hFFC,           ONES));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD,   erase_register(5), JUNK));
+    ahb_run(1'b0);
+
+    check_beat(0, RESP_ERROR, 1, 1,              "byte read of 0xC04 ahead of STATUS");
+    check_beat(1, RESP_OKAY,  0, 0,              "STATUS read behind a byte read of 0xC04");
+    check_beat(2, RESP_ERROR, 1, 1,              "halfword write to 0x824 ahead of LANEERASE");
+    check_beat(3, RESP_OKAY,  1, TRANSFER_LIMIT, "LANEERASE read behind a halfword write to 0x824");
+    check_beat(4, RESP_ERROR, 1, 1,              "doubleword read of 0xBFC");
+    check_beat(5, RESP_ERROR, 1, 1,              "byte write to 0xFFC behind 0xBFC");
+    check_beat(6, RESP_OKAY,  1, TRANSFER_LIMIT, "ERASE5 read behind 0xFFC");
+    check_data(0, erase_value(5),  "byte read of 0xC04 ahead of STATUS");
+    check_data(1, '0,              "STATUS read behind a byte read of 0xC04");
+    check_data(2, '0,              "halfword write to 0x824 ahead of LANEERASE");
+    check_data(3, LANEERASE_VALUE, "LANEERASE read behind a halfword write to 0x824");
+    check_data(4, LANEERASE_VALUE, "doubleword read of 0xBFC");
+    check_data(5, LANEERASE_VALUE, "byte write to 0xFFC behind 0xBFC");
+    check_data(6, erase_value(5),  "ERASE5 read behind 0xFFC");
+
+    check_top_registers(32'h0, "after unmapped transfers of other sizes");
+  endtask
+
+  task automatic test_unmapped_idle_busy();
+    logic [11:0] targets [4];
+    logic [1:0]  kinds   [2];
+    string       what;
+
+    targets = '{12'h824, 12'hBFC, 12'hC04, 12'hFFC};
+    kinds   = '{IDLE, BUSY};
+    read_check(erase_register(6), erase_value(6), "ERASE6 ahead of IDLE and BUSY transfers");
+    foreach (kinds[k]) begin
+      foreach (targets[t]) begin
+        for (int write = 0; write < 2; write++) begin
+          what = $sformatf("%s %s at 0x%03h", k == 0 ? "IDLE" : "BUSY", write != 0 ? "write" : "read",
+                           targets[t]);
+          beats.delete();
+          beats.push_back(make_beat(1'b1, kinds[k], write[0], WORD, targets[t], ONES));
+          ahb_run(1'b0);
+          check_beat(0, RESP_OKAY, 0, 0, what);
+          check_data(0, erase_value(6), what);
+        end
+      end
+    end
+
+    // Each ahead of a transfer that is refused
+    beats.delete();
+    beats.push_back(make_beat(1'b1, IDLE,   1'b0, WORD, 12'hC04,     JUNK));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hC04,     JUNK));
+    beats.push_back(make_beat(1'b1, BUSY,   1'b1, WORD, 12'h824,     ONES));
+    beats.push_back(make_beat(1'b1, SEQ,    1'b1, WORD, 12'h824,     ONES));
+    beats.push_back(make_beat(1'b1, IDLE,   1'b1, WORD, 12'hFFC,     ONES));
+    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, STATUS_ADDR, JUNK));
+    beats.push_back(make_beat(1'b1, BUSY,   1'b0, WORD, 12'hBFC,     JUNK));
+    ahb_run(1'b0);
+
+    check_beat(0, RESP_OKAY,  0, 0, "IDLE read at 0xC04");
+    check_beat(1, RESP_ERROR, 1, 1, "NONSEQ read of 0xC04 behind IDLE");
+    check_beat(2, RESP_OKAY,  0, 0, "BUSY write at 0x824 behind an ERROR");
+    check_beat(3, RESP_ERROR, 1, 1, "SEQ write to 0x824 behind BUSY");
+    check_beat(4, RESP_OKAY,  0, 0, "IDLE write at 0xFFC behind an ERROR");
+    check_beat(5, RESP_OKAY,  0, 0, "STATUS read behind IDLE");
+    check_beat(6, RESP_OKAY,  0, 0, "BUSY read at 0xBFC behind STATUS");
+    for (int k = 0; k <= 4; k++) check_data(k, erase_value(6), $sformatf("IDLE and BUSY beat %0d", k));
+    check_data(5, '0, "STATUS read behind IDLE");
+    check_data(6, '0, "BUSY read at 0xBFC behind STATUS");
+
+    check_top_registers(32'h0, "after IDLE and BUSY transfers to unmapped addresses");
+  endtask
+
+  task automatic test_unmapped_core_reset();
+    resp_t       resp;
+    logic [31:0] rdata;
+    int          waits;
+    logic        seen;
+
+    @(posedge rx_clk);
+    #(SKEW_PS) rx_rst_n = 1'b0;
+    fork
+      repeat (CORE_RESET) @(posedge rx_clk);
+      begin
+        seen = 1'b0;
+        for (int tries = 0; tries < 16 && !seen; tries++) begin
+          ahb_word(1'b0, STATUS_ADDR, JUNK, WORD, 1'b0, resp, rdata, waits);
+          seen = resp == RESP_OKAY && rdata === 32'h3;
+        end
+        if (!seen) fail("STATUS never showed the core reset");
+
+        check_refused(1'b0, 12'hC04, WORD,   32'h3, "read of 0xC04 in core reset");
+        check_refused(1'b1, 12'h824, WORD,   32'h3, "write to 0x824 in core reset");
+        check_refused(1'b0, 12'hBFC, WORD,   32'h3, "read of 0xBFC in core reset");
+        check_refused(1'b1, 12'hFFC, WORD,   32'h3, "write to 0xFFC in core reset");
+        check_refused(1'b0, 12'hA00, 3'b000, 32'h3, "byte read of 0xA00 in core reset");
+
+        beats.delete();
+        beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, lane_register(2, 2), JUNK));
+        beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hE00,             JUNK));
+        beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, STATUS_ADDR,         JUNK));
+        beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, 12'hC08,             ONES));
+        ahb_run(1'b0);
+        check_beat(0, RESP_ERROR, 1, 1, "lane read in core reset");
+        check_beat(1, RESP_ERROR, 1, 1, "read of 0xE00 behind a lane read in core reset");
+        check_beat(2, RESP_OKAY,  0, 0, "STATUS read behind 0xE00 in core reset");
+        check_beat(3, RESP_ERROR, 1, 1, "write to 0xC08 behind STATUS in core reset");
+        for (int k = 0; k <= 3; k++) check_data(k, 32'h3, $sformatf("core reset beat %0d", k));
+      end
+    join
+    @(posedge rx_clk);
+    #(SKEW_PS) rx_rst_n = 1'b1;
+    wait_core_visible();
+    read_check(STATUS_ADDR, 32'h2, "STATUS after the core reset");
+  endtask
+
+  // The reset value of hrdata is not defined, so the value after the
+  // release is taken from the port
+  task automatic test_unmapped_fabric_reset();
+    logic        writes    [4];
+    logic [11:0] addresses [4];
+    resp_t       resp;
+    logic [31:0] held;
+    logic [31:0] rdata;
+    int          waits;
+
+    writes    = '{1'b0, 1'b1, 1'b0, 1'b1};
+    addresses = '{12'hC04, 12'h824, 12'hFFC, 12'hA00};
+    load_top_registers();
+    foreach (addresses[i]) begin
+      @(posedge hclk);
+      #(SKEW_PS) hresetn = 1'b0;
+      repeat (FABRIC_RESET) @(posedge hclk);
+      #(SKEW_PS) hresetn = 1'b1;
+      held = hrdata;
+      ahb_word(writes[i], addresses[i], ONES, WORD, 1'b1, resp, rdata, waits);
+      if (resp != RESP_ERROR || waits != 1)
+        fail($sformatf("%s 0x%03h in the first cycle after the fabric reset: %s after %0d waits",
+                       writes[i] ? "write to" : "read of", addresses[i], resp_name(resp), waits));
+      if (rdata !== held)
+        fail($sformatf("%s 0x%03h in the first cycle after the fabric reset: hrdata 0x%08h, was 0x%08h",
+                       writes[i] ? "write to" : "read of", addresses[i], rdata, held));
+      wait_core_visible();
+    end
+    check_top_registers(32'h2, "after first-cycle transfers to unmapped addresses");
+    write_okay(STATUS_ADDR, 32'h2);
+  endtask
+
+  // Every unused index of the first and last lane, 0x7FC included. Lane 3
+  // is watched for stray writes on the way to lane 7.
+  task automatic test_unused_indices();
+    int          targets [2];
+    int          watched [3];
+    int          trip;
+    logic [31:0] prior   [3][23];
+    logic [11:0] address;
+    string       what;
+
+    targets = '{0, 7};
+    watched = '{0, 3, 7};
+    foreach (watched[n])
+      for (int index = 0; index <= 22; index++)
+        if (index_used(index)) read_value(lane_register(watched[n], index), prior[n][index]);
+
+    foreach (targets[n]) begin
+      lane_round_trip(targets[n], trip);
+      for (int index = 0; index < 64; index++) begin
+        if (index_used(index)) continue;
+        address = lane_register(targets[n], index);
+        what    = $sformatf("unused index %0d of lane %0d (0x%03h)", index, targets[n], address);
+        beats.delete();
+        beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, address,                       ONES));
+        beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, lane_register(targets[n], 22), JUNK));
+        beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, address,                       JUNK));
+        ahb_run(1'b0);
+        check_beat(0, RESP_OKAY, trip - 1, trip + 1, {"write to ", what});
+        check_beat(1, RESP_OKAY, trip - 1, trip + 1, {"INFO read behind a write to ", what});
+        check_beat(2, RESP_OKAY, trip - 1, trip + 1, {"read of ", what});
+        check_data(1, 32'(float_taps), {"INFO read behind a write to ", what});
+        check_data(2, '0, {"read of ", what});
+      end
+    end
+
+    foreach (watched[n])
+      for (int index = 0; index <= 22; index++)
+        if (index_used(index))
+          read_check(lane_register(watched[n], index), prior[n][index],
+                     $sformatf("lane %0d register %0d after writes to unused indices", watched[n], index));
+  endtask
+
+  task automatic test_unmapped();
+    wait_core_visible();
+    read_float_taps();
+    test_unmapped_edges();
+    test_unmapped_back_to_back();
+    test_unmapped_sizes();
+    test_unmapped_idle_busy();
+    test_unmapped_core_reset();
+    test_unmapped_fabric_reset();
+    test_unused_indices();
+  endtask
+
+  // ===========================================================================
   // Clock-crossing tests
   // ===========================================================================
   // A is the target of the interrupted transfers, in the last lane so that
@@ -1634,16 +2015,19 @@
       "workload", "reflect", "extremes", "gaps", "resets", "adapt", "regs", "laneerase": begin
         test_vectors(test_name);
       end
-      "ahb", "cdc": begin
-        watchdog_ps = test_name == "ahb" ? 64'd60_000_000 : 64'd150_000_000;
+      "ahb", "unmapped", "cdc": begin
+        watchdog_ps = test_name == "cdc" ? 64'd150_000_000 : 64'd60_000_000;
         power_on_reset();
         monitor_on = 1'b1;
         quiet_mode = 1'b1;
         fork
           run_cycles(32'h7FFF_FFFF);
         join_none
-        if (test_name == "ahb") test_ahb();
-        else test_cdc();
+        case (test_name)
+          "ahb":      test_ahb();
+          "unmapped": test_unmapped();
+          default:    test_cdc();
+        endcase
       end
       default: abort_run($sformatf("unknown test %s", test_name));
     endcase
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -17,6 +17,7 @@
   +test=regs \
   +test=laneerase \
   +test=ahb \
+  +test=unmapped \
   +test=cdc
 
 BENCH_PERIOD_NS := 0.903
--- a/design.json
+++ b/design.json
@@ -75,6 +75,7 @@
       "+test=regs",
       "+test=laneerase",
       "+test=ahb",
+      "+test=unmapped",
       "+test=cdc"
     ]
   },
--- a/tests/xstate/xstate_tb.sv
+++ b/tests/xstate/xstate_tb.sv
@@ -370,9 +370,9 @@
     expect_transfer(1'b1, ERASE3, 32'h0000_0302, 3'b010, 1'b0, 1'b0, 32'b0);
     expect_transfer(1'b0, ERASE3, 32'b0, 3'b010, 1'b0, 1'b1, 32'h0000_0302);
 
-    // Byte access is refused, an unmapped address reads 0
+    // Byte access and an unmapped address are refused, hrdata keeps ERASE3
     expect_transfer(1'b0, STATUS, 32'b0, 3'b000, 1'b1, 1'b0, 32'b0);
-    expect_transfer(1'b0, 12'hE00, 32'b0, 3'b010, 1'b0, 1'b1, 32'b0);
+    expect_transfer(1'b0, 12'hE00, 32'b0, 3'b010, 1'b1, 1'b1, 32'h0000_0302);
     ahb_done = 1'b1;
   end
 
--- a/tests/xstate/README.rst
+++ b/tests/xstate/README.rst
@@ -49,7 +49,7 @@
 AHB                STATUS polled until the core is out of reset, ``CTRL`` of
                    lanes 0 and 7 written (adaptation on), lane 7 ``CTRL``,
                    lane 3 ``INFO`` and ``ERASE3`` read back, a byte read
-                   (ERROR) and an unmapped read
+                   and a read of 0xE00 (both ERROR, ``hrdata`` held)
 ``scan_en``,       0
 ``test_mode``,
 ``scan_in``
