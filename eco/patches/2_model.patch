diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index 5578d9b..1b2cbb0 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -5,6 +5,7 @@
 """Build the test cases, run them through the reference model, write tests/cases/."""
 
 import argparse
+import json
 import re
 import sys
 import time
@@ -20,6 +21,8 @@ import veranda_model as vm
 ROOT = Path(__file__).resolve().parent.parent
 CASES_DIR = ROOT / 'tests' / 'cases'
 PACKAGE = ROOT / 'rtl' / 'veranda_pkg.sv'
+TESTBENCH = ROOT / 'tb' / 'veranda_dfe_tb.sv'
+DESIGN = ROOT / 'design.json'
 GENERATOR = 'model/gen_vectors.py'
 
 # Operation kinds
@@ -27,6 +30,7 @@ AHB_WRITE = 1
 AHB_READ = 2
 CORE_RESET = 3
 FABRIC_RESET = 4
+TRAFFIC_WRITE = 5
 
 # Placement rules of the vector format
 START_IDLE = 64
@@ -52,6 +56,57 @@ def float_taps_from_package():
     return int(match.group(1))
 
 
+# -----------------------------------------------------------------------------
+# Landing edges
+# -----------------------------------------------------------------------------
+def next_edge(t, first, period):
+    """First rising edge after time t of a clock whose first rising edge is at first."""
+    return first if t < first else first + ((t - first) // period + 1) * period
+
+
+class BenchClocks:
+    """Clocks and power-on reset of the testbench, in ps."""
+
+    def __init__(self):
+        text = TESTBENCH.read_text()
+        for name in ('HCLK_PS', 'HCLK_START_PS', 'SKEW_PS', 'RESET_CYCLES'):
+            match = re.search(rf'localparam\s+int\s+{name}\s*=\s*(\d+)\s*;', text)
+            if match is None:
+                raise SystemExit(f'{name} not found in {TESTBENCH}')
+            setattr(self, name.lower(), int(match.group(1)))
+        self.rx_ps = round(json.loads(DESIGN.read_text())['clocks'][0]['period_ns'] * 1000)
+
+        # rx_clk starts low for its longer half
+        self.rx_first = self.rx_ps - self.rx_ps // 2
+        reset_end = self.rx_first + (self.reset_cycles - 1) * self.rx_ps
+        fabric_release = next_edge(reset_end, self.hclk_start_ps, self.hclk_ps) + self.skew_ps
+        core_release = next_edge(fabric_release, self.rx_first, self.rx_ps) + self.skew_ps
+        self.cycle_zero = next_edge(core_release, self.rx_first, self.rx_ps)
+
+    def landing_edge(self, cycle):
+        """Cycle whose opening edge loads an erasure register written from cycle, or None.
+
+        The master drives the address phase after the first hclk edge of the
+        cycle. The request toggle flips at the edge that ends the first
+        data-phase cycle, and the register loads on the sixth rx_clk edge
+        after it (two synchronizer flops, the edge detector and the
+        three-stage discard window). None is returned where an edge of the
+        other clock falls in the same time step, because the order of the
+        two is then up to the simulator.
+        """
+        start = self.cycle_zero + cycle * self.rx_ps
+        if (start - self.hclk_start_ps) % self.hclk_ps == 0:
+            return None
+        data_end = next_edge(start, self.hclk_start_ps, self.hclk_ps) + 2 * self.hclk_ps
+        if (data_end - self.rx_first) % self.rx_ps == 0:
+            return None
+        edge = next_edge(data_end, self.rx_first, self.rx_ps) + 5 * self.rx_ps
+        return (edge - self.cycle_zero) // self.rx_ps
+
+
+BENCH_CLOCKS = BenchClocks()
+
+
 # -----------------------------------------------------------------------------
 # Operations
 # -----------------------------------------------------------------------------
@@ -65,15 +120,20 @@ class Op:
         self.expect = expect
         self.resp = vm.OKAY
         self.cycle = None
+        self.landing = None
 
     @property
     def slot(self):
-        if self.kind in (AHB_WRITE, AHB_READ) and self.addr < vm.ERASE_BASE + 4 * vm.LANES:
+        if self.is_ahb and self.addr <= vm.LANE_ERASE_ADDR:
             return CORE_SLOT
         return LOCAL_SLOT
 
     @property
     def is_ahb(self):
+        return self.kind in (AHB_WRITE, AHB_READ, TRAFFIC_WRITE)
+
+    @property
+    def in_gap(self):
         return self.kind in (AHB_WRITE, AHB_READ)
 
     def line(self):
@@ -159,6 +219,17 @@ class Timeline:
             cycle += op.slot
         self.idle_until(ops[-1].cycle + QUIET_AFTER)
 
+    def write_in_traffic(self, addr, data):
+        """Erasure register write here, in traffic, or one cycle later where its edge is unclear."""
+        assert self.now >= self.quiet_from, 'write in traffic too close to a reset'
+        while BENCH_CLOCKS.landing_edge(self.now) is None:
+            self.traffic(1)
+        op = Op(TRAFFIC_WRITE, addr, data)
+        op.cycle = self.now
+        op.landing = BENCH_CLOCKS.landing_edge(op.cycle)
+        self.ops.append(op)
+        return op
+
     def core_reset(self, cycles=CORE_RESET_CYCLES, traffic=True):
         op = Op(CORE_RESET, data=cycles)
         op.cycle = self.now
@@ -229,14 +300,23 @@ def check_placement(valid, ops):
     for op in ops:
         if op.is_ahb:
             c = op.cycle
-            assert c >= QUIET_BEFORE and not any(valid[c - QUIET_BEFORE:c]), \
-                f'AHB operation at {c} without 96 quiet cycles before it'
-            assert c + QUIET_AFTER <= n and not any(valid[c:c + QUIET_AFTER]), \
-                f'AHB operation at {c} without 256 quiet cycles after it'
+            if op.in_gap:
+                assert c >= QUIET_BEFORE and not any(valid[c - QUIET_BEFORE:c]), \
+                    f'AHB operation at {c} without 96 quiet cycles before it'
+                assert c + QUIET_AFTER <= n and not any(valid[c:c + QUIET_AFTER]), \
+                    f'AHB operation at {c} without 256 quiet cycles after it'
+            else:
+                assert vm.ERASE_BASE <= op.addr <= vm.LANE_ERASE_ADDR, \
+                    f'write in traffic at {c} to {op.addr:#05x}'
+                assert op.landing is not None and op.landing == BENCH_CLOCKS.landing_edge(c), \
+                    f'write in traffic at {c} without its landing edge'
             for start, end in windows:
                 assert not start <= c < end, f'AHB operation at {c} inside a reset window'
-            if previous is not None and previous.is_ahb and not any(valid[previous.cycle:c]):
-                assert c - previous.cycle >= previous.slot, f'AHB operation at {c} crowded'
+            if previous is not None and previous.is_ahb:
+                if not (op.in_gap and previous.in_gap):
+                    assert c - previous.cycle >= CORE_SLOT, f'AHB operation at {c} crowded'
+                elif not any(valid[previous.cycle:c]):
+                    assert c - previous.cycle >= previous.slot, f'AHB operation at {c} crowded'
         elif previous is not None and previous.is_ahb:
             assert previous.cycle + QUIET_AFTER <= op.cycle, \
                 f'reset at {op.cycle} while an AHB operation may be pending'
@@ -298,6 +378,7 @@ class Case:
         self.summary = {}
         self.text = []
         self.tables = []
+        self.landing_shift = 0
 
     # Stimulus
     def build_stimulus(self):
@@ -362,8 +443,9 @@ class Case:
         assert out['ffe_err_valid'] or not out['ffe_err_sign'], f'{self.name}: stray error sign'
 
     def apply(self, top, op):
-        if op.kind == AHB_WRITE:
-            op.resp = top.ahb_write(op.addr, op.data)
+        if op.kind in (AHB_WRITE, TRAFFIC_WRITE):
+            landing = None if op.landing is None else op.landing + self.landing_shift
+            op.resp = top.ahb_write(op.addr, op.data, landing)
             assert op.resp == vm.OKAY, f'{self.name}: write {op.addr:#05x} response'
         elif op.kind == AHB_READ:
             op.resp, op.data = top.ahb_read(op.addr)
@@ -412,6 +494,17 @@ class Case:
         cycles = [c for c in range(end) if self.valid[c]]
         return cycles[-count:]
 
+    def landing_lines(self):
+        """Every erasure register write that the core takes, with its landing edge if known."""
+        lines = []
+        for n, op in enumerate(self.tl.ops):
+            erasure = vm.ERASE_BASE <= op.addr <= vm.LANE_ERASE_ADDR
+            if op.kind in (AHB_WRITE, TRAFFIC_WRITE) and erasure and op.resp == vm.OKAY:
+                edge = 0xFFFFFFFF if op.landing is None else op.landing
+                value = (edge << 44) | (n << 28) | (op.addr << 16) | (op.data & 0xFFFF)
+                lines.append(f'{value:019x}')
+        return lines
+
     def write_files(self):
         folder = CASES_DIR / self.name
         folder.mkdir(parents=True, exist_ok=True)
@@ -422,6 +515,8 @@ class Case:
             'expect.hex': self.expect,
             'ops.hex': [op.line() for op in self.tl.ops],
         }
