#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_vectors.py : testbench vectors for veranda_dfe from the reference model
# -----------------------------------------------------------------------------
"""Build the test cases, run them through the reference model, write tests/cases/."""

import argparse
import json
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path
from types import SimpleNamespace

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import veranda_model as vm

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / 'tests' / 'cases'
PACKAGE = ROOT / 'rtl' / 'veranda_pkg.sv'
TESTBENCH = ROOT / 'tb' / 'veranda_dfe_tb.sv'
DESIGN = ROOT / 'design.json'
GENERATOR = 'model/gen_vectors.py'

# Operation kinds
AHB_WRITE = 1
AHB_READ = 2
CORE_RESET = 3
FABRIC_RESET = 4
TRAFFIC_WRITE = 5

# Placement rules of the vector format
START_IDLE = 64
QUIET_BEFORE = 96
QUIET_AFTER = 256
RESET_QUIET = 40
CORE_RESET_CYCLES = 44
FABRIC_RESET_HCLK = 16
CORE_SLOT = 64
LOCAL_SLOT = 16
DRAIN = 100

# Channel
AMPLITUDE = 16
HCLK_PER_RX = 2.5 / 0.903


def float_taps_from_package():
    text = PACKAGE.read_text()
    match = re.search(r'localparam\s+int\s+FLOAT_TAPS\s*=\s*(\d+)\s*;', text)
    if match is None:
        raise SystemExit(f'FLOAT_TAPS not found in {PACKAGE}')
    return int(match.group(1))


