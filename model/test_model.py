# -----------------------------------------------------------------------------
# test_model.py : arithmetic and timing corners of the reference model
# -----------------------------------------------------------------------------
import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import veranda_model as vm


def run_lane(lane, words):
    """Step a lane through (valid, samples) words and return its results by word."""
    results = {}
    for valid, samples in words:
        c = lane.cycle
        result = lane.step(valid, samples)
        if result is not None:
            results[c - 7] = result
    return results


# -----------------------------------------------------------------------------
# Saturation
# -----------------------------------------------------------------------------
def test_saturation():
    assert vm.sat(255, 9) == 255
    assert vm.sat(256, 9) == 255
    assert vm.sat(-257, 9) == -256
    assert vm.corrected_sample(127, [31] * 4, [0] * 4) == 255
    assert vm.corrected_sample(-128, [31] * 4, [7] * 4) == -256

    # Opposing products cancel before the only saturation
    assert vm.corrected_sample(100, [31, -32, 31, -32], [0] * 4) == 86
    assert vm.corrected_sample(-100, [-32, -32, 31, 31], [0, 0, 0, 0]) == -114

    assert vm.accumulate(32752, 8, 7) == 32767
    assert vm.accumulate(-32768, -1, 0) == -32768
    assert vm.accumulate(100, -8, 7) == -924
    assert vm.accumulate(-32000, -8, 7) == -32768


def test_lane_saturation():
    # Level 0 history on every tap, then a full-scale sample
    lane = vm.DfeLane()
    for k in range(4):
        lane.write(vm.REG_FTAP + k, 0x7FFF)
    words = [(True, [-128] * 8)] * 8 + [(True, [127] * 8)] * 12
    run_lane(lane, words)
    assert lane.counters['y_saturations'] > 0


# -----------------------------------------------------------------------------
# Count decision
# -----------------------------------------------------------------------------
def test_count_decision():
    ordered = [32 * (j - 3) for j in range(7)]
    assert vm.count_decision(-200, ordered, 0, 3) == 0
    assert vm.count_decision(0, ordered, 0, 3) == 4
    assert vm.count_decision(-1, ordered, 0, 3) == 3
    assert vm.count_decision(200, ordered, 0, 3) == 7

    # Tap 1 shifts every threshold by a * L(previous)
    assert vm.count_decision(20, ordered, 5, 6) == 3
    assert vm.count_decision(20, ordered, 5, 1) == 5

    # Out of order: the count, not the thermometer edge
    shuffled = [0, -50, 10, 20, 30, 40, 50]
    assert vm.count_decision(5, shuffled, 0, 3) == 2
    assert vm.count_decision(-60, shuffled, 0, 3) == 0
    reversed_thr = [96, 64, 32, 0, -32, -64, -96]
    assert vm.count_decision(40, reversed_thr, 0, 3) == 5
    assert vm.count_decision(5, shuffled, 2, 7) == 1


def targets_for(thresholds, first):
    """Level targets whose midpoints are the given thresholds, from target 0 on."""
    targets = [first]
    for t in thresholds:
        targets.append(2 * t - targets[-1])
    assert vm.midpoints(targets) == list(thresholds)
    return targets


def test_lane_out_of_order():
    lane = vm.DfeLane()
    shuffled = [0, -50, 10, 20, 30, 40, 50]
    for k, c in enumerate(targets_for(shuffled, 25)):
        lane.write(vm.REG_LVL + k, (c << 7) & 0xFFFF)
    assert lane.thresholds() == shuffled
    results = run_lane(lane, [(True, [5, -60, 15, 100, 40, -100, 0, 25])] * 10)
    assert results[0].decision == [2, 0, 3, 7, 6, 0, 2, 4]
    assert lane.counters['out_of_order_words'] > 0


# -----------------------------------------------------------------------------
# Grading
# -----------------------------------------------------------------------------
def test_midpoints():
    reset = [acc >> 7 for acc in vm.DfeLane().acc_lvl]
    assert reset == [16 * vm.level(k) for k in range(8)]
    assert vm.midpoints(reset) == [32 * (j - 3) for j in range(7)]

    # Rounded down, negative sums included
    assert vm.midpoints([-3, 0, 1, 4, -256, -255, 255, 254]) == [-2, 0, 2, -126, -256, 0, 254]


def test_grading():
    t = [32 * (j - 3) for j in range(7)]
    assert vm.distances(48, 5, t) == (16, 16)
    assert vm.distances(-200, 0, t) == (None, 104)
    assert vm.distances(200, 7, t) == (104, None)

    # The sign is taken against the level target, not the centre of the region
    assert vm.error_sign(48, 48) == 1
    assert vm.error_sign(47, 48) == 0
    assert vm.error_sign(45, 40) == 1 and vm.distances(45, 5, t) == (13, 19)
    assert vm.error_sign(-300, -256) == 0
    assert vm.reliability(5, 3, 29, 2) == 0
    assert vm.reliability(0, -100, 9, 1) == 4
    assert vm.reliability(7, 200, -72, 2) == 7
    assert vm.reliability(3, -5, 40, 0) == 0


# -----------------------------------------------------------------------------
# Gray mapping and gearbox
# -----------------------------------------------------------------------------
def test_gray():
    assert [vm.gray(d) for d in range(8)] == [0, 1, 3, 2, 6, 7, 5, 4]
    assert vm.word_bits([1, 0, 0, 0, 0, 0, 0, 0]) == 0x1
    assert vm.word_bits([0, 2, 0, 0, 0, 0, 0, 0]) == 0x18
    assert vm.word_bits([0, 0, 0, 0, 0, 0, 0, 7]) == 0x4 << 21


def test_gearbox_pattern():
    rng = random.Random(5)
    gearbox = vm.Gearbox()
    stream = 0
    length = 0
    sent = []
    counts = []
    for _ in range(10):
        decisions = [rng.randrange(8) for _ in range(8)]
        stream |= vm.word_bits(decisions) << length
        length += 24
        symbols = gearbox.push(True, decisions, False)
        counts.append(len(symbols))
        sent.extend(symbol for symbol, _ in symbols)
    assert counts == [2, 2, 3, 2, 3] * 2
    assert gearbox.count == 0
    packed = sum(symbol << (10 * i) for i, symbol in enumerate(sent))
    assert packed == stream