+        if any(op.kind == TRAFFIC_WRITE for op in self.tl.ops):
+            files['landing.hex'] = self.landing_lines()
         size = 0
         for name, lines in files.items():
             text = header + ''.join(line + '\n' for line in lines)
@@ -1186,8 +1281,8 @@ def case_regs(float_taps):
                             vm.REG_FTAP, vm.REG_FTAP + 3, vm.REG_FPOS + 1, vm.REG_FPOS + 3)]
     first += [read(lane_addr(l, vm.REG_INFO), float_taps) for l in range(vm.LANES)]
     first += [write(lane_addr(2, vm.REG_INFO), 0xFFFF), read(lane_addr(2, vm.REG_INFO), float_taps)]
-    first += [read(erase_addr(l), 0) for l in (0, 7)]
-    for addr in (0x820, 0xBFC, 0xC04, 0xFFC):
+    first += [read(erase_addr(l), 0) for l in (0, 7)] + [read(vm.LANE_ERASE_ADDR, 0)]
+    for addr in (0x824, 0xBFC, 0xC04, 0xFFC):
         first += [write(addr, 0xFFFFFFFF), read(addr, 0)]
     tl.ahb(first)
     tl.traffic(151)
@@ -1211,6 +1306,7 @@ def case_regs(float_taps):
     block = [write(erase_addr(l), upper | 0xC0C0 | erase(l * 9, 63 - l * 7))
              for l in reversed(range(vm.LANES))]
     block += [read(erase_addr(l), erase(l * 9, 63 - l * 7)) for l in range(vm.LANES)]
