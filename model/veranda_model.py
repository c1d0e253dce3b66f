# -----------------------------------------------------------------------------
# veranda_model.py : bit-exact reference model of Veranda-DFE
# -----------------------------------------------------------------------------
"""Bit-exact, cycle-exact reference model of the dfe_lane tile and veranda_dfe."""

from collections import deque

# Sizes
LANES = 8
SYMBOLS = 8
THRESHOLDS = 7
TARGETS = 8
FLOAT_TAPS = 4
IDLE_LEVEL = 3
ACTIVE_SPREAD = 16
ACTIVE_JUMP = 16
ACTIVE_JUMPS = 3
LOCK_LIMIT = 16384
ARM_BAND = 256
ARM_WORDS = 1024
SLOTS = 3
HISTORY_SIZE = 128
RESULT_SIZE = 256

# Latencies from ffe_sample, in rx_clk cycles
TILE_ENTRY = 2
TILE_EXIT = 9
ERR_LATENCY = 10
FEC_LATENCY = 76

# Landing edge of an erasure register write to the FEC ports of the first
# word judged with it
LANDING_LATENCY = 3

# Lane register indices
REG_CTRL = 0
REG_BURST = 1
REG_TAP1 = 2
REG_THR = 3
REG_FTAP = 10
REG_FPOS = 16
REG_INFO = 22
REG_LVL = 23

# Top addresses
ERASE_BASE = 0x800
LANE_ERASE_ADDR = 0x820
STATUS_ADDR = 0xC00

# AHB responses
OKAY = 0
ERROR = 1

# hsize of a word transfer, the only size taken
WORD = 2

# Core reset edges, counted from the first rx_clk edge with the pin low or
# high again as edge 1
TOP_CLEAR_EDGE = 2
TILE_CLEAR_EDGE = 3
DROPPED_AFTER_RELEASE = 3

