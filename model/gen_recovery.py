#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_recovery.py : threshold recovery vectors after noise and signal loss
# -----------------------------------------------------------------------------
"""Build the recovery cases, check the model's decisions, write their vectors."""

import argparse
import sys
import time
from collections import namedtuple
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_vectors as gv
import veranda_model as vm

GENERATOR = 'model/gen_recovery.py'

# Traffic, in words
CLEAN_WORDS = 8000
SETTLE_WORDS = 15000
CHECK_WORDS = 1000
ERASE_HOLD = 200

# Channel
MAIN_CURSOR = 16
NOISE = 1

# Seeds of a further draw
DRAW_STRIDE = 1000

# Chance that a sample of a sparse loss leaves its constant. At 1 in 32 about a
# fifth of the lost words hold a far sample, which makes them active while
# their other seven samples sit on the constant; at 1 in 64 only one word in
# eight would adapt.
SPARSE_CHANCE = 1 / 32
SPARSE_DISTANCE = 16

# Reset position of floating tap 1. A reflection there puts both taps on one
# position, where they take equal steps and cancel it only in steps of two,
# so the sweep draws its reflections elsewhere.
SHARED_POSITION = 32 + 8


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
# Lost samples by kind: noise draws them from low to high, a wave swings from
# low to high over period symbols, and sparse holds them at low, with samples
# SPARSE_DISTANCE or more away from it at SPARSE_CHANCE
Recovery = namedtuple('Recovery', 'name seed mu_thr words low high loss signs kind period',
                      defaults=(False, 'noise', 0))

RECOVERY_CASES = [
    Recovery('burst',           911, 2,   512,  -40,   40, False),
    Recovery('burst_mu3',       912, 3,   256,  -40,   40, False),
    Recovery('los_noise',       913, 2, 13649,  -40,   40, True),
    Recovery('los_stuck',       914, 2, 13649, -128, -100, True),
    Recovery('los60',           913, 2, 13649,  -60,   60, True),
    Recovery('los60_mu3',       913, 3, 13649,  -60,   60, True),
    Recovery('los100',          913, 2, 13649, -100,  100, True),
    Recovery('los100_mu3',      913, 3, 13649, -100,  100, True),
    Recovery('los60_long',      913, 2, 30000,  -60,   60, True),
    Recovery('los60_long_mu3',  913, 3, 30000,  -60,   60, True),
    Recovery('los100_long',     913, 2, 30000, -100,  100, True),
    Recovery('los100_long_mu3', 913, 3, 30000, -100,  100, True),
    Recovery('los_m40',         913, 2, 13649,  -40,  -40, True),
    Recovery('los_p40',         913, 2, 13649,   40,   40, True),
    Recovery('los_m40_mu3',     913, 3, 13649,  -40,  -40, True),
    Recovery('los_p40_mu3',     913, 3, 13649,   40,   40, True),
    Recovery('los_near40',      913, 2, 13649,   38,   42, True),
    Recovery('los_near_m40_mu3', 913, 3, 13649, -42,  -38, True),
    Recovery('los_wave_m32',    1913, 2, 13649, -132,  68, True, True, 'wave', 256),
    Recovery('los_wave_p32',    1913, 2, 13649,  -68, 132, True, True, 'wave', 256),
    Recovery('los_wave_m32_mu3', 1913, 3, 13649, -132, 68, True, True, 'wave', 256),
    Recovery('los_wave_p32_mu3', 1913, 3, 13649, -68, 132, True, True, 'wave', 256),
    Recovery('los_sparse_p40',  1913, 2, 13649,   40,   40, True, True, 'sparse'),
    Recovery('los_sparse_m40_mu3', 1913, 3, 13649, -40, -40, True, True, 'sparse'),
    Recovery('los_square_p16',  1913, 2, 13649,  -32,  64, True, True, 'square', 2),
    Recovery('los_square_p16_mu3', 2913, 3, 30000, -32, 64, True, True, 'square', 2),
]
NAMES = [spec.name for spec in RECOVERY_CASES]


def lane_samples(symbols, noise, position, signs=(1, 1)):
    """Clean channel samples of one lane, one row per word."""
    levels = vm.level(symbols.reshape(-1))
    n = levels.size

    def delayed(p):
        out = np.full(n, vm.level(vm.IDLE_LEVEL))
        out[p:] = levels[:n - p]
        return out

    x = MAIN_CURSOR * levels + signs[0] * delayed(1) + noise.integers(-NOISE, NOISE + 1, n)
    if position is not None:
        x += signs[1] * delayed(position)
    assert x.min() >= -128 and x.max() <= 127
    return x.reshape(-1, vm.SYMBOLS)