+    block += [write(vm.LANE_ERASE_ADDR, upper | 0xFF5A), read(vm.LANE_ERASE_ADDR, 0x5A)]
     unused = [vm.REG_FTAP + float_taps, vm.REG_FPOS + float_taps, 23, 40, 63]
     unused += [vm.REG_FTAP + 5, vm.REG_FPOS + 5]
     for l, index in zip((0, 7, 3, 4, 6, 1, 2), unused):
@@ -1232,12 +1328,13 @@ def case_regs(float_taps):
     case.text = [
         'STATUS is read, cleared and checked for its read-only bit first, together with '
         'reset values of lane 5, INFO of every lane, a write to INFO, and writes and reads '
-        'of unmapped addresses (0x820, 0xBFC, 0xC04 and 0xFFC).',
+        'of unmapped addresses (0x824, 0xBFC, 0xC04 and 0xFFC).',
         'Every lane register is then written in lanes 7 down to 0 with values that differ '
         'per lane and set every unused bit, including bits 31 to 16 of the bus, and read '
         'back in lanes 0 to 7. Three registers go into one gap, and a short traffic '
         'segment runs under the new values before the next gap. The ERASE registers '
-        'follow in the same way, with writes and reads of unused tile indices.',
+        'and LANEERASE follow in the same way, with writes and reads of unused tile '
+        'indices, and lanes 1, 3, 4 and 6 are forced to erasure from then on.',
         'The walked CTRL values leave a different mix of adaptation enabled in each lane. '
         'After 403 words of traffic the accumulators of lane 7 and a few of other lanes '
         'are read, and their values are those that adaptation produced.',
@@ -1256,6 +1353,169 @@ def case_regs(float_taps):
     return case
 
 
+# -----------------------------------------------------------------------------
+# laneerase: forced erasure per lane, written in traffic
+# -----------------------------------------------------------------------------
+LANEERASE_WINDOWS = [(0, 0), (3, 3), (2, 4), (4, 2), (3, 1), (1, 1), (0, 2), (3, 0)]
+BURST_LANES = 5
+
+
+def lane_list(mask):
+    return ' '.join(str(l) for l in range(vm.LANES) if mask >> l & 1) or '-'
+
+
+def lane_words(mask):
+    lanes = [str(l) for l in range(vm.LANES) if mask >> l & 1]
+    return lanes[0] if len(lanes) == 1 else f'{", ".join(lanes[:-1])} and {lanes[-1]}'
+
+
+def case_laneerase():
+    case = Case('laneerase', 808, 'LANEERASE written in traffic and through resets')
+    for l in range(vm.LANES):
+        case.channels[l] = Channel(0.25, [(40, 0.06)], noise=2.0 + 0.1 * l)
+    lane_erase = vm.LANE_ERASE_ADDR
+    status = vm.STATUS_ADDR
+    rng = np.random.default_rng([case.seed, 50])
+    forced = 0x81
+
+    def setup():
+        ops = configure(range(vm.LANES), mu_tap=3, mu_thr=3, rel_shift=1)
+        ops += [write(lane_addr(l, vm.REG_BURST), burst(0, 2)) for l in range(BURST_LANES)]
+        ops += [write(erase_addr(l), erase(*LANEERASE_WINDOWS[l])) for l in range(vm.LANES)]
+        return ops
+
+    # Random lanes flipped, one of them without bursts, and random unused bits
+    # set. A lane without bursts shows every landing edge.
+    def flips(count):
+        nonlocal forced
+        for _ in range(count):
+            lanes = rng.choice(BURST_LANES, size=int(rng.integers(1, 3)), replace=False)
+            lanes = [int(rng.integers(BURST_LANES, vm.LANES))] + [int(l) for l in lanes]
+            forced ^= sum(1 << l for l in lanes)
+            tl.write_in_traffic(lane_erase, int(rng.integers(0, 1 << 24)) << 8 | forced)
+            tl.traffic(int(rng.integers(100, 161)))
+
+    tl = case.tl
+    tl.idle(START_IDLE)
+    tl.ahb([read(lane_erase, 0)] + setup()
+           + [write(lane_erase, 0x5A5AC381), read(lane_erase, forced)]
+           + [read(erase_addr(l), erase(*LANEERASE_WINDOWS[l])) for l in (0, 7)])
+    tl.traffic(500)
+    flips(8)
+
+    # ERASE all ones in traffic, on a lane with bursts, no forward window and
+    # no force
+    all_ones = min(l for l in range(BURST_LANES)
+                   if LANEERASE_WINDOWS[l] == (0, 0) and not forced >> l & 1)
+    tl.write_in_traffic(erase_addr(all_ones), 0xFFFFFFFF)
+    tl.traffic(140)
+    flips(2)
+    tl.traffic(150)
+    tl.ahb([read(lane_erase, forced), read(erase_addr(all_ones), erase(63, 63)),
+            write(erase_addr(all_ones), erase(*LANEERASE_WINDOWS[all_ones]))])
+
+    # Fabric reset in traffic, forced lanes kept
+    tl.traffic(200)
+    tl.fabric_reset()
+    tl.traffic(150)
+    flips(2)
+    tl.traffic(150)
+    tl.ahb([read(status, 0x2), write(status, 0x2), read(lane_erase, forced)])
+
+    # Core reset in traffic clears every forced lane
+    tl.traffic(120)
+    flips(1)
+    tl.traffic(200)
+    held = forced
+    assert held, 'laneerase: no lane forced at the core reset'
+    tl.core_reset()
+    forced = 0
+    tl.ahb([read(status, 0x2), write(status, 0x2), read(lane_erase, 0)]
+           + [read(erase_addr(l), 0) for l in (1, 7)] + setup())
+    tl.traffic(400)
+    flips(3)
+    forced = 0xFF
+    tl.write_in_traffic(lane_erase, 0xFF)
+    tl.traffic(130)
+    forced = 0
+    tl.write_in_traffic(lane_erase, 0xFF00)
+    tl.traffic(130)
+    tl.ahb([read(lane_erase, forced)])
+    tl.finish()
+    case.require = ['burst_flags', 'erased_symbols', 'forced_words', 'core_resets',
+                    'fabric_resets']
+
+    writes = [op for op in tl.ops if op.kind == TRAFFIC_WRITE]
+    case.text = [
+        'LANEERASE reads 0 after the power-on reset. In the first gap it is written with '
+        'lanes 0 and 7 and every unused bit of the bus set, and the ERASE registers read '
+        'back unchanged.',
+        f'Lanes 0 to {BURST_LANES - 1} flag bursts, and every lane has a short erasure '
+        f'window of its own. After 500 words of adapting traffic, {len(writes)} LANEERASE '
+        'and ERASE writes land in traffic at the edges that the generator derives from the '
+        'clocks of the testbench. Each LANEERASE write flips one random lane without '
+        'bursts and one or two random lanes with bursts, and sets random unused bits. Some '
+        'land while a flipped lane is in a burst window and some while a symbol straddles '
+        'the first word judged with the new value. ERASE'
+        f'{all_ones} is written with all ones in traffic, and reads back 0x3F3F with '
+        'LANEERASE unchanged.',
+        'A fabric reset keeps the forced lanes, and a core reset clears lanes '
+        f'{lane_words(held)}. LANEERASE is read back in every gap. The generator runs '
+        'the case again with every landing edge one cycle earlier and one cycle later, '
+        'and fails unless each write then changes the outputs in cycle E + 2 or E + 3.',
+    ]
+
+    def landings(case, counters):
+        log = case.top.landing_log
+        assert [entry['edge'] for entry in log] == [op.landing for op in writes], \
+            'laneerase: landings missing'
+        shifted = {}
+        for shift in (-1, 1):
+            other = case_laneerase()
+            other.landing_shift = shift
+            other.run(float_taps_from_package())
+            shifted[shift] = other.expect
+
+        rows = []
+        seen = set()
+        for op, entry in zip(writes, log):
+            edge = op.landing
+            for shift, expect in shifted.items():
+                assert any(expect[c] != case.expect[c] for c in (edge + 2, edge + 3)), \
+                    f'laneerase: write at {op.cycle} does not show a landing moved by {shift}'
+            if op.addr != lane_erase:
+                rows.append((str(op.cycle), str(edge), f'ERASE{(op.addr >> 2) & 7}',
+                             f'{op.data & 0xFFFF:#06x}', '-', '-', '-', '-'))
+                continue
+            before = sum(int(f) << l for l, f in enumerate(entry['forced']))
+            after = op.data & 0xFF
+            straddle = burst_lanes = 0
+            for l in range(vm.LANES):
+                if not (before ^ after) >> l & 1:
+                    continue
+                valid, windowed = entry['first'][l]
+                kind = 'set' if after >> l & 1 else 'clear'
+                if entry['leftover'][l] and valid:
+                    straddle |= 1 << l
+                    seen.add((kind, 'straddle'))
+                if windowed and valid:
+                    burst_lanes |= 1 << l
+                    seen.add((kind, 'burst'))
+            rows.append((str(op.cycle), str(edge), 'LANEERASE', f'{op.data & 0xFF:#04x}',
+                         lane_list(after & ~before), lane_list(before & ~after),
+                         lane_list(straddle), lane_list(burst_lanes)))
+        for kind in ('set', 'clear'):
+            for where in ('straddle', 'burst'):
+                assert (kind, where) in seen, f'laneerase: no {kind} {where}'
+        case.tables.append(('The writes in traffic are listed below, with the lanes whose '
+                            'first word after the landing starts with held bits (straddle) '
+                            'or lies in a burst window (burst).',
+                            ('cycle', 'edge E', 'register', 'value', 'set', 'cleared',
+                             'straddle', 'burst'), rows))
+    case.checks.append(landings)
+    return case
+
+
 # -----------------------------------------------------------------------------
 # README
 # -----------------------------------------------------------------------------
@@ -1265,24 +1525,27 @@ README_FORMAT = """\
 
 Each case is run through the reference model (``model/veranda_model.py``) by
 ``model/gen_vectors.py``, which writes one folder per case. A folder holds
-four files, all readable by ``$readmemh``. Each file begins with a ``//``
-comment line saying that it is generated and must not be edited, and every
-other line holds one hexadecimal value. The vectors are regenerated from the
+four files, and a fifth when the case writes registers in traffic, all
+readable by ``$readmemh``. Each file begins with a ``//`` comment line saying
+that it is generated and must not be edited, and every other line holds one
+hexadecimal value. The vectors are regenerated from the
 repository root with ``python3 model/gen_vectors.py``, and
 ``python3 model/test_model.py`` runs the self-test of the model.
 
 The files of a case are listed below.
 
-==============  ================  ==============================================
-file            lines             value
-==============  ================  ==============================================
-``meta.hex``    2                 number of cycles N, then number of operations M
-``stim.hex``    N                 513 bits, ``{ffe_valid, ffe_sample[511:0]}``
-                                  driven during cycle i, 129 digits
-``expect.hex``  N                 353 bits expected at the outputs during
-                                  cycle i, 89 digits
-``ops.hex``     M                 84 bits per operation, 21 digits
-==============  ================  ==============================================
+===============  ================  ==============================================
+file             lines             value
+===============  ================  ==============================================
+``meta.hex``     2                 number of cycles N, then number of operations M
+``stim.hex``     N                 513 bits, ``{ffe_valid, ffe_sample[511:0]}``
+                                   driven during cycle i, 129 digits
+``expect.hex``   N                 353 bits expected at the outputs during
+                                   cycle i, 89 digits
+``ops.hex``      M                 84 bits per operation, 21 digits
+``landing.hex``  one per write     76 bits per erasure register write that the
+                                   core takes, 19 digits
+===============  ================  ==============================================
 
 The fields of an ``expect.hex`` value are listed below. Every output bit is
 compared in every cycle.
@@ -1312,8 +1575,18 @@ kind  operation       fields
 4     fabric reset    ``hresetn`` low from the first ``hclk`` rising edge at or
                       after the start of cycle ``cycle`` for ``data`` ``hclk``
                       cycles, released right after an ``hclk`` rising edge
+5     AHB word write  as kind 1, to ``ERASEl`` or ``LANEERASE`` while traffic
+      in traffic      runs
 ====  ==============  =========================================================
 
+A ``landing.hex`` value is ``{edge[31:0], operation[15:0], addr[11:0],
+data[15:0]}``. It lists the writes of kinds 1 and 5 to ``ERASEl`` and
+``LANEERASE`` that are answered OKAY, in file order, with the number of the
+operation in ``ops.hex``. ``edge`` is the landing cycle E of a kind 5 write and
+all ones for a kind 1 write. The file is read only by the landing monitor
+(``make bench-landing``), which checks every write against the edge at which
+``cfg_master`` takes it.
+
 2 Timing
 ========
 
@@ -1337,9 +1610,24 @@ The generator places operations by the rules below and asserts them.
 * ``ffe_valid`` is low for at least 40 cycles after every core reset release.
   Traffic may continue while ``rx_rst_n`` is low, and those words are lost.
 * A reset follows the last AHB operation by at least 256 cycles.
-
-Because the datapath is idle around every AHB operation, the cycle in which a
-register access lands does not change any output.
+* A write in traffic (kind 5) is at least 64 cycles from the AHB operations
+  before and after it, so it always starts on time, and the testbench fails
+  the run when it starts late or takes 64 cycles or more.
+
+Because the datapath is idle around every operation of kinds 1 and 2, the
+cycle in which such an access lands does not change any output.
+
+A write in traffic lands at the rx_clk edge that opens cycle E. The testbench
+drives its address phase right after the first ``hclk`` rising edge after the
+start of cycle ``cycle``. The request toggle flips two ``hclk`` edges later, at
+the edge that ends the first cycle of the data phase, and ``cfg_master`` loads
+the register at the sixth rx_clk edge after that. The FEC ports carry the first
+word judged with the new value in cycle E + 3. The generator takes the clock
+periods, the ``hclk`` start and the power-on reset from the testbench and
+``design.json``. It moves a write by one cycle where an edge of the other clock
+falls in the same time step, because the order of the two edges is then up to
+the simulator. The landing edges hold for zero-delay simulation only, in which
+the first stage of a synchronizer never settles late.
 
 A core reset whose pin goes low at the start of cycle X clears the core at the
 edge that ends cycle X, so all outputs are 0 from cycle X + 1 until traffic
@@ -1372,6 +1660,7 @@ COUNTERS = [
     ('erased_words', 'valid words that leave the delay line erased'),
     ('forward_only_erasures', 'erased words outside every backward window'),
     ('forward_across_gap', 'of these, words with an invalid word after the marked one'),
+    ('forced_words', 'valid words that leave the delay line with LANEERASE set for their lane'),
     ('invalid_weak_words', 'invalid words whose symbols would flag a burst if valid'),
     ('y_saturations', 'corrected samples clipped to 9 bits'),
     ('acc_saturations', 'accumulator updates clipped to 16 bits'),
@@ -1454,7 +1743,7 @@ def wrap(text, width=79):
 # -----------------------------------------------------------------------------
 def build_cases(float_taps):
     return [case_workload(), case_reflect(), case_extremes(), case_gaps(), case_resets(),
-            case_adapt(float_taps=float_taps), case_regs(float_taps)]
+            case_adapt(float_taps=float_taps), case_regs(float_taps), case_laneerase()]
 
 
 def main():
diff --git a/model/test_model.py b/model/test_model.py
index 91bae3d..d829931 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -372,6 +372,127 @@ def test_top_latency():
     assert outputs[177]['fec_erase'] == outputs[177]['fec_valid']
 
 
+# -----------------------------------------------------------------------------
+# LANEERASE
+# -----------------------------------------------------------------------------
+def test_lane_erase_registers():
+    top = vm.VerandaTop()
+    lane_erase = vm.LANE_ERASE_ADDR
+    erase2 = vm.ERASE_BASE + 8
+    for _ in range(10):
+        top.cycle(False, 0)
+    assert top.ahb_read(lane_erase) == (vm.OKAY, 0)
+
+    # Bits 15:8 and 31:16 ignored, no ERASE register touched
+    assert top.ahb_write(lane_erase, 0xFFFFFFFF) == vm.OKAY
+    assert top.ahb_read(lane_erase) == (vm.OKAY, 0xFF)
+    assert all(top.ahb_read(vm.ERASE_BASE + 4 * l) == (vm.OKAY, 0) for l in range(8))
+    assert top.ahb_write(lane_erase, 0x5A5AC35A) == vm.OKAY
+    assert top.ahb_read(lane_erase) == (vm.OKAY, 0x5A)
+    assert [m.forced for m in top.markers] == [l in (1, 3, 4, 6) for l in range(8)]
+
+    # ERASE all ones keeps its meaning
+    assert top.ahb_write(erase2, 0xFFFFFFFF) == vm.OKAY
+    assert top.ahb_read(erase2) == (vm.OKAY, 0x3F3F)
+    assert (top.markers[2].erase_back, top.markers[2].erase_fwd) == (63, 63)
+    assert top.ahb_read(lane_erase) == (vm.OKAY, 0x5A)
+
+    # Unmapped above 0x820, STATUS apart
+    for addr in (0x824, 0x828, 0x83C, 0x8FC, 0xA00, 0xBFC, 0xC04, 0xFFC):
+        assert top.ahb_write(addr, 0xFFFFFFFF) == vm.OKAY
+        assert top.ahb_read(addr) == (vm.OKAY, 0)
+    assert top.ahb_read(lane_erase) == (vm.OKAY, 0x5A)
+    assert top.ahb_read(erase2) == (vm.OKAY, 0x3F3F)
+
+    # A fabric reset keeps it
+    top.fabric_reset(16)
+    for _ in range(200):
+        top.cycle(False, 0)
+    assert top.ahb_read(lane_erase) == (vm.OKAY, 0x5A)
+
+    # A core reset refuses accesses, then clears it with the ERASE registers
+    top.core_reset(44)
+    for _ in range(20):
+        top.cycle(False, 0)
+    assert top.ahb_write(lane_erase, 0xFF) == vm.ERROR
+    assert top.ahb_read(lane_erase) == (vm.ERROR, 0)
+    for _ in range(100):
+        top.cycle(False, 0)
+    assert top.ahb_read(lane_erase) == (vm.OKAY, 0)
+    assert top.ahb_read(erase2) == (vm.OKAY, 0)
+
+    # Landing edges only for erasure registers, and not in the past
+    for addr, landing in ((0x104, 200), (vm.STATUS_ADDR, 200), (lane_erase, 10)):
+        try:
+            top.ahb_write(addr, 1, landing=landing)
+        except ValueError:
+            continue
+        raise AssertionError(f'write to {addr:#05x} landing at {landing} accepted')
+
+
+FORCED_LANES = (2, 5)
+
+
+def lane_erase_run(changes, n=320):
+    """Clean traffic with a 3-word gap; changes are (landing edge, LANEERASE value)."""
+    rng = random.Random(41)
+    valid = [20 <= c < 260 and not 100 <= c < 103 for c in range(n)]
+    top = vm.VerandaTop()
+    outputs = []
+    for c in range(n):
+        for edge, value in changes:
+            if c == edge - 12:
+                assert top.ahb_write(vm.LANE_ERASE_ADDR, value, landing=edge) == vm.OKAY
+        sample = 0
+        for i in range(64):
+            sample |= ((16 * vm.level(rng.randrange(8)) + rng.randint(-5, 5)) & 0xFF) << (8 * i)
+        outputs.append(top.cycle(valid[c], sample))
+    return valid, outputs, top
+
+
+def test_lane_erase_force():
+    # A write landing at edge E acts from the word of cycle E - 73, which
+    # reaches the FEC ports in cycle E + 3. Words 61 and 155 start with held bits.
+    set_edge, clear_edge = 134, 228
+    first, last = 61, 155
+    valid, plain, _ = lane_erase_run([])
+    _, forced, top = lane_erase_run([(set_edge, 0xA524), (clear_edge, 0x0100)])
+
+    held = []
+    count = 0
+    for v in valid:
+        held.append(count if v else 0)
+        count = (count + 24) % 10 if v else 0
+    assert held[first] and held[last] and not all(valid[first:last])
+    assert [entry['leftover'][2] for entry in top.landing_log] == [held[first], held[last]]
+
+    for c, (p, f) in enumerate(zip(plain, forced)):
+        for port in ('ffe_err_valid', 'ffe_err_sign', 'fec_valid', 'fec_symbol'):
+            assert f[port] == p[port], (c, port)
+        w = c - vm.FEC_LATENCY
+        want = p['fec_erase']
+        for l in FORCED_LANES:
+            for q in range(3):
+                slot = 3 * l + q
+                if not p['fec_valid'] >> slot & 1 or not valid[w]:
+                    continue
+                if first <= w < last or (q == 0 and held[w] and first <= w - 1 < last):
+                    want |= 1 << slot
+        assert f['fec_erase'] == want, c
+
+    # Set: slot 0 of the first forced word holds bits of an unforced one
+    lane = 3 * FORCED_LANES[0]
+    landed = forced[set_edge + 3]
+    assert forced[set_edge + 2]['fec_erase'] >> lane & 7 == 0
+    assert landed['fec_erase'] >> lane & 7 == landed['fec_valid'] >> lane & 7 == 0b011
+    assert plain[set_edge + 3]['fec_erase'] >> lane & 7 == 0
+    # Clear: only the slot that carries bits of the last forced word
+    assert forced[clear_edge + 3]['fec_erase'] >> lane & 7 == 0b001
+    assert forced[clear_edge + 4]['fec_erase'] >> lane & 7 == 0
+    assert top.ahb_read(vm.LANE_ERASE_ADDR) == (vm.OKAY, 0)
+    assert top.counters['forced_words'] == 2 * sum(valid[first:last])
+
+
 def main():
     tests = [(name, value) for name, value in globals().items()
              if name.startswith('test_') and callable(value)]
diff --git a/model/veranda_model.py b/model/veranda_model.py
index f3e8f46..254daca 100644
--- a/model/veranda_model.py
+++ b/model/veranda_model.py
@@ -21,6 +21,10 @@ TILE_EXIT = 9
 ERR_LATENCY = 10
 FEC_LATENCY = 76
 
+# Landing edge of an erasure register write to the FEC ports of the first
+# word judged with it
+LANDING_LATENCY = 3
+
 # Lane register indices
 REG_CTRL = 0
 REG_BURST = 1
@@ -32,6 +36,7 @@ REG_INFO = 22
 
 # Top addresses
 ERASE_BASE = 0x800
+LANE_ERASE_ADDR = 0x820
 STATUS_ADDR = 0xC00
 
 # AHB responses
@@ -449,16 +454,17 @@ def erase_flags(marks, erase_back, erase_fwd):
 
 
 class EraseMarker:
-    """Erasure marking of one lane: backward window and forward down-counter."""
+    """Erasure marking of one lane: backward window, forward down-counter and force."""
 
     def __init__(self):
         self.erase_back = 0
         self.erase_fwd = 0
         self.counter = 0
+        self.forced = False
 
     def leave(self, marks):
         """Word leaving the delay line; marks[i] is the burst mark of word w + i."""
-        erased = any(marks[:self.erase_back + 1]) or self.counter != 0
+        erased = any(marks[:self.erase_back + 1]) or self.counter != 0 or self.forced
         if marks[0]:
             self.counter = self.erase_fwd
         elif self.counter:
@@ -511,7 +517,9 @@ class VerandaTop:
 
     Register accesses land between cycles. They are exact only while the
     datapath is idle, and an access that falls where the fabric's view of the
-    core reset is still settling raises ValueError.
+    core reset is still settling raises ValueError. A write to an erasure
+    register can instead be given the rx_clk edge at which cfg_master takes
+    it, and is then exact in traffic too.
     """
 
     def __init__(self, float_taps=FLOAT_TAPS):
@@ -530,10 +538,14 @@ class VerandaTop:
             'erased_words': 0,
             'forward_only_erasures': 0,
             'forward_across_gap': 0,
+            'forced_words': 0,
             'flushes': 0,
         }
         self.flush_sizes = {}
         self.reset_snapshots = []