# Register accesses this close to a reset edge depend on synchronizer timing,
# so the model refuses them rather than guess. The view on hclk is certain
# from RESET_SEEN cycles after the pin falls, and still shows the core in
# reset for RESET_LEFT cycles after the pin rises.
RESET_SEEN = 9
RESET_LEFT = 2
RESET_SETTLE = 40
HCLK_PER_RX = 2.5 / 0.903


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------
def sat(value, bits):
    """Clip value to the range of a bits-wide signed number."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def corrected_sample(sample, coeffs, decisions):
    """Floating-tap correction: full-width sum of c[k] * L(d), then 9-bit saturation."""
    total = 0
    for coeff, decision in zip(coeffs, decisions):
        total += coeff * (2 * decision - 7)
    return sat(sample - total, 9)


def accumulate(acc, total, mu):
    """One LMS step of a 16-bit accumulator."""
    return sat(acc + (total << mu), 16)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def level(decision):
    return 2 * decision - 7


def level_sign(decision):
    return 1 if decision >= 4 else -1


def gray(decision):
    return decision ^ (decision >> 1)


def count_decision(sample, thresholds, tap1, previous):
    """Level of one symbol: thresholds at or below the sample, for one hypothesis."""
    shift = tap1 * level(previous)
    return sum(1 for threshold in thresholds if sample >= threshold + shift)


def midpoints(targets):
    """Thresholds t[0..6] halfway between neighbouring level targets, rounded down."""
    return [(targets[j] + targets[j + 1]) >> 1 for j in range(THRESHOLDS)]


def distances(equalized, decision, thresholds):
    """Distances to the thresholds below and above a level; None past an end."""
    low = equalized - thresholds[decision - 1] if decision > 0 else None
    high = thresholds[decision] - equalized if decision < THRESHOLDS else None
    return low, high


def active(samples):
    """True when a sample of the word differs from its first by ACTIVE_SPREAD or more
    and at least ACTIVE_JUMPS neighbouring samples differ by ACTIVE_JUMP or more."""
    spread = any(abs(x - samples[0]) >= ACTIVE_SPREAD for x in samples[1:])
    jumps = sum(1 for a, b in zip(samples, samples[1:]) if abs(b - a) >= ACTIVE_JUMP)
    return spread and jumps >= ACTIVE_JUMPS


def marginal(decision, low_distance, high_distance):
    """True for a symbol of levels 1 to 6 whose equalized sample lies in the
    quarter of its decision region next to a threshold."""
    if low_distance is None or high_distance is None:
        return False
    return 4 * min(low_distance, high_distance) < low_distance + high_distance


def error_sign(equalized, target):
    return 1 if equalized >= target else 0


def reliability(decision, low_distance, high_distance, rel_shift):
    if decision == 0:
        margin = high_distance
    elif decision == 7:
        margin = low_distance
    else:
        margin = min(low_distance, high_distance)
    return min(7, max(margin, 0) >> rel_shift)


def word_bits(decisions):
    """24-bit Gray string of one word, b[0] (symbol 0, bit 0) in bit 0."""
    bits = 0
    for s, decision in enumerate(decisions):
        bits |= gray(decision) << (3 * s)
    return bits


# -----------------------------------------------------------------------------
# Lane tile
# -----------------------------------------------------------------------------
class TileResult:
    """Results of one word at res_* and err_sign."""

    __slots__ = ('valid', 'decision', 'reliability', 'burst', 'err_sign')

    def __init__(self, valid, decision, reliability_, burst, err_sign):
        self.valid = valid
        self.decision = decision
        self.reliability = reliability_
        self.burst = burst
        self.err_sign = err_sign

    def ports(self):
        """Packed port values: res_valid, res_decision, res_reliability, res_burst, err_sign."""
        return {
            'res_valid': int(self.valid),
            'res_decision': sum(d << (3 * s) for s, d in enumerate(self.decision)),
            'res_reliability': sum(r << (3 * s) for s, r in enumerate(self.reliability)),
            'res_burst': sum(b << s for s, b in enumerate(self.burst)),
            'err_sign': sum(e << s for s, e in enumerate(self.err_sign)),
        }


class _Word:
    __slots__ = ('valid', 'x', 'y', 'picked', 'tap1', 'previous', 'decision', 'low', 'high',
                 'above', 'equalized', 'targets', 'sign', 'reliability', 'burst', 'marginal')

    def __init__(self, valid, samples):
        self.valid = valid
        self.x = samples


class DfeLane:
    """One dfe_lane tile.

    Cycle contract. Call step() once per rx_clk cycle c with the word held in
    the tile's input register (S0) during cycle c, so the word number is the
    cycle number (the word was at smp_data in cycle c - 1). step() returns the
    TileResult at res_* and err_sign during cycle c, which belongs to word
    c - 7, or None while those ports hold reset values (the first seven cycles
    and the seven cycles after reset()).

    write(), read() and reset() act between two step() calls, at the clock
    edge that ends the cycle of the last step(). A written register holds its
    new value from the next step() on, and an LMS update at that same edge is
    lost for a written accumulator. read() returns the value held during the
    next step().

    Registers are sampled as follows for word w: FTAPk and FPOSk in cycle w
    (F1), TAP1 and LVLk through the snapshot taken in cycle w + 1, rel_shift
    and BURST in cycle w + 5 (F6), the adapt enables and the step shifts in
    cycle w + 7, when the LMS sums of w are added to the accumulators.

    The reliability of a word with its valid bit low is computed like any
    other from its samples and level 3, and is not defined by the
    specification.
    """

    def __init__(self, float_taps=FLOAT_TAPS):
        if not 2 <= float_taps <= 6:
            raise ValueError('FLOAT_TAPS must be 2 to 6')
        self.float_taps = float_taps
        self.cycle = 0
        self.counters = {
            'y_saturations': 0,
            'acc_saturations': 0,
            'out_of_order_words': 0,
            'snapshot_sensitive': 0,
            'snapshot_sign_flips': 0,
            'invalid_weak_words': 0,
            'tap1_steps': 0,
            'lock_restarts': 0,
        }
        self.last_tap1_step = None
        self.restart_words = []
        self.trial_fail_words = []
        self.trial_pass_words = []
        self.snapshot_words = []
        self.reset()

    def reset(self):
        self.adapt_tap1 = False
        self.adapt_float = False
        self.adapt_thr = False
        self.mu_tap = 2
        self.mu_thr = 2
        self.rel_shift = 2
        self.burst_rel = 0
        self.burst_tap = 127
        self.acc_tap1 = 0
        self.acc_lvl = [4096 * k - 14336 for k in range(TARGETS)]
        self.thr_phase = 0
        self.acc_ftap = [0] * self.float_taps
        self.lock = 0
        self.armed = False
        self.trial = False
        self.open_run = 0
        self.snapshot = None
        self.pos = [(8 * k) & 31 for k in range(self.float_taps)]
        self.history = [IDLE_LEVEL] * HISTORY_SIZE
        self.last_decision = IDLE_LEVEL
        self.pipe = {}

    # -------------------------------------------------------------------------
    # Pipeline
    # -------------------------------------------------------------------------
    def step(self, valid, samples):
        """Advance one cycle with the word in S0; return the results leaving now."""
        c = self.cycle
        pipe = self.pipe

        word = _Word(bool(valid), list(samples))
        self._correct(word, c)
        pipe[c] = word

        deciding = pipe.get(c - 1)
        if deciding is not None:
            self._decide(deciding, c - 1)

        probed = pipe.get(c - 4)
        if probed is not None and probed.valid:
            self._probe_snapshot(probed)

        graded = pipe.get(c - 5)
        if graded is not None:
            self._grade(graded)

        leaving = pipe.pop(c - 7, None)
        if leaving is not None and leaving.valid:
            self._adapt(leaving, c - 7)

        self.cycle = c + 1
        if leaving is None:
            return None
        return TileResult(leaving.valid, leaving.decision, leaving.reliability,
                          leaving.burst, leaving.sign)

    def _correct(self, word, c):
        coeffs = [acc >> 10 for acc in self.acc_ftap]
        history = self.history
        base = SYMBOLS * c
        picked = []
        for position in self.pos:
            reach = 32 + position
            picked.append([history[(base + s - reach) % HISTORY_SIZE] for s in range(SYMBOLS)])

        y = []
        for s in range(SYMBOLS):
            value = corrected_sample(word.x[s], coeffs, [column[s] for column in picked])
            if word.valid and value in (255, -256):
                unclipped = word.x[s] - sum(coeff * (2 * column[s] - 7)
                                            for coeff, column in zip(coeffs, picked))
                if unclipped != value:
                    self.counters['y_saturations'] += 1
            y.append(value)
        word.y = y
        word.picked = picked

    def _decide(self, word, w):
        tap1 = self.acc_tap1 >> 9
        targets = [acc >> 7 for acc in self.acc_lvl]
        thr = midpoints(targets)
        word.tap1 = tap1
        word.previous = self.last_decision

        if word.valid:
            decision = []
            previous = word.previous
            for s in range(SYMBOLS):
                previous = count_decision(word.y[s], thr, tap1, previous)
                decision.append(previous)
            if any(thr[j] > thr[j + 1] for j in range(THRESHOLDS - 1)):
                self.counters['out_of_order_words'] += 1
        else:
            decision = [IDLE_LEVEL] * SYMBOLS
        word.decision = decision
        self.last_decision = decision[-1]
        base = SYMBOLS * w
        for s in range(SYMBOLS):
            self.history[(base + s) % HISTORY_SIZE] = decision[s]

        word.low, word.high, word.above = self._measure(word, tap1, thr, targets)
        word.targets = targets
        word.equalized = [word.y[s] - tap1 * level(p)
                          for s, p in enumerate([word.previous] + decision[:-1])]

    def _measure(self, word, tap1, thresholds, targets):
        # Equalized sample against the thresholds and the decided level's target
        low, high, above = [], [], []
        previous = word.previous
        for s in range(SYMBOLS):
            equalized = word.y[s] - tap1 * level(previous)
            low_distance, high_distance = distances(equalized, word.decision[s], thresholds)
            low.append(low_distance)
            high.append(high_distance)
            above.append(error_sign(equalized, targets[word.decision[s]]))
            previous = word.decision[s]
        return low, high, above

    def _grade_symbols(self, word, tap1, low, high, above):
        sign = list(above)
        rel = [reliability(d, lo, hi, self.rel_shift)
               for d, lo, hi in zip(word.decision, low, high)]
        strong = abs(tap1) >= self.burst_tap
        weak = [1 if strong and r <= self.burst_rel else 0 for r in rel]
        return sign, rel, weak

    def _grade(self, word):
        sign, rel, weak = self._grade_symbols(word, word.tap1, word.low, word.high, word.above)
        word.reliability = rel
        word.marginal = sum(1 for d, lo, hi in zip(word.decision, word.low, word.high)
                            if marginal(d, lo, hi))
        if word.valid:
            word.sign = sign
            word.burst = weak
        else:
            word.sign = [0] * SYMBOLS
            word.burst = [0] * SYMBOLS
            if any(weak):
                self.counters['invalid_weak_words'] += 1

    def _probe_snapshot(self, word):
        # Count symbols whose grading would change with the live registers
        tap1 = self.acc_tap1 >> 9
        targets = [acc >> 7 for acc in self.acc_lvl]
        low, high, above = self._measure(word, tap1, midpoints(targets), targets)
        live = self._grade_symbols(word, tap1, low, high, above)
        kept = self._grade_symbols(word, word.tap1, word.low, word.high, word.above)
        for s in range(SYMBOLS):
            if any(live[i][s] != kept[i][s] for i in range(3)):
                self.counters['snapshot_sensitive'] += 1
            if live[0][s] != kept[0][s]:
                self.counters['snapshot_sign_flips'] += 1

    def _accumulate(self, acc, total, mu):
        value = accumulate(acc, total, mu)
        if value != acc + (total << mu):
            self.counters['acc_saturations'] += 1
        return value

    def _swap(self, targets):
        # The enabled tap groups swap their coefficients with their snapshot;
        # with targets set, the enabled targets load theirs. Each loaded
        # coefficient lands in the middle of its step.
        snap = self.snapshot
        held = dict(snap)
        if self.adapt_tap1:
            held['tap1'] = self.acc_tap1 >> 9
            self.acc_tap1 = (snap['tap1'] << 9) | 256
        if self.adapt_float:
            held['ftap'] = [acc >> 10 for acc in self.acc_ftap]
            self.acc_ftap = [(c << 10) | 512 for c in snap['ftap']]
        if targets and self.adapt_thr:
            self.acc_lvl = [(v << 7) | 64 for v in snap['lvl']]
            self.thr_phase = 0
        self.snapshot = held
        self.open_run = 0

    def _adapt(self, word, w):
        # Lock monitor: the count rises by 4 per marginal symbol less 8 per
        # word, so it climbs while more than a quarter of the symbols are
        # marginal, and a word is open while the count stays under ARM_BAND.
        # The first time after a reset that ARM_WORDS words in a row are open,
        # the lane takes a snapshot of its coefficients and arms. An armed
        # lane whose count reaches LOCK_LIMIT puts its snapshot on trial: the
        # tap groups swap with the snapshot, the targets load theirs, and
        # every coefficient holds. The trial passes after ARM_WORDS open words
        # in a row, when the held taps return to the snapshot, and fails at
        # the first word that is not open, which swaps the taps back and
        # leaves the snapshot's targets in place.
        if not (self.adapt_tap1 or self.adapt_float or self.adapt_thr):
            return
        if self.lock >= LOCK_LIMIT and self.armed and not self.trial:
            self._swap(True)
            self.trial = True
            self.lock = 0
            self.counters['lock_restarts'] += 1
            self.restart_words.append(w)
            return
        self.lock = min(LOCK_LIMIT, max(0, self.lock + 4 * word.marginal - 8))
        open_word = self.lock < ARM_BAND
        if self.trial:
            if not open_word:
                self._swap(False)
                self.trial = False
                self.trial_fail_words.append(w)
                return
            self.open_run += 1
            if self.open_run == ARM_WORDS:
                # The held taps are the snapshot's and return to it
                if self.adapt_tap1:
                    self.snapshot['tap1'] = self.acc_tap1 >> 9
                if self.adapt_float:
                    self.snapshot['ftap'] = [acc >> 10 for acc in self.acc_ftap]
                self.trial = False
                self.open_run = 0
                self.trial_pass_words.append(w)
            return
        if not self.armed:
            self.open_run = self.open_run + 1 if open_word else 0
            if self.open_run == ARM_WORDS:
                self.snapshot = {'tap1': self.acc_tap1 >> 9,
                                 'ftap': [acc >> 10 for acc in self.acc_ftap],
                                 'lvl': [acc >> 7 for acc in self.acc_lvl]}
                self.armed = True
                self.open_run = 0
                self.snapshot_words.append(w)

        # A word without level transitions updates no accumulator
        if not active(word.x):
            return
        errors = [1 if bit else -1 for bit in word.sign]
        previous = [word.previous] + word.decision[:-1]

        if self.adapt_tap1:
            total = sum(e * level_sign(d) for e, d in zip(errors, previous))
            before = self.acc_tap1 >> 9
            self.acc_tap1 = self._accumulate(self.acc_tap1, total, self.mu_tap)
            if self.acc_tap1 >> 9 != before:
                self.counters['tap1_steps'] += 1
                self.last_tap1_step = w

        if self.adapt_float:
            for k in range(self.float_taps):
                total = sum(e * level_sign(d) for e, d in zip(errors, word.picked[k]))
                self.acc_ftap[k] = self._accumulate(self.acc_ftap[k], total, self.mu_tap)

        if self.adapt_thr:
            # Sign of every symbol against every target, biased to balance at
            # the (2k + 1)/16 point of the samples. The odd sum is halved with
            # a rounding that alternates from word to word.
            dither = 1 if self.thr_phase else -1
            for k in range(TARGETS):
                total = sum(1 if e >= word.targets[k] else -1 for e in word.equalized) + level(k)
                self.acc_lvl[k] = self._accumulate(self.acc_lvl[k], (total + dither) >> 1, self.mu_thr)
            self.thr_phase ^= 1

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------
    def write(self, index, value):
        """Write lane register index (chain address field) with a 16-bit value."""
        value &= 0xFFFF
        ft = self.float_taps
        if index == REG_CTRL:
            self.adapt_tap1 = bool(value & 1)
            self.adapt_float = bool(value & 2)
            self.adapt_thr = bool(value & 4)
            self.mu_tap = (value >> 4) & 7
            self.mu_thr = (value >> 8) & 7
            self.rel_shift = (value >> 12) & 7
        elif index == REG_BURST:
            self.burst_rel = value & 7
            self.burst_tap = (value >> 8) & 127
        elif index == REG_TAP1:
            self.acc_tap1 = to_signed(value, 16)
        elif REG_LVL <= index < REG_LVL + TARGETS:
            self.acc_lvl[index - REG_LVL] = to_signed(value, 16)
        elif REG_FTAP <= index < REG_FTAP + ft:
            self.acc_ftap[index - REG_FTAP] = to_signed(value, 16)
        elif REG_FPOS <= index < REG_FPOS + ft:
            self.pos[index - REG_FPOS] = value & 31

    def read(self, index):
        """Read lane register index; an index the tile does not use reads 0."""
        ft = self.float_taps
        if index == REG_CTRL:
            return (int(self.adapt_tap1) | int(self.adapt_float) << 1 | int(self.adapt_thr) << 2
                    | self.mu_tap << 4 | self.mu_thr << 8 | self.rel_shift << 12)
        if index == REG_BURST:
            return self.burst_rel | self.burst_tap << 8
        if index == REG_TAP1:
            return self.acc_tap1 & 0xFFFF
        if REG_THR <= index < REG_THR + THRESHOLDS:
            return (self.thresholds()[index - REG_THR] << 7) & 0xFFFF
        if REG_FTAP <= index < REG_FTAP + ft:
            return self.acc_ftap[index - REG_FTAP] & 0xFFFF
        if REG_FPOS <= index < REG_FPOS + ft:
            return self.pos[index - REG_FPOS]
        if index == REG_INFO:
            return ft
        if REG_LVL <= index < REG_LVL + TARGETS:
            return self.acc_lvl[index - REG_LVL] & 0xFFFF
        return 0

    def thresholds(self):
        return midpoints([acc >> 7 for acc in self.acc_lvl])

    def coefficients(self):
        return {
            'tap1': self.acc_tap1 >> 9,
            'ftap': [acc >> 10 for acc in self.acc_ftap],
            'pos': [32 + p for p in self.pos],
            'thr': self.thresholds(),
            'lvl': [acc >> 7 for acc in self.acc_lvl],
        }


# -----------------------------------------------------------------------------
# Top-level units
# -----------------------------------------------------------------------------
def erase_flags(marks, erase_back, erase_fwd):
    """Erasure of every word of a lane from its burst marks, as the window rule reads."""
    flags = []
    for w in range(len(marks)):
        back = any(marks[w:w + erase_back + 1])
        forward = any(marks[max(0, w - erase_fwd):w]) if erase_fwd else False
        flags.append(back or forward)
    return flags


class EraseMarker:
    """Erasure marking of one lane: backward window, forward down-counter and force."""

    def __init__(self):
        self.erase_back = 0
        self.erase_fwd = 0
        self.counter = 0
        self.forced = False

    def leave(self, marks):
        """Word leaving the delay line; marks[i] is the burst mark of word w + i."""
        erased = any(marks[:self.erase_back + 1]) or self.counter != 0 or self.forced
        if marks[0]:
            self.counter = self.erase_fwd
        elif self.counter:
            self.counter -= 1
        return erased


class Gearbox:
    """Gray mapping and packing of one lane into 10-bit FEC symbols."""

    def __init__(self):
        self.bits = 0
        self.count = 0
        self.erased = False

    def push(self, valid, decisions, erased):
        """One word; returns the (symbol, erase) pairs sent for slots 0 upwards."""
        out = []
        if not valid:
            if self.count:
                out.append((self.bits, True))
            self.bits, self.count, self.erased = 0, 0, False
            return out

        bits = self.bits | (word_bits(decisions) << self.count)
        count = self.count + 3 * SYMBOLS
        carried = self.count > 0
        while count >= 10:
            mark = erased or (carried and self.erased)
            out.append((bits & 0x3FF, mark))
            bits >>= 10
            count -= 10
            carried = False
        self.bits, self.count = bits, count
        self.erased = erased if count else False
        return out


class VerandaTop:
    """veranda_dfe at its ports.

    cycle() runs one rx_clk cycle: it takes the ffe_valid and ffe_sample
    driven during the cycle and returns the outputs during that cycle.
    ahb_write(), ahb_read(), core_reset() and fabric_reset() act between
    two cycle() calls. core_reset(length) drives rx_rst_n low from the start
    of the next cycle X for length cycles. The outputs of cycles X and X + 1
    are unchanged, and the top is cleared at the edge that ends cycle X + 1
    (reset_sync, then the fan-out register). The tiles clear one edge later
    and run again one edge after the top, which no port shows. The
    words at ffe_sample in cycles X to X + length + 2 are lost (rx_rst_n,
    then two reset_sync edges and the fan-out register).

    An access with first set is the one whose address phase falls in the
    first hclk cycle after the last reset ends. The fabric side then still
    sees the core in reset.

    ahb_read() returns hrdata as the response ends. An ERROR response leaves
    it at its last value, and a fabric reset clears it.

    Register accesses land between cycles. They are exact only while the
    datapath is idle, and an access that falls where the fabric's view of the
    core reset is still settling raises ValueError. A write to an erasure
    register can instead be given the rx_clk edge at which cfg_master takes
    it, and is then exact in traffic too.
    """

    def __init__(self, float_taps=FLOAT_TAPS):
        self.float_taps = float_taps
        self.lanes = [DfeLane(float_taps) for _ in range(LANES)]
        self.cycle_number = 0
        self.status_sticky = 1
        self.hrdata = 0
        self.core_resets = []
        self.fabric_busy_until = -1
        self.counters = {
            'valid_words': 0,
            'fec_symbols': 0,
            'erased_symbols': 0,
            'burst_flags': 0,
            'marked_words': 0,
            'erased_words': 0,
            'forward_only_erasures': 0,
            'forward_across_gap': 0,
            'forced_words': 0,
            'flushes': 0,
        }
        self.flush_sizes = {}
        self.reset_snapshots = []
        self.landings = []
        self.landing_log = []
        self.leaving = [(False, False)] * LANES
        self.decision_log = None
        self._clear_top()

    def _clear_top(self):
        self.feeder = deque([(False, None), (False, None)])
        self.results = [[None] * RESULT_SIZE for _ in range(LANES)]
        self.markers = [EraseMarker() for _ in range(LANES)]
        self.gearboxes = [Gearbox() for _ in range(LANES)]
        self.last_mark_word = [None] * LANES

    # -------------------------------------------------------------------------
    # Datapath
    # -------------------------------------------------------------------------
    def _dropping(self, t):
        for start, release in self.core_resets:
            if start <= t < release + DROPPED_AFTER_RELEASE:
                return True
        return False

    def _held(self, t, clear_edge):
        # Held at the edge that ends cycle t. A region that clears one edge
        # after the top also runs again one edge after it.
        for start, release in self.core_resets:
            if start + clear_edge - 1 <= t < release + DROPPED_AFTER_RELEASE + clear_edge - 2:
                return True
        return False

    def cycle(self, valid, sample512):
        """One rx_clk cycle; returns the port values during it."""
        t = self.cycle_number
        landed = False
        while self.landings and self.landings[0][0] == t:
            _, addr, value = self.landings.pop(0)
            self._land(t - LANDING_LATENCY, addr, value)
            landed = True
        out = self._outputs(t)
        if landed:
            self.landing_log[-1]['first'] = list(self.leaving)

        # Tiles
        top_held = self._held(t, TOP_CLEAR_EDGE)
        tiles_held = self._held(t, TILE_CLEAR_EDGE)
        entering_valid, entering = self.feeder.popleft()
        for l, lane in enumerate(self.lanes):
            samples = entering[l] if entering is not None else [0] * SYMBOLS
            result = lane.step(entering_valid, samples)
            self._store(l, t - TILE_EXIT, None if top_held else result)
            if tiles_held:
                lane.reset()

        # Feeder
        if self._dropping(t):
            self.feeder.append((False, None))
        else:
            data = sample512.to_bytes(64, 'little')
            signed = [b - 256 if b & 0x80 else b for b in data]
            lanes = [signed[SYMBOLS * l:SYMBOLS * (l + 1)] for l in range(LANES)]
            self.feeder.append((bool(valid), lanes))
            if valid:
                self.counters['valid_words'] += 1

        if self.core_resets and self.core_resets[-1][0] + TOP_CLEAR_EDGE - 1 == t:
            if self.landings:
                raise ValueError(f'core reset in cycle {t} with an erasure write in flight')
            self._snapshot_reset(self.core_resets[-1][0])
            self._clear_top()
        self.cycle_number = t + 1
        return out

    def _store(self, l, word, result):
        if result is None:
            self.results[l][word % RESULT_SIZE] = None
            return
        mark = any(result.burst)
        self.results[l][word % RESULT_SIZE] = (result.valid, result.decision, mark,
                                                result.err_sign)
        if result.valid:
            self.counters['burst_flags'] += sum(result.burst)
            if mark:
                self.counters['marked_words'] += 1
        if self.decision_log is not None and result.valid:
            self.decision_log[l][word] = result.decision

    def _outputs(self, t):
        err_valid = 0
        err_sign = 0
        err_word = t - ERR_LATENCY
        for l in range(LANES):
            entry = self.results[l][err_word % RESULT_SIZE]
            if entry is not None and entry[0]:
                err_valid = 1
                err_sign |= sum(e << s for s, e in enumerate(entry[3])) << (SYMBOLS * l)

        fec_valid = 0
        fec_erase = 0
        fec_symbol = 0
        word = t - FEC_LATENCY
        for l in range(LANES):
            ring = self.results[l]
            marker = self.markers[l]
            marks = []
            for i in range(marker.erase_back + 1):
                entry = ring[(word + i) % RESULT_SIZE]
                marks.append(entry is not None and entry[2])
            entry = ring[word % RESULT_SIZE]
            valid = entry is not None and entry[0]
            forced = marker.forced
            windowed = any(marks) or marker.counter != 0
            erased = marker.leave(marks)
            self.leaving[l] = (valid, windowed)
            if marks[0]:
                self.last_mark_word[l] = word
            if valid and forced:
                self.counters['forced_words'] += 1
            if valid and erased:
                self.counters['erased_words'] += 1
                if not forced and not any(marks):
                    self.counters['forward_only_erasures'] += 1
                    if self._gap_between(l, self.last_mark_word[l], word):
                        self.counters['forward_across_gap'] += 1

            gearbox = self.gearboxes[l]
            leftover = gearbox.count
            symbols = gearbox.push(valid, entry[1] if valid else None, erased)
            if not valid and symbols:
                self.counters['flushes'] += 1
                self.flush_sizes[leftover] = self.flush_sizes.get(leftover, 0) + 1
            for q, (symbol, mark) in enumerate(symbols):
                slot = SLOTS * l + q
                fec_valid |= 1 << slot
                fec_erase |= int(mark) << slot
                fec_symbol |= symbol << (10 * slot)
                self.counters['fec_symbols'] += 1
                self.counters['erased_symbols'] += int(mark)

        return {
            'ffe_err_valid': err_valid,
            'ffe_err_sign': err_sign,
            'fec_valid': fec_valid,
            'fec_erase': fec_erase,
            'fec_symbol': fec_symbol,
        }

    def _gap_between(self, l, first, last):
        ring = self.results[l]
        for v in range(first + 1, last):
            entry = ring[v % RESULT_SIZE]
            if entry is None or not entry[0]:
                return True
        return False

    def _snapshot_reset(self, t):
        in_flight = 0
        for l in range(LANES):
            for word in range(t - FEC_LATENCY + 1, t - TILE_EXIT + 1):
                entry = self.results[l][word % RESULT_SIZE]
                in_flight += int(entry is not None and entry[0])
        in_flight += sum(1 for lane in self.lanes for word in lane.pipe.values() if word.valid)
        self.reset_snapshots.append({
            'cycle': t,
            'leftover': [g.count for g in self.gearboxes],
            'forward': [m.counter for m in self.markers],
            'valid_in_flight': in_flight,
        })

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------
    def core_reset(self, length):
        """rx_rst_n low from the start of the next cycle for length cycles."""
        start = self.cycle_number
        self.core_resets.append((start, start + length))
        self.status_sticky = 1

    def fabric_reset(self, hclk_cycles):
        """hresetn low for hclk_cycles from the next cycle; the core is not touched."""
        release = self.cycle_number + int((hclk_cycles + 2) * HCLK_PER_RX) + 1
        self.fabric_busy_until = release + RESET_SETTLE
        self.status_sticky = 1
        self.hrdata = 0

    def _core_in_reset(self, first=False):
        t = self.cycle_number
        if first:
            return True
        if t < self.fabric_busy_until:
            raise ValueError(f'register access in cycle {t} too close to a fabric reset')
        for start, release in self.core_resets:
            if start + RESET_SEEN <= t < release + RESET_LEFT:
                return True
            if start <= t < release + RESET_SETTLE:
                raise ValueError(f'register access in cycle {t} too close to a core reset edge')
        return False

    # -------------------------------------------------------------------------
    # AHB
    # -------------------------------------------------------------------------
    def _erasure_write(self, addr, value):
        if addr == LANE_ERASE_ADDR:
            for l, marker in enumerate(self.markers):
                marker.forced = bool(value >> l & 1)
        else:
            marker = self.markers[(addr >> 2) & 7]
            marker.erase_back = value & 0x3F
            marker.erase_fwd = (value >> 8) & 0x3F

    def _land(self, edge, addr, value):
        # Gearbox bits held ahead of the first word judged with the write
        self.landing_log.append({
            'edge': edge,
            'addr': addr,
            'value': value,
            'forced': [marker.forced for marker in self.markers],
            'leftover': [gearbox.count for gearbox in self.gearboxes],
        })
        self._erasure_write(addr, value)

    def _refused(self, addr, size):
        # Refused on the address phase alone, whatever the core's reset state
        named = addr <= LANE_ERASE_ADDR or addr == STATUS_ADDR
        return size != WORD or not named

    def ahb_write(self, addr, data, landing=None, first=False, size=WORD):
        """Write of hsize size; returns the response.

        landing is the rx_clk edge (cycle number) at which an erasure register
        takes the write. The FEC ports carry the first word judged with it in
        cycle landing + 3.
        """
        addr &= 0xFFC
        value = data & 0xFFFF
        erasure = ERASE_BASE <= addr <= LANE_ERASE_ADDR
        if landing is not None and (not erasure or size != WORD):
            raise ValueError(f'landing edge given for a write to {addr:#05x}')
        if self._refused(addr, size):
            return ERROR

        if addr == STATUS_ADDR:
            if not self._core_in_reset(first) and value & 2:
                self.status_sticky = 0
            return OKAY
        if self._core_in_reset(first):
            return ERROR

        if addr < ERASE_BASE:
            self.lanes[(addr >> 8) & 7].write((addr >> 2) & 63, value)
        elif landing is None:
            self._erasure_write(addr, value)
        else:
            due = landing + LANDING_LATENCY
            if due < self.cycle_number:
                raise ValueError(f'landing edge {landing} already passed')
            self.landings.append((due, addr, value))
            self.landings.sort()
        return OKAY

    def ahb_read(self, addr, first=False, size=WORD):
        """Read of hsize size; returns (response, hrdata)."""
        addr &= 0xFFC
        if self._refused(addr, size):
            return ERROR, self.hrdata

        if addr == STATUS_ADDR:
            value = int(self._core_in_reset(first)) | self.status_sticky << 1
        elif self._core_in_reset(first):
            return ERROR, self.hrdata
        elif addr < ERASE_BASE:
            value = self.lanes[(addr >> 8) & 7].read((addr >> 2) & 63)
        elif addr == LANE_ERASE_ADDR:
            value = sum(int(marker.forced) << l for l, marker in enumerate(self.markers))
        else:
            marker = self.markers[(addr >> 2) & 7]
            value = marker.erase_back | marker.erase_fwd << 8
        self.hrdata = value
        return OKAY, value