def test_gearbox_flush():
    gearbox = vm.Gearbox()
    decisions = [7, 6, 5, 4, 3, 2, 1, 0]
    bits = vm.word_bits(decisions)
    first = gearbox.push(True, decisions, False)
    assert first == [(bits & 0x3FF, False), ((bits >> 10) & 0x3FF, False)]
    assert gearbox.push(False, None, False) == [(bits >> 20, True)]
    assert gearbox.push(False, None, False) == []
    assert len(gearbox.push(True, decisions, False)) == 2

    # Erasure of a symbol that spans two words
    gearbox = vm.Gearbox()
    gearbox.push(True, decisions, True)
    spanning = gearbox.push(True, decisions, False)
    assert [mark for _, mark in spanning] == [True, False]


# -----------------------------------------------------------------------------
# Erasure windows
# -----------------------------------------------------------------------------
def marker_flags(marks, erase_back, erase_fwd):
    marker = vm.EraseMarker()
    marker.erase_back = erase_back
    marker.erase_fwd = erase_fwd
    padded = list(marks) + [False] * 64
    return [marker.leave(padded[w:w + 64]) for w in range(len(marks))]


def test_erasure_windows():
    marks = [False] * 20
    marks[10] = True
    flags = marker_flags(marks, 2, 3)
    assert [w for w, f in enumerate(flags) if f] == [8, 9, 10, 11, 12, 13]
    assert vm.erase_flags(marks, 2, 3) == flags
    assert marker_flags(marks, 0, 0) == [w == 10 for w in range(20)]

    rng = random.Random(11)
    for erase_back in (0, 1, 17, 63):
        for erase_fwd in (0, 1, 17, 63):
            marks = [rng.random() < 0.02 for _ in range(600)]
            assert marker_flags(marks, erase_back, erase_fwd) == \
                vm.erase_flags(marks, erase_back, erase_fwd)


# -----------------------------------------------------------------------------
# Cycle contract
# -----------------------------------------------------------------------------
def test_write_timing():
    # A TAP1 write after step(c) reaches the decision of word c, not c - 1
    lane = vm.DfeLane()
    words = [(True, [40, 40, 40, 40, 40, 40, 40, 40])] * 20
    results = {}
    for c, (valid, samples) in enumerate(words):
        result = lane.step(valid, samples)
        if result is not None:
            results[c - 7] = result
        if c == 9:
            lane.write(vm.REG_TAP1, 3 << 9)
    assert results[8].decision == [5] * 8
    assert results[9].decision == [4, 5, 4, 5, 4, 5, 4, 5]