# -----------------------------------------------------------------------------
# Landing edges
# -----------------------------------------------------------------------------
def next_edge(t, first, period):
    """First rising edge after time t of a clock whose first rising edge is at first."""
    return first if t < first else first + ((t - first) // period + 1) * period


class BenchClocks:
    """Clocks and power-on reset of the testbench, in ps."""

    def __init__(self):
        text = TESTBENCH.read_text()
        for name in ('HCLK_PS', 'HCLK_START_PS', 'SKEW_PS', 'RESET_CYCLES'):
            match = re.search(rf'localparam\s+int\s+{name}\s*=\s*(\d+)\s*;', text)
            if match is None:
                raise SystemExit(f'{name} not found in {TESTBENCH}')
            setattr(self, name.lower(), int(match.group(1)))
        self.rx_ps = round(json.loads(DESIGN.read_text())['clocks'][0]['period_ns'] * 1000)

        # rx_clk starts low for its longer half
        self.rx_first = self.rx_ps - self.rx_ps // 2
        reset_end = self.rx_first + (self.reset_cycles - 1) * self.rx_ps
        fabric_release = next_edge(reset_end, self.hclk_start_ps, self.hclk_ps) + self.skew_ps
        core_release = next_edge(fabric_release, self.rx_first, self.rx_ps) + self.skew_ps
        self.cycle_zero = next_edge(core_release, self.rx_first, self.rx_ps)

    def landing_edge(self, cycle):
        """Cycle whose opening edge loads an erasure register written from cycle, or None.

        The master drives the address phase after the first hclk edge of the
        cycle. The request toggle flips at the edge that ends the first
        data-phase cycle, and the register loads on the sixth rx_clk edge
        after it (two synchronizer flops, the edge detector and the
        three-stage discard window). None is returned where an edge of the
        other clock falls in the same time step, because the order of the
        two is then up to the simulator.
        """
        start = self.cycle_zero + cycle * self.rx_ps
        if (start - self.hclk_start_ps) % self.hclk_ps == 0:
            return None
        data_end = next_edge(start, self.hclk_start_ps, self.hclk_ps) + 2 * self.hclk_ps
        if (data_end - self.rx_first) % self.rx_ps == 0:
            return None
        edge = next_edge(data_end, self.rx_first, self.rx_ps) + 5 * self.rx_ps
        return (edge - self.cycle_zero) // self.rx_ps


BENCH_CLOCKS = BenchClocks()


# -----------------------------------------------------------------------------
# Operations
# -----------------------------------------------------------------------------
class Op:
    """One line of ops.hex; want and a read's expect are checked against the model."""

    def __init__(self, kind, addr=0, data=0, expect=None, want=vm.OKAY):
        self.kind = kind
        self.addr = addr
        self.data = data
        self.expect = expect
        self.want = want
        self.resp = vm.OKAY
        self.cycle = None
        self.landing = None
        self.first = False

    @property
    def slot(self):
        if self.is_ahb and self.addr <= vm.LANE_ERASE_ADDR:
            return CORE_SLOT
        return LOCAL_SLOT

    @property
    def is_ahb(self):
        return self.kind in (AHB_WRITE, AHB_READ, TRAFFIC_WRITE)

    @property
    def in_gap(self):
        return self.kind in (AHB_WRITE, AHB_READ)

    def line(self):
        value = (self.cycle << 52) | (self.kind << 48) | (self.resp << 44) \
            | ((self.addr & 0xFFF) << 32) | (self.data & 0xFFFFFFFF)
        return f'{value:021x}'


def lane_addr(lane, index):
    return (lane << 8) | (index << 2)


def erase_addr(lane):
    return vm.ERASE_BASE + 4 * lane


def write(addr, data, want=vm.OKAY):
    return Op(AHB_WRITE, addr, data, want=want)


def read(addr, expect=None, want=vm.OKAY):
    return Op(AHB_READ, addr, 0, expect, want)


def ctrl(tap1=True, floating=True, thr=True, mu_tap=2, mu_thr=2, rel_shift=2):
    return (int(bool(tap1)) | int(bool(floating)) << 1 | int(bool(thr)) << 2
            | mu_tap << 4 | mu_thr << 8 | rel_shift << 12)


def burst(rel, tap):
    return rel | tap << 8


def erase(back, fwd):
    return back | fwd << 8


def accumulator(value, shift):
    return (value << shift) & 0xFFFF


CTRL_RESET = ctrl(False, False, False)
BURST_RESET = burst(0, 127)


# -----------------------------------------------------------------------------
# Timeline
# -----------------------------------------------------------------------------
class Timeline:
    """ffe_valid per cycle and the operations, placed by the format's rules."""

    def __init__(self):
        self.valid = []
        self.ops = []
        self.quiet_from = 0
        self.marks = {}

    @property
    def now(self):
        return len(self.valid)

    def idle(self, cycles):
        self.valid += [False] * max(0, cycles)

    def traffic(self, cycles):
        self.valid += [True] * cycles

    def idle_until(self, cycle):
        self.idle(cycle - self.now)

    def mark(self, name):
        self.marks[name] = self.now

    def ahb(self, ops):
        """Place a block of AHB operations in the gap that starts or continues here."""
        gap_start = self.now
        while gap_start > 0 and not self.valid[gap_start - 1]:
            gap_start -= 1
        cycle = max(self.now, gap_start + QUIET_BEFORE, self.quiet_from)
        for op in ops:
            op.cycle = cycle
            self.ops.append(op)
            cycle += op.slot
        self.idle_until(ops[-1].cycle + QUIET_AFTER)

    def write_in_traffic(self, addr, data):
        """Erasure register write here, in traffic, or one cycle later where its edge is unclear."""
        assert self.now >= self.quiet_from, 'write in traffic too close to a reset'
        while BENCH_CLOCKS.landing_edge(self.now) is None:
            self.traffic(1)
        op = Op(TRAFFIC_WRITE, addr, data)
        op.cycle = self.now
        op.landing = BENCH_CLOCKS.landing_edge(op.cycle)
        self.ops.append(op)
        return op

    def core_reset(self, cycles=CORE_RESET_CYCLES, traffic=True):
        op = Op(CORE_RESET, data=cycles)
        op.cycle = self.now
        self.ops.append(op)
        if traffic:
            self.traffic(cycles)
        else:
            self.idle(cycles)
        self.quiet_from = self.now + RESET_QUIET
        self.idle(RESET_QUIET)
        return op

    def fabric_reset(self, hclk_cycles=FABRIC_RESET_HCLK):
        op = Op(FABRIC_RESET, data=hclk_cycles)
        op.cycle = self.now
        self.ops.append(op)
        self.quiet_from = max(self.quiet_from, self.now + fabric_span(hclk_cycles) + RESET_QUIET)
        return op

    def both_resets(self, cycles=CORE_RESET_CYCLES, hclk_cycles=FABRIC_RESET_HCLK, traffic=0):
        """Core and fabric reset from one cycle, held together."""
        core = Op(CORE_RESET, data=cycles)
        fabric = Op(FABRIC_RESET, data=hclk_cycles)
        core.cycle = fabric.cycle = self.now
        self.ops += [core, fabric]
        self.traffic(traffic)
        self.idle(max(cycles, fabric_span(hclk_cycles)) - traffic)
        self.quiet_from = core.cycle + max(cycles, fabric_span(hclk_cycles)) + RESET_QUIET
        self.idle_until(self.quiet_from)

    def first_access(self, op):
        """AHB access in the first hclk cycle after the resets just placed end."""
        resets = []
        for placed in reversed(self.ops):
            if placed.kind not in (CORE_RESET, FABRIC_RESET):
                break
            resets.append(placed)
        assert resets, 'first access without a reset before it'
        cores = [r.cycle + r.data for r in resets if r.kind == CORE_RESET]
        op.first = True
        op.cycle = max(cores) if cores else resets[0].cycle
        self.ops.append(op)
        self.idle_until(op.cycle + 1)
        return op

    def finish(self):
        last_valid = max((c for c, v in enumerate(self.valid) if v), default=0)
        self.idle_until(last_valid + 1 + DRAIN)
        for op in self.ops:
            if op.is_ahb:
                self.idle_until(op.cycle + QUIET_AFTER)


def fabric_span(hclk_cycles):
    """rx_clk cycles from a fabric reset's cycle to its release, at most."""
    return int(np.ceil((hclk_cycles + 2) * HCLK_PER_RX)) + 1


def check_placement(valid, ops):
    """Assert the operation placement rules of the vector format."""
    n = len(valid)
    assert not any(valid[:START_IDLE]), 'traffic in the first 64 cycles'
    cycles = [op.cycle for op in ops]
    assert cycles == sorted(cycles), 'operations out of cycle order'

    windows = []
    for op in ops:
        if op.kind == CORE_RESET:
            assert op.data >= CORE_RESET_CYCLES
            release = op.cycle + op.data
            assert not any(valid[release:release + RESET_QUIET]), \
                f'traffic within 40 cycles of the core reset release at {release}'
            windows.append((op.cycle, release + RESET_QUIET))
        elif op.kind == FABRIC_RESET:
            assert op.data >= FABRIC_RESET_HCLK
            release = op.cycle + fabric_span(op.data)
            windows.append((op.cycle, release + RESET_QUIET))

    # A first access after a reset changes no register and no output
    previous = None
    for op in ops:
        if op.first:
            c = op.cycle
            assert previous is not None and previous.kind in (CORE_RESET, FABRIC_RESET), \
                f'first access at {c} not right after a reset'
            assert op.in_gap and not valid[c], f'first access at {c} in traffic'
            assert op.resp == vm.ERROR or op.addr == vm.STATUS_ADDR, \
                f'first access at {c} reaches a register'
        elif op.is_ahb:
            c = op.cycle
            if op.in_gap:
                assert c >= QUIET_BEFORE and not any(valid[c - QUIET_BEFORE:c]), \
                    f'AHB operation at {c} without 96 quiet cycles before it'
                assert c + QUIET_AFTER <= n and not any(valid[c:c + QUIET_AFTER]), \
                    f'AHB operation at {c} without 256 quiet cycles after it'
            else:
                assert vm.ERASE_BASE <= op.addr <= vm.LANE_ERASE_ADDR, \
                    f'write in traffic at {c} to {op.addr:#05x}'
                assert op.landing is not None and op.landing == BENCH_CLOCKS.landing_edge(c), \
                    f'write in traffic at {c} without its landing edge'
            for start, end in windows:
                assert not start <= c < end, f'AHB operation at {c} inside a reset window'
            if previous is not None and previous.is_ahb and not previous.first:
                if not (op.in_gap and previous.in_gap):
                    assert c - previous.cycle >= CORE_SLOT, f'AHB operation at {c} crowded'
                elif not any(valid[previous.cycle:c]):
                    assert c - previous.cycle >= previous.slot, f'AHB operation at {c} crowded'
        elif previous is not None and previous.is_ahb:
            assert previous.cycle + QUIET_AFTER <= op.cycle, \
                f'reset at {op.cycle} while an AHB operation may be pending'
        previous = op


# -----------------------------------------------------------------------------
# Channel
# -----------------------------------------------------------------------------
class Channel:
    def __init__(self, h1=0.0, reflections=(), noise=1.5, offset=0.0):
        self.h1 = h1
        self.reflections = list(reflections)
        self.noise = noise
        self.offset = offset

    def describe(self):
        text = f'h1 {self.h1:.2f}'
        for position, gain in self.reflections:
            text += f', r{position} {gain:+.2f}'
        return text


def channel_samples(seed, channel, symbols, valid):
    """8-bit FFE samples of one lane; idle words carry level 3 and random samples."""
    flat = symbols.reshape(-1)
    levels = 2 * flat.astype(np.float64) - 7
    n = levels.size

    def delayed(p):
        out = np.full(n, -1.0)
        out[p:] = levels[:n - p]
        return out

    analog = AMPLITUDE * (levels + channel.h1 * delayed(1)) + channel.offset
    for position, gain in channel.reflections:
        analog += AMPLITUDE * gain * delayed(position)
    analog += np.random.default_rng(seed + [1]).normal(0.0, channel.noise, n)
    samples = np.clip(np.floor(analog + 0.5), -128, 127).astype(np.int64).reshape(-1, vm.SYMBOLS)
    junk = np.random.default_rng(seed + [2]).integers(-128, 128, size=samples.shape)
    samples[~valid] = junk[~valid]
    return samples


# -----------------------------------------------------------------------------
# Case
# -----------------------------------------------------------------------------
class Case:
    generator = GENERATOR

    def __init__(self, name, seed, title):
        self.name = name
        self.seed = seed
        self.title = title
        self.tl = Timeline()
        self.channels = [Channel() for _ in range(vm.LANES)]
        self.shapers = []
        self.require = []
        self.checks = []
        self.probes = []
        self.summary = {}
        self.text = []
        self.tables = []
        self.landing_shift = 0

    # Stimulus
    def build_stimulus(self):
        valid = np.array(self.tl.valid, dtype=bool)
        n = valid.size
        symbols = np.zeros((vm.LANES, n, vm.SYMBOLS), dtype=np.int64)
        samples = np.zeros((vm.LANES, n, vm.SYMBOLS), dtype=np.int64)
        for l in range(vm.LANES):
            # One stream per use, so a longer case starts with the same stimulus
            seed = [self.seed, l]
            rng = np.random.default_rng(seed + [0])
            lane_symbols = rng.integers(0, 8, size=(n, vm.SYMBOLS))
            lane_symbols[~valid] = vm.IDLE_LEVEL
            symbols[l] = lane_symbols
            samples[l] = channel_samples(seed, self.channels[l], lane_symbols, valid)
        for shaper in self.shapers:
            shaper(symbols, samples, valid)
        self.valid = valid
        self.symbols = symbols
        self.samples = samples

    # Simulation
    def run(self, float_taps, monitor=None):
        self.build_stimulus()
        n = self.valid.size
        top = vm.VerandaTop(float_taps)
        top.decision_log = [dict() for _ in range(vm.LANES)]
        for probe in self.probes:
            probe(top)
        self.top = top

        packed = (self.samples & 0xFF).astype(np.uint8).transpose(1, 0, 2).reshape(n, 64)
        stim = []
        expect = []
        ops = list(self.tl.ops)
        index = 0
        for c in range(n):
            while index < len(ops) and ops[index].cycle == c:
                self.apply(top, ops[index])
                index += 1
            sample512 = int.from_bytes(packed[c].tobytes(), 'little')
            stim.append(f'{(int(self.valid[c]) << 512) | sample512:0129x}')
            out = top.cycle(bool(self.valid[c]), sample512)
            value = (out['ffe_err_valid'] << 352 | out['ffe_err_sign'] << 288
                     | out['fec_valid'] << 264 | out['fec_erase'] << 240 | out['fec_symbol'])
            expect.append(f'{value:089x}')
            self.observe(c, out)
            if monitor is not None:
                monitor(c, top)
        assert index == len(ops)
        check_placement(self.tl.valid, self.tl.ops)
        self.stim = stim
        self.expect = expect

    def observe(self, c, out):
        slots = 0
        for slot in range(vm.LANES * vm.SLOTS):
            if out['fec_valid'] >> slot & 1:
                slots |= 0x3FF << (10 * slot)
        assert out['fec_erase'] & ~out['fec_valid'] == 0, f'{self.name}: erase without symbol'
        assert out['fec_symbol'] & ~slots == 0, f'{self.name}: data in an empty slot'
        assert out['ffe_err_valid'] or not out['ffe_err_sign'], f'{self.name}: stray error sign'

    def apply(self, top, op):
        if op.kind in (AHB_WRITE, TRAFFIC_WRITE):
            landing = None if op.landing is None else op.landing + self.landing_shift
            op.resp = top.ahb_write(op.addr, op.data, landing, op.first)
            assert op.resp == op.want or op.first, f'{self.name}: write {op.addr:#05x} response'
        elif op.kind == AHB_READ:
            op.resp, op.data = top.ahb_read(op.addr, op.first)
            if op.expect is not None and op.first:
                assert op.data == op.expect, f'{self.name}: first read {op.addr:#05x}'
            elif op.expect is not None:
                assert op.resp == op.want and op.data == op.expect, \
                    f'{self.name}: read {op.addr:#05x} gave {op.resp}, {op.data:#06x}, ' \
                    f'expected {op.want}, {op.expect:#06x}'
        elif op.kind == CORE_RESET:
            top.core_reset(op.data)
        elif op.kind == FABRIC_RESET:
            top.fabric_reset(op.data)

    # Results
    def lane_counters(self, name):
        return sum(lane.counters[name] for lane in self.top.lanes)

    def counters(self):
        top = self.top
        result = dict(top.counters)
        for name in ('y_saturations', 'acc_saturations', 'out_of_order_words',
                     'snapshot_sensitive', 'snapshot_sign_flips', 'invalid_weak_words',
                     'tap1_steps', 'lock_restarts'):
            result[name] = self.lane_counters(name)
        for size, count in sorted(top.flush_sizes.items()):
            result[f'flushes_{size}'] = count
        result['core_resets'] = len(top.core_resets)
        result['fabric_resets'] = sum(1 for op in self.tl.ops if op.kind == FABRIC_RESET)
        return result

    def symbol_errors(self, lane, first, last):
        """Decision errors of a lane over the valid words at ffe_sample in [first, last)."""
        log = self.top.decision_log[lane]
        errors = 0
        total = 0
        for c in range(first, last):
            if not self.valid[c] or c not in log:
                continue
            decided = log[c]
            sent = self.symbols[lane, c]
            errors += sum(1 for d, s in zip(decided, sent) if d != s)
            total += vm.SYMBOLS
        return errors, total

    def last_valid_words(self, count, end=None):
        end = self.valid.size if end is None else end
        cycles = [c for c in range(end) if self.valid[c]]
        return cycles[-count:]

    def landing_lines(self):
        """Every erasure register write that the core takes, with its landing edge if known."""
        lines = []
        for n, op in enumerate(self.tl.ops):
            erasure = vm.ERASE_BASE <= op.addr <= vm.LANE_ERASE_ADDR
            if op.kind in (AHB_WRITE, TRAFFIC_WRITE) and erasure and op.resp == vm.OKAY:
                edge = 0xFFFFFFFF if op.landing is None else op.landing
                value = (edge << 44) | (n << 28) | (op.addr << 16) | (op.data & 0xFFFF)
                lines.append(f'{value:019x}')
        return lines

    def write_files(self, root=CASES_DIR):
        folder = Path(root) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = f'// Generated by {self.generator} (case {self.name}). Do not edit.\n'
        files = {
            'meta.hex': [f'{len(self.stim):x}', f'{len(self.tl.ops):x}'],
            'stim.hex': self.stim,
            'expect.hex': self.expect,
            'ops.hex': [op.line() for op in self.tl.ops],
        }
        if any(op.kind == TRAFFIC_WRITE for op in self.tl.ops):
            files['landing.hex'] = self.landing_lines()
        size = 0
        for name, lines in files.items():
            text = header + ''.join(line + '\n' for line in lines)
            (folder / name).write_text(text)
            size += len(text)
        return size


# -----------------------------------------------------------------------------
# Shared configuration
# -----------------------------------------------------------------------------
def configure(lanes, **fields):
    return [write(lane_addr(l, vm.REG_CTRL), ctrl(**fields)) for l in lanes]


def require_nonzero(case, counters, names):
    for name in names:
        assert counters.get(name, 0) > 0, f'{case.name}: counter {name} is zero'


# -----------------------------------------------------------------------------
# workload: continuous adapting traffic for the power figure
# -----------------------------------------------------------------------------
WORKLOAD_WORDS = 12000


def case_workload():
    case = Case('workload', 101, 'continuous adapting traffic on eight channels')
    # Reflections at the reset positions of the floating taps
    reflections = [
        [(32, 0.06)],
        [(40, -0.05), (56, 0.04)],
        [(48, 0.07)],
        [(32, 0.05), (56, -0.04)],
        [(48, -0.06)],
        [(40, 0.04), (48, 0.05)],
        [(56, 0.06)],
        [(32, -0.05), (40, 0.04)],
    ]
    for l in range(vm.LANES):
        case.channels[l] = Channel(0.20 + 0.20 * l / 7, reflections[l], noise=2.0)

    ops = configure(range(vm.LANES), mu_tap=2, mu_thr=3, rel_shift=1)
    ops += [write(lane_addr(l, vm.REG_BURST), burst(0, 3)) for l in (0, 2, 4, 6)]
    ops += [write(erase_addr(l), erase(2, 3)) for l in (0, 4)]

    tl = case.tl
    tl.idle(START_IDLE)
    tl.ahb(ops)
    tl.traffic(WORKLOAD_WORDS)
    tl.mark('traffic_end')
    tl.finish()
    case.require = ['burst_flags', 'marked_words', 'erased_symbols', 'tap1_steps']

    case.text = [
        f'All eight lanes carry {WORKLOAD_WORDS:,} words of continuous traffic after '
        'the configuration, with tap 1, the floating taps and the level targets adapting '
        'from their reset values. Every lane has its own channel, with a post-cursor from '
        '0.20 to 0.40 and one or two reflections at the reset positions of the floating '
        'taps. Lanes 0, 2, 4 and 6 flag bursts, and lanes 0 and 4 widen their erasure '
        'windows to 2 words back and 3 forward. The activity of this case gives the power '
        'figure.',
        'Clipping of the 8-bit samples closes the outer eye as the post-cursor grows, so '
        'the symbol error rate rises with it.',
    ]

    def report(case, counters):
        end = tl.marks['traffic_end']
        first = case.last_valid_words(1000, end)[0]
        rows = []
        for l in range(vm.LANES):
            errors, total = case.symbol_errors(l, first, end)
            rows.append((str(l), case.channels[l].describe(), f'{errors / total:.4f}'))
        case.tables.append(('The channels and the symbol error rates over the last 1,000 '
                            'words are listed below.', ('lane', 'channel', 'SER'), rows))
    case.checks.append(report)
    return case


# -----------------------------------------------------------------------------
# reflect: convergence on single and paired reflections
# -----------------------------------------------------------------------------
REFLECT_LANES = [
    ('reflection at 32, tap 0 at 32', Channel(0.05, [(32, 0.20)], 1.2), {}),
    ('reflection at 40, tap 1 at 40', Channel(0.04, [(40, -0.20)], 1.2), {}),
    ('reflection at 63, tap 0 moved to 63', Channel(0.05, [(63, 0.18)], 1.2), {0: 31}),
    ('taps 0 and 1 both at 32', Channel(0.0, [(32, 0.25)], 1.2), {1: 0}),
    ('reflection at 63, tap 1 at 63', Channel(0.06, [(63, -0.20)], 1.2), {1: 31}),
    ('reflections at 35 and 58', Channel(0.05, [(35, 0.12), (58, -0.12)], 1.2), {0: 3, 1: 26}),
    ('reflections at 44 and 63', Channel(0.04, [(44, -0.15), (63, 0.10)], 1.2), {0: 12, 1: 31}),
    ('reflections at 32 and 47', Channel(0.05, [(32, 0.10), (47, 0.10)], 1.2), {1: 15}),
]
REFLECT_WORDS = 2600


def case_reflect():
    case = Case('reflect', 202, 'floating-tap convergence on reflections at 32 to 63')
    ops = []
    for l, (_, channel, positions) in enumerate(REFLECT_LANES):
        case.channels[l] = channel
        for k, position in positions.items():
            ops.append(write(lane_addr(l, vm.REG_FPOS + k), position))
    ops += configure(range(vm.LANES), mu_tap=2, mu_thr=2)

    tl = case.tl
    tl.idle(START_IDLE)
    tl.ahb(ops)
    tl.traffic(REFLECT_WORDS)
    tl.mark('traffic_end')
    tl.ahb([read(lane_addr(3, vm.REG_FTAP)), read(lane_addr(3, vm.REG_FTAP + 1)),
            read(lane_addr(4, vm.REG_FTAP + 1))])
    tl.finish()
    case.require = ['valid_words', 'fec_symbols', 'tap1_steps']

    case.text = [
        f'Every lane adapts tap 1, the floating taps and the level targets from reset over '
        f'{REFLECT_WORDS:,} words of a channel with reflections beyond the reach of tap 1. '
        'Lanes 0 to 2 have a single reflection at 32, 40 and 63. Lane 3 places taps 0 and 1 '
        'on one position, and both adapt. Lane 4 moves tap 1 to 63, the oldest '
        'symbol that the history holds, and lanes 5 to 7 mix reflections. The generator '
        'asserts that at least 99 % of the symbols of the last 1,000 words are decided '
        'correctly in every lane.',
    ]

    def converged(case, counters):
        end = tl.marks['traffic_end']
        first = case.last_valid_words(1000, end)[0]
        rows = []
        for l, (title, channel, _) in enumerate(REFLECT_LANES):
            errors, total = case.symbol_errors(l, first, end)
            coefficients = case.top.lanes[l].coefficients()
            rate = errors / total
            taps = ', '.join(f'{c:+d}@{p}' for c, p in zip(coefficients['ftap'],
                                                           coefficients['pos']))
            rows.append((str(l), title, channel.describe(), str(coefficients['tap1']), taps,
                         f'{rate:.4f}'))
            print(f'    lane {l}: {channel.describe():40s} tap 1 {coefficients["tap1"]:+d}, '
                  f'taps {taps}, thresholds {coefficients["thr"]}, SER {rate:.4f}')
            assert rate <= 0.01, f'reflect: lane {l} did not converge (SER {rate:.4f})'
        case.tables.append(('The final coefficients and the symbol error rates over the '
                            'last 1,000 words are listed below.',
                            ('lane', 'setup', 'channel', 'tap 1', 'floating taps', 'SER'),
                            rows))
    case.checks.append(converged)
    return case


# -----------------------------------------------------------------------------
# extremes: saturation, limits and out-of-order thresholds
# -----------------------------------------------------------------------------
EXTREME_LANES = [
    'floating taps at +31, full-scale samples, taps pushed up',
    'floating taps at -32, full-scale samples, taps pushed down',
    'tap 1 at +63, every symbol flagged, windows 63 and 63, later tap 1 at -64 and '
    'tap limit 64',
    'targets 2, 5 and 7 out of order, step shifts 0',
    'tap 1 at -64, positive samples, target step shift 7, later tap 1 at 0, floating taps at '
    '-32 and samples at 111 and 127',
    'rel_shift 7, step shifts 0, limits 0 and 0, later tap limit 127, inactive words, then '
    'words with two and with three steps of 16',
    'post-cursor 0.9, step shifts 7, limits 7 and 127, later 7 and 0',
    'tap 1 from -64 under adaptation, step shift 7, rel_shift 0',
]

# Slicer coverage segments
COVER_WORDS = 192
RESET_TARGETS = [32 * k - 112 for k in range(vm.TARGETS)]
RESET_THRESHOLDS = vm.midpoints(RESET_TARGETS)


def cover_setup(lane):
    """Tap 1 of both slicer segments, and the reversed targets and thresholds of the second.

    Every speculative threshold must lie inside the 8-bit sample range, so
    7 |a| plus the threshold spread stays within 127. The reset thresholds
    reach 96 and allow |a| <= 4. Targets half a spacing outside each
    threshold, rounded up, give midpoints of exactly spacing (3 - j).
    """
    sign = 1 if lane % 2 == 0 else -1
    first_tap = sign * (4 - lane // 4)
    second_tap = sign * (16 - lane // 2)
    spacing = (127 - 7 * abs(second_tap)) // 3
    targets = [spacing * (3 - k) + (spacing + 1) // 2 for k in range(vm.TARGETS)]
    thresholds = vm.midpoints(targets)
    assert thresholds == [spacing * (3 - j) for j in range(vm.THRESHOLDS)]
    return first_tap, second_tap, thresholds, targets


def steer_samples(rng, thresholds, tap1, words, previous=vm.IDLE_LEVEL):
    """Samples that decide every level after every level at every symbol position.

    With adaptation off and the floating taps at 0 the decision is a function
    of the sample and the previous level. Each symbol takes the level that its
    position has seen least often after the present previous level, which
    covers all 512 combinations in about 64 words.
    """
    seen = np.zeros((vm.SYMBOLS, 8, 8), dtype=np.int64)
    samples = np.zeros((words, vm.SYMBOLS), dtype=np.int64)
    for w in range(words):
        for s in range(vm.SYMBOLS):
            bounds = sorted(t + tap1 * vm.level(previous) for t in thresholds)
            following = seen[(s + 1) % vm.SYMBOLS]
            target = min(range(8), key=lambda d: (seen[s, previous, d], following[d].min(),
                                                  rng.random()))
            low = -128 if target == 0 else bounds[target - 1]
            high = 127 if target == 7 else bounds[target] - 1
            assert low <= high, f'level {target} after {previous} has no sample'
            sample = int(rng.integers(low, high + 1))
            assert vm.count_decision(sample, thresholds, tap1, previous) == target
            samples[w, s] = sample
            seen[s, previous, target] += 1
            previous = target
    return samples


def record_comparisons(top, outcomes):
    """Count the comparator outcomes of the selected hypothesis as each word is decided.

    outcomes[lane][symbol][hypothesis] maps the 7-bit set of thresholds at or
    below the sample to its number of occurrences.
    """
    for l, lane in enumerate(top.lanes):
        decide = lane._decide

        def recorded(word, w, l=l, lane=lane, decide=decide):
            decide(word, w)
            if not word.valid:
                return
            thresholds = lane.thresholds()
            previous = word.previous
            for s in range(vm.SYMBOLS):
                shift = word.tap1 * vm.level(previous)
                above = sum(1 << j for j, t in enumerate(thresholds) if word.y[s] >= t + shift)
                assert bin(above).count('1') == word.decision[s]
                table = outcomes[l][s][previous]
                table[above] = table.get(above, 0) + 1
                previous = word.decision[s]

        lane._decide = recorded


def comparison_gaps(outcomes):
    """Missing comparator outcomes, and the fewest occurrences of any ordered pair."""
    missing = []
    fewest = None
    for l in range(vm.LANES):
        for s in range(vm.SYMBOLS):
            for h in range(8):
                table = outcomes[l][s][h]
                where = f'lane {l} symbol {s} previous level {h}'
                for j in range(vm.THRESHOLDS):
                    if not any(above >> j & 1 for above in table):
                        missing.append(f'{where}: threshold {j} never at or below the sample')
                    if all(above >> j & 1 for above in table):
                        missing.append(f'{where}: threshold {j} never above the sample')
                    for k in range(vm.THRESHOLDS):
                        if k == j:
                            continue
                        count = sum(n for above, n in table.items()
                                    if above >> j & 1 and not above >> k & 1)
                        if count == 0:
                            missing.append(f'{where}: never at or above threshold {j} '
                                           f'and below threshold {k}')
                        fewest = count if fewest is None else min(fewest, count)
    return missing, fewest


STEP_WORDS = 128


def step_words(rng, words, jumps):
    """Words whose seven neighbouring steps hold exactly `jumps` steps of 16 and at
    least one of 15, the others smaller, and a sample 16 or more from the first.
    """
    samples = np.zeros((words, vm.SYMBOLS), dtype=np.int64)
    w = 0
    while w < words:
        order = rng.permutation(vm.SYMBOLS - 1)
        steps = rng.integers(-14, 15, size=vm.SYMBOLS - 1)
        steps[order[:jumps]] = 16 * rng.choice([-1, 1], size=jumps)
        fifteens = int(rng.integers(1, vm.SYMBOLS - jumps))
        steps[order[jumps:jumps + fifteens]] = 15 * rng.choice([-1, 1], size=fifteens)
        word = int(rng.integers(-64, 65)) + np.concatenate(([0], np.cumsum(steps)))
        if word.min() < -128 or word.max() > 127 or np.abs(word - word[0]).max() < 16:
            continue
        samples[w] = word
        w += 1

    # Step and spread counts, independent of the model
    step = np.abs(np.diff(samples, axis=1))
    assert ((step == 16).sum(axis=1) == jumps).all() and (step > 16).sum() == 0
    assert ((step == 15).sum(axis=1) >= 1).all()
    assert (np.abs(samples - samples[:, :1]).max(axis=1) >= 16).all()
    return samples


def case_extremes():
    case = Case('extremes', 303, 'saturation, accumulator limits and register extremes')
    for l in range(vm.LANES):
        case.channels[l] = Channel(0.25, [(40, 0.08)], noise=3.0)
    case.channels[6] = Channel(0.90, [], noise=2.0)

    def full_scale(symbols, samples, valid):
        rows = np.flatnonzero(valid)
        for l in (0, 1, 4):
            rng = np.random.default_rng([case.seed, 100 + l])
            if l == 4:
                samples[l, rows] = rng.integers(0, 128, size=(rows.size, vm.SYMBOLS))
                # Near full scale in the second segment, where the floating
                # taps at -32 lift every sample to the top of the corrected
                # range. The samples alternate by 16 from the first, down in
                # one word and up in the next, so that every word adapts.
                second = rows[(rows >= tl.marks['second']) & (rows < tl.marks['second_end'])]
                samples[l, second[0::2]] = [127, 111] * (vm.SYMBOLS // 2)
                samples[l, second[1::2]] = [111, 127] * (vm.SYMBOLS // 2)
            else:
                picks = rng.integers(0, 2, size=(rows.size, vm.SYMBOLS))
                samples[l, rows] = np.where(picks == 1, 127, -128)
        # Lane 5's second segment: one sample 15 above or below the other
        # seven, so that no word adapts
        second = rows[(rows >= tl.marks['second']) & (rows < tl.marks['second_end'])]
        samples[5, second] = 40
        samples[5, second[0::2], 1] = 55
        samples[5, second[1::2], 1] = 25

        # Lane 5's third and fourth segments, two and then three steps of 16
        rng = np.random.default_rng([case.seed, 105])
        for mark, jumps in (('third', 2), ('fourth', 3)):
            start = tl.marks[mark]
            assert valid[start:start + STEP_WORDS].all()
            samples[5, start:start + STEP_WORDS] = step_words(rng, STEP_WORDS, jumps)
    case.shapers.append(full_scale)

    # Lane 5's accumulators, read around its second, third and fourth segments
    held = [vm.REG_TAP1, vm.REG_FTAP, vm.REG_FTAP + 1] + [vm.REG_LVL + k for k in range(vm.TARGETS)]
    held_before = [read(lane_addr(5, index)) for index in held]
    held_after = [read(lane_addr(5, index)) for index in held]
    two_after = [read(lane_addr(5, index)) for index in held]
    three_after = [read(lane_addr(5, index)) for index in held]

    # Targets that give the full-scale samples positive errors against the
    # picked decisions' signs, so that the floating taps run past their limits
    pushing = {0: [0x8000] * vm.TARGETS, 1: [0x8000] + [0x7FFF] * (vm.TARGETS - 1)}
    ops = []
    for l, value in ((0, 0x7FFF), (1, 0x8000)):
        ops += [write(lane_addr(l, vm.REG_FTAP + k), value) for k in range(4)]
        ops += [write(lane_addr(l, vm.REG_LVL + k), acc) for k, acc in enumerate(pushing[l])]
        ops.append(write(lane_addr(l, vm.REG_CTRL), ctrl(False, True, False, mu_tap=7)))

    ops.append(write(lane_addr(2, vm.REG_TAP1), 0x7FFF))
    ops.append(write(lane_addr(2, vm.REG_BURST), burst(7, 63)))
    ops.append(write(erase_addr(2), erase(63, 63)))

    for k, value in ((2, 100), (5, -90), (7, -70)):
        ops.append(write(lane_addr(3, vm.REG_LVL + k), accumulator(value, 7)))
    ops.append(write(lane_addr(3, vm.REG_CTRL), ctrl(True, False, True, mu_tap=0, mu_thr=0)))

    ops.append(write(lane_addr(4, vm.REG_TAP1), 0x8000))
    ops.append(write(lane_addr(4, vm.REG_CTRL), ctrl(False, False, True, mu_thr=7)))

    ops.append(write(lane_addr(5, vm.REG_BURST), burst(0, 0)))
    ops.append(write(lane_addr(5, vm.REG_CTRL), ctrl(True, True, True, mu_tap=0, mu_thr=0,
                                                      rel_shift=7)))

    ops.append(write(lane_addr(6, vm.REG_BURST), burst(7, 127)))
    ops.append(write(lane_addr(6, vm.REG_CTRL), ctrl(True, True, True, mu_tap=7, mu_thr=7)))

    ops.append(write(lane_addr(7, vm.REG_TAP1), 0x8000))
    ops.append(write(lane_addr(7, vm.REG_BURST), burst(0, 1)))
    ops.append(write(erase_addr(7), erase(1, 2)))
    ops.append(write(lane_addr(7, vm.REG_CTRL), ctrl(True, True, True, mu_tap=7, mu_thr=2,
                                                      rel_shift=0)))

    tl = case.tl
    tl.idle(START_IDLE)
    tl.ahb(ops)
    tl.traffic(801)
    tl.mark('second')
    second = [read(lane_addr(0, vm.REG_FTAP + k)) for k in range(2)]
    second += [read(lane_addr(1, vm.REG_FTAP))]
    second += [read(lane_addr(4, vm.REG_LVL + k), 0x8000) for k in range(vm.TARGETS)]
    second += [read(lane_addr(4, vm.REG_THR)), read(lane_addr(7, vm.REG_TAP1))]
    second += held_before
    second += [write(lane_addr(6, vm.REG_BURST), burst(7, 0)),
               write(lane_addr(2, vm.REG_TAP1), 0x8000),
               write(lane_addr(2, vm.REG_BURST), burst(0, 64)),
               write(lane_addr(5, vm.REG_BURST), burst(0, 127)),
               write(lane_addr(4, vm.REG_TAP1), 0)]
    second += [write(lane_addr(4, vm.REG_FTAP + k), 0x8000) for k in range(4)]
    tl.ahb(second)
    tl.traffic(1202)
    tl.mark('second_end')

    # Lane 4's targets pushed to the positive limit, lane 5's accumulators held
    tl.ahb([read(lane_addr(4, vm.REG_LVL + k), 0x7FFF) for k in range(vm.TARGETS)]
           + held_after)

    # Lane 5's step-count segments, each read back after it
    tl.mark('third')
    tl.traffic(STEP_WORDS)
    tl.ahb(two_after)
    tl.mark('fourth')
    tl.traffic(STEP_WORDS)
    tl.ahb(three_after)

    # Slicer coverage, thresholds in order and then reversed
    tl.idle(DRAIN)
    tl.core_reset(traffic=False)
    tl.ahb([write(lane_addr(l, vm.REG_TAP1), accumulator(cover_setup(l)[0], 9))
            for l in range(vm.LANES)])
    tl.mark('cover_first')
    tl.traffic(COVER_WORDS)
    reverse = []
    for l in range(vm.LANES):
        _, tap1, _, targets = cover_setup(l)
        reverse.append(write(lane_addr(l, vm.REG_TAP1), accumulator(tap1, 9)))
        reverse += [write(lane_addr(l, vm.REG_LVL + k), accumulator(c, 7))
                    for k, c in enumerate(targets) if c != RESET_TARGETS[k]]
    tl.ahb(reverse)
    tl.mark('cover_second')
    tl.traffic(COVER_WORDS)
    tl.finish()
    case.require = ['y_saturations', 'acc_saturations', 'out_of_order_words', 'burst_flags',
                    'erased_symbols', 'marked_words', 'core_resets']

    def steer(symbols, samples, valid):
        for l in range(vm.LANES):
            first_tap, second_tap, thresholds, _ = cover_setup(l)
            rng = np.random.default_rng([case.seed, 200 + l])
            for mark, values, tap1 in (('cover_first', RESET_THRESHOLDS, first_tap),
                                       ('cover_second', thresholds, second_tap)):
                start = tl.marks[mark]
                assert valid[start:start + COVER_WORDS].all()
                samples[l, start:start + COVER_WORDS] = steer_samples(rng, values, tap1,
                                                                      COVER_WORDS)
    case.shapers.append(steer)

    outcomes = [[[dict() for _ in range(8)] for _ in range(vm.SYMBOLS)] for _ in range(vm.LANES)]
    case.probes.append(lambda top: record_comparisons(top, outcomes))

    case.text = [
        'Each lane takes one group of limits. The first traffic segment runs 801 words, '
        'and a second segment of 1,202 words follows the changes made in the gap between '
        'them. In lane 0 every target is written to -256, so that every symbol is '
        'decided as level 7 with a positive error. In lane 1 target 0 is written to -256 '
        'and the other targets to +255, so that the clipped samples settle at level 0 on '
        'its target, again with positive errors. The error signs push the floating taps '
        'of both lanes beyond their limits. In lane 4 tap 1 is written to -64, so that '
        'the positive samples are decided as level 0 after level 0, below the range of '
        'the targets, and every target is pushed beyond -32768. In the second segment '
        'tap 1 is 0 and both floating taps of lane 4 are -32, which lifts its samples of '
        '127 and 111 to the top of the corrected range, so every target is pushed beyond '
        '+32767, '
        'and the eight targets are read at the end. In lane 5 the second segment holds '
        'seven samples at 40 and one 15 above or below them in every word, so no word is '
        'active, and its taps and targets are read before and after it and must not '
        'change.',
        f'A third and a fourth segment of {STEP_WORDS} words follow, with the other lanes '
        'as in the second. Every word of lane 5 in them has a sample 16 or more from its '
        'first. In the third, exactly two of its seven neighbouring steps are 16 either '
        'way, at least one other is 15 and the rest are smaller, so no word is active, '
        'and the taps and targets read after it must equal those read before it. In the '
        'fourth, exactly three steps are 16, at least one is 15 and the rest are smaller, '
        'so every word is active, and every target and at least one tap must change. A '
        'limit of 15 or 17 on the step, or of 2 or 4 on their count, changes the values '
        'read.',
        'A core reset then returns every lane to its reset values, and two segments of '
        f'{COVER_WORDS} words exercise the speculative slicer with adaptation off and the '
        'floating taps at 0. In the first, tap 1 is written to a small value that keeps '
        'every speculative threshold of the reset thresholds inside the 8-bit sample '
        'range. In the second, tap 1 is written to between 13 and 16 in magnitude and the '
        'targets are written in reverse order, which reverses the thresholds, with a '
        'spacing that again keeps every speculative threshold in range. The samples are '
        'chosen symbol by symbol, so '
        'that every symbol position of every lane sees every level after every previous '
        'level, and they span the full 8-bit range.',
        'While the model decides the case, the generator records which thresholds of the '
        'selected hypothesis lie at or below each sample. It fails unless, for every lane, '
        'symbol position and previous level, every threshold is once at or below the '
        'sample and once above it, and every ordered pair of thresholds (j, k) has a '
        'sample at or above threshold j and below threshold k. The pairs with j above k '
        'need the reversed thresholds, because a sample at or above a threshold in order '
        'is also at or above every lower one.',
    ]

    def limits(case, counters):
        lanes = case.top.lanes
        rows = [(str(l), text, str(lane.counters['y_saturations']),
                 str(lane.counters['acc_saturations']))
                for l, (text, lane) in enumerate(zip(EXTREME_LANES, lanes))]
        case.tables.append(('The lanes and their saturation counts are listed below.',
                            ('lane', 'setup', 'y sat', 'acc sat'), rows))
        for l in (0, 1, 4):
            assert lanes[l].counters['acc_saturations'] > 0, f'extremes: lane {l} never saturated'
        assert lanes[3].counters['out_of_order_words'] > 0
        before = [op.data for op in held_before]
        after = [op.data for op in held_after]
        assert before == after, f'extremes: lane 5 adapted on inactive words, {before} {after}'
        assert after != [0] * len(held) and len(set(after[3:])) == vm.TARGETS

        # Two steps of 16 keep lane 5 still, three move it
        two = [op.data for op in two_after]
        three = [op.data for op in three_after]
        assert two == after, f'extremes: lane 5 adapted on words with two steps, {after} {two}'
        assert all(a != b for a, b in zip(two[3:], three[3:])) and two[:3] != three[:3], \
            f'extremes: lane 5 held on words with three steps, {two} {three}'
    case.checks.append(limits)

    def comparisons(case, counters):
        missing, fewest = comparison_gaps(outcomes)
        for line in missing[:20]:
            print(f'    {line}')
        assert not missing, f'extremes: {len(missing)} comparator outcomes missing'
        pairs = vm.LANES * vm.SYMBOLS * 8 * vm.THRESHOLDS * (vm.THRESHOLDS - 1)
        rows = []
        for l in range(vm.LANES):
            first_tap, second_tap, thresholds, _ = cover_setup(l)
            rows.append((str(l), f'{first_tap:+d}', f'{second_tap:+d}',
                         ' '.join(f'{t:+d}' for t in thresholds)))
        case.tables.append((f'Each of the {pairs:,} combinations of lane, symbol position, '
                            'previous level and ordered pair of thresholds is met by at '
                            f'least {fewest} samples. The settings of the two slicer '
                            'segments are listed below.',
                            ('lane', 'tap 1, first', 'tap 1, second', 'thresholds 0 to 6, second'),
                            rows))
    case.checks.append(comparisons)
    return case


# -----------------------------------------------------------------------------
# gaps: gearbox phases, flushes, burst flags and erasure windows
# -----------------------------------------------------------------------------
GAP_WINDOWS = [(0, 63), (1, 17), (17, 1), (63, 0), (0, 0), (1, 1), (17, 17), (63, 63)]
GAP_LENGTHS = (1, 2, 3, 5)
PHASE_RUNS = (5, 1, 2, 3, 4)


def gap_coverage(valid):
    """(gap length, gearbox bits left over) at the start of every gap."""
    covered = set()
    run = 0
    c = 0
    n = len(valid)
    while c < n:
        if valid[c]:
            run += 1
            c += 1
            continue
        length = 0
        while c < n and not valid[c]:
            length += 1
            c += 1
        if run:
            covered.add((length, (24 * run) % 10))
        run = 0
    return covered


def case_gaps():
    case = Case('gaps', 404, 'ffe_valid gaps, gearbox flushes and erasure windows')
    for l in range(vm.LANES):
        case.channels[l] = Channel(0.25, [(40, 0.06)], noise=1.8 + 0.1 * l)

    ops = configure(range(vm.LANES), mu_tap=3, mu_thr=3, rel_shift=1)
    ops += [write(lane_addr(l, vm.REG_BURST), burst(0, 2)) for l in range(vm.LANES)]
    ops += [write(erase_addr(l), erase(*GAP_WINDOWS[l])) for l in range(vm.LANES)]

    tl = case.tl
    tl.idle(START_IDLE)
    tl.ahb(ops)
    tl.traffic(700)
    for repeat in range(2):
        for gap in GAP_LENGTHS:
            for run in PHASE_RUNS:
                tl.traffic(10 + run + 5 * repeat)
                tl.idle(gap)
        tl.traffic(200)
        tl.idle(70 + 60 * repeat)
    tl.traffic(300)
    tl.ahb([read(erase_addr(l), erase(*GAP_WINDOWS[l])) for l in (0, 7)]
           + [write(erase_addr(3), erase(5, 40))])
    for gap in (8, 1, 63, 64, 9):
        tl.traffic(40)
        tl.idle(gap)
    tl.traffic(300)
    tl.finish()

    covered = gap_coverage(tl.valid)
    for gap in GAP_LENGTHS:
        for leftover in (0, 4, 8, 2, 6):
            assert (gap, leftover) in covered, f'gaps: gap {gap} at phase {leftover} missing'
    case.require = ['burst_flags', 'marked_words', 'erased_symbols', 'flushes', 'flushes_2',
                    'flushes_4', 'flushes_6', 'flushes_8', 'forward_only_erasures',
                    'forward_across_gap', 'invalid_weak_words', 'snapshot_sign_flips']

    case.text = [
        'After 700 words of adapting traffic, runs of 11 to 20 valid words are each '
        'followed by a gap of 1, 2, 3 or 5 words. The run lengths start every gap length '
        'at each of the five gearbox phases (0, 4, 8, 2 and 6 bits left over), and the '
        'pattern is run twice. Gaps of 70 and 130 words, a gap with register accesses, '
        'and gaps of 8, 1, 63, 64 and 9 words follow.',
        'Every lane flags bursts and has its own erasure window, so forward windows '
        'reach across gaps and past words whose marked word has left, and words with '
        'their valid bit low carry weak samples that must not flag. The targets adapt '
        'with a step shift of 3, so some targets and thresholds move while a marginal '
        'word is between F3 and F5, which exercises the snapshot rule. The window of '
        'lane 3 is changed to 5 back and 40 forward in the register gap.',
    ]
    case.tables.append(('The erasure windows of the lanes are listed below.',
                        ('lane', 'erase_back', 'erase_fwd'),
                        [(str(l), str(b), str(f)) for l, (b, f) in enumerate(GAP_WINDOWS)]))
    return case


# -----------------------------------------------------------------------------
# resets: core and fabric resets in mid-traffic
# -----------------------------------------------------------------------------
def lane_registers(float_taps):
    indices = [vm.REG_CTRL, vm.REG_BURST, vm.REG_TAP1]
    indices += [vm.REG_THR + j for j in range(vm.THRESHOLDS)]
    indices += [vm.REG_FTAP + k for k in range(float_taps)]
    indices += [vm.REG_FPOS + k for k in range(float_taps)]
    return indices + [vm.REG_LVL + k for k in range(vm.TARGETS)]


def random_setup(rng, float_taps):
    """Random legal values in every lane register, the ERASE registers and LANEERASE."""
    ops = []
    for l in range(vm.LANES):
        enables = rng.integers(0, 2, 3)
        ops.append(write(lane_addr(l, vm.REG_CTRL),
                         ctrl(*enables, mu_tap=int(rng.integers(1, 5)),
                              mu_thr=int(rng.integers(1, 5)), rel_shift=int(rng.integers(0, 8)))))
        ops.append(write(lane_addr(l, vm.REG_BURST),
                         burst(int(rng.integers(0, 8)), int(rng.integers(0, 128)))))
        ops.append(write(lane_addr(l, vm.REG_TAP1), accumulator(int(rng.integers(-6, 7)), 9)))
        for k in range(vm.TARGETS):
            target = 32 * k - 112 + int(rng.integers(-5, 6))
            ops.append(write(lane_addr(l, vm.REG_LVL + k), accumulator(target, 7)))
        for k in range(float_taps):
            value = accumulator(int(rng.integers(-2, 3)), 10) | int(rng.integers(0, 1024))
            ops.append(write(lane_addr(l, vm.REG_FTAP + k), value))
            ops.append(write(lane_addr(l, vm.REG_FPOS + k), int(rng.integers(0, 32))))
    ops += [write(erase_addr(l), erase(int(rng.integers(0, 64)), int(rng.integers(0, 64))))
            for l in range(vm.LANES)]
    ops.append(write(vm.LANE_ERASE_ADDR, int(rng.integers(1, 255))))
    return ops


def random_traffic(tl, rng, words):
    """Runs of 5 to 120 valid words with gaps of 1 to 9 words, ending in traffic."""
    end = tl.now + words
    while tl.now < end:
        tl.traffic(min(int(rng.integers(5, 121)), end - tl.now))
        if tl.now < end - 20:
            tl.idle(int(rng.integers(1, 10)))


def case_resets(float_taps=vm.FLOAT_TAPS):
    case = Case('resets', 505, 'core and fabric resets in mid-traffic')
    for l in range(vm.LANES):
        case.channels[l] = Channel(0.22 + 0.02 * l, [(32 + 4 * l, 0.05)], noise=3.2)

    def setup():
        ops = configure(range(vm.LANES), mu_tap=3, mu_thr=3)
        ops += [write(lane_addr(5, vm.REG_BURST), burst(0, 2)), write(erase_addr(5), erase(3, 20))]
        return ops

    status = vm.STATUS_ADDR
    tl = case.tl
    tl.idle(START_IDLE)
    tl.ahb([read(status, 0x2), write(status, 0x2), read(status, 0x0)] + setup())
    tl.traffic(303)

    # Core reset alone, traffic running through it
    tl.core_reset()
    tl.ahb([read(status, 0x2), read(lane_addr(0, vm.REG_CTRL), CTRL_RESET),
            read(erase_addr(5), 0), read(lane_addr(3, vm.REG_THR), accumulator(-96, 7)),
            write(status, 0x2), read(status, 0x0)] + setup())
    tl.traffic(352)

    # Fabric reset alone
    tl.fabric_reset()
    tl.traffic(251)
    tl.ahb([read(status, 0x2), read(lane_addr(2, vm.REG_CTRL), ctrl(mu_tap=3, mu_thr=3)),
            read(erase_addr(5), erase(3, 20)), write(status, 0x2)])
    tl.traffic(304)

    # Both together, traffic stopping during the reset
    tl.both_resets(traffic=20)
    tl.ahb([read(status, 0x2), write(status, 0x2), read(status, 0x0)] + setup())
    tl.traffic(322)

    # Core reset right after a short gap
    tl.idle(2)
    tl.traffic(3)
    tl.core_reset()
    tl.ahb([read(status, 0x2), write(status, 0x2)] + setup())
    tl.traffic(303)

    # Random state: every register and random traffic, then a fabric reset,
    # which keeps the configuration
    rng = np.random.default_rng([505, 9])
    registers = lane_registers(float_taps)
    tl.ahb(random_setup(rng, float_taps))
    random_traffic(tl, rng, 700)
    tl.fabric_reset()
    random_traffic(tl, rng, 200)
    kept = [read(lane_addr(l, index)) for l in range(vm.LANES)
            for index in (vm.REG_CTRL, vm.REG_BURST, vm.REG_TAP1, vm.REG_LVL + 3, vm.REG_FPOS)]
    kept += [read(erase_addr(l)) for l in range(vm.LANES)] + [read(vm.LANE_ERASE_ADDR)]
    tl.ahb([read(status, 0x2), write(status, 0x2)] + kept)

    # Core reset from the random state
    random_traffic(tl, rng, 500)
    tl.core_reset()
    tl.first_access(write(lane_addr(2, vm.REG_TAP1), 0x0C00))
    cleared = [read(lane_addr(l, index), reset_value(index, float_taps))
               for l in range(vm.LANES) for index in registers]
    cleared += [read(erase_addr(l), 0) for l in range(vm.LANES)] + [read(vm.LANE_ERASE_ADDR, 0)]
    tl.ahb([read(status, 0x2)] + cleared + [write(status, 0x2)])
    tl.traffic(300)

    # Both resets from a random state, the fabric one released last
    partial = (vm.REG_CTRL, vm.REG_BURST, vm.REG_TAP1, vm.REG_LVL, vm.REG_LVL + 1)
    tl.ahb([op for op in random_setup(rng, float_taps)
            if op.addr >= vm.ERASE_BASE or (op.addr >> 2) & 63 in partial])
    random_traffic(tl, rng, 400)
    tl.both_resets(traffic=10)
    tl.first_access(read(status, 0x3))
    tl.ahb([read(lane_addr(l, index), reset_value(index, float_taps))
            for l in range(vm.LANES) for index in (vm.REG_CTRL, vm.REG_TAP1)]
           + [read(erase_addr(l), 0) for l in range(vm.LANES)] + [read(vm.LANE_ERASE_ADDR, 0)])
    tl.ahb([write(status, 0x2)] + setup())
    tl.traffic(250)

    # First accesses in a gap: fabric reset alone, then both with the core
    # reset released last
    tl.idle(100)
    tl.fabric_reset()
    tl.first_access(write(lane_addr(5, vm.REG_CTRL), 0x0001))
    tl.idle(fabric_span(FABRIC_RESET_HCLK) + RESET_QUIET)
    tl.ahb([read(lane_addr(5, vm.REG_CTRL), ctrl(mu_tap=3, mu_thr=3)), write(status, 0x2)])
    tl.both_resets(cycles=2 * CORE_RESET_CYCLES)
    tl.first_access(write(status, 0x2))
    tl.ahb([read(status, 0x2), read(lane_addr(5, vm.REG_CTRL), CTRL_RESET), write(status, 0x2)]
           + setup())
    tl.traffic(200)
    tl.finish()
    case.require = ['core_resets', 'fabric_resets', 'burst_flags', 'erased_symbols', 'flushes']

    case.text = [
        'Every reset is of the minimum length (44 rx_clk or 16 hclk cycles) and lands '
        'in traffic. The first core reset lets traffic run on while rx_rst_n is low. '
        'The fabric reset alone leaves the core equalizing, so the outputs run on '
        'unchanged. The core and fabric resets start in one cycle and are held '
        'together, with traffic stopping 20 cycles into them, and the next core reset '
        'follows a 2-word gap. Every core reset is followed by reads of reset values, '
        'STATUS reads that show the sticky bit set and cleared, and the full '
        'configuration again.',
        'Three resets then start from a random state. Every lane register, every ERASE '
        'register and LANEERASE are written with random legal values, with random '
        'adaptation enables and step shifts, and 700 words of random traffic with '
        'short gaps follow. A fabric reset in that traffic keeps the configuration, '
        'which is read back with the accumulators that adaptation produced. A core '
        'reset in the traffic that follows clears every register, and every lane '
        'register, ERASE register and LANEERASE is read back at its reset value. Part '
        'of the configuration is made random again before both resets are applied '
        'together in traffic.',
        'Four accesses fall in the first hclk cycle after a release, where the fabric '
        'side still sees the core in reset. A lane write after the core reset from the '
        'random state is answered ERROR and has no effect, and so is a lane write after '
        'a fabric reset alone in a gap. A STATUS read after both resets reads 3, and a '
        'STATUS clear after both resets with the core reset held twice as long leaves '
        'the sticky bit set.',
    ]

    def reset_points(case, counters):
        snapshots = case.top.reset_snapshots
        firsts = [op for op in case.tl.ops if op.first]
        assert len(snapshots) == 6 and len(firsts) == 4
        assert all(op.resp == vm.ERROR for op in firsts if op.addr != vm.STATUS_ADDR)
        assert all(s['valid_in_flight'] > 0 for s in snapshots[:5]), 'reset outside traffic'
        assert any(any(s['leftover']) for s in snapshots), 'no reset with symbols partly packed'
        rows = [(str(s['cycle']), str(s['valid_in_flight']),
                 ' '.join(str(v) for v in s['leftover']),
                 ' '.join(str(v) for v in s['forward'])) for s in snapshots]
        case.tables.append(('The state of the core at each core reset is listed below, '
                            'per lane where it is a list.',
                            ('cycle', 'valid words in flight', 'gearbox bits left',
                             'forward counters'), rows))
    case.checks.append(reset_points)
    return case


# -----------------------------------------------------------------------------
# adapt: firmware coefficient writes and adaptation stopped after a tap-1 step
# -----------------------------------------------------------------------------
ADAPT_WORDS = 700
R1_LANES = (4, 5, 6, 7)


def tap1_step_end(float_taps):
    """Traffic length after which the last valid word steps tap 1 in most R1 lanes."""
    probe = case_adapt(ADAPT_WORDS + 200, float_taps)
    steps = {}

    def monitor(c, top):
        for l in R1_LANES:
            word = top.lanes[l].last_tap1_step
            if word is not None:
                steps.setdefault(word - vm.TILE_ENTRY, set()).add(l)

    probe.run(float_taps, monitor)
    start = probe.tl.marks['before']
    best = None
    for cycle in range(start + ADAPT_WORDS, start + ADAPT_WORDS + 200):
        lanes = steps.get(cycle, set())
        if 4 in lanes and (best is None or len(lanes) > len(steps[best])):
            best = cycle
    assert best is not None, 'adapt: no tap-1 step found for lane 4'
    return best + 1 - start


def case_adapt(traffic=None, float_taps=vm.FLOAT_TAPS):
    if traffic is None:
        traffic = tap1_step_end(float_taps)
    case = Case('adapt', 606, 'firmware coefficients and adaptation stopped after a tap-1 step')
    case.channels[0] = Channel(0.20, [], noise=1.5)
    case.channels[1] = Channel(0.05, [(40, 0.25)], noise=1.5)
    case.channels[2] = Channel(0.05, [], noise=1.5, offset=12.0)
    case.channels[3] = Channel(0.18, [(50, 0.06)], noise=1.5)
    for l in R1_LANES:
        case.channels[l] = Channel(0.10 + 0.05 * (l - 4), [], noise=2.0)

    written = {
        0: [(vm.REG_TAP1, accumulator(3, 9))],
        1: [(vm.REG_FTAP + 1, accumulator(4, 10))],
        2: [(vm.REG_LVL + k, accumulator(32 * k - 100, 7)) for k in range(vm.TARGETS)],
        3: [(vm.REG_TAP1, accumulator(3, 9)), (vm.REG_FTAP + 0, accumulator(1, 10)),
            (vm.REG_FPOS + 0, 18)],
    }

    ops = [write(lane_addr(3, vm.REG_CTRL), ctrl(False, False, True, mu_thr=3))]
    ops += [write(lane_addr(l, vm.REG_CTRL), ctrl(True, False, False, mu_tap=3))
            for l in R1_LANES]

    tl = case.tl
    tl.idle(START_IDLE)
    tl.ahb(ops)
    tl.mark('before')
    tl.traffic(traffic)
    tl.mark('before_end')
    case.last_word = tl.now - 1

    stop = [write(lane_addr(l, vm.REG_CTRL), ctrl(False, False, False, mu_tap=3))
            for l in R1_LANES]
    stop += [read(lane_addr(l, vm.REG_TAP1)) for l in R1_LANES]
    firmware = []
    for l, registers in written.items():
        firmware += [write(lane_addr(l, index), value) for index, value in registers]
    firmware += [read(lane_addr(l, index), value) for l, registers in written.items()
                 for index, value in registers[:2]]
    tl.ahb(stop + firmware)
    tl.mark('after')
    tl.traffic(ADAPT_WORDS)
    tl.mark('after_end')
    adapted = [read(lane_addr(3, vm.REG_LVL + k)) for k in range(vm.TARGETS)]
    adapted += [read(lane_addr(3, vm.REG_THR + j)) for j in range(vm.THRESHOLDS)]
    tl.ahb(adapted)
    tl.finish()
    case.require = ['tap1_steps', 'valid_words', 'fec_symbols']

    case.text = [
        f'Lanes 0 to 3 run {traffic} words with tap 1 and the floating taps held at '
        'reset, so their decisions suffer from the channel. In the gap that follows, '
        'firmware writes the coefficients that the channel needs (tap 1, a floating tap, '
        'all thresholds, or a mix with a moved tap position) with adaptation off, reads '
        'them back, and the next 700 words are decided with them.',
        'Lane 3 adapts its level targets through both segments, and its targets and '
        'thresholds are read at the end.',
        'Lanes 4 to 7 adapt tap 1 only. The length of the first segment is chosen so that '
        'the last valid word before the gap steps tap 1 in lane 4 and in as many other '
        'lanes as possible. Adaptation is turned off early in the gap, and the next 700 '
        'words must be decided with the tap that this last step produced.',
    ]

    def effects(case, counters):
        rows = []
        for l in range(4):
            before, total = case.symbol_errors(l, tl.marks['before'], tl.marks['before_end'])
            after, total_after = case.symbol_errors(l, tl.marks['after'], tl.marks['after_end'])
            rows.append((str(l), 'firmware write', f'{before / total:.4f}',
                         f'{after / total_after:.4f}'))
            print(f'    lane {l}: SER {before / total:.4f} before the write, '
                  f'{after / total_after:.4f} after it')
            assert before / total > 0.05 and after / total_after < 0.01, \
                f'adapt: lane {l} does not show its firmware write'
        stepped = []
        for l in R1_LANES:
            lane = case.top.lanes[l]
            last = lane.last_tap1_step == case.last_word + vm.TILE_ENTRY
            if last:
                stepped.append(l)
            before, total = case.symbol_errors(l, tl.marks['before'], tl.marks['before_end'])
            after, total_after = case.symbol_errors(l, tl.marks['after'], tl.marks['after_end'])
            setup = (f'tap 1 {"stepped" if last else "did not step"} on the last word, '
                     f'held at {lane.acc_tap1 >> 9:+d}')
            rows.append((str(l), setup, f'{before / total:.4f}', f'{after / total_after:.4f}'))
            print(f'    lane {l}: {setup}, SER {after / total_after:.4f} after the stop')
            assert after / total_after < 0.01, f'adapt: lane {l} decisions after the stop'
        assert 4 in stepped, 'adapt: lane 4 tap 1 did not step on the last word'

        targets = [vm.to_signed(op.data, 16) >> 7 for op in adapted[:vm.TARGETS]]
        thresholds = [vm.to_signed(op.data, 16) >> 7 for op in adapted[vm.TARGETS:]]
        assert thresholds == vm.midpoints(targets)
        moved = sum(1 for op, c in zip(adapted, RESET_TARGETS) if op.data != accumulator(c, 7))
        assert moved == vm.TARGETS, f'adapt: {vm.TARGETS - moved} targets of lane 3 never moved'
        case.tables.append(('The targets and thresholds of lane 3 at the end are listed below.',
                            ('', 'values'),
                            [('targets 0 to 7', ' '.join(f'{c:+d}' for c in targets)),
                             ('thresholds 0 to 6', ' '.join(f'{t:+d}' for t in thresholds))]))
        case.tables.append(('The symbol error rates of the two segments are listed below.',
                            ('lane', 'event in the gap', 'SER before', 'SER after'), rows))
    case.checks.append(effects)
    return case


# -----------------------------------------------------------------------------
# regs: every register of every lane, top registers and addresses that name no register
# -----------------------------------------------------------------------------
def walk_value(index, lane):
    """A distinct legal value per register and lane, with the unused bits set."""
    if index == vm.REG_CTRL:
        return ctrl(lane & 1, lane & 2, lane & 4, mu_tap=lane % 4 + 1,
                    mu_thr=(lane + 1) % 4 + 1, rel_shift=lane % 3 + 1) | 0x8888
    if index == vm.REG_BURST:
        return burst(lane & 7, 100 + lane) | 0x80F8
    if index == vm.REG_TAP1:
        return accumulator(2 + lane % 4, 9) | (lane * 37 + 5)
    if vm.REG_THR <= index < vm.REG_THR + vm.THRESHOLDS:
        j = index - vm.REG_THR
        return (4096 * (j - 3) + 97 * lane + 13 * j + 1) & 0xFFFF
    if vm.REG_LVL <= index < vm.REG_LVL + vm.TARGETS:
        k = index - vm.REG_LVL
        return (4096 * k - 14336 + 97 * lane + 13 * k + 1) & 0xFFFF
    if vm.REG_FTAP <= index < vm.REG_FTAP + 6:
        k = index - vm.REG_FTAP
        return accumulator(lane % 3 - 1, 10) | (lane * 11 + k * 3 + 1)
    if vm.REG_FPOS <= index < vm.REG_FPOS + 6:
        k = index - vm.REG_FPOS
        return 0xFFE0 | ((3 * lane + 8 * k + 1) & 31)
    return 0xA5A5 ^ (lane << 8) ^ index


def read_mask(index, float_taps):
    if index == vm.REG_CTRL:
        return 0x7777
    if index == vm.REG_BURST:
        return 0x7F07
    if index == vm.REG_TAP1 or vm.REG_LVL <= index < vm.REG_LVL + vm.TARGETS:
        return 0xFFFF
    if vm.REG_FTAP <= index < vm.REG_FTAP + float_taps:
        return 0xFFFF
    if vm.REG_FPOS <= index < vm.REG_FPOS + float_taps:
        return 0x001F
    return 0


def reset_value(index, float_taps):
    if index == vm.REG_CTRL:
        return CTRL_RESET
    if index == vm.REG_BURST:
        return BURST_RESET
    if vm.REG_THR <= index < vm.REG_THR + vm.THRESHOLDS:
        return accumulator(RESET_THRESHOLDS[index - vm.REG_THR], 7)
    if vm.REG_LVL <= index < vm.REG_LVL + vm.TARGETS:
        return accumulator(RESET_TARGETS[index - vm.REG_LVL], 7)
    if vm.REG_FPOS <= index < vm.REG_FPOS + float_taps:
        return (8 * (index - vm.REG_FPOS)) & 31
    if index == vm.REG_INFO:
        return float_taps
    return 0


def case_regs(float_taps):
    case = Case('regs', 707, 'register walk over every lane and the top registers')
    for l in range(vm.LANES):
        case.channels[l] = Channel(0.20 + 0.02 * l, [(40, 0.05)], noise=2.0)
    status = vm.STATUS_ADDR
    upper = 0x5A5A0000

    tl = case.tl
    tl.idle(START_IDLE)

    # Reset values, STATUS, INFO and addresses that name no register. Each
    # refused read follows a read of a nonzero value, which hrdata must hold.
    # The gap holds the operations of release 2.1 and still ends in a local
    # access, so that it keeps its length and the traffic keeps its cycles.
    def refused(addr, held):
        return [write(addr, 0xFFFFFFFF, vm.ERROR), read(addr, held, vm.ERROR)]

    def lane5(index):
        return read(lane_addr(5, index), reset_value(index, float_taps))

    first = [read(status, 0x2), write(status, 0x1), write(0xC04, 0xFFFFFFFF, vm.ERROR),
             read(status, 0x2), read(0xC04, 0x2, vm.ERROR),
             write(status, upper | 0x2), read(status, 0x0)]
    first += [lane5(vm.REG_CTRL)] + refused(0x824, CTRL_RESET)
    first += [lane5(vm.REG_BURST)] + refused(0xBFC, BURST_RESET)
    first += [lane5(index) for index in (vm.REG_TAP1, vm.REG_THR, vm.REG_LVL + 7, vm.REG_FTAP,
                                         vm.REG_FTAP + 3, vm.REG_FPOS + 1, vm.REG_FPOS + 3)]
    first += [read(erase_addr(l), 0) for l in (0, 7)] + [read(vm.LANE_ERASE_ADDR, 0)]
    first += [read(lane_addr(l, vm.REG_INFO), float_taps) for l in range(vm.LANES)]
    first += [write(lane_addr(2, vm.REG_INFO), 0xFFFF), read(lane_addr(2, vm.REG_INFO), float_taps)]
    first += refused(0xFFC, float_taps)
    tl.ahb(first)
    tl.traffic(151)

    # Lane registers, lanes 7 down to 0 written, then read back. THRj is
    # read-only, so its reads come from the model and are checked below.
    walk = [vm.REG_CTRL, vm.REG_BURST, vm.REG_TAP1]
    walk += [vm.REG_FTAP + k for k in range(float_taps)]
    walk += [vm.REG_FPOS + k for k in range(float_taps)]
    walk += [vm.REG_LVL + k for k in range(vm.TARGETS)]
    walk += [vm.REG_THR + j for j in range(vm.THRESHOLDS)]
    midpoint_reads = []
    for group in range(0, len(walk), 3):
        block = []
        for index in walk[group:group + 3]:
            block += [write(lane_addr(l, index), upper | walk_value(index, l))
                      for l in reversed(range(vm.LANES))]
            if vm.REG_THR <= index < vm.REG_THR + vm.THRESHOLDS:
                reads = [read(lane_addr(l, index)) for l in range(vm.LANES)]
                midpoint_reads += reads
            else:
                reads = [read(lane_addr(l, index), walk_value(index, l)
                              & read_mask(index, float_taps)) for l in range(vm.LANES)]
            block += reads
        tl.ahb(block)
        tl.traffic(122 + group)

    # Erasure registers, unused tile indices
    block = [write(erase_addr(l), upper | 0xC0C0 | erase(l * 9, 63 - l * 7))
             for l in reversed(range(vm.LANES))]
    block += [read(erase_addr(l), erase(l * 9, 63 - l * 7)) for l in range(vm.LANES)]
    block += [write(vm.LANE_ERASE_ADDR, upper | 0xFF5A), read(vm.LANE_ERASE_ADDR, 0x5A)]
    unused = [vm.REG_FTAP + float_taps, vm.REG_FPOS + float_taps, 31, 40, 63]
    unused += [vm.REG_FTAP + 5, vm.REG_FPOS + 5]
    # With six floating taps, FTAP0 + 6 is FPOS0, FPOS0 + 6 is INFO, and FTAP5
    # and FPOS5 are registers, so these four are left out
    unused = [index for index in unused
              if not (vm.REG_FTAP <= index < vm.REG_FTAP + float_taps
                      or vm.REG_FPOS <= index < vm.REG_FPOS + float_taps
                      or index == vm.REG_INFO)]
    for l, index in zip((0, 7, 3, 4, 6, 1, 2), unused):
        block += [write(lane_addr(l, index), 0x1234), read(lane_addr(l, index), 0)]
    tl.ahb(block)
    tl.traffic(403)

    # Accumulators after adaptation under the walked CTRL values
    accumulators = [vm.REG_TAP1] + [vm.REG_LVL + k for k in range(vm.TARGETS)]
    accumulators += [vm.REG_FTAP + k for k in range(float_taps)]
    final = [read(lane_addr(7, index)) for index in accumulators]
    final += [read(lane_addr(l, vm.REG_TAP1)) for l in (1, 3, 5)]
    final += [read(lane_addr(l, vm.REG_LVL + 3)) for l in (4, 6)]
    final += [read(lane_addr(l, vm.REG_FTAP)) for l in (2, 3, 6)]
    adapted_midpoints = [read(lane_addr(l, vm.REG_THR + j)) for l in (4, 7) for j in (0, 6)]
    tl.ahb(final + adapted_midpoints)
    tl.finish()
    case.require = ['valid_words', 'fec_symbols', 'tap1_steps']

    case.text = [
        'STATUS is read, cleared and checked for its read-only bit first, together with '
        'reset values of lane 5, INFO of every lane and a write to INFO. Writes and reads '
        'of four addresses that name no register (0x824, 0xBFC, 0xC04 and 0xFFC) are '
        'answered ERROR. Each of these reads follows a read of a nonzero value, and '
        'hrdata must still hold that value at the end of the ERROR response. The write '
        'to 0xC04 sets bit 1 between two STATUS reads that find the sticky bit still set.',
        'Every lane register is then written in lanes 7 down to 0 with values that differ '
        'per lane and set every unused bit, including bits 31 to 16 of the bus, and read '
        'back in lanes 0 to 7. Three registers go into one gap, and a short traffic '
        'segment runs under the new values before the next gap. The LVLk registers are '
        'walked before the THRj registers, whose writes must be ignored. Lanes 0 to 3 '
        'do not adapt their targets, and the generator checks that their THRj reads '
        'are the midpoints of the walked targets in the scale of the accumulators. The '
        'ERASE registers and LANEERASE follow in the same way, with writes and reads of '
        'unused tile indices (index 31 among them), and lanes 1, 3, 4 and 6 are forced '
        'to erasure from then on.',
        'The walked CTRL values leave a different mix of adaptation enabled in each lane. '
        'After 403 words of traffic the accumulators of lane 7 and a few of other lanes '
        'are read, followed by thresholds 0 and 6 of lanes 4 and 7, and their values are '
        'those that adaptation produced.',
    ]

    def readback(case, counters):
        reads = [op for op in tl.ops if op.kind == AHB_READ]
        writes = [op for op in tl.ops if op.kind == AHB_WRITE]
        moved = sum(1 for op in final if op.data != walk_value((op.addr >> 2) & 63, op.addr >> 8))
        assert moved >= 10, 'regs: accumulators did not move under adaptation'

        # Lanes without target adaptation read the midpoints of the walked targets
        fixed = 0
        for op in midpoint_reads:
            lane, j = op.addr >> 8, ((op.addr >> 2) & 63) - vm.REG_THR
            assert op.data != walk_value(vm.REG_THR + j, lane), 'regs: THR write taken'
            if walk_value(vm.REG_CTRL, lane) & 4:
                continue
            targets = [vm.to_signed(walk_value(vm.REG_LVL + k, lane), 16) >> 7
                       for k in range(vm.TARGETS)]
            assert op.data == accumulator(vm.midpoints(targets)[j], 7), \
                f'regs: lane {lane} THR{j} reads {op.data:#06x}'
            fixed += 1
        assert fixed == 4 * vm.THRESHOLDS
        case.text.append(f'The case holds {len(writes)} writes and {len(reads)} reads, and '
                         f'{moved} of the {len(final)} accumulators read at the end have '
                         'moved from their written values.')
    case.checks.append(readback)
    return case


# -----------------------------------------------------------------------------
# laneerase: forced erasure per lane, written in traffic
# -----------------------------------------------------------------------------
LANEERASE_WINDOWS = [(0, 0), (3, 3), (2, 4), (4, 2), (3, 1), (1, 1), (0, 2), (3, 0)]
BURST_LANES = 5


def lane_list(mask):
    return ' '.join(str(l) for l in range(vm.LANES) if mask >> l & 1) or '-'


def lane_words(mask):
    lanes = [str(l) for l in range(vm.LANES) if mask >> l & 1]
    return lanes[0] if len(lanes) == 1 else f'{", ".join(lanes[:-1])} and {lanes[-1]}'


# -----------------------------------------------------------------------------
# lock: the lock monitor's arming, snapshot and restarts
# -----------------------------------------------------------------------------
LOCK_SEGMENTS = (1100, 3100, 2800)
# Lane 7's open run is cut by a burst of marginal words after 1,000 words
LOCK_CUT = (1000, 11)
# and its eye closes for good before a second open run of 1,024 words ends
LOCK_CLOSE = 1500
# Lane 3's targets are written this far above the snapshot's in the second gap,
# which puts the thresholds where the samples lie
LOCK_SHIFT = 16
# Lane 1's tap 1 is written to LOCK_TAP1 in the second gap, which puts its
# equalized samples of -48 one above the threshold at -64, and its last
# segment holds -48 for LOCK_REOPEN words and -64 after them
LOCK_TAP1 = -5
LOCK_REOPEN = 1800


def marginal_samples(rng, thresholds, tap1, words, share, inner=False):
    """Samples of eight equally likely levels, a share of them next to a threshold.

    Each symbol takes a level at random, of levels 1 to 6 alone with inner. With the given share its sample sits
    on the edge of the level's decision region, on the threshold below or one
    under the threshold above, each half the time, and otherwise one above or
    one below the middle of the region. Levels 0 and 7 have one threshold, so
    their outer edge lies 16 beyond it. Half of each region's samples lie below
    its middle, so every target keeps its balance, and the error signs do not
    follow the previous levels, so adaptation with steps of 0 moves the
    coefficients little within a case. The bounds are shifted by tap 1 for the
    previous level, as the slicer shifts them.
    """
    samples = np.zeros((words, vm.SYMBOLS), dtype=np.int64)
    previous = vm.IDLE_LEVEL
    for w in range(words):
        for s in range(vm.SYMBOLS):
            bounds = [t + tap1 * vm.level(previous) for t in thresholds]
            d = int(rng.integers(1, 7)) if inner else int(rng.integers(0, 8))
            lower = bounds[d - 1] if d > 0 else bounds[0] - 32
            upper = bounds[d] if d < vm.THRESHOLDS else bounds[-1] + 32
            below = rng.random() < 0.5
            if rng.random() < share:
                x = lower if below else upper - 1
                if d == 0 and below:
                    x = bounds[0] - 16
                if d == vm.THRESHOLDS and not below:
                    x = bounds[-1] + 16
            else:
                x = (lower + upper) // 2 + (-1 if below else 1)
            samples[w, s] = x
            previous = vm.count_decision(x, thresholds, tap1, previous)
            assert previous == d, (x, d, previous)
    assert samples.min() >= -128 and samples.max() <= 127
    return samples


# Lanes 1 and 2 hold one value for every word of the first segment, an
# inactive word on a target that leaves the count at 0, but for one active
# word on the targets that steps tap 1 (lane 1) or the floating taps (lane 2)
# by one coefficient step at steps of 7. Lane 1's step word is the last before
# the word that arms the lane and lane 2's is that word itself, so the
# snapshot holds lane 1's step and not lane 2's only when the lane arms on
# exactly the 1,024th open word; the restarts in the second segment load the
# snapshot where the readback shows it.
LOCK_ARM_WORD = 1023
LOCK_STEP_MU = 7
LOCK_OPEN = -48
LOCK_SHUT = -64
LOCK_STEP_WORD = np.array([[-48, -48, 48, -48, -48, 48, -48, -48]], dtype=np.int64)


def held(words, value):
    """A piece of words that each hold one value; 0 words runs to the end."""
    if words == 0:
        return lambda left: np.full((left, vm.SYMBOLS), value, dtype=np.int64)
    return np.full((words, vm.SYMBOLS), value, dtype=np.int64)


# Trials after a core reset, in every lane. The samples hold one value in
# every word, so no word adapts, and firmware moves the coefficients in the
# gaps, as (tap 1, floating tap 0, floating tap 1, offset of the targets).
# Every set differs from the first in each coefficient. Tap 1 and the
# floating taps add up to -1, 0 or 1 in every mix of sets that a lane holds,
# which keeps each held sample open or marginal as planned.
TRIAL_SETS = {
    'early': (1, -1, 1, 1),
    'armed': (-1, 0, 0, -1),
    'failed': (0, 1, -1, 0),
    'passed': (-1, 0, 0, -1),
}
# The first set moves every target and the later ones the outer two alone,
# whose thresholds lie far from the held samples
TRIAL_OUTER = (0, vm.TARGETS - 1)
TRIAL_REGISTERS = [vm.REG_TAP1, vm.REG_FTAP, vm.REG_FTAP + 1] + \
    [vm.REG_LVL + k for k in TRIAL_OUTER]
# Groups (tap 1, floating taps, targets) of each lane before and after the
# gap that follows the failed trial
TRIAL_GROUPS = (
    ((True, True, True), (True, True, True)),
    ((True, True, False), (False, True, False)),
    ((True, True, False), (True, False, True)),
    ((True, True, True), (True, True, False)),
    ((True, True, False), (True, True, True)),
    ((True, True, True), (False, True, True)),
    ((True, True, True), (True, False, True)),
    ((True, True, False), (True, True, False)),
)
# Readback gaps, with the phase of the groups and the set written last
TRIAL_READS = {'trial': (0, 'armed'), 'failed': (0, 'armed'), 'passed': (1, 'failed'),
               'end': (1, 'passed')}
TRIAL_EARLY = 8
TRIAL_AFTER = 8
# The first trial ends its open run with words on a threshold that lift the
# count to 240, so that its gap follows the 1,023rd open word and the word
# after the gap fails
TRIAL_RISE = 10
TRIAL_FAILED_WORDS = 16
# Idle samples lie on the target of level 3 and have no marginal symbol, so
# the idle words in the first trial's gap are open too
TRIAL_IDLE = -16
LOCK_STEP = 4 * vm.SYMBOLS - 8


def limit_words(count):
    """Words with every symbol marginal that lift the count from count to the limit."""
    return -(-(vm.LOCK_LIMIT - count) // LOCK_STEP)


def trial_values(name):
    tap1, ftap0, ftap1, offset = TRIAL_SETS[name]
    values = [(vm.REG_TAP1, accumulator(tap1, 9) + 256),
              (vm.REG_FTAP, accumulator(ftap0, 10) + 512),
              (vm.REG_FTAP + 1, accumulator(ftap1, 10) + 512)]
    targets = range(vm.TARGETS) if name == 'early' else TRIAL_OUTER
    values += [(vm.REG_LVL + k, accumulator(RESET_TARGETS[k] + offset, 7) + 64)
               for k in targets]
    return values


def group_names(groups):
    return ', '.join(name for name, on in zip(('tap 1', 'floating', 'targets'), groups)
                     if on)


def lock_trials(case):
    """A core reset, then arming, a failed trial, a passed one and a restart in every lane."""
    tl = case.tl

    def groups(phase):
        return [write(lane_addr(l, vm.REG_CTRL), ctrl(*lane[phase], mu_tap=0, mu_thr=0))
                for l, lane in enumerate(TRIAL_GROUPS)]

    def writes(name):
        return [write(lane_addr(l, index), value)
                for l in range(vm.LANES) for index, value in trial_values(name)]

    def readback():
        return [read(lane_addr(l, index)) for l in range(vm.LANES) for index in TRIAL_REGISTERS]

    # Valid words of each piece, their value, and the gap that follows
    failed_count = (TRIAL_RISE + TRIAL_FAILED_WORDS) * LOCK_STEP
    plan = [
        (TRIAL_EARLY, LOCK_OPEN, 'early'),
        (vm.ARM_WORDS, LOCK_OPEN, 'armed'),
        (limit_words(0), LOCK_SHUT, None),
        (vm.ARM_WORDS - TRIAL_RISE, LOCK_OPEN, None),
        (TRIAL_RISE, LOCK_SHUT, 'trial'),
        (TRIAL_FAILED_WORDS, LOCK_SHUT, 'failed'),
        (limit_words(failed_count), LOCK_SHUT, None),
        (1 + vm.ARM_WORDS + TRIAL_AFTER, LOCK_OPEN, 'passed'),
        (limit_words(0), LOCK_SHUT, None),
        (1 + TRIAL_AFTER, LOCK_OPEN, 'end'),
    ]
    gaps = {
        'early': writes('early'),
        'armed': writes('armed'),
        'trial': readback(),
        'failed': readback() + writes('failed') + groups(1),
        'passed': readback() + writes('passed'),
        'end': readback(),
    }
    tl.core_reset(traffic=False)
    tl.mark('reset')
    tl.ahb(groups(0))
    tl.mark('trials')
    for words, _, gap in plan:
        tl.traffic(words)
        if gap is not None:
            tl.ahb(gaps[gap])

    def shaper(symbols, samples, valid):
        start = tl.marks['trials']
        cycles = start + np.flatnonzero(valid[start:])
        samples[:, start:][:, ~valid[start:]] = TRIAL_IDLE
        values = np.concatenate([np.full(words, value) for words, value, _ in plan])
        assert values.size == cycles.size
        samples[:, cycles] = values[None, :, None]
    case.shapers.append(shaper)

    # Valid words after the reset before each event. A restart comes in the
    # word after the count reaches the limit, and the first trial fails in
    # the word after its gap.
    first_restart = TRIAL_EARLY + vm.ARM_WORDS + limit_words(0)
    fail_word = first_restart + vm.ARM_WORDS
    second_restart = fail_word + TRIAL_FAILED_WORDS + limit_words(failed_count)
    pass_word = second_restart + vm.ARM_WORDS
    planned = {'armed': [vm.ARM_WORDS - 1],
               'restarts': [first_restart, second_restart,
                            pass_word + TRIAL_AFTER + 1 + limit_words(0)],
               'failed': [fail_word], 'passed': [pass_word]}

    def trials(case, counters):
        start = tl.marks['trials']

        def after(words):
            return [int(np.count_nonzero(case.valid[start:w - vm.TILE_ENTRY]))
                    for w in words if w - vm.TILE_ENTRY >= start]

        for l, lane in enumerate(case.top.lanes):
            seen = {'armed': after(lane.snapshot_words), 'restarts': after(lane.restart_words),
                    'failed': after(lane.trial_fail_words), 'passed': after(lane.trial_pass_words)}
            assert seen == planned, f'lock: lane {l} trials at {seen}, planned {planned}'
        print(f'    every lane after the reset: {planned}')

        # An enabled group reads the snapshot, the set written first, but for
        # the taps that the failed trial put back; any other group reads the
        # set written last
        for gap, (phase, last) in TRIAL_READS.items():
            reads = iter(gaps[gap])
            for l in range(vm.LANES):
                enabled = TRIAL_GROUPS[l][phase]
                for index in TRIAL_REGISTERS:
                    group = 0 if index == vm.REG_TAP1 else 1 if index < vm.REG_LVL else 2
                    held = enabled[group] and not (gap == 'failed' and group < 2)
                    expected = dict(trial_values('early' if held else last))[index]
                    op = next(reads)
                    assert op.addr == lane_addr(l, index) and op.data == expected, \
                        f'lock: lane {l} register {index} read {op.data:#06x} in gap {gap}, ' \
                        f'expected {expected:#06x}'

        rows = [(str(l), group_names(first), group_names(later))
                for l, (first, later) in enumerate(TRIAL_GROUPS)]
        case.tables.append(('The groups that each lane enables after the reset, first and '
                            'from the gap after the failed trial on, are listed below.',
                            ('lane', 'first', 'after the failed trial'), rows))
        events = [('armed', planned['armed'][0]), ('restart', planned['restarts'][0]),
                  ('trial failed', planned['failed'][0]), ('restart', planned['restarts'][1]),
                  ('trial passed', planned['passed'][0]), ('restart', planned['restarts'][2])]
        case.tables.append(('Every lane meets the events below after the reset, each in the '
                            'word that follows the listed number of valid words.',
                            ('event', 'valid words before'),
                            [(name, str(words)) for name, words in events]))
    return trials


def case_lock():
    case = Case('lock', 707, 'lock monitor arming, snapshot and restarts')
    written_targets = [32 * k - 108 for k in range(vm.TARGETS)]
    seg1, seg2, seg3 = LOCK_SEGMENTS
    # lane: (tap1, float, thr, firmware writes at the start, firmware writes in
    # the first gap, pieces of (valid words, marginal share, levels 1 to 6
    # alone)); the last piece runs to the end
    lanes = {
        0: (True, True, False, [],
            [(vm.REG_TAP1, 0x00F0), (vm.REG_FTAP + 0, 0x0123), (vm.REG_FTAP + 1, 0xFF10)],
            [(seg1, 0.0, True), (0, 1.0, True)]),
        1: (True, False, False, [],
            [(vm.REG_TAP1, 0x00F0), (vm.REG_FTAP + 0, 0x0200)],
            [held(LOCK_ARM_WORD - 1, LOCK_OPEN), LOCK_STEP_WORD,
             held(seg1 - LOCK_ARM_WORD, LOCK_OPEN), held(seg2, LOCK_SHUT),
             held(LOCK_REOPEN, LOCK_OPEN), held(0, LOCK_SHUT)]),
        2: (False, True, False, [(vm.REG_FTAP + 0, 512), (vm.REG_FTAP + 1, 256)],
            [(vm.REG_FTAP + 0, 0x0010), (vm.REG_FTAP + 1, 0x03F0), (vm.REG_TAP1, 0x0080)],
            [held(LOCK_ARM_WORD, LOCK_OPEN), LOCK_STEP_WORD,
             held(seg1 - LOCK_ARM_WORD - 1, LOCK_OPEN), held(0, LOCK_SHUT)]),
        3: (False, False, True,
            [(vm.REG_LVL + k, accumulator(t, 7) + 64) for k, t in enumerate(written_targets)],
            [(vm.REG_LVL + k, accumulator(t, 7) + 8 * k) for k, t in enumerate(written_targets)],
            [(seg1, 0.0, False), (seg2, 1.0, False), (0, 0.0, True)]),
        4: (False, False, False, [], [], [(0, 1.0, True)]),
        5: (False, False, True, [], [], [(seg1, 1.0, False), (seg2, 0.0, False), (0, 1.0, False)]),
        6: (False, False, True, [], [], [(seg1, 0.0, False), (0, 1.0, False)]),
        7: (False, False, True, [],
            [], [(LOCK_CUT[0], 0.0, False), (LOCK_CUT[1], 1.0, True),
                 (LOCK_CLOSE - sum(LOCK_CUT), 0.0, False), (0, 1.0, False)]),
    }
    ops = []
    for l, (tap1, floating, thr, first, _, _) in lanes.items():
        ops += [write(lane_addr(l, index), value) for index, value in first]
        ops.append(write(lane_addr(l, vm.REG_CTRL),
                         ctrl(tap1, floating, thr, mu_tap=LOCK_STEP_MU if l in (1, 2) else 0,
                              mu_thr=0)))
    accumulators = [vm.REG_TAP1, vm.REG_FTAP, vm.REG_FTAP + 1] + \
        [vm.REG_LVL + k for k in range(vm.TARGETS)]

    def readback():
        return [read(lane_addr(l, index)) for l in range(vm.LANES) for index in accumulators]

    gap_writes = [write(lane_addr(l, index), value)
                  for l, (_, _, _, _, later, _) in lanes.items() for index, value in later]

    tl = case.tl
    tl.idle(START_IDLE)
    tl.ahb(ops)
    tl.mark('first')
    tl.traffic(seg1)
    tl.ahb(readback() + gap_writes
           + [write(lane_addr(6, vm.REG_CTRL), ctrl(False, False, False, mu_tap=0, mu_thr=0))])
    tl.mark('held')
    tl.traffic(seg2)
    tl.ahb(readback()
           + [write(lane_addr(6, vm.REG_CTRL), ctrl(False, False, True, mu_tap=0, mu_thr=0))]
           + [write(lane_addr(3, vm.REG_LVL + k), accumulator(t + LOCK_SHIFT, 7) + 64)
              for k, t in enumerate(written_targets)]
           + [write(lane_addr(1, vm.REG_TAP1), accumulator(LOCK_TAP1, 9) + 256)])
    tl.mark('last')
    tl.traffic(seg3)
    tl.ahb(readback())
    trials = lock_trials(case)
    tl.finish()
    case.require = ['lock_restarts', 'valid_words', 'fec_symbols']
    reset = tl.marks['reset']

    def shaper(symbols, samples, valid):
        cycles = np.flatnonzero(valid[:reset])
        for l, (_, _, _, _, _, pieces) in lanes.items():
            rng = np.random.default_rng([case.seed, l, 20])
            tap1 = 1 if l == 1 else 0
            targets = written_targets if l == 3 else RESET_TARGETS
            parts = []
            left = cycles.size
            for piece in pieces:
                if isinstance(piece, np.ndarray):
                    parts.append(piece)
                    left -= len(piece)
                    continue
                if callable(piece):
                    parts.append(piece(left))
                    left -= len(parts[-1])
                    continue
                words, share, inner = piece
                words = left if words == 0 else words
                parts.append(marginal_samples(rng, vm.midpoints(targets), tap1, words, share,
                                              inner))
                left -= words
            assert left == 0
            samples[l, cycles] = np.concatenate(parts)
    case.shapers.append(shaper)

    counts = {}
    kept = {}

    def probe(top):
        for l, lane in enumerate(top.lanes):
            adapt = lane._adapt

            def recorded(word, w, lane=lane, adapt=adapt, l=l):
                adapt(word, w)
                if w - vm.TILE_ENTRY < reset:
                    counts[l] = max(counts.get(l, 0), lane.lock)

            lane._adapt = recorded

            # The checks of the first parts see each lane as the core reset
            # found it
            def cleared(lane=lane, clear=lane.reset, l=l):
                if l not in kept:
                    kept[l] = (dict(lane.snapshot or {}), lane.thresholds())
                clear()

            lane.reset = cleared
    case.probes.append(probe)

    case.text = [
        'Up to a core reset, every lane carries samples of which a share lies on a threshold '
        'of levels 1 to 6 or one below it, and the rest midway between two thresholds, with '
        'steps of 0 so '
        'that adaptation moves the coefficients little. The lock monitor of a lane with '
        'any group enabled climbs by 4 for each marginal symbol and falls by 8 per word, '
        'held at 2^14. The first run of 1,024 valid words with the count under 256 takes '
        'a snapshot and arms the lane, and an armed lane whose count reaches 2^14 puts the '
        'snapshot on trial: its enabled tap groups swap with the snapshot, its enabled '
        'targets load theirs, and the coefficients hold. The trial passes after 1,024 open '
        'words and fails at the first word that is not open, which swaps the taps back.',
        'Lane 0 enables tap 1 and the floating taps, lane 1 tap 1 alone and lane 2 the '
        'floating taps alone, both at steps of 7, and lanes 3, 5, 6 and 7 the targets alone, '
        'lane 3 with written targets 4 above the reset levels. Lanes 0, 3 and 6 have no '
        'marginal symbol in the first segment, so they arm after 1,024 words, and lanes 0 '
        'and 3 every symbol of levels 1 to 6 marginal after it, so their trials fail. Lanes 1 '
        'and 2 hold -48 in every word of the first segment, on a target and inactive, but '
        'for one active word on the targets that moves tap 1 (lane 1) or both floating taps '
        '(lane 2) by one coefficient step: lane 1 in the last word before the arming word, '
        'so its snapshot takes the step, and lane 2 in the arming word, so its snapshot does '
        'not; a lane that armed a word early or late would take another snapshot. From the '
        'second segment on they hold -64, on a threshold, and their trials fail. In the first '
        'gap firmware writes new low bits, and in lanes 1 and 2 a group that is not enabled, '
        'so a swap is seen to move only the enabled groups and to put each loaded '
        'coefficient in the middle of its step. In the second gap firmware writes lane 3\'s '
        f'targets {LOCK_SHIFT} above its snapshot\'s, and its last segment carries samples '
        'midway between the snapshot\'s thresholds, of levels 1 to 6, which lie on the '
        'written thresholds: its count climbs, and the trial loads the snapshot\'s targets '
        'and passes. Lane 4 enables no group and never restarts. '
        'Lane 5 has every symbol of levels 1 to 6 marginal in the first segment, so its count '
        'reaches 2^14 and holds there, unarmed and not restarted; in the second segment its '
        'count falls to 0 and it arms, and in the last it restarts. Lane 6 stops its targets '
        'for the second segment, so its count holds, and restarts in the last segment. Lane 7 '
        'has its open run cut after 1,000 words by 11 words that lift its count to 264, and '
        'its eye closes 1,500 words in, before a second run of 1,024 open words ends, so it '
        'never arms and never restarts.',
        'A core reset after the last readback clears every lane, and each lane then arms, '
        'fails a trial, passes one and restarts again on samples that hold one value in every '
        'word, -48 on the target of level 2 or -64 on the threshold below it. No word adapts, '
        'and a word has no marginal symbol or eight. Idle words carry -16, the target of '
        'level 3, and have no marginal symbol either. The '
        'coefficients move only by firmware writes in the gaps, each of which writes a new '
        'set of tap 1, both floating taps and the targets. Tap 1 and the floating taps take '
        'values of -1 to 1 and the targets lie 1 above or below the reset levels, all eight in '
        'the first set and the outer two in the later ones, so the held samples stay open or '
        'marginal whichever set a lane holds. The first set is written after the first 8 '
        'valid words, and the lane arms on the 1,024th open word with it in its snapshot. The '
        'second is written after arming. The first trial loads the first set into the enabled '
        'groups. Its last 10 open words lie on the threshold and lift the count to 240, and '
        'its readback gap follows the 1,023rd open word, so the word after the gap fails the '
        'trial. The next gap reads the second set of taps back and the snapshot\'s targets, '
        'and writes the third set, and from there on the lanes enable the groups listed '
        'below. The second trial loads the snapshot into the enabled groups and passes after '
        '1,024 open words, which writes the held taps back into the snapshot. The next gap '
        'reads them and writes the fourth set, and the third restart loads the first set '
        'again into every enabled group, which the last readback shows. The generator checks '
        'every event word and every value read back in these gaps.',
    ]

    def restarts(case, counters):
        def before(words):
            return [w for w in words if w - vm.TILE_ENTRY < reset]

        lanes_ = [SimpleNamespace(restart_words=before(lane.restart_words),
                                  snapshot_words=before(lane.snapshot_words),
                                  trial_fail_words=before(lane.trial_fail_words),
                                  trial_pass_words=before(lane.trial_pass_words),
                                  snapshot=kept[l][0], thresholds=kept[l][1])
                  for l, lane in enumerate(case.top.lanes)]
        rows = []
        marks = {name: tl.marks[name] + vm.TILE_ENTRY for name in ('held', 'last')}
        for l in range(vm.LANES):
            lane = lanes_[l]
            words = lane.restart_words
            valid_before = [int(np.count_nonzero(case.valid[:w - vm.TILE_ENTRY])) for w in words]
            armed = [int(np.count_nonzero(case.valid[:w - vm.TILE_ENTRY]))
                     for w in lane.snapshot_words]
            rows.append((str(l), ' '.join(str(n) for n in armed) or '-', str(len(words)),
                         ' '.join(str(n) for n in valid_before) or '-', str(counts.get(l, 0))))
            fails = len(lane.trial_fail_words)
            passes = [int(np.count_nonzero(case.valid[:w - vm.TILE_ENTRY]))
                      for w in lane.trial_pass_words]
            print(f'    lane {l}: armed after {armed} valid words, {len(words)} restarts, '
                  f'after {valid_before} valid words, {fails} trials failed, trials passed '
                  f'after {passes} valid words, highest count {counts.get(l, 0)}')
        for l in (0, 1, 2, 3, 6):
            assert lanes_[l].snapshot_words and len(lanes_[l].restart_words) >= 1, \
                f'lock: lane {l} did not arm and restart'
        for l in (1, 2):
            armed_at = int(np.count_nonzero(case.valid[:lanes_[l].snapshot_words[0]
                                                       - vm.TILE_ENTRY]))
            assert armed_at == LOCK_ARM_WORD, f'lock: lane {l} armed after {armed_at} words'
        assert lanes_[1].snapshot['tap1'] == -1, 'lock: lane 1 snapshot without its step'
        assert lanes_[2].snapshot['ftap'] == [0, 0], 'lock: lane 2 snapshot with its step'
        assert not lanes_[4].restart_words and not lanes_[4].snapshot_words, 'lock: lane 4 armed'
        assert counts.get(5, 0) == vm.LOCK_LIMIT, 'lock: lane 5 did not reach the limit'
        assert lanes_[5].restart_words and all(w >= marks['last'] for w in lanes_[5].restart_words), \
            'lock: lane 5 restarted before it armed, or never'
        held = lanes_[6].restart_words
        assert held and all(w >= marks['last'] for w in held), \
            'lock: lane 6 restarted while its groups were stopped, or never'
        assert not lanes_[7].restart_words and not lanes_[7].snapshot_words, \
            'lock: lane 7 armed although its open run was cut'
        assert counts.get(7, 0) == vm.LOCK_LIMIT, 'lock: lane 7 did not reach the limit'
        for l in range(vm.LANES):
            lane = lanes_[l]
            ended = len(lane.trial_fail_words) + len(lane.trial_pass_words)
            assert ended <= len(lane.restart_words) <= ended + 1, \
                f'lock: lane {l} has trials that neither passed nor failed'
        for l in (0, 2, 5, 6):
            assert lanes_[l].trial_fail_words and not lanes_[l].trial_pass_words, \
                f'lock: lane {l} did not fail its trials'
        for l in (1, 3):
            passed = lanes_[l].trial_pass_words
            assert len(passed) == 1 and passed[0] >= marks['last'] and lanes_[l].trial_fail_words, \
                f'lock: lane {l} did not fail its trials and then pass one in the last segment'
        after = [w for w in lanes_[1].trial_fail_words if w > lanes_[1].trial_pass_words[0]]
        assert after, 'lock: lane 1 had no trial after the one that passed'
        # The written thresholds lie LOCK_SHIFT above the snapshot's; adaptation
        # after the trial moves them a few steps
        pairs = zip(lanes_[3].thresholds, vm.midpoints(written_targets))
        assert all(abs(t - k) <= 4 for t, k in pairs), \
            'lock: lane 3 did not keep the snapshot\'s targets'

        case.tables.append(('The arming and the restarts of each lane before the core reset, '
                            'as the number of valid words before the word, and its highest '
                            'count, are listed below.',
                            ('lane', 'armed', 'restarts', 'valid words before', 'highest count'),
                            rows))
    case.checks += [restarts, trials]
    return case


# -----------------------------------------------------------------------------
# converge: convergence from reset on channels whose eye opens slowly
# -----------------------------------------------------------------------------
CONVERGE_WORDS = 48000
CONVERGE_MAIN = 12
CONVERGE_H1 = (4, -4, 5, 5, -5, -6, -6, -6)
CONVERGE_CHECK = 12000
CONVERGE_TOLERANCE = 0.005


def case_converge():
    case = Case('converge', 5601, 'convergence from reset on slowly opening eyes')
    tl = case.tl
    tl.idle(START_IDLE)
    tl.ahb(configure(range(vm.LANES), tap1=True, floating=True, thr=True, mu_tap=2, mu_thr=2))
    tl.mark('traffic')
    tl.traffic(CONVERGE_WORDS)
    tl.mark('traffic_end')
    tl.finish()
    case.require = ['valid_words', 'fec_symbols', 'tap1_steps']

    def shaper(symbols, samples, valid):
        cycles = np.flatnonzero(valid)
        for l in range(vm.LANES):
            levels = (2 * symbols[l, cycles] - 7).reshape(-1)
            previous = np.concatenate(([2 * vm.IDLE_LEVEL - 7], levels[:-1]))
            noise = np.random.default_rng([case.seed, l, 30]).integers(-1, 2, levels.size)
            x = CONVERGE_MAIN * levels + CONVERGE_H1[l] * previous + noise
            assert x.min() >= -127 and x.max() <= 127
            samples[l, cycles] = x.reshape(-1, vm.SYMBOLS)
    case.shapers.append(shaper)

    case.text = [
        f'All eight lanes adapt tap 1, the floating taps and the targets from their reset '
        f'values, with every step at its reset value, over {CONVERGE_WORDS:,} words of '
        f'continuous traffic. Lane l carries 12 L(d[n]) + h1 L(d[n-1]) plus noise drawn '
        f'from -1, 0 and 1, with h1 of {", ".join(f"{h:+d}" for h in CONVERGE_H1)}, a third '
        'to a half of the main cursor, so the eye of each lane stays closed for thousands of '
        'words while tap 1 converges. A lane that has not yet opened its eye is not '
        'restarted, so every lane must converge with no restart, end with tap 1 at h1, and '
        f'decide within {100 * CONVERGE_TOLERANCE:.1f} percentage points of the same lane '
        f'without the restart over the last {CONVERGE_CHECK:,} words.',
    ]

    def reference_errors(case, l, first, end):
        """Errors of lane l over [first, end) with the monitor's limit out of reach."""
        limit = vm.LOCK_LIMIT
        vm.LOCK_LIMIT = 1 << 40
        try:
            lane = vm.DfeLane(case.top.lanes[l].float_taps)
            lane.write(vm.REG_CTRL, ctrl(mu_tap=2, mu_thr=2))
            errors = 0
            for c in range(end + 8):
                result = lane.step(bool(case.valid[c]) if c < end else False,
                                   case.samples[l, c] if c < end else [0] * vm.SYMBOLS)
                w = c - 7
                if result is not None and result.valid and first <= w < end:
                    errors += sum(1 for d, x in zip(result.decision, case.symbols[l, w])
                                  if d != x)
            return errors
        finally:
            vm.LOCK_LIMIT = limit

    def converged(case, counters):
        end = tl.marks['traffic_end']
        cycles = [c for c in range(end) if case.valid[c]][-CONVERGE_CHECK:]
        rows = []
        failed = []
        for l in range(vm.LANES):
            lane = case.top.lanes[l]
            errors, total = case.symbol_errors(l, cycles[0], end)
            reference = reference_errors(case, l, cycles[0], end)
            armed = [int(np.count_nonzero(case.valid[:w - vm.TILE_ENTRY]))
                     for w in lane.snapshot_words]
            tap1 = lane.coefficients()['tap1']
            rows.append((str(l), f'{CONVERGE_H1[l]:+d}', ' '.join(str(n) for n in armed) or '-',
                         str(len(lane.restart_words)), f'{errors} of {total}', str(reference),
                         str(tap1)))
            print(f'    lane {l}: h1 {CONVERGE_H1[l]:+d}, armed after {armed} valid words, '
                  f'{len(lane.restart_words)} restarts, {errors} of {total} wrong in the last '
                  f'{CONVERGE_CHECK} words ({reference} without the restart), tap 1 {tap1}')
            if (lane.restart_words or abs(errors - reference) > CONVERGE_TOLERANCE * total
                    or tap1 != CONVERGE_H1[l]):
                failed.append(str(l))
        case.tables.append((f'Each lane\'s arming, as valid words before the snapshot, its '
                            f'restarts, its errors over the last {CONVERGE_CHECK:,} words, the '
                            'same without the restart, and tap 1 at the end are listed below.',
                            ('lane', 'h1', 'armed', 'restarts', 'wrong', 'without restart',
                             'tap 1'), rows))
        assert not failed, f'converge: lanes {" ".join(failed)} restarted or did not converge'
    case.checks.append(converged)
    return case


# -----------------------------------------------------------------------------
# rechannel: convergence on a new channel after a loss of signal
# -----------------------------------------------------------------------------
RECHANNEL_SEED = 10
RECHANNEL_WORDS = (16000, 2000, 96000)
RECHANNEL_MAIN = 12
RECHANNEL_H_A = (3, -3, 3, -3, 3, -3, 3, -3)
RECHANNEL_H_B = (-4, 4, -5, 5, -5, 6, -6, 6)
RECHANNEL_CHECK = 8000
RECHANNEL_TOLERANCE = 0.005


def rechannel_reference(job):
    """Errors of one lane over [first, end) with the monitor's limit out of reach."""
    float_taps, samples, valid, symbols, first, end = job
    vm.LOCK_LIMIT = 1 << 40
    lane = vm.DfeLane(float_taps)
    lane.write(vm.REG_CTRL, ctrl(mu_tap=2, mu_thr=2, rel_shift=2))
    errors = 0
    for c in range(end + 8):
        result = lane.step(bool(valid[c]) if c < end else False,
                           samples[c] if c < end else [0] * vm.SYMBOLS)
        w = c - 7
        if result is not None and result.valid and first <= w < end:
            errors += sum(1 for d, x in zip(result.decision, symbols[w]) if d != x)
    return errors


def case_rechannel():
    case = Case('rechannel', RECHANNEL_SEED, 'convergence on a new channel after a loss')
    tl = case.tl
    tl.idle(START_IDLE)
    tl.ahb(configure(range(vm.LANES), mu_tap=2, mu_thr=2, rel_shift=2))
    words_a, words_lost, words_b = RECHANNEL_WORDS
    tl.mark('a')
    tl.traffic(words_a)
    tl.mark('lost')
    tl.traffic(words_lost)
    tl.mark('back')
    tl.traffic(words_b)
    tl.mark('end')
    tl.finish()
    case.require = ['valid_words', 'fec_symbols', 'tap1_steps', 'lock_restarts']

    def shaper(symbols, samples, valid):
        a, lost, back, end = (tl.marks[k] for k in ('a', 'lost', 'back', 'end'))
        for l in range(vm.LANES):
            rng = np.random.default_rng([case.seed, l, 23])
            lev = 2 * symbols[l].reshape(-1) - 7
            prev = np.concatenate(([-1], lev[:-1]))
            u = rng.integers(-1, 2, size=lev.size)
            n = np.arange(lev.size) // vm.SYMBOLS
            h = np.where(n < back, RECHANNEL_H_A[l], RECHANNEL_H_B[l])
            x = np.clip(RECHANNEL_MAIN * lev + h * prev + u, -128, 127).reshape(-1, vm.SYMBOLS)
            x[lost:back] = 0
            samples[l, a:end] = x[a:end]
    case.shapers.append(shaper)

    case.text = [
        f'All eight lanes adapt tap 1, the floating taps and the targets from their reset '
        f'values, with every step at its reset value, over {words_a:,} words of channel A, '
        f'{words_lost:,} words of samples at 0 and {words_b:,} words of channel B, with no '
        f'register written after the configuration. Lane l carries {RECHANNEL_MAIN} L(d[n]) '
        f'+ h L(d[n-1]) plus noise drawn from -1, 0 and 1, with h on channel A of '
        f'{", ".join(f"{h:+d}" for h in RECHANNEL_H_A)} and on channel B of '
        f'{", ".join(f"{h:+d}" for h in RECHANNEL_H_B)}, a third to a half of the main '
        'cursor and of the other sign. Every lane arms on channel A, so its monitor restarts '
        'it on channel B while its taps learn the new post-cursor. Each lane must end with '
        'tap 1 within one step of its channel B value, which lies 7 to 9 steps from its '
        'channel A value, and decide at most '
        f'{100 * RECHANNEL_TOLERANCE:.1f} '
        'percentage points above the same lane without the restart over the last '
        f'{RECHANNEL_CHECK:,} words.',
    ]

    def converged(case, counters):
        end = tl.marks['end']
        back = tl.marks['back']
        cycles = [c for c in range(end) if case.valid[c]][-RECHANNEL_CHECK:]
        float_taps = case.top.lanes[0].float_taps
        jobs = [(float_taps, case.samples[l], case.valid, case.symbols[l], cycles[0], end)
                for l in range(vm.LANES)]
        with ProcessPoolExecutor(max_workers=vm.LANES) as pool:
            references = list(pool.map(rechannel_reference, jobs))
        rows = []
        failed = []
        for l in range(vm.LANES):
            lane = case.top.lanes[l]
            errors, total = case.symbol_errors(l, cycles[0], end)
            reference = references[l]
            on_b = sum(1 for w in lane.restart_words if w >= back + vm.TILE_ENTRY)
            passed = sum(1 for w in getattr(lane, 'trial_pass_words', [])
                         if w >= back + vm.TILE_ENTRY)
            tap1 = lane.coefficients()['tap1']
            rows.append((str(l), f'{RECHANNEL_H_A[l]:+d}, {RECHANNEL_H_B[l]:+d}',
                         str(len(lane.restart_words)), str(on_b), str(passed),
                         f'{errors} of {total}', str(reference), str(tap1)))
            print(f'    lane {l}: h {RECHANNEL_H_A[l]:+d} then {RECHANNEL_H_B[l]:+d}, '
                  f'{len(lane.restart_words)} restarts, {on_b} on channel B of which {passed} '
                  f'passed, {errors} of {total} wrong in the last {RECHANNEL_CHECK} words '
                  f'({reference} without the restart), tap 1 {tap1}')
            if (errors - reference > RECHANNEL_TOLERANCE * total
                    or abs(tap1 - RECHANNEL_H_B[l]) > 1):
                failed.append(str(l))
        case.tables.append((f'Each lane\'s restarts, those on channel B and the trials among '
                            f'them that passed, its errors over the last {RECHANNEL_CHECK:,} '
                            'words, the same without the restart, and tap 1 at the end are '
                            'listed below.',
                            ('lane', 'h on A, B', 'restarts', 'on B', 'passed', 'wrong',
                             'without restart', 'tap 1'), rows))
        assert not failed, f'rechannel: lanes {" ".join(failed)} did not converge on channel B'
    case.checks.append(converged)
    return case


def case_laneerase():
    case = Case('laneerase', 809, 'LANEERASE written in traffic and through resets')
    for l in range(vm.LANES):
        case.channels[l] = Channel(0.25, [(40, 0.06)], noise=2.0 + 0.1 * l)
    lane_erase = vm.LANE_ERASE_ADDR
    status = vm.STATUS_ADDR
    rng = np.random.default_rng([case.seed, 50])
    forced = 0x81

    def setup():
        ops = configure(range(vm.LANES), mu_tap=3, mu_thr=3, rel_shift=1)
        ops += [write(lane_addr(l, vm.REG_BURST), burst(0, 2)) for l in range(BURST_LANES)]
        ops += [write(erase_addr(l), erase(*LANEERASE_WINDOWS[l])) for l in range(vm.LANES)]
        return ops

    # Random lanes flipped, one of them without bursts, and random unused bits
    # set. A lane without bursts shows every landing edge.
    def flips(count):
        nonlocal forced
        for _ in range(count):
            lanes = rng.choice(BURST_LANES, size=int(rng.integers(1, 3)), replace=False)
            lanes = [int(rng.integers(BURST_LANES, vm.LANES))] + [int(l) for l in lanes]
            forced ^= sum(1 << l for l in lanes)
            tl.write_in_traffic(lane_erase, int(rng.integers(0, 1 << 24)) << 8 | forced)
            tl.traffic(int(rng.integers(100, 161)))

    tl = case.tl
    tl.idle(START_IDLE)
    tl.ahb([read(lane_erase, 0)] + setup()
           + [write(lane_erase, 0x5A5AC381), read(lane_erase, forced)]
           + [read(erase_addr(l), erase(*LANEERASE_WINDOWS[l])) for l in (0, 7)])
    tl.traffic(500)
    flips(8)

    # ERASE all ones in traffic, on a lane with bursts, no forward window and
    # no force
    all_ones = min(l for l in range(BURST_LANES)
                   if LANEERASE_WINDOWS[l] == (0, 0) and not forced >> l & 1)
    tl.write_in_traffic(erase_addr(all_ones), 0xFFFFFFFF)
    tl.traffic(140)
    flips(2)
    tl.traffic(150)
    tl.ahb([read(lane_erase, forced), read(erase_addr(all_ones), erase(63, 63)),
            write(erase_addr(all_ones), erase(*LANEERASE_WINDOWS[all_ones]))])

    # Fabric reset in traffic, forced lanes kept
    tl.traffic(200)
    tl.fabric_reset()
    tl.traffic(150)
    flips(2)
    tl.traffic(150)
    tl.ahb([read(status, 0x2), write(status, 0x2), read(lane_erase, forced)])

    # Core reset in traffic clears every forced lane
    tl.traffic(120)
    flips(1)
    tl.traffic(200)
    held = forced
    assert held, 'laneerase: no lane forced at the core reset'
    tl.core_reset()
    forced = 0
    tl.ahb([read(status, 0x2), write(status, 0x2), read(lane_erase, 0)]
           + [read(erase_addr(l), 0) for l in (1, 7)] + setup())
    tl.traffic(400)
    flips(3)
    forced = 0xFF
    tl.write_in_traffic(lane_erase, 0xFF)
    tl.traffic(130)
    forced = 0
    tl.write_in_traffic(lane_erase, 0xFF00)
    tl.traffic(130)
    tl.ahb([read(lane_erase, forced)])
    tl.finish()
    case.require = ['burst_flags', 'erased_symbols', 'forced_words', 'core_resets',
                    'fabric_resets']

    writes = [op for op in tl.ops if op.kind == TRAFFIC_WRITE]
    case.text = [
        'LANEERASE reads 0 after the power-on reset. In the first gap it is written with '
        'lanes 0 and 7 and every unused bit of the bus set, and the ERASE registers read '
        'back unchanged.',
        f'Lanes 0 to {BURST_LANES - 1} flag bursts, and every lane has a short erasure '
        f'window of its own. After 500 words of adapting traffic, {len(writes)} LANEERASE '
        'and ERASE writes land in traffic at the edges that the generator derives from the '
        'clocks of the testbench. Each LANEERASE write flips one random lane without '
        'bursts and one or two random lanes with bursts, and sets random unused bits. Some '
        'land while a flipped lane is in a burst window and some while a symbol straddles '
        'the first word judged with the new value. ERASE'
        f'{all_ones} is written with all ones in traffic, and reads back 0x3F3F with '
        'LANEERASE unchanged.',
        'A fabric reset keeps the forced lanes, and a core reset clears lanes '
        f'{lane_words(held)}. LANEERASE is read back in every gap. The generator runs '
        'the case again with every landing edge one cycle earlier and one cycle later, '
        'and fails unless each write then changes the outputs in cycle E + 2 or E + 3.',
    ]

    def landings(case, counters):
        log = case.top.landing_log
        assert [entry['edge'] for entry in log] == [op.landing for op in writes], \
            'laneerase: landings missing'
        shifted = {}
        for shift in (-1, 1):
            other = case_laneerase()
            other.landing_shift = shift
            other.run(float_taps_from_package())
            shifted[shift] = other.expect

        rows = []
        seen = set()
        for op, entry in zip(writes, log):
            edge = op.landing
            for shift, expect in shifted.items():
                assert any(expect[c] != case.expect[c] for c in (edge + 2, edge + 3)), \
                    f'laneerase: write at {op.cycle} does not show a landing moved by {shift}'
            if op.addr != lane_erase:
                rows.append((str(op.cycle), str(edge), f'ERASE{(op.addr >> 2) & 7}',
                             f'{op.data & 0xFFFF:#06x}', '-', '-', '-', '-'))
                continue
            before = sum(int(f) << l for l, f in enumerate(entry['forced']))
            after = op.data & 0xFF
            straddle = burst_lanes = 0
            for l in range(vm.LANES):
                if not (before ^ after) >> l & 1:
                    continue
                valid, windowed = entry['first'][l]
                kind = 'set' if after >> l & 1 else 'clear'
                if entry['leftover'][l] and valid:
                    straddle |= 1 << l
                    seen.add((kind, 'straddle'))
                if windowed and valid:
                    burst_lanes |= 1 << l
                    seen.add((kind, 'burst'))
            rows.append((str(op.cycle), str(edge), 'LANEERASE', f'{op.data & 0xFF:#04x}',
                         lane_list(after & ~before), lane_list(before & ~after),
                         lane_list(straddle), lane_list(burst_lanes)))
        for kind in ('set', 'clear'):
            for where in ('straddle', 'burst'):
                assert (kind, where) in seen, f'laneerase: no {kind} {where}'
        case.tables.append(('The writes in traffic are listed below, with the lanes whose '
                            'first word after the landing starts with held bits (straddle) '
                            'or lies in a burst window (burst).',
                            ('cycle', 'edge E', 'register', 'value', 'set', 'cleared',
                             'straddle', 'burst'), rows))
    case.checks.append(landings)
    return case


# -----------------------------------------------------------------------------
# README
# -----------------------------------------------------------------------------
README_FORMAT = """\
1 Vectors
=========

Each case is run through the reference model (``model/veranda_model.py``) by
``model/gen_vectors.py``, which writes one folder per case. A folder holds
four files, and a fifth when the case writes registers in traffic, all
readable by ``$readmemh``. Each file begins with a ``//`` comment line saying
that it is generated and must not be edited, and every other line holds one
hexadecimal value. The vectors are regenerated from the
repository root with ``python3 model/gen_vectors.py``, and
``python3 model/test_model.py`` runs the self-test of the model.

The files of a case are listed below.

===============  ================  ==============================================
file             lines             value
===============  ================  ==============================================
``meta.hex``     2                 number of cycles N, then number of operations M
``stim.hex``     N                 513 bits, ``{ffe_valid, ffe_sample[511:0]}``
                                   driven during cycle i, 129 digits
``expect.hex``   N                 353 bits expected at the outputs during
                                   cycle i, 89 digits
``ops.hex``      M                 84 bits per operation, 21 digits
``landing.hex``  one per write     76 bits per erasure register write that the
                                   core takes, 19 digits
===============  ================  ==============================================

The fields of an ``expect.hex`` value are listed below. Every output bit is
compared in every cycle.

===========  ==================
bits         port
===========  ==================
352          ``ffe_err_valid``
351:288      ``ffe_err_sign``
287:264      ``fec_valid``
263:240      ``fec_erase``
239:0        ``fec_symbol``
===========  ==================

An operation is ``{cycle[31:0], kind[3:0], resp[3:0], addr[11:0],
data[31:0]}``. Its kinds are listed below.

====  ==============  =========================================================
kind  operation       fields
====  ==============  =========================================================
1     AHB word write  ``data`` written to ``addr``, response ``resp``
                      (0 OKAY, 1 ERROR)
2     AHB word read   ``addr`` read, response ``resp``, and ``data``, the
                      value of ``hrdata`` at the end of the response, which
                      an ERROR response leaves as it was
3     core reset      ``rx_rst_n`` low from the start of cycle ``cycle``, right
                      after its opening ``rx_clk`` edge, for ``data`` cycles
4     fabric reset    ``hresetn`` low from the first ``hclk`` rising edge at or
                      after the start of cycle ``cycle`` for ``data`` ``hclk``
                      cycles, released right after an ``hclk`` rising edge
5     AHB word write  as kind 1, to ``ERASEl`` or ``LANEERASE`` while traffic
      in traffic      runs
====  ==============  =========================================================

A ``landing.hex`` value is ``{edge[31:0], operation[15:0], addr[11:0],
data[15:0]}``. It lists the writes of kinds 1 and 5 to ``ERASEl`` and
``LANEERASE`` that are answered OKAY, in file order, with the number of the
operation in ``ops.hex``. ``edge`` is the landing cycle E of a kind 5 write and
all ones for a kind 1 write. The file is read only by the landing monitor
(``make bench-landing``), which checks every write against the edge at which
``cfg_master`` takes it.

2 Timing
========

Cycle 0 begins at the first ``rx_clk`` rising edge after the testbench
releases ``rx_rst_n`` and ``hresetn``, which are held low for at least 64
``rx_clk`` cycles before. Operations run in file order. An operation starts
at the first moment at or after the start of its cycle at which the previous
one has finished, and AHB operations take as many ``hclk`` cycles as the
testbench needs. A reset counts as finished once it is asserted, and it is
held by a process of its own, so the two resets can be held together. An AHB
operation waits until neither reset is held. When it has waited for a
release, it drives its address phase at once, in the first ``hclk`` cycle
after the release, and is called a first access. The testbench fails the run
when an AHB operation has not completed by the end of the gap in
``ffe_valid`` that contains it.

The generator places operations by the rules below and asserts them.

* Every case begins with at least 64 cycles with ``ffe_valid`` low.
* ``ffe_valid`` is low for at least 96 cycles before every AHB operation and
  for at least 256 cycles after it. Successive operations of one gap are at
  least 64 cycles apart when they reach the lane or ``ERASE`` registers and
  at least 16 cycles apart otherwise, so an access through the configuration
  chain must complete within 64 ``rx_clk`` cycles on average to keep up.
* No AHB operation starts during a reset or within 40 cycles of its release,
  except a first access. A first access directly follows its resets, lies
  where ``ffe_valid`` is low and changes no register, because the fabric side
  still sees the core in reset. It is answered ERROR, or it reaches
  ``STATUS``.
* ``ffe_valid`` is low for at least 40 cycles after every core reset release.
  Traffic may continue while ``rx_rst_n`` is low, and those words are lost.
* A reset follows the last AHB operation by at least 256 cycles.
* A write in traffic (kind 5) is at least 64 cycles from the AHB operations
  before and after it, so it always starts on time, and the testbench fails
  the run when it starts late or takes 64 cycles or more.

Because the datapath is idle around every operation of kinds 1 and 2, the
cycle in which such an access lands does not change any output.

A write in traffic lands at the rx_clk edge that opens cycle E. The testbench
drives its address phase right after the first ``hclk`` rising edge after the
start of cycle ``cycle``. The request toggle flips two ``hclk`` edges later, at
the edge that ends the first cycle of the data phase, and ``cfg_master`` loads
the register at the sixth rx_clk edge after that. The FEC ports carry the first
word judged with the new value in cycle E + 3. The generator takes the clock
periods, the ``hclk`` start and the power-on reset from the testbench and
``design.json``. It moves a write by one cycle where an edge of the other clock
falls in the same time step, because the order of the two edges is then up to
the simulator. The landing edges hold for zero-delay simulation only, in which
the first stage of a synchronizer never settles late.

A core reset whose pin goes low at the start of cycle X clears the top at the
edge that ends cycle X + 1 and the tiles one edge later, so all outputs are 0
from cycle X + 2 until traffic resumes. The words at ``ffe_sample`` in cycles
X to X + ``data`` + 2 are lost, because the top stays in reset for the two
``reset_sync`` edges and the edge of its fan-out register after the pin is
released. The fabric side sees the core in reset from cycle X + 9 at the
latest, and until after the first ``hclk`` cycle that follows the release.

3 Stimulus
==========

Every lane carries its own random PAM8 symbols through the channel below, with
``A`` = 16 and Gaussian noise, rounded half up and clipped to 8 bits::

    x[n] = A*L(s[n]) + h1*A*L(s[n-1]) + sum_i r_i*A*L(s[n-p_i]) + noise

Words with ``ffe_valid`` low carry level 3 into the channel, so that the
decision history after a gap matches the channel, and their own samples are
replaced by random bytes. Each case and lane has a fixed seed, and the
generator writes identical files on every run.
"""


COUNTERS = [
    ('valid_words', 'words at ffe_sample with ffe_valid high, lost words excluded'),
    ('fec_symbols', 'FEC symbols sent'),
    ('erased_symbols', 'FEC symbols sent with their erasure bit set'),
    ('flushes', 'flush symbols'),
    ('burst_flags', 'burst flags of valid symbols'),
    ('marked_words', 'valid words with a burst mark'),
    ('erased_words', 'valid words that leave the delay line erased'),
    ('forward_only_erasures', 'erased words outside every backward window'),
    ('forward_across_gap', 'of these, words with an invalid word after the marked one'),
    ('forced_words', 'valid words that leave the delay line with LANEERASE set for their lane'),
    ('invalid_weak_words', 'invalid words whose symbols would flag a burst if valid'),
    ('y_saturations', 'corrected samples clipped to 9 bits'),
    ('acc_saturations', 'accumulator updates clipped to 16 bits'),
    ('out_of_order_words', 'valid words decided with thresholds out of order'),
    ('snapshot_sensitive', 'symbols graded differently with the live coefficients of F5'),
    ('snapshot_sign_flips', 'of these, symbols with another error sign'),
    ('tap1_steps', 'LMS updates that changed tap 1'),
    ('core_resets', 'core resets'),
    ('fabric_resets', 'fabric resets'),
]


def rst_table(header, rows):
    widths = [max(len(str(h)), *(len(str(r[i])) for r in rows)) for i, h in enumerate(header)]
    rule = '  '.join('=' * w for w in widths)
    lines = [rule, '  '.join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_readme(cases):
    lines = ['.. Generated by model/gen_vectors.py. Do not edit.', '',
             '=' * 42, 'Veranda-DFE testbench vectors', '=' * 42, '', README_FORMAT]

    lines += ['4 Cases', '=======', '',
              'The cases and the figures of their files are listed below.', '']
    rows = []
    for case in cases:
        s = case.summary
        rows.append((case.name, str(s['cycles']), str(s['ops']), str(s['valid_words']),
                     str(s['fec_symbols']), str(s['erased_symbols']), str(s['burst_flags'])))
    lines += rst_table(('case', 'cycles', 'operations', 'valid words', 'FEC symbols',
                        'erased', 'burst flags'), rows)
    lines += [''] + wrap('The model counts events while it runs a case, and the generator '
                         'fails when a counter that a case relies on stays at zero. The '
                         'counts are listed below.') + ['']
    rows = []
    for name, meaning in COUNTERS:
        counts = []
        for case in cases:
            counters = case.summary['counters']
            if name == 'flushes':
                sizes = [f'{counters.get(f"flushes_{b}", 0)}' for b in (2, 4, 6, 8)]
                counts.append(str(counters[name]) if not counters[name]
                              else f'{counters[name]} ({"/".join(sizes)})')
            else:
                counts.append(str(counters.get(name, 0)))
        rows.append((name, *counts))
    lines += rst_table(('counter', *(case.name for case in cases)), rows)
    lines += [''] + wrap('The flush counts in parentheses are those with 2, 4, 6 and 8 '
                         'bits left over. The counters are defined below.') + ['']
    lines += rst_table(('counter', 'events'), COUNTERS)
    lines.append('')

    for number, case in enumerate(cases, 1):
        title = f'4.{number} {case.name}'
        lines += [title, '-' * len(title), '']
        for paragraph in case.text:
            lines += wrap(paragraph) + ['']
        for sentence, header, rows in case.tables:
            lines += wrap(sentence) + [''] + rst_table(header, rows) + ['']
    (CASES_DIR / 'README.rst').write_text('\n'.join(lines).rstrip() + '\n')


def wrap(text, width=79):
    lines = []
    line = ''
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f'{line} {word}' if line else word
    return lines + [line]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def build_cases(float_taps):
    return [case_workload(), case_reflect(), case_extremes(), case_gaps(), case_resets(float_taps),
            case_adapt(float_taps=float_taps), case_regs(float_taps), case_laneerase(),
            case_lock()]


# Cases too long to keep in tests/cases, written by the bench into its build
# folder on every run
RUNTIME_CASES = {'converge': case_converge, 'rechannel': case_rechannel}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('cases', nargs='*', help='cases to build (default: all)')
    parser.add_argument('--no-write', action='store_true', help='run the model only')
    parser.add_argument('--float-taps', type=int, default=None,
                        help="floating taps, 2 to 6 (default: the package's)")
    parser.add_argument('--out', default=None,
                        help='folder for the cases (default: tests/cases); '
                             'with --float-taps, cases must be named')
    args = parser.parse_args()

    started = time.time()
    float_taps = float_taps_from_package()
    if args.float_taps is not None:
        if not 2 <= args.float_taps <= 6:
            raise SystemExit(f'--float-taps {args.float_taps}: FLOAT_TAPS is 2 to 6')
        if args.out is None or not args.cases:
            raise SystemExit('--float-taps needs --out and named cases, '
                             'so that tests/cases keeps the package\'s count')
        float_taps = args.float_taps
    out = CASES_DIR if args.out is None else Path(args.out)
    cases = build_cases(float_taps)
    if args.out is not None:
        cases += [build() for name, build in RUNTIME_CASES.items() if name in args.cases]
    names = [case.name for case in cases]
    for name in args.cases:
        if name not in names:
            raise SystemExit(f'unknown case {name}; cases are {", ".join(names)}')
    selected = [case for case in cases if not args.cases or case.name in args.cases]

    total_cycles = 0
    total_size = 0
    for case in selected:
        case_started = time.time()
        case.run(float_taps)
        counters = case.counters()
        require_nonzero(case, counters, case.require)
        for check in case.checks:
            check(case, counters)
        case.summary = {
            'cycles': len(case.stim),
            'ops': len(case.tl.ops),
            'valid_words': counters['valid_words'],
            'fec_symbols': counters['fec_symbols'],
            'erased_symbols': counters['erased_symbols'],
            'burst_flags': counters['burst_flags'],
            'counters': counters,
        }
        size = 0 if args.no_write else case.write_files(out)
        total_cycles += len(case.stim)
        total_size += size
        print(f'{case.name:9s} cycles {len(case.stim):6d}  ops {len(case.tl.ops):4d}  '
              f'valid words {counters["valid_words"]:6d}  '
              f'FEC symbols {counters["fec_symbols"]:6d}  '
              f'erased {counters["erased_symbols"]:5d}  bursts {counters["burst_flags"]:5d}  '
              f'{size / 1e6:5.2f} MB  {time.time() - case_started:5.1f} s')
        print('          ' + ', '.join(f'{k} {v}' for k, v in counters.items()
                                       if k not in case.summary and v))

    if not args.no_write and not args.cases and args.out is None:
        write_readme(selected)
    print(f'total     cycles {total_cycles}  size {total_size / 1e6:.2f} MB  '
          f'{time.time() - started:.0f} s')


if __name__ == '__main__':
    main()