+        self.landings = []
+        self.landing_log = []
+        self.leaving = [(False, False)] * LANES
         self.decision_log = None
         self._clear_core()
 
@@ -558,7 +570,14 @@ class VerandaTop:
     def cycle(self, valid, sample512):
         """One rx_clk cycle; returns the port values during it."""
         t = self.cycle_number
+        landed = False
+        while self.landings and self.landings[0][0] == t:
+            _, addr, value = self.landings.pop(0)
+            self._land(t - LANDING_LATENCY, addr, value)
+            landed = True
         out = self._outputs(t)
+        if landed:
+            self.landing_log[-1]['first'] = list(self.leaving)
 
         # Tiles
         entering_valid, entering = self.feeder.popleft()
@@ -579,6 +598,8 @@ class VerandaTop:
                 self.counters['valid_words'] += 1
 
         if self.core_resets and self.core_resets[-1][0] == t:
+            if self.landings:
+                raise ValueError(f'core reset in cycle {t} with an erasure write in flight')
             self._snapshot_reset(t)
             self._clear_core()
         self.cycle_number = t + 1
@@ -621,12 +642,17 @@ class VerandaTop:
                 marks.append(entry is not None and entry[2])
             entry = ring[word % RESULT_SIZE]
             valid = entry is not None and entry[0]
