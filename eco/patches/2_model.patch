--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -111,13 +111,14 @@
 # Operations
 # -----------------------------------------------------------------------------
 class Op:
-    """One line of ops.hex; a read's expect is checked against the model."""
+    """One line of ops.hex; want and a read's expect are checked against the model."""
 
-    def __init__(self, kind, addr=0, data=0, expect=None):
+    def __init__(self, kind, addr=0, data=0, expect=None, want=vm.OKAY):
         self.kind = kind
         self.addr = addr
         self.data = data
         self.expect = expect
+        self.want = want
         self.resp = vm.OKAY
         self.cycle = None
         self.landing = None
@@ -151,12 +152,12 @@
     return vm.ERASE_BASE + 4 * lane
 
 
-def write(addr, data):
-    return Op(AHB_WRITE, addr, data)
+def write(addr, data, want=vm.OKAY):
+    return Op(AHB_WRITE, addr, data, want=want)
 
 
-def read(addr, expect=None):
-    return Op(AHB_READ, addr, 0, expect)
+def read(addr, expect=None, want=vm.OKAY):
+    return Op(AHB_READ, addr, 0, expect, want)
 
 
 def ctrl(tap1=True, floating=True, thr=True, mu_tap=2, mu_thr=2, rel_shift=2):
@@ -317,7 +318,7 @@
             assert previous is not None and previous.kind in (CORE_RESET, FABRIC_RESET), \
                 f'first access at {c} not right after a reset'
             assert op.in_gap and not valid[c], f'first access at {c} in traffic'
-            assert op.resp == vm.ERROR or op.addr > vm.LANE_ERASE_ADDR, \
+            assert op.resp == vm.ERROR or op.addr == vm.STATUS_ADDR, \
                 f'first access at {c} reaches a register'
         elif op.is_ahb:
             c = op.cycle
@@ -467,15 +468,15 @@
         if op.kind in (AHB_WRITE, TRAFFIC_WRITE):
             landing = None if op.landing is None else op.landing + self.landing_shift
             op.resp = top.ahb_write(op.addr, op.data, landing, op.first)
-            assert op.resp == vm.OKAY or op.first, f'{self.name}: write {op.addr:#05x} response'
+            assert op.resp == op.want or op.first, f'{self.name}: write {op.addr:#05x} response'
         elif op.kind == AHB_READ:
             op.resp, op.data = top.ahb_read(op.addr, op.first)
             if op.expect is not None and op.first:
                 assert op.data == op.expect, f'{self.name}: first read {op.addr:#05x}'
             elif op.expect is not None:
-                assert op.resp == vm.OKAY and op.data == op.expect, \
-                    f'{self.name}: read {op.addr:#05x} gave {op.data:#06x}, ' \
-                    f'expected {op.expect:#06x}'
+                assert op.resp == op.want and op.data == op.expect, \
+                    f'{self.name}: read {op.addr:#05x} gave {op.resp}, {op.data:#06x}, ' \
+                    f'expected {op.want}, {op.expect:#06x}'
         elif op.kind == CORE_RESET:
             top.core_reset(op.data)
         elif op.kind == FABRIC_RESET:
@@ -1341,7 +1342,7 @@
 
 
 # -----------------------------------------------------------------------------
-# regs: every register of every lane, top registers and unmapped addresses
+# regs: every register of every lane, top registers and addresses that name no register
 # -----------------------------------------------------------------------------
 def walk_value(index, lane):
     """A distinct legal value per register and lane, with the unused bits set."""
@@ -1402,17 +1403,27 @@
     tl = case.tl
     tl.idle(START_IDLE)
 