def lost_samples(spec, disturbance, shape):
    """Samples of one lane while the signal is lost, one row per word."""
    if spec.kind == 'noise':
        return disturbance.integers(spec.low, spec.high + 1, size=shape)

    if spec.kind == 'wave':
        phase = disturbance.integers(0, 256)
        n = np.arange(shape[0] * shape[1]).reshape(shape)
        center = (spec.low + spec.high) / 2
        amplitude = (spec.high - spec.low) / 2
        x = np.round(center + amplitude * np.sin(2 * np.pi * (n + phase) / spec.period))
        return np.clip(x, -128, 127).astype(np.int64)

    if spec.kind == 'square':
        # Each value held period symbols; phase from the first draw
        phase = disturbance.integers(0, 2 * spec.period)
        n = np.arange(shape[0] * shape[1]).reshape(shape)
        upper = ((n + phase) // spec.period) % 2 == 0
        return np.where(upper, spec.high, spec.low).astype(np.int64)

    assert spec.kind == 'sparse', spec.kind
    far = np.array([v for v in range(-128, 128) if abs(v - spec.low) >= SPARSE_DISTANCE])
    away = disturbance.random(shape) < SPARSE_CHANCE
    values = far[disturbance.integers(0, far.size, size=shape)]
    return np.where(away, values, spec.low)


def build_case(spec, draw, window_words=CHECK_WORDS, disturbed=True):
    """The case of spec and draw; with disturbed False, the clean channel throughout."""
    seed = spec.seed + DRAW_STRIDE * draw
    case = gv.Case(spec.name, seed, 'threshold recovery')
    case.generator = GENERATOR
    control = gv.ctrl(mu_thr=spec.mu_thr)
    positions = [None] * vm.LANES
    if spec.signs:
        free = [p for p in range(32, 64) if p != SHARED_POSITION]
        positions = [int(p) for p in np.random.default_rng([seed, 60]).choice(free, vm.LANES)]
    elif spec.loss:
        positions = [int(p) for p in np.random.default_rng([seed, 60]).integers(32, 64, vm.LANES)]
    signs = [(1, 1)] * vm.LANES
    if spec.signs:
        drawn = np.random.default_rng([seed, 61]).choice([-1, 1], size=(vm.LANES, 2))
        signs = [tuple(int(v) for v in row) for row in drawn]

    # Configuration
    ops = []
    for l, position in enumerate(positions):
        if position is not None:
            ops.append(gv.write(gv.lane_addr(l, vm.REG_FPOS), position - 32))
        ops.append(gv.write(gv.lane_addr(l, vm.REG_CTRL), control))

    # Traffic
    tl = case.tl
    tl.idle(gv.START_IDLE)
    tl.ahb(ops)
    tl.mark('clean')
    tl.traffic(CLEAN_WORDS)
    tl.mark('lost')
    if spec.loss:
        tl.write_in_traffic(vm.LANE_ERASE_ADDR, 0xFF)
    tl.traffic(tl.marks['lost'] + spec.words - tl.now)
    tl.mark('back')
    if spec.loss:
        tl.traffic(ERASE_HOLD)
        tl.write_in_traffic(vm.LANE_ERASE_ADDR, 0)
    tl.traffic(tl.marks['back'] + SETTLE_WORDS + window_words - tl.now)
    tl.mark('end')
    tl.finish()

    def channel(symbols, samples, valid):
        lost = slice(tl.marks['lost'], tl.marks['back'])
        for l in range(vm.LANES):
            noise = np.random.default_rng([seed, l, 10])
            x = lane_samples(symbols[l], noise, positions[l], signs[l])
            samples[l, valid] = x[valid]
            if not disturbed:
                continue
            disturbance = np.random.default_rng([seed, l, 11])
            samples[l, lost] = lost_samples(spec, disturbance, samples[l, lost].shape)
    case.shapers.append(channel)

    case.require = ['valid_words', 'fec_symbols'] + (['forced_words'] if spec.loss else [])
    case.control = control
    case.positions = positions
    case.signs = signs
    return case


# -----------------------------------------------------------------------------
# Decision errors
# -----------------------------------------------------------------------------
def lane_errors(case, lane, first, last):
    """Symbol errors per word of a lane over the words at ffe_sample in [first, last)."""
    log = case.top.decision_log[lane]
    decided = np.array([log[c] for c in range(first, last)])
    return (decided != case.symbols[lane, first:last]).sum(axis=1)


def run_case(spec, draw, folder, window_words=CHECK_WORDS):
    case = build_case(spec, draw, window_words)
    float_taps = gv.float_taps_from_package()
    started = time.time()
    case.run(float_taps)
    model_seconds = time.time() - started

    counters = case.counters()
    gv.require_nonzero(case, counters, case.require)
    marks = case.tl.marks
    converged = marks['clean'] + CLEAN_WORDS - CHECK_WORDS
    window = marks['back'] + SETTLE_WORDS
    rows = []
    for l in range(vm.LANES):
        before = int(lane_errors(case, l, converged, marks['lost']).sum())
        after = lane_errors(case, l, marks['back'], marks['end'])
        wrong = np.flatnonzero(after)
        errors = int(after[SETTLE_WORDS:].sum())
        rows.append({
            'lane': l,
            'position': case.positions[l],
            'converged': before,
            'return': int(after[:CHECK_WORDS].sum()),
            'last': int(wrong[-1]) if wrong.size else None,
            'window': errors,
            'thresholds': case.top.lanes[l].coefficients()['thr'],
        })

    # The clean channel makes a few errors of its own. A lane with errors in
    # its window is held against the same case without the disturbance.
    reference_seconds = 0.0
    if any(row['window'] for row in rows):
        started = time.time()
        reference = build_case(spec, draw, window_words, disturbed=False)
        reference.run(float_taps)
        reference_seconds = time.time() - started
        for row in rows:
            row['reference'] = int(lane_errors(reference, row['lane'], window,
                                               marks['end']).sum())
    else:
        for row in rows:
            row['reference'] = 0

    failures = []
    unsettled = ' '.join(str(row['lane']) for row in rows if row['converged'])
    if unsettled:
        failures.append(f'{spec.name}: lanes {unsettled} made decision errors in words '
                        f'{converged - marks["clean"]} to {CLEAN_WORDS - 1}, so they had not '
                        'converged before the disturbance')
    stuck = ' '.join(str(row['lane']) for row in rows if row['window'] > row['reference'])
    if stuck:
        first = window - marks['clean']
        failures.append(f'{spec.name}: lanes {stuck} made more decision errors in words {first} '
                        f'to {first + window_words - 1}, {SETTLE_WORDS} words after the clean '
                        'channel returned, than the same channel without the disturbance')

    size = case.write_files(folder) if folder is not None else 0
    return {
        'name': spec.name,
        'seed': case.seed,
        'control': case.control,
        'cycles': len(case.stim),
        'ops': len(case.tl.ops),
        'forced_words': counters['forced_words'],
        'out_of_order_words': counters['out_of_order_words'],
        'window': (window - marks['clean'], window + window_words - 1 - marks['clean']),
        'rows': rows,
        'failures': failures,
        'model_seconds': model_seconds,
        'reference_seconds': reference_seconds,
        'size': size,
    }


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def print_result(result):
    print(f'{result["name"]}: seed {result["seed"]}, CTRL {result["control"]:#06x}, '
          f'{result["cycles"]} cycles, {result["ops"]} operations, '
          f'forced words {result["forced_words"]}, '
          f'words with thresholds out of order {result["out_of_order_words"]}')
    first, last = result['window']
    print(f'  check window words {first} to {last}; model {result["model_seconds"]:.1f} s, '
          f'files {result["size"] / 1e6:.1f} MB')
    print(f'  {"lane":4s}  {"refl":>4s}  {"clean":>5s}  {"return":>6s}  {"last":>5s}  '
          f'{"window":>6s}  {"undist":>6s}  thresholds')
    for row in result['rows']:
        position = '-' if row['position'] is None else str(row['position'])
        last_error = '-' if row['last'] is None else str(row['last'])
        thresholds = ' '.join(f'{t:+4d}' for t in row['thresholds'])
        print(f'  {row["lane"]:4d}  {position:>4s}  {row["converged"]:5d}  {row["return"]:6d}  '
              f'{last_error:>5s}  {row["window"]:6d}  {row["reference"]:6d}  {thresholds}')
    errors = ', '.join(str(row['window']) for row in result['rows'])
    missed = sum(1 for row in result['rows'] if row['window'] > row['reference'])
    verdict = 'FAIL' if result['failures'] else 'PASS'
    print(f'  {result["name"]} {verdict}: window errors per lane {errors} '
          f'({missed} of {vm.LANES} lanes with more errors than undisturbed)')


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', help='output folder, one subfolder per case')
    parser.add_argument('cases', nargs='*', help=f'cases to build (default: {" ".join(NAMES)})')
    parser.add_argument('--draw', type=int, default=0,
                        help=f'seed draw, added to each seed times {DRAW_STRIDE}')
    parser.add_argument('--jobs', type=int, default=4, help='cases run side by side')
    parser.add_argument('--no-write', action='store_true', help='run the model only')
    parser.add_argument('--window', type=int, default=CHECK_WORDS,
                        help='length of the check window in words')
    args = parser.parse_args()

    for name in args.cases:
        if name not in NAMES:
            raise SystemExit(f'unknown case {name}; cases are {", ".join(NAMES)}')
    selected = [spec for spec in RECOVERY_CASES if not args.cases or spec.name in args.cases]
    folder = None if args.no_write else Path(args.folder)

    started = time.time()
    with ProcessPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        futures = [pool.submit(run_case, spec, args.draw, folder, args.window) for spec in selected]
        results = [future.result() for future in futures]

    print(f'Symbol errors per lane: clean in words {CLEAN_WORDS - CHECK_WORDS} to '
          f'{CLEAN_WORDS - 1}, return in the first {CHECK_WORDS} words of the clean channel '
          'and window in the check window; undist is the window of the same case without '
          'the disturbance, run only when a lane has window errors. Last is the last word '
          'with an error, counted from the return.')
    failures = []
    for result in results:
        print_result(result)
        failures += result['failures']
    print(f'recovery: {len(results)} cases in {time.time() - started:.0f} s')
    if failures:
        for line in failures:
            print(f'FAIL {line}')
        sys.stdout.flush()
        failed = sum(1 for result in results if result['failures'])
        raise SystemExit(f'recovery: {failed} of {len(results)} cases failed')
    print('recovery: no lane made more errors in its check window than without the '
          'disturbance')


if __name__ == '__main__':
    main()