+            forced = marker.forced
+            windowed = any(marks) or marker.counter != 0
             erased = marker.leave(marks)
+            self.leaving[l] = (valid, windowed)
             if marks[0]:
                 self.last_mark_word[l] = word
+            if valid and forced:
+                self.counters['forced_words'] += 1
             if valid and erased:
                 self.counters['erased_words'] += 1
-                if not any(marks):
+                if not forced and not any(marks):
                     self.counters['forward_only_erasures'] += 1
                     if self._gap_between(l, self.last_mark_word[l], word):
                         self.counters['forward_across_gap'] += 1
@@ -704,19 +730,52 @@ class VerandaTop:
     # -------------------------------------------------------------------------
     # AHB
     # -------------------------------------------------------------------------
-    def ahb_write(self, addr, data):
-        """Word write; returns the response."""
+    def _erasure_write(self, addr, value):
+        if addr == LANE_ERASE_ADDR:
+            for l, marker in enumerate(self.markers):
+                marker.forced = bool(value >> l & 1)
+        else:
+            marker = self.markers[(addr >> 2) & 7]
+            marker.erase_back = value & 0x3F
+            marker.erase_fwd = (value >> 8) & 0x3F
+
+    def _land(self, edge, addr, value):
+        # Gearbox bits held ahead of the first word judged with the write
+        self.landing_log.append({
+            'edge': edge,
+            'addr': addr,
+            'value': value,
+            'forced': [marker.forced for marker in self.markers],
+            'leftover': [gearbox.count for gearbox in self.gearboxes],
+        })
+        self._erasure_write(addr, value)
+
+    def ahb_write(self, addr, data, landing=None):
+        """Word write; returns the response.
+
+        landing is the rx_clk edge (cycle number) at which an erasure register
+        takes the write. The FEC ports carry the first word judged with it in
+        cycle landing + 3.
+        """
         value = data & 0xFFFF