def reference_lane(words, ctrl, burst_rel, burst_tap, float_taps=4):
    """Word-by-word lane from the adaptation timing table, without a pipeline."""
    lane = vm.DfeLane(float_taps)
    lane.write(vm.REG_CTRL, ctrl)
    mu_tap, mu_thr = (ctrl >> 4) & 7, (ctrl >> 8) & 7
    rel_shift = (ctrl >> 12) & 7
    state = {-1: (lane.acc_tap1, list(lane.acc_lvl), list(lane.acc_ftap))}
    reach = [32 + p for p in lane.pos]
    levels = []
    previous = 3
    phase = False
    out = []
    for w, (valid, x) in enumerate(words):
        _, _, ftap_acc = state[max(w - 8, -1)]
        tap1_acc, lvl_acc, _ = state[max(w - 7, -1)]
        coeffs = [acc >> 10 for acc in ftap_acc]
        a = tap1_acc >> 9
        v = [acc >> 7 for acc in lvl_acc]
        t = [(v[j] + v[j + 1]) >> 1 for j in range(7)]

        picked = [[levels[8 * w + s - r] if 8 * w + s - r >= 0 else 3 for s in range(8)]
                  for r in reach]
        y = [vm.corrected_sample(x[s], coeffs, [picked[k][s] for k in range(float_taps)])
             for s in range(8)]
        d, sign, rel, weak, prevs, equalized = [], [], [], [], [], []
        for s in range(8):
            prevs.append(previous)
            level = vm.count_decision(y[s], t, a, previous) if valid else 3
            e = y[s] - a * vm.level(previous)
            equalized.append(e)
            lo = e - t[level - 1] if level > 0 else None
            hi = t[level] - e if level < 7 else None
            d.append(level)
            sign.append(int(e >= v[level]) if valid else 0)
            rel.append(vm.reliability(level, lo, hi, rel_shift))
            weak.append(int(valid and rel[-1] <= burst_rel and abs(a) >= burst_tap))
            previous = level
        levels += d
        out.append((d, sign, rel, weak))

        tap1_new, lvl_new, ftap_new = state[w - 1]
        lvl_new, ftap_new = list(lvl_new), list(ftap_new)
        if valid:
            e = [1 if b else -1 for b in sign]
            if ctrl & 1:
                tap1_new = vm.accumulate(tap1_new, sum(
                    e[s] * vm.level_sign(prevs[s]) for s in range(8)), mu_tap)
            if ctrl & 2:
                for k in range(float_taps):
                    ftap_new[k] = vm.accumulate(ftap_new[k], sum(
                        e[s] * vm.level_sign(picked[k][s]) for s in range(8)), mu_tap)
            if ctrl & 4:
                for k in range(8):
                    above = sum(1 for s in range(8) if equalized[s] >= v[k])
                    rounded = 2 * above + 2 * k - 15 + (1 if phase else -1)
                    lvl_new[k] = vm.accumulate(lvl_new[k], rounded // 2, mu_thr)
                phase = not phase
        state[w] = (tap1_new, lvl_new, ftap_new)
    return out, state[len(words) - 1]


def test_lane_against_timing_table():
    rng = random.Random(23)
    words = []
    for w in range(600):
        valid = rng.random() > 0.1
        symbols = [rng.randrange(8) for _ in range(8)]
        words.append((valid, [max(-128, min(127, 16 * vm.level(d) + rng.randint(-9, 9)))
                              for d in symbols]))
    ctrl = 0x7 | 5 << 4 | 4 << 8 | 1 << 12
    expected, final = reference_lane(words, ctrl, 1, 1)

    lane = vm.DfeLane()
    lane.write(vm.REG_CTRL, ctrl)
    lane.write(vm.REG_BURST, 1 | 1 << 8)
    results = run_lane(lane, words + [(False, [0] * 8)] * 8)
    for w, (d, sign, rel, weak) in enumerate(expected):
        result = results[w]
        assert result.decision == d, w
        assert result.err_sign == sign, w
        assert result.reliability == rel, w
        assert result.burst == weak, w
    assert (lane.acc_tap1, lane.acc_lvl, lane.acc_ftap) == final
    assert sum(sum(result.burst) for result in results.values()) > 0


def test_errors_during_reset():
    top = vm.VerandaTop()
    for _ in range(10):
        top.cycle(False, 0)
    top.core_reset(100)
    for _ in range(20):
        top.cycle(False, 0)
    assert top.ahb_read(vm.STATUS_ADDR) == (vm.OKAY, 0x3)
    burst_lane1 = 0x104
    assert top.ahb_read(burst_lane1) == (vm.ERROR, 0x3)
    assert top.ahb_write(vm.ERASE_BASE, 0x0101) == vm.ERROR
    for _ in range(130):
        top.cycle(False, 0)
    assert top.ahb_read(vm.STATUS_ADDR) == (vm.OKAY, 0x2)
    assert top.ahb_read(burst_lane1) == (vm.OKAY, 0x7F00)


def reset_run(valid, reset_at=None, length=44, tap1=0x0600):
    """Flat traffic on every lane with a core reset from cycle reset_at; outputs and lane state."""
    rng = random.Random(17)
    top = vm.VerandaTop()
    for l in range(8):
        top.ahb_write((l << 8) | (vm.REG_TAP1 << 2), tap1)
    outputs, taps, pipes = [], [], []
    for c, v in enumerate(valid):
        if c == reset_at:
            top.core_reset(length)
        sample = 0
        for i in range(64):
            sample |= ((16 * vm.level(rng.randrange(8)) + rng.randint(-4, 4)) & 0xFF) << (8 * i)
        outputs.append(top.cycle(v, sample))
        taps.append(top.lanes[3].acc_tap1)
        pipes.append(len(top.lanes[3].pipe))
    return outputs, taps, pipes, top


def quiet(out):
    return not any(out.values())


def test_core_reset_edges():
    # Pin low from the start of cycle 200: top clear at edge 2, tiles at edge 3
    n, start, length = 420, 200, 44
    release = start + length
    valid = [60 <= c < 230 for c in range(n)]
    plain, _, _, _ = reset_run(valid)
    outputs, taps, pipes, top = reset_run(valid, start, length)
    assert outputs[:start + 2] == plain[:start + 2]
    assert not quiet(outputs[start + 1]) and all(quiet(o) for o in outputs[start + 2:])
    assert taps[start + 1] == 0x0600 and pipes[start + 1] > 0
    assert taps[start + 2] == 0 and pipes[start + 2] == 0
    assert top.reset_snapshots[0]['cycle'] == start

    # Words at edges 1 to 3 after the release are dropped, the fourth is kept
    for word, kept in ((release - 1, False), (release + 2, False), (release + 3, True)):
        valid = [60 <= c < 230 or c == word for c in range(n)]
        outputs, _, pipes, _ = reset_run(valid, start, length)
        errors = [c for c, o in enumerate(outputs) if o['ffe_err_valid'] and c > start + 1]
        assert errors == ([word + vm.ERR_LATENCY] if kept else []), (word, errors)
        fec = [c for c, o in enumerate(outputs) if o['fec_valid'] and c > start + 1]
        assert fec == ([word + vm.FEC_LATENCY, word + vm.FEC_LATENCY + 1] if kept else []), word

    # Top runs from edge 4, tiles from edge 5
    assert pipes[release + 3] == 0 and pipes[release + 4] == 1
    top = vm.VerandaTop()
    for _ in range(start):
        top.cycle(False, 0)
    top.core_reset(length)
    for _ in range(2):
        top.cycle(False, 0)
    assert not top._held(start, vm.TOP_CLEAR_EDGE) and top._held(start + 1, vm.TOP_CLEAR_EDGE)
    assert top._held(release + 2, vm.TOP_CLEAR_EDGE)
    assert not top._held(release + 3, vm.TOP_CLEAR_EDGE)
    assert not top._held(start + 1, vm.TILE_CLEAR_EDGE) and top._held(release + 3, vm.TILE_CLEAR_EDGE)
    assert not top._held(release + 4, vm.TILE_CLEAR_EDGE)


def test_core_reset_view():
    # View of the core reset on hclk
    start, length = 50, 44
    release = start + length
    top = vm.VerandaTop()
    lane_ctrl = 0x300
    for _ in range(start):
        top.cycle(False, 0)
    top.core_reset(length)
    seen = {}
    for c in range(start, release + 60):
        for first in (False, True):
            try:
                seen[c, first] = (top.ahb_read(vm.STATUS_ADDR, first), top.ahb_read(lane_ctrl, first))
            except ValueError:
                seen[c, first] = None
        top.cycle(False, 0)
    in_reset = ((vm.OKAY, 0x3), (vm.ERROR, 0x3))
    assert seen[start + vm.RESET_SEEN - 1, False] is None
    assert all(seen[c, False] == in_reset for c in range(start + vm.RESET_SEEN, release + 2))
    assert seen[release + 2, False] is None and seen[release + 39, False] is None
    assert seen[release + 40, False] == ((vm.OKAY, 0x2), (vm.OKAY, 0x2220))
    assert all(seen[c, True] == in_reset for c in range(start, release + 60))

    # A write in the first cycle after the release is refused and has no effect
    top = vm.VerandaTop()
    for _ in range(start):
        top.cycle(False, 0)
    top.core_reset(length)
    for _ in range(length):
        top.cycle(False, 0)
    assert top.ahb_write(lane_ctrl, 0x1234) == vm.ERROR
    assert top.ahb_write(vm.STATUS_ADDR, 0x2) == vm.OKAY
    for _ in range(40):
        top.cycle(False, 0)
    assert top.ahb_read(lane_ctrl) == (vm.OKAY, 0x2220)
    assert top.ahb_read(vm.STATUS_ADDR) == (vm.OKAY, 0x2)

    # First access after a fabric reset, core running
    top.fabric_reset(16)
    assert top.ahb_write(lane_ctrl, 0x1234, first=True) == vm.ERROR
    assert top.ahb_read(vm.STATUS_ADDR, first=True) == (vm.OKAY, 0x3)
    for _ in range(100):
        top.cycle(False, 0)
    assert top.ahb_read(lane_ctrl) == (vm.OKAY, 0x2220)


def test_top_against_windows():
    # FEC and error-sign ports rebuilt from the tile results with the window rule
    rng = random.Random(31)
    windows = [(0, 0), (1, 17), (17, 1), (63, 63), (0, 63), (63, 0), (5, 5), (2, 40)]
    top = vm.VerandaTop()
    for l, (back, fwd) in enumerate(windows):
        top.ahb_write(vm.ERASE_BASE + 4 * l, back | fwd << 8)
        top.ahb_write((l << 8) | (vm.REG_BURST << 2), 0)

    n = 1500
    valid = [False] * 64
    while len(valid) < n - 150:
        valid += [True] * rng.randint(1, 40) + [False] * rng.choice((1, 2, 3, 5, 9, 70))
    valid += [False] * (n - len(valid))
    words = {l: [] for l in range(8)}
    outputs = []
    for c in range(n):
        sample = 0
        for i in range(64):
            value = 16 * vm.level(rng.randrange(8)) + rng.randint(-8, 8)
            if rng.random() < 0.004:
                value += rng.choice((-7, 7))
            sample |= (value & 0xFF) << (8 * i)
        outputs.append(top.cycle(valid[c], sample))
        for l in range(8):
            if c >= 9:
                entry = top.results[l][(c - 9) % vm.RESULT_SIZE]
                words[l].append(entry if entry is not None else (False, None, False, [0] * 8))

    for c in range(10, n):
        sign = 0
        for l in range(8):
            entry = words[l][c - 10]
            sign |= (sum(e << s for s, e in enumerate(entry[3])) if entry[0] else 0) << (8 * l)
        assert outputs[c]['ffe_err_sign'] == sign
        assert outputs[c]['ffe_err_valid'] == int(valid[c - 10])

    for l, (back, fwd) in enumerate(windows):
        marks = [entry[2] for entry in words[l]]
        erased = vm.erase_flags(marks, back, fwd)
        bits, count, pending, expected = 0, 0, False, {}
        for w, entry in enumerate(words[l][:n - 76]):
            sent = []
            if entry[0]:
                carried = count > 0 and pending
                bits |= vm.word_bits(entry[1]) << count
                count += 24
                while count >= 10:
                    sent.append((bits & 0x3FF, erased[w] or carried))
                    bits >>= 10
                    count -= 10
                    carried = False
                pending = erased[w]
            elif count:
                sent.append((bits, True))
                bits, count = 0, 0
            expected[w + 76] = sent
        for c, sent in expected.items():
            out = outputs[c]
            got = [((out['fec_symbol'] >> (30 * l + 10 * q)) & 0x3FF,
                    bool(out['fec_erase'] >> (3 * l + q) & 1))
                   for q in range(3) if out['fec_valid'] >> (3 * l + q) & 1]
            assert got == sent, (l, c)
        assert any(erased) and not all(erased[w] for w in range(len(marks)) if words[l][w][0])


def test_top_latency():
    top = vm.VerandaTop()
    sample = 0
    for l in range(8):
        for s in range(8):
            sample |= (48 & 0xFF) << (64 * l + 8 * s)
    outputs = [top.cycle(c == 100, sample if c == 100 else 0) for c in range(200)]
    assert [c for c, o in enumerate(outputs) if o['ffe_err_valid']] == [110]
    assert [c for c, o in enumerate(outputs) if o['fec_valid']] == [176, 177]
    assert outputs[176]['fec_valid'] == 0b011011011011011011011011
    assert outputs[177]['fec_valid'] == 0b001001001001001001001001
    assert outputs[177]['fec_erase'] == outputs[177]['fec_valid']


# -----------------------------------------------------------------------------
# Address map
# -----------------------------------------------------------------------------
NO_REGISTER = list(range(0x824, 0xC00, 4)) + list(range(0xC04, 0x1000, 4))


def lane_state(top):
    return [[lane.read(index) for index in range(64)] for lane in top.lanes]


def test_no_register():
    top = vm.VerandaTop()
    lane_ctrl = 0x500
    for _ in range(10):
        top.cycle(False, 0)
    assert top.ahb_write(vm.LANE_ERASE_ADDR, 0x5A) == vm.OKAY
    assert top.ahb_write(vm.ERASE_BASE + 4, 0x0203) == vm.OKAY
    assert top.ahb_write(lane_ctrl, 0x3335) == vm.OKAY
    lanes = lane_state(top)

    # Edges of both ranges, each refused read holding the read before it
    assert top.ahb_read(vm.LANE_ERASE_ADDR) == (vm.OKAY, 0x5A)
    assert top.ahb_read(0x824) == (vm.ERROR, 0x5A)
    assert top.ahb_read(vm.ERASE_BASE + 4) == (vm.OKAY, 0x0203)
    assert top.ahb_read(0xBFC) == (vm.ERROR, 0x0203)
    assert top.ahb_read(vm.STATUS_ADDR) == (vm.OKAY, 0x2)
    assert top.ahb_read(0xC04) == (vm.ERROR, 0x2)
    assert top.ahb_read(lane_ctrl) == (vm.OKAY, 0x3335)
    assert top.ahb_read(0xFFC) == (vm.ERROR, 0x3335)
    assert top.ahb_read(0x7FC) == (vm.OKAY, 0)
    assert top.ahb_read(0xC00) == (vm.OKAY, 0x2)

    # Every such address, with the sticky bit still set after writes that
    # would clear it
    for addr in NO_REGISTER:
        assert top.ahb_write(addr, 0xFFFFFFFF) == vm.ERROR, hex(addr)
    assert top.ahb_read(lane_ctrl) == (vm.OKAY, 0x3335)
    for addr in NO_REGISTER:
        assert top.ahb_read(addr) == (vm.ERROR, 0x3335), hex(addr)
    assert top.ahb_read(vm.STATUS_ADDR) == (vm.OKAY, 0x2)
    assert top.ahb_read(vm.LANE_ERASE_ADDR) == (vm.OKAY, 0x5A)
    assert top.ahb_read(vm.ERASE_BASE + 4) == (vm.OKAY, 0x0203)
    assert lane_state(top) == lanes
    assert not top.landings

    # haddr[1:0] are not decoded
    assert top.ahb_read(0x823) == (vm.OKAY, 0x5A)
    assert top.ahb_read(0x826) == (vm.ERROR, 0x5A)
    assert top.ahb_read(0xC02) == (vm.OKAY, 0x2)
    assert top.ahb_read(0xC05) == (vm.ERROR, 0x2)

    # Wrong size, at a register and at an address that names none
    for size in (0, 1, 3):
        assert top.ahb_write(0x824, 0xFFFFFFFF, size=size) == vm.ERROR
        assert top.ahb_read(0xFFC, size=size) == (vm.ERROR, 0x2)
        assert top.ahb_write(vm.STATUS_ADDR, 0x2, size=size) == vm.ERROR
        assert top.ahb_read(vm.STATUS_ADDR, size=size) == (vm.ERROR, 0x2)
        assert top.ahb_write(lane_ctrl, 0x1111, size=size) == vm.ERROR
        assert top.ahb_read(lane_ctrl, size=size) == (vm.ERROR, 0x2)
    assert lane_state(top) == lanes
    assert top.ahb_read(vm.STATUS_ADDR) == (vm.OKAY, 0x2)

    # No landing edge where no register is named
    for addr in (0x824, 0xC04):
        try:
            top.ahb_write(addr, 1, landing=200)
        except ValueError:
            continue
        raise AssertionError(f'write to {addr:#05x} landing at 200 accepted')

    # STATUS clear still works, and an OKAY write leaves hrdata alone
    assert top.ahb_read(lane_ctrl) == (vm.OKAY, 0x3335)
    assert top.ahb_write(vm.STATUS_ADDR, 0x2) == vm.OKAY
    assert top.ahb_read(0x900) == (vm.ERROR, 0x3335)
    assert top.ahb_read(vm.STATUS_ADDR) == (vm.OKAY, 0x0)
    assert top.ahb_write(0xC04, 0x0) == vm.ERROR
    assert top.ahb_read(vm.STATUS_ADDR) == (vm.OKAY, 0x0)

    # No dependence on the core's reset state: answered even where a core
    # access would raise, and a fabric reset clears the held value
    top.core_reset(44)
    top.cycle(False, 0)
    try:
        top.ahb_read(lane_ctrl)
    except ValueError:
        pass
    else:
        raise AssertionError('lane read beside a core reset edge answered')
    assert top.ahb_read(0xC04) == (vm.ERROR, 0x0)
    assert top.ahb_write(0x824, 0xFF) == vm.ERROR
    for _ in range(20):
        top.cycle(False, 0)
    assert top.ahb_read(vm.STATUS_ADDR) == (vm.OKAY, 0x3)
    assert top.ahb_read(0xBFC) == (vm.ERROR, 0x3)
    assert top.ahb_read(0x824, first=True) == (vm.ERROR, 0x3)
    top.fabric_reset(16)
    assert top.ahb_read(0xFFC) == (vm.ERROR, 0)


def test_lane_indices():
    # Every index reaches its tile, used or not
    for float_taps in (2, 4, 6):
        top = vm.VerandaTop(float_taps)
        used = {vm.REG_CTRL, vm.REG_BURST, vm.REG_TAP1, vm.REG_INFO}
        used |= {vm.REG_THR + j for j in range(vm.THRESHOLDS)}
        used |= {vm.REG_LVL + k for k in range(vm.TARGETS)}
        used |= {vm.REG_FTAP + k for k in range(float_taps)}
        used |= {vm.REG_FPOS + k for k in range(float_taps)}
        unused = sorted(set(range(64)) - used)
        assert len(unused) == 64 - 19 - 2 * float_taps
        assert 31 in unused and unused[-1] == 63
        lanes = lane_state(top)
        for l in range(vm.LANES):
            for index in unused:
                addr = l << 8 | index << 2
                assert top.ahb_write(addr, 0xFFFFFFFF) == vm.OKAY
                assert top.ahb_read(addr) == (vm.OKAY, 0)
            assert top.ahb_write(l << 8 | vm.REG_INFO << 2, 0xFFFF) == vm.OKAY
            assert top.ahb_read(l << 8 | vm.REG_INFO << 2) == (vm.OKAY, float_taps)
        assert lane_state(top) == lanes

        # Used indices still write, up to the last floating tap
        last_pos = 7 << 8 | (vm.REG_FPOS + float_taps - 1) << 2
        assert top.ahb_write(last_pos, 0xFFE5) == vm.OKAY
        assert top.ahb_read(last_pos) == (vm.OKAY, 0x05)

    # An unused index is a core access, refused while the core is in reset
    top.core_reset(100)
    for _ in range(20):
        top.cycle(False, 0)
    assert top.ahb_read(0x7FC) == (vm.ERROR, 0x05)
    assert top.ahb_write(0x7FC, 0x1234) == vm.ERROR


# -----------------------------------------------------------------------------
# Level targets
# -----------------------------------------------------------------------------
def test_level_registers():
    lane = vm.DfeLane()
    for k in range(vm.TARGETS):
        assert lane.read(vm.REG_LVL + k) == (4096 * k - 14336) & 0xFFFF
    for j in range(vm.THRESHOLDS):
        assert lane.read(vm.REG_THR + j) == (4096 * (j - 3)) & 0xFFFF

    # THRj ignores a write and reads the midpoint in the accumulator's scale
    lane.write(vm.REG_THR + 2, 0x1234)
    assert lane.read(vm.REG_THR + 2) == 0xF000
    lane.write(vm.REG_LVL + 2, 0x1F85)
    lane.write(vm.REG_LVL + 3, 0xFE7F)
    assert [lane.read(vm.REG_LVL + k) for k in (2, 3)] == [0x1F85, 0xFE7F]
    assert lane.thresholds()[1:4] == [-9, 29, 6]
    assert [lane.read(vm.REG_THR + j) for j in (1, 2, 3)] == [0xFB80, 0x0E80, 0x0300]
    assert lane.read(31) == 0
    lane.write(31, 0xFFFF)
    assert lane.read(31) == 0 and lane.read(vm.REG_LVL + 7) == 0x3800


def test_target_adaptation():
    # Level 5 samples above its target: targets 0 to 5 see eight symbols above
    # them and sum 2k + 1, targets 6 and 7 see none and sum 2k - 15. Five
    # words halve each sum, rounded down three times and up twice.
    lane = vm.DfeLane()
    lane.write(vm.REG_CTRL, 0x0304)
    before = list(lane.acc_lvl)
    run_lane(lane, [(True, [50, 70] * 4)] * 5 + [(False, [0] * 8)] * 8)
    sums = [1, 3, 5, 7, 9, 11, -3, -1]
    assert [lane.acc_lvl[k] - before[k] for k in range(vm.TARGETS)] == \
        [((5 * total - 1) // 2) << 3 for total in sums]

    # Half the symbols above target 5 sum 2 * 4 + 10 - 15, halved down to 1
    def single_word(write_cycle):
        lane = vm.DfeLane()
        lane.write(vm.REG_CTRL, 0x0004)
        samples = [40, 60, 40, 60, 40, 60, 40, 60]
        for c in range(16):
            lane.step(c == 2, samples)
            if c == write_cycle:
                lane.write(vm.REG_LVL + 5, 0x2000)
        return lane.acc_lvl[5]

    # The step of word 2 lands in cycle 9, where a firmware write wins over it
    assert single_word(None) == 4096 * 5 - 14336 + 1
    assert single_word(8) == 0x2000 + 1
    assert single_word(9) == 0x2000


def test_active_words():
    # A word updates the accumulators only when one of its samples differs
    # from its first by 16 or more and at least three neighbouring samples
    # differ by 16 or more. The rounding phase of the targets steps only with
    # a word that updates them.
    def steps(samples, words=3):
        lane = vm.DfeLane()
        lane.write(vm.REG_CTRL, 0x0007)
        lane.write(vm.REG_TAP1, 0x0400)
        before = (lane.acc_tap1, list(lane.acc_ftap), list(lane.acc_lvl), lane.thr_phase)
        run_lane(lane, [(True, samples)] * words + [(False, [0] * 8)] * 8)
        after = (lane.acc_tap1, list(lane.acc_ftap), list(lane.acc_lvl), lane.thr_phase)
        return before, after

    inactive = ([40] * 8, [40, 55] * 4, [40, 25] * 4, [-128] + [-113] * 7,
                [127, 112, 127, 112, 127, 112, 127, 112], [0] * 7 + [15],
                [0] * 7 + [16], [-128] + [127] * 7, [0, 16, 0, 0, 0, 0, 0, 0],
                [0, 15, 30, 15, 30, 15, 30, 30], [0, 15, 30, 45, 60, 75, 90, 105])
    for samples in inactive:
        before, after = steps(samples)
        assert before == after, samples
    active = ([40, 56] * 4, [40, 24] * 4, [0, 16, 0, 16, 16, 16, 16, 16],
              [0, -16, 0, -16, -16, -16, -16, -16], [0, 16, 32, 16, 32, 32, 32, 32],
              [-128] + [127, -128] * 3 + [127])
    for samples in active:
        before, after = steps(samples)
        assert before[2] != after[2], samples
    assert steps([40, 56] * 4, words=1)[1][3] == 1
    assert steps([40, 55] * 4, words=1)[1][3] == 0
    assert steps([0, 16, 0, 0, 0, 0, 0, 0], words=1)[1][3] == 0
    assert vm.active([0, 16, 0, 16, 0, 0, 0, 0]) and not vm.active([0, 16, 0, 0, 0, 0, 0, 0])
    assert not vm.active([16, 1, 31, 16, 16, 16, 16, 16])


def test_lock_monitor():
    # A symbol of levels 1 to 6 is marginal when 4 m < dlo + dhi. Each valid
    # word while a group is enabled adds 4 per marginal symbol less 8, floored
    # at 0 and held at 2^14. The first run of ARM_WORDS words with the count
    # under ARM_BAND takes a snapshot and arms the lane; at 2^14 the next valid
    # word of an armed lane loads the snapshot into the enabled groups.
    assert vm.marginal(3, 7, 25) and not vm.marginal(3, 8, 24)
    assert vm.marginal(3, 25, 7) and not vm.marginal(3, 24, 8)
    assert vm.marginal(2, -1, 33) and not vm.marginal(0, None, 1) and not vm.marginal(7, 1, None)
    assert (vm.LOCK_LIMIT, vm.ARM_BAND, vm.ARM_WORDS) == (16384, 256, 1024)
    # Samples on threshold 1 (-64) decide level 2 with dlo = 0, and the word is
    # inactive, so only the monitor acts on it
    on_threshold = [-64] * 8
    on_target = [-48] * 8
    written = -14336 + 64
    limit_words = -(-vm.LOCK_LIMIT // 24)
    reset_targets = [4096 * k - 14336 for k in range(vm.TARGETS)]
    snapshot_targets = [(t >> 7 << 7) | 64 for t in reset_targets]

    def lane_after(ctrl, words, later=(), more=()):
        lane = vm.DfeLane()
        lane.write(vm.REG_LVL + 0, written & 0xFFFF)
        lane.write(vm.REG_TAP1, 0x0100)
        lane.write(vm.REG_CTRL, ctrl)
        run_lane(lane, words + [(False, [0] * 8)] * 8)
        for index, value in later:
            lane.write(index, value)
        run_lane(lane, list(more) + [(False, [0] * 8)] * 8)
        return lane

    # An unarmed lane is held at the limit and never restarted
    lane = lane_after(0x0004, [(True, on_threshold)] * (limit_words + 100))
    assert lane.lock == vm.LOCK_LIMIT and lane.counters['lock_restarts'] == 0
    assert not lane.armed and lane.acc_lvl[0] == written
    # 1,024 open words arm the lane; 1,023 do not
    lane = lane_after(0x0004, [(True, on_target)] * (vm.ARM_WORDS - 1))
    assert not lane.armed and lane.snapshot is None
    lane = lane_after(0x0004, [(True, on_target)] * vm.ARM_WORDS)
    assert lane.armed and lane.snapshot['lvl'] == [written >> 7] + [t >> 7 for t in reset_targets[1:]]
    # An armed lane restarts to its snapshot, each coefficient in the middle
    # of its step, and only in its enabled groups
    armed = [(True, on_target)] * vm.ARM_WORDS
    lane = lane_after(0x0004, armed, [(vm.REG_LVL + 3, 0x1234 & 0xFFFF), (vm.REG_TAP1, 0x0180)],
                      [(True, on_threshold)] * limit_words)
    assert lane.lock == vm.LOCK_LIMIT and lane.counters['lock_restarts'] == 0
    lane = lane_after(0x0004, armed, [(vm.REG_LVL + 3, 0x1234 & 0xFFFF), (vm.REG_TAP1, 0x0180)],
                      [(True, on_threshold)] * (limit_words + 1))
    assert lane.lock == 0 and lane.counters['lock_restarts'] == 1 and lane.armed
    assert lane.acc_lvl == snapshot_targets, 'the targets take the snapshot'
    assert lane.acc_tap1 == 0x0180, 'tap 1 is not enabled and keeps its value'
    lane = lane_after(0x0001, armed, [(vm.REG_TAP1, 0x0180), (vm.REG_LVL + 3, 0x1234)],
                      [(True, on_threshold)] * (limit_words + 1))
    assert lane.acc_tap1 == 0x0100 and lane.acc_lvl[3] == 0x1234
    # The restart puts the snapshot on trial: tap 1 swaps with it, the targets
    # take theirs, and every coefficient holds. Ten words on the threshold
    # leave the count at 240 and the trial going; the eleventh fails it,
    # which swaps tap 1 back and leaves the snapshot's targets
    shut = [(True, on_threshold)] * (limit_words + 1)
    lane = lane_after(0x0005, armed, [(vm.REG_TAP1, 0xFE80)], shut + [(True, on_threshold)] * 10)
    assert lane.trial and lane.lock == 240 and lane.acc_tap1 == 0x0100
    assert lane.snapshot['tap1'] == -1 and lane.acc_lvl == snapshot_targets
    lane = lane_after(0x0005, armed, [(vm.REG_TAP1, 0xFE80)], shut + [(True, on_threshold)] * 11)
    assert not lane.trial and lane.lock == 264 and lane.acc_tap1 == -256
    assert lane.snapshot['tap1'] == 0 and lane.acc_lvl == snapshot_targets
    assert len(lane.trial_fail_words) == 1 and not lane.trial_pass_words
    # 1,024 open words in a row pass the trial, and the held tap 1 returns to
    # the snapshot
    lane = lane_after(0x0005, armed, [(vm.REG_TAP1, 0xFE80)],
                      shut + [(True, on_target)] * (vm.ARM_WORDS - 1))
    assert lane.trial
    lane = lane_after(0x0005, armed, [(vm.REG_TAP1, 0xFE80)],
                      shut + [(True, on_target)] * vm.ARM_WORDS)
    assert not lane.trial and lane.acc_tap1 == 0x0100 and lane.snapshot['tap1'] == 0
    assert len(lane.trial_pass_words) == 1 and not lane.trial_fail_words
    # A count of 256 or more cuts the open run, which starts again; ten words
    # on the threshold leave the count at 240 and the run going
    cut = [(True, on_target)] * (vm.ARM_WORDS - 12) + [(True, on_threshold)] * 11
    lane = lane_after(0x0004, cut + [(True, on_target)] * vm.ARM_WORDS)
    assert not lane.armed
    lane = lane_after(0x0004, cut + [(True, on_target)] * (vm.ARM_WORDS + 1))
    assert lane.armed
    # Invalid words, and words while no group is enabled, leave the count
    lane = lane_after(0x0004, [(True, on_threshold), (False, on_threshold)] * 100)
    assert lane.lock == 2400
    lane = lane_after(0x0000, [(True, on_threshold)] * (limit_words + 1))
    assert lane.lock == 0 and lane.counters['lock_restarts'] == 0
    lane = lane_after(0x0000, [(True, on_target)] * (vm.ARM_WORDS + 1))
    assert not lane.armed
    # A word with no marginal symbol takes 8, and the count stops at 0
    lane = lane_after(0x0004, [(True, on_threshold)] * 3 + [(True, on_target)] * 10)
    assert lane.lock == 0
    lane = lane_after(0x0004, [(True, on_threshold)] * 3 + [(True, on_target)] * 2)
    assert lane.lock == 72 - 16


def recovery_errors(seed, ctrl):
    """Decision errors over 1,000 clean words that follow a noise burst on a converged lane."""
    rng = random.Random(seed)
    lane = vm.DfeLane()
    lane.write(vm.REG_CTRL, ctrl)
    sent = {}
    previous = 3
    clean, noise, settle, window = 3000, 512, 5000, 1000
    errors = 0
    for w in range(clean + noise + settle + window + 7):
        symbols = [rng.randrange(8) for _ in range(8)]
        if clean <= w < clean + noise:
            samples = [rng.randint(-40, 40) for _ in range(8)]
        else:
            samples = []
            for d in symbols:
                samples.append(16 * vm.level(d) + vm.level(previous) + rng.randint(-1, 1))
                previous = d
        sent[w] = symbols
        result = lane.step(True, samples)
        word = w - 7
        if result is not None and word >= clean + noise + settle:
            errors += sum(1 for a, b in zip(result.decision, sent.pop(word)) if a != b)
    return errors


def test_burst_recovery():
    # Thresholds locked by a noise burst must return to the clean signal
    for seed, ctrl in ((1, 0x2227), (2, 0x2227), (3, 0x2327), (4, 0x2327)):
        assert recovery_errors(seed, ctrl) == 0, (seed, hex(ctrl))


# -----------------------------------------------------------------------------
# LANEERASE
# -----------------------------------------------------------------------------
def test_lane_erase_registers():
    top = vm.VerandaTop()
    lane_erase = vm.LANE_ERASE_ADDR
    erase2 = vm.ERASE_BASE + 8
    for _ in range(10):
        top.cycle(False, 0)
    assert top.ahb_read(lane_erase) == (vm.OKAY, 0)

    # Bits 15:8 and 31:16 ignored, no ERASE register touched
    assert top.ahb_write(lane_erase, 0xFFFFFFFF) == vm.OKAY
    assert top.ahb_read(lane_erase) == (vm.OKAY, 0xFF)
    assert all(top.ahb_read(vm.ERASE_BASE + 4 * l) == (vm.OKAY, 0) for l in range(8))
    assert top.ahb_write(lane_erase, 0x5A5AC35A) == vm.OKAY
    assert top.ahb_read(lane_erase) == (vm.OKAY, 0x5A)
    assert [m.forced for m in top.markers] == [l in (1, 3, 4, 6) for l in range(8)]

    # ERASE all ones keeps its meaning
    assert top.ahb_write(erase2, 0xFFFFFFFF) == vm.OKAY
    assert top.ahb_read(erase2) == (vm.OKAY, 0x3F3F)
    assert (top.markers[2].erase_back, top.markers[2].erase_fwd) == (63, 63)
    assert top.ahb_read(lane_erase) == (vm.OKAY, 0x5A)

    # Addresses past LANEERASE name no register, STATUS apart
    for addr in (0x824, 0x828, 0x83C, 0x8FC, 0xA00, 0xBFC, 0xC04, 0xFFC):
        assert top.ahb_write(addr, 0xFFFFFFFF) == vm.ERROR
        assert top.ahb_read(addr) == (vm.ERROR, 0x5A)
    assert top.ahb_read(lane_erase) == (vm.OKAY, 0x5A)
    assert top.ahb_read(erase2) == (vm.OKAY, 0x3F3F)

    # A fabric reset keeps it
    top.fabric_reset(16)
    for _ in range(200):
        top.cycle(False, 0)
    assert top.ahb_read(lane_erase) == (vm.OKAY, 0x5A)

    # A core reset refuses accesses, then clears it with the ERASE registers
    top.core_reset(44)
    for _ in range(20):
        top.cycle(False, 0)
    assert top.ahb_write(lane_erase, 0xFF) == vm.ERROR
    assert top.ahb_read(lane_erase) == (vm.ERROR, 0x5A)
    for _ in range(100):
        top.cycle(False, 0)
    assert top.ahb_read(lane_erase) == (vm.OKAY, 0)
    assert top.ahb_read(erase2) == (vm.OKAY, 0)

    # Landing edges only for erasure registers, and not in the past
    for addr, landing in ((0x104, 200), (vm.STATUS_ADDR, 200), (lane_erase, 10)):
        try:
            top.ahb_write(addr, 1, landing=landing)
        except ValueError:
            continue
        raise AssertionError(f'write to {addr:#05x} landing at {landing} accepted')


FORCED_LANES = (2, 5)


def lane_erase_run(changes, n=320):
    """Clean traffic with a 3-word gap; changes are (landing edge, LANEERASE value)."""
    rng = random.Random(41)
    valid = [20 <= c < 260 and not 100 <= c < 103 for c in range(n)]
    top = vm.VerandaTop()
    outputs = []
    for c in range(n):
        for edge, value in changes:
            if c == edge - 12:
                assert top.ahb_write(vm.LANE_ERASE_ADDR, value, landing=edge) == vm.OKAY
        sample = 0
        for i in range(64):
            sample |= ((16 * vm.level(rng.randrange(8)) + rng.randint(-5, 5)) & 0xFF) << (8 * i)
        outputs.append(top.cycle(valid[c], sample))
    return valid, outputs, top


def test_lane_erase_force():
    # A write landing at edge E acts from the word of cycle E - 73, which
    # reaches the FEC ports in cycle E + 3. Words 61 and 155 start with held bits.
    set_edge, clear_edge = 134, 228
    first, last = 61, 155
    valid, plain, _ = lane_erase_run([])
    _, forced, top = lane_erase_run([(set_edge, 0xA524), (clear_edge, 0x0100)])

    held = []
    count = 0
    for v in valid:
        held.append(count if v else 0)
        count = (count + 24) % 10 if v else 0
    assert held[first] and held[last] and not all(valid[first:last])
    assert [entry['leftover'][2] for entry in top.landing_log] == [held[first], held[last]]

    for c, (p, f) in enumerate(zip(plain, forced)):
        for port in ('ffe_err_valid', 'ffe_err_sign', 'fec_valid', 'fec_symbol'):
            assert f[port] == p[port], (c, port)
        w = c - vm.FEC_LATENCY
        want = p['fec_erase']
        for l in FORCED_LANES:
            for q in range(3):
                slot = 3 * l + q
                if not p['fec_valid'] >> slot & 1 or not valid[w]:
                    continue
                if first <= w < last or (q == 0 and held[w] and first <= w - 1 < last):
                    want |= 1 << slot
        assert f['fec_erase'] == want, c

    # Set: slot 0 of the first forced word holds bits of an unforced one
    lane = 3 * FORCED_LANES[0]
    landed = forced[set_edge + 3]
    assert forced[set_edge + 2]['fec_erase'] >> lane & 7 == 0
    assert landed['fec_erase'] >> lane & 7 == landed['fec_valid'] >> lane & 7 == 0b011
    assert plain[set_edge + 3]['fec_erase'] >> lane & 7 == 0
    # Clear: only the slot that carries bits of the last forced word
    assert forced[clear_edge + 3]['fec_erase'] >> lane & 7 == 0b001
    assert forced[clear_edge + 4]['fec_erase'] >> lane & 7 == 0
    assert top.ahb_read(vm.LANE_ERASE_ADDR) == (vm.OKAY, 0)
    assert top.counters['forced_words'] == 2 * sum(valid[first:last])


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith('test_') and callable(value)]
    for name, test in tests:
        test()
        print(f'{name:32s} pass')
    print(f'{len(tests)} tests passed')


if __name__ == '__main__':
    main()