-    # Reset values, STATUS, INFO and unmapped addresses
-    first = [read(status, 0x2), write(status, 0x1), read(status, 0x2),
+    # Reset values, STATUS, INFO and addresses that name no register. Each
+    # refused read follows a read of a nonzero value, which hrdata must hold.
+    # The gap holds the operations of release 2.1 and still ends in a local
+    # access, so that it keeps its length and the traffic keeps its cycles.
+    def refused(addr, held):
+        return [write(addr, 0xFFFFFFFF, vm.ERROR), read(addr, held, vm.ERROR)]
+
+    def lane5(index):
+        return read(lane_addr(5, index), reset_value(index, float_taps))
+
+    first = [read(status, 0x2), write(status, 0x1), write(0xC04, 0xFFFFFFFF, vm.ERROR),
+             read(status, 0x2), read(0xC04, 0x2, vm.ERROR),
              write(status, upper | 0x2), read(status, 0x0)]
-    first += [read(lane_addr(5, index), reset_value(index, float_taps))
-              for index in (vm.REG_CTRL, vm.REG_BURST, vm.REG_TAP1, vm.REG_THR, vm.REG_THR + 6,
-                            vm.REG_FTAP, vm.REG_FTAP + 3, vm.REG_FPOS + 1, vm.REG_FPOS + 3)]
+    first += [lane5(vm.REG_CTRL)] + refused(0x824, CTRL_RESET)
+    first += [lane5(vm.REG_BURST)] + refused(0xBFC, BURST_RESET)
+    first += [lane5(index) for index in (vm.REG_TAP1, vm.REG_THR, vm.REG_THR + 6, vm.REG_FTAP,
+                                         vm.REG_FTAP + 3, vm.REG_FPOS + 1, vm.REG_FPOS + 3)]
+    first += [read(erase_addr(l), 0) for l in (0, 7)] + [read(vm.LANE_ERASE_ADDR, 0)]
     first += [read(lane_addr(l, vm.REG_INFO), float_taps) for l in range(vm.LANES)]
     first += [write(lane_addr(2, vm.REG_INFO), 0xFFFF), read(lane_addr(2, vm.REG_INFO), float_taps)]
-    first += [read(erase_addr(l), 0) for l in (0, 7)] + [read(vm.LANE_ERASE_ADDR, 0)]
-    for addr in (0x824, 0xBFC, 0xC04, 0xFFC):
-        first += [write(addr, 0xFFFFFFFF), read(addr, 0)]
+    first += refused(0xFFC, float_taps)
     tl.ahb(first)
     tl.traffic(151)
 
@@ -1456,8 +1467,11 @@
 
     case.text = [
         'STATUS is read, cleared and checked for its read-only bit first, together with '
-        'reset values of lane 5, INFO of every lane, a write to INFO, and writes and reads '
-        'of unmapped addresses (0x824, 0xBFC, 0xC04 and 0xFFC).',
+        'reset values of lane 5, INFO of every lane and a write to INFO. Writes and reads '
+        'of four addresses that name no register (0x824, 0xBFC, 0xC04 and 0xFFC) are '
+        'answered ERROR. Each of these reads follows a read of a nonzero value, and '
+        'hrdata must still hold that value at the end of the ERROR response. The write '
+        'to 0xC04 sets bit 1 between two STATUS reads that find the sticky bit still set.',
         'Every lane register is then written in lanes 7 down to 0 with values that differ '
         'per lane and set every unused bit, including bits 31 to 16 of the bus, and read '
         'back in lanes 0 to 7. Three registers go into one gap, and a short traffic '
@@ -1697,8 +1711,9 @@
 ====  ==============  =========================================================
 1     AHB word write  ``data`` written to ``addr``, response ``resp``
                       (0 OKAY, 1 ERROR)
-2     AHB word read   ``addr`` read, response ``resp``, and read data ``data``
-                      when the response is OKAY
+2     AHB word read   ``addr`` read, response ``resp``, and ``data``, the
+                      value of ``hrdata`` at the end of the response, which
+                      an ERROR response leaves as it was
 3     core reset      ``rx_rst_n`` low from the start of cycle ``cycle``, right
                       after its opening ``rx_clk`` edge, for ``data`` cycles
 4     fabric reset    ``hresetn`` low from the first ``hclk`` rising edge at or
@@ -1744,7 +1759,7 @@
   except a first access. A first access directly follows its resets, lies
   where ``ffe_valid`` is low and changes no register, because the fabric side
   still sees the core in reset. It is answered ERROR, or it reaches
-  ``STATUS`` or an unmapped address.
+  ``STATUS``.
 * ``ffe_valid`` is low for at least 40 cycles after every core reset release.
   Traffic may continue while ``rx_rst_n`` is low, and those words are lost.
 * A reset follows the last AHB operation by at least 256 cycles.
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -284,7 +284,7 @@
         top.cycle(False, 0)
     assert top.ahb_read(vm.STATUS_ADDR) == (vm.OKAY, 0x3)
     burst_lane1 = 0x104
-    assert top.ahb_read(burst_lane1) == (vm.ERROR, 0)
+    assert top.ahb_read(burst_lane1) == (vm.ERROR, 0x3)
     assert top.ahb_write(vm.ERASE_BASE, 0x0101) == vm.ERROR
     for _ in range(130):
         top.cycle(False, 0)
@@ -369,7 +369,7 @@
             except ValueError:
                 seen[c, first] = None
         top.cycle(False, 0)
-    in_reset = ((vm.OKAY, 0x3), (vm.ERROR, 0))
+    in_reset = ((vm.OKAY, 0x3), (vm.ERROR, 0x3))
     assert seen[start + vm.RESET_SEEN - 1, False] is None
     assert all(seen[c, False] == in_reset for c in range(start + vm.RESET_SEEN, release + 2))
     assert seen[release + 2, False] is None and seen[release + 39, False] is None
@@ -480,6 +480,138 @@
 
 
 # -----------------------------------------------------------------------------
+# Address map
+# -----------------------------------------------------------------------------
+NO_REGISTER = list(range(0x824, 0xC00, 4)) + list(range(0xC04, 0x1000, 4))
+
+
+def lane_state(top):
+    return [[lane.read(index) for index in range(64)] for lane in top.lanes]
+
+
+def test_no_register():
+    top = vm.VerandaTop()
+    lane_ctrl = 0x500
+    for _ in range(10):
+        top.cycle(False, 0)
+    assert top.ahb_write(vm.LANE_ERASE_ADDR, 0x5A) == vm.OKAY
+    assert top.ahb_write(vm.ERASE_BASE + 4, 0x0203) == vm.OKAY
+    assert top.ahb_write(lane_ctrl, 0x3335) == vm.OKAY
+    lanes = lane_state(top)
+
+    # Edges of both ranges, each refused read holding the read before it
+    assert top.ahb_read(vm.LANE_ERASE_ADDR) == (vm.OKAY, 0x5A)
+    assert top.ahb_read(0x824) == (vm.ERROR, 0x5A)
+    assert top.ahb_read(vm.ERASE_BASE + 4) == (vm.OKAY, 0x0203)
+    assert top.ahb_read(0xBFC) == (vm.ERROR, 0x0203)
+    assert top.ahb_read(vm.STATUS_ADDR) == (vm.OKAY, 0x2)
+    assert top.ahb_read(0xC04) == (vm.ERROR, 0x2)
+    assert top.ahb_read(lane_ctrl) == (vm.OKAY, 0x3335)
+    assert top.ahb_read(0xFFC) == (vm.ERROR, 0x3335)
+    assert top.ahb_read(0x7FC) == (vm.OKAY, 0)
+    assert top.ahb_read(0xC00) == (vm.OKAY, 0x2)
+
+    # Every such address, with the sticky bit still set after writes that
+    # would clear it
+    for addr in NO_REGISTER:
+        assert top.ahb_write(addr, 0xFFFFFFFF) == vm.ERROR, hex(addr)
+    assert top.ahb_read(lane_ctrl) == (vm.OKAY, 0x3335)
+    for addr in NO_REGISTER:
+        assert top.ahb_read(addr) == (vm.ERROR, 0x3335), hex(addr)
+    assert top.ahb_read(vm.STATUS_ADDR) == (vm.OKAY, 0x2)
+    assert top.ahb_read(vm.LANE_ERASE_ADDR) == (vm.OKAY, 0x5A)
+    assert top.ahb_read(vm.ERASE_BASE + 4) == (vm.OKAY, 0x0203)
+    assert lane_state(top) == lanes
+    assert not top.landings
+
+    # haddr[1:0] are not decoded
+    assert top.ahb_read(0x823) == (vm.OKAY, 0x5A)
+    assert top.ahb_read(0x826) == (vm.ERROR, 0x5A)
+    assert top.ahb_read(0xC02) == (vm.OKAY, 0x2)
+    assert top.ahb_read(0xC05) == (vm.ERROR, 0x2)
+
+    # Wrong size, at a register and at an address that names none
+    for size in (0, 1, 3):
+        assert top.ahb_write(0x824, 0xFFFFFFFF, size=size) == vm.ERROR
+        assert top.ahb_read(0xFFC, size=size) == (vm.ERROR, 0x2)
+        assert top.ahb_write(vm.STATUS_ADDR, 0x2, size=size) == vm.ERROR
+        assert top.ahb_read(vm.STATUS_ADDR, size=size) == (vm.ERROR, 0x2)
+        assert top.ahb_write(lane_ctrl, 0x1111, size=size) == vm.ERROR
+        assert top.ahb_read(lane_ctrl, size=size) == (vm.ERROR, 0x2)
+    assert lane_state(top) == lanes
+    assert top.ahb_read(vm.STATUS_ADDR) == (vm.OKAY, 0x2)
+
+    # No landing edge where no register is named
+    for addr in (0x824, 0xC04):
+        try:
+            top.ahb_write(addr, 1, landing=200)
+        except ValueError:
+            continue
+        raise AssertionError(f'write to {addr:#05x} landing at 200 accepted')
+
+    # STATUS clear still works, and an OKAY write leaves hrdata alone
+    assert top.ahb_read(lane_ctrl) == (vm.OKAY, 0x3335)
+    assert top.ahb_write(vm.STATUS_ADDR, 0x2) == vm.OKAY
+    assert top.ahb_read(0x900) == (vm.ERROR, 0x3335)
+    assert top.ahb_read(vm.STATUS_ADDR) == (vm.OKAY, 0x0)
+    assert top.ahb_write(0xC04, 0x0) == vm.ERROR
+    assert top.ahb_read(vm.STATUS_ADDR) == (vm.OKAY, 0x0)
+
+    # No dependence on the core's reset state: answered even where a core
+    # access would raise, and a fabric reset clears the held value
+    top.core_reset(44)
+    top.cycle(False, 0)
+    try:
+        top.ahb_read(lane_ctrl)
+    except ValueError:
+        pass
+    else:
+        raise AssertionError('lane read beside a core reset edge answered')
+    assert top.ahb_read(0xC04) == (vm.ERROR, 0x0)
+    assert top.ahb_write(0x824, 0xFF) == vm.ERROR
+    for _ in range(20):
+        top.cycle(False, 0)
+    assert top.ahb_read(vm.STATUS_ADDR) == (vm.OKAY, 0x3)
+    assert top.ahb_read(0xBFC) == (vm.ERROR, 0x3)
+    assert top.ahb_read(0x824, first=True) == (vm.ERROR, 0x3)
+    top.fabric_reset(16)
+    assert top.ahb_read(0xFFC) == (vm.ERROR, 0)
+
+
+def test_lane_indices():
+    # Every index reaches its tile, used or not
+    for float_taps in (2, 4, 6):
+        top = vm.VerandaTop(float_taps)
+        used = {vm.REG_CTRL, vm.REG_BURST, vm.REG_TAP1, vm.REG_INFO}
+        used |= {vm.REG_THR + j for j in range(vm.THRESHOLDS)}
+        used |= {vm.REG_FTAP + k for k in range(float_taps)}
+        used |= {vm.REG_FPOS + k for k in range(float_taps)}
+        unused = sorted(set(range(64)) - used)
+        assert len(unused) == 64 - 11 - 2 * float_taps and unused[-1] == 63
+        lanes = lane_state(top)
+        for l in range(vm.LANES):
+            for index in unused:
+                addr = l << 8 | index << 2
+                assert top.ahb_write(addr, 0xFFFFFFFF) == vm.OKAY
+                assert top.ahb_read(addr) == (vm.OKAY, 0)
+            assert top.ahb_write(l << 8 | vm.REG_INFO << 2, 0xFFFF) == vm.OKAY
+            assert top.ahb_read(l << 8 | vm.REG_INFO << 2) == (vm.OKAY, float_taps)
+        assert lane_state(top) == lanes
+
+        # Used indices still write, up to the last floating tap
+        last_pos = 7 << 8 | (vm.REG_FPOS + float_taps - 1) << 2
+        assert top.ahb_write(last_pos, 0xFFE5) == vm.OKAY
+        assert top.ahb_read(last_pos) == (vm.OKAY, 0x05)
+
+    # An unused index is a core access, refused while the core is in reset
+    top.core_reset(100)
+    for _ in range(20):
+        top.cycle(False, 0)
+    assert top.ahb_read(0x7FC) == (vm.ERROR, 0x05)
+    assert top.ahb_write(0x7FC, 0x1234) == vm.ERROR
+
+
+# -----------------------------------------------------------------------------
 # LANEERASE
 # -----------------------------------------------------------------------------
 def test_lane_erase_registers():
@@ -504,10 +636,10 @@
     assert (top.markers[2].erase_back, top.markers[2].erase_fwd) == (63, 63)
     assert top.ahb_read(lane_erase) == (vm.OKAY, 0x5A)
 
-    # Unmapped above 0x820, STATUS apart
+    # Addresses past LANEERASE name no register, STATUS apart
     for addr in (0x824, 0x828, 0x83C, 0x8FC, 0xA00, 0xBFC, 0xC04, 0xFFC):
-        assert top.ahb_write(addr, 0xFFFFFFFF) == vm.OKAY
-        assert top.ahb_read(addr) == (vm.OKAY, 0)
+        assert top.ahb_write(addr, 0xFFFFFFFF) == vm.ERROR
+        assert top.ahb_read(addr) == (vm.ERROR, 0x5A)
     assert top.ahb_read(lane_erase) == (vm.OKAY, 0x5A)
     assert top.ahb_read(erase2) == (vm.OKAY, 0x3F3F)
 
@@ -522,7 +654,7 @@
     for _ in range(20):
         top.cycle(False, 0)
     assert top.ahb_write(lane_erase, 0xFF) == vm.ERROR
-    assert top.ahb_read(lane_erase) == (vm.ERROR, 0)
+    assert top.ahb_read(lane_erase) == (vm.ERROR, 0x5A)
     for _ in range(100):
         top.cycle(False, 0)
     assert top.ahb_read(lane_erase) == (vm.OKAY, 0)
--- a/model/veranda_model.py
+++ b/model/veranda_model.py
@@ -43,6 +43,9 @@
 OKAY = 0
 ERROR = 1
 
+# hsize of a word transfer, the only size taken
+WORD = 2
+
 # Core reset edges, counted from the first rx_clk edge with the pin low or
 # high again as edge 1
 TOP_CLEAR_EDGE = 2
@@ -421,7 +424,7 @@
             self.pos[index - REG_FPOS] = value & 31
 
     def read(self, index):
-        """Read lane register index; unmapped indices read 0."""
+        """Read lane register index; an index the tile does not use reads 0."""
         ft = self.float_taps
         if index == REG_CTRL:
             return (int(self.adapt_tap1) | int(self.adapt_float) << 1 | int(self.adapt_thr) << 2
@@ -530,6 +533,9 @@
     first hclk cycle after the last reset ends. The fabric side then still
     sees the core in reset.
 
+    ahb_read() returns hrdata as the response ends. An ERROR response leaves
+    it at its last value, and a fabric reset clears it.
+
     Register accesses land between cycles. They are exact only while the
     datapath is idle, and an access that falls where the fabric's view of the
     core reset is still settling raises ValueError. A write to an erasure
@@ -542,6 +548,7 @@
         self.lanes = [DfeLane(float_taps) for _ in range(LANES)]
         self.cycle_number = 0
         self.status_sticky = 1
+        self.hrdata = 0
         self.core_resets = []
         self.fabric_busy_until = -1
         self.counters = {
@@ -740,6 +747,7 @@
         release = self.cycle_number + int((hclk_cycles + 2) * HCLK_PER_RX) + 1
         self.fabric_busy_until = release + RESET_SETTLE
         self.status_sticky = 1
+        self.hrdata = 0
 
     def _core_in_reset(self, first=False):
         t = self.cycle_number
@@ -777,52 +785,61 @@
         })
         self._erasure_write(addr, value)
 
-    def ahb_write(self, addr, data, landing=None, first=False):
-        """Word write; returns the response.
+    def _refused(self, addr, size):
+        # Refused on the address phase alone, whatever the core's reset state
+        named = addr <= LANE_ERASE_ADDR or addr == STATUS_ADDR
+        return size != WORD or not named
+
+    def ahb_write(self, addr, data, landing=None, first=False, size=WORD):
+        """Write of hsize size; returns the response.
 
         landing is the rx_clk edge (cycle number) at which an erasure register
         takes the write. The FEC ports carry the first word judged with it in
         cycle landing + 3.
         """
+        addr &= 0xFFC
         value = data & 0xFFFF
         erasure = ERASE_BASE <= addr <= LANE_ERASE_ADDR
-        if landing is not None and not erasure:
+        if landing is not None and (not erasure or size != WORD):
             raise ValueError(f'landing edge given for a write to {addr:#05x}')
-        if addr < ERASE_BASE:
-            if self._core_in_reset(first):
-                return ERROR
-            self.lanes[(addr >> 8) & 7].write((addr >> 2) & 63, value)
-        elif erasure:
-            if self._core_in_reset(first):
-                return ERROR
-            if landing is None:
-                self._erasure_write(addr, value)
-            else:
-                due = landing + LANDING_LATENCY
-                if due < self.cycle_number:
-                    raise ValueError(f'landing edge {landing} already passed')
-                self.landings.append((due, addr, value))
-                self.landings.sort()
-        elif addr == STATUS_ADDR:
+        if self._refused(addr, size):
+            return ERROR
+
+        if addr == STATUS_ADDR:
             if not self._core_in_reset(first) and value & 2:
                 self.status_sticky = 0
-        return OKAY
+            return OKAY
+        if self._core_in_reset(first):
+            return ERROR
 
-    def ahb_read(self, addr, first=False):
-        """Word read; returns (response, data)."""
         if addr < ERASE_BASE:
-            if self._core_in_reset(first):
-                return ERROR, 0
-            return OKAY, self.lanes[(addr >> 8) & 7].read((addr >> 2) & 63)
-        if addr < ERASE_BASE + 4 * LANES:
-            if self._core_in_reset(first):
-                return ERROR, 0
-            marker = self.markers[(addr >> 2) & 7]
-            return OKAY, marker.erase_back | marker.erase_fwd << 8
-        if addr == LANE_ERASE_ADDR:
-            if self._core_in_reset(first):
-                return ERROR, 0
-            return OKAY, sum(int(marker.forced) << l for l, marker in enumerate(self.markers))
+            self.lanes[(addr >> 8) & 7].write((addr >> 2) & 63, value)
+        elif landing is None:
+            self._erasure_write(addr, value)
+        else:
+            due = landing + LANDING_LATENCY
+            if due < self.cycle_number:
+                raise ValueError(f'landing edge {landing} already passed')
+            self.landings.append((due, addr, value))
+            self.landings.sort()
+        return OKAY
+
+    def ahb_read(self, addr, first=False, size=WORD):
+        """Read of hsize size; returns (response, hrdata)."""
+        addr &= 0xFFC
+        if self._refused(addr, size):
+            return ERROR, self.hrdata
+
         if addr == STATUS_ADDR:
-            return OKAY, int(self._core_in_reset(first)) | self.status_sticky << 1
-        return OKAY, 0
+            value = int(self._core_in_reset(first)) | self.status_sticky << 1
+        elif self._core_in_reset(first):
+            return ERROR, self.hrdata
+        elif addr < ERASE_BASE:
+            value = self.lanes[(addr >> 8) & 7].read((addr >> 2) & 63)
+        elif addr == LANE_ERASE_ADDR:
+            value = sum(int(marker.forced) << l for l, marker in enumerate(self.markers))
+        else:
+            marker = self.markers[(addr >> 2) & 7]
+            value = marker.erase_back | marker.erase_fwd << 8
+        self.hrdata = value
+        return OKAY, value
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -52,8 +52,9 @@
 ====  ==============  =========================================================
 1     AHB word write  ``data`` written to ``addr``, response ``resp``
                       (0 OKAY, 1 ERROR)
-2     AHB word read   ``addr`` read, response ``resp``, and read data ``data``
-                      when the response is OKAY
+2     AHB word read   ``addr`` read, response ``resp``, and ``data``, the
+                      value of ``hrdata`` at the end of the response, which
+                      an ERROR response leaves as it was
 3     core reset      ``rx_rst_n`` low from the start of cycle ``cycle``, right
                       after its opening ``rx_clk`` edge, for ``data`` cycles
 4     fabric reset    ``hresetn`` low from the first ``hclk`` rising edge at or
@@ -99,7 +100,7 @@
   except a first access. A first access directly follows its resets, lies
   where ``ffe_valid`` is low and changes no register, because the fabric side
   still sees the core in reset. It is answered ERROR, or it reaches
-  ``STATUS`` or an unmapped address.
+  ``STATUS``.
 * ``ffe_valid`` is low for at least 40 cycles after every core reset release.
   Traffic may continue while ``rx_rst_n`` is low, and those words are lost.
 * A reset follows the last AHB operation by at least 256 cycles.
@@ -439,8 +440,12 @@
 --------
 
 STATUS is read, cleared and checked for its read-only bit first, together with
-reset values of lane 5, INFO of every lane, a write to INFO, and writes and
-reads of unmapped addresses (0x824, 0xBFC, 0xC04 and 0xFFC).
+reset values of lane 5, INFO of every lane and a write to INFO. Writes and
+reads of four addresses that name no register (0x824, 0xBFC, 0xC04 and 0xFFC)
+are answered ERROR. Each of these reads follows a read of a nonzero value, and
+hrdata must still hold that value at the end of the ERROR response. The write
+to 0xC04 sets bit 1 between two STATUS reads that find the sticky bit still
+set.
 
 Every lane register is then written in lanes 7 down to 0 with values that
 differ per lane and set every unused bit, including bits 31 to 16 of the bus,