+        erasure = ERASE_BASE <= addr <= LANE_ERASE_ADDR
+        if landing is not None and not erasure:
+            raise ValueError(f'landing edge given for a write to {addr:#05x}')
         if addr < ERASE_BASE:
             if self._core_in_reset():
                 return ERROR
             self.lanes[(addr >> 8) & 7].write((addr >> 2) & 63, value)
-        elif addr < ERASE_BASE + 4 * LANES:
+        elif erasure:
             if self._core_in_reset():
                 return ERROR
-            marker = self.markers[(addr >> 2) & 7]
-            marker.erase_back = value & 0x3F
-            marker.erase_fwd = (value >> 8) & 0x3F
+            if landing is None:
+                self._erasure_write(addr, value)
+            else:
+                due = landing + LANDING_LATENCY
+                if due < self.cycle_number:
+                    raise ValueError(f'landing edge {landing} already passed')
+                self.landings.append((due, addr, value))
+                self.landings.sort()
         elif addr == STATUS_ADDR:
             if not self._core_in_reset() and value & 2:
                 self.status_sticky = 0
@@ -733,6 +792,10 @@ class VerandaTop:
                 return ERROR, 0
             marker = self.markers[(addr >> 2) & 7]
             return OKAY, marker.erase_back | marker.erase_fwd << 8
+        if addr == LANE_ERASE_ADDR:
+            if self._core_in_reset():
+                return ERROR, 0
+            return OKAY, sum(int(marker.forced) << l for l, marker in enumerate(self.markers))
         if addr == STATUS_ADDR:
             return OKAY, int(self._core_in_reset()) | self.status_sticky << 1
         return OKAY, 0
