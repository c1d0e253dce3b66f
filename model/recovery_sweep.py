#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# recovery_sweep.py : threshold recovery over disturbance range and length
# -----------------------------------------------------------------------------
"""Run the recovery check of gen_recovery.py over a sweep of disturbances."""

import argparse
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_recovery as gr
import veranda_model as vm

# Disturbance ranges: +-20 to +-125 in steps of 5, then full scale
RANGES = [(-r, r) for r in range(20, 130, 5)] + [(-128, 127)]

# Kinds: loss of signal with LANEERASE, or a noise burst, and its length in words
KINDS = [('loss', 13649), ('loss', 30000), ('burst', 512), ('burst', 2048)]

# Losses of signal with a constant input, and with samples within 2 of it:
# the constants from -128 to 127 in steps of 8 and 127 itself
CONSTANTS = list(range(-128, 128, 8)) + [127]
CONSTANT_LOSSES = [512, 2048, 13649, 30000]
NEAR = 2

# Noise of up to 8 about every fourth constant, which leaves some words
# active and some not
MIXED = 8
MIXED_CONSTANTS = CONSTANTS[::4]

# Losses of signal that hold a sine wave, each shape at every center. Under
# revision G's rule a word of a wave is active only where the wave moves 16 or
# more within its eight samples, at most 2 A sin(7 pi / P), so the shapes pair
# amplitude and period to keep every word inactive (spans 13.7 and 10.9), a
# quarter of them active (about 17 for 50 over 128, 75 over 192 and 100 over
# 256) or half (21.8). The check window reaches 30,000 words after the
# return.
WAVE_CENTERS = [-64, -32, 0, 32, 64]
WAVE_SHAPES = [(40, 128), (50, 128), (75, 192), (100, 256), (127, 256), (127, 512)]
WAVE_LOSSES = [512, 2048, 13649, 30000]
WAVE_WINDOW = 15000

# Losses of signal held at a constant with sparse samples far from it: every
# other constant of the constant part, which ends on 127
SPARSE_CONSTANTS = CONSTANTS[::2]
SPARSE_LOSSES = [512, 2048, 13649, 30000]

# Losses of signal that hold a square wave of amplitude A about a center,
# each value held for 1 to 4 symbols, checked over words 15,000 to 29,999
# after the return. Every word of a wave held 1 or 2 symbols makes three or
# more steps of 2 A and adapts.
SQUARE_CENTERS = [-32, -16, 0, 16, 32]
SQUARE_AMPLITUDES = [32, 48, 64]
SQUARE_HOLDS = [1, 2, 3, 4]
SQUARE_LOSSES = [512, 2048, 13649, 30000]

# Draws: the first two at the reset steps, the third at mu_thr 3
DRAWS = [(0, 2), (1, 2), (2, 3)]

SEED_BASE = 5000
SEED_STEP = 10
# Each draw adds 1,000 to a seed, so the seeds of one part stay within 1,000
CONSTANT_SEED_BASE = 20000
CONSTANT_SEED_STEP = 3
WAVE_SEED_BASE = 30000
WAVE_SEED_STEP = 3
SPARSE_SEED_BASE = 40000
SPARSE_SEED_STEP = 3
SQUARE_SEED_BASE = 50000
SQUARE_SEED_STEP = 3


def specs():
    index = 0
    for low, high in RANGES:
        for kind, words in KINDS:
            seed = SEED_BASE + SEED_STEP * index
            index += 1
            for draw, mu_thr in DRAWS:
                name = f'{kind}{words}_{high - low + 1}_mu{mu_thr}'
                yield draw, gr.Recovery(name, seed, mu_thr, words, low, high, kind == 'loss', True)


def constant_specs():
    index = 0
    runs = [(value, words, spread) for value in CONSTANTS for words in CONSTANT_LOSSES
            for spread in (0, NEAR)]
    runs += [(value, words, MIXED) for value in MIXED_CONSTANTS for words in CONSTANT_LOSSES]
    for value, words, spread in runs:
        seed = CONSTANT_SEED_BASE + CONSTANT_SEED_STEP * index
        index += 1
        low = max(-128, value - spread)
        high = min(127, value + spread)
        for draw, mu_thr in DRAWS:
            name = f'const{words}_{value:+d}_{spread}_mu{mu_thr}'
            yield draw, gr.Recovery(name, seed, mu_thr, words, low, high, True, True)


def wave_specs():
    index = 0
    for amplitude, period in WAVE_SHAPES:
        for center in WAVE_CENTERS:
            for words in WAVE_LOSSES:
                seed = WAVE_SEED_BASE + WAVE_SEED_STEP * index
                index += 1
                for draw, mu_thr in DRAWS:
                    name = f'wave{words}_{center:+d}_{amplitude}_{period}_mu{mu_thr}'
                    yield draw, gr.Recovery(name, seed, mu_thr, words, center - amplitude,
                                            center + amplitude, True, True, 'wave', period)


def sparse_specs():
    index = 0
    for value in SPARSE_CONSTANTS:
        for words in SPARSE_LOSSES:
            seed = SPARSE_SEED_BASE + SPARSE_SEED_STEP * index
            index += 1
            for draw, mu_thr in DRAWS:
                name = f'sparse{words}_{value:+d}_mu{mu_thr}'
                yield draw, gr.Recovery(name, seed, mu_thr, words, value, value, True, True,
                                        'sparse')


def square_specs():
    index = 0
    for amplitude in SQUARE_AMPLITUDES:
        for center in SQUARE_CENTERS:
            for hold in SQUARE_HOLDS:
                for words in SQUARE_LOSSES:
                    seed = SQUARE_SEED_BASE + SQUARE_SEED_STEP * index
                    index += 1
                    for draw, mu_thr in DRAWS:
                        name = f'square{words}_{center:+d}_{amplitude}_{hold}_mu{mu_thr}'
                        yield draw, gr.Recovery(name, seed, mu_thr, words, center - amplitude,
                                                center + amplitude, True, True, 'square', hold)


def run(draw, spec):
    window = WAVE_WINDOW if spec.kind in ('wave', 'square') else gr.CHECK_WORDS
    result = gr.run_case(spec, draw, None, window)
    return draw, spec, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--jobs', type=int, default=4, help='runs side by side')
    parser.add_argument('--ranges', type=int, nargs='*',
                        help='only these half-widths of the noise range (128 for full scale)')
    parser.add_argument('--part', choices=('all', 'noise', 'constant', 'mixed', 'wave', 'sparse',
                                           'square'),
                        default='all',
                        help='noise ranges, constant inputs (mixed included), the mixed runs '
                        'alone, waves, constants with sparse far samples, square waves, or '
                        'all of them')
    parser.add_argument('--words', type=int, nargs='*',
                        help='only losses and bursts of these lengths in words')
    parser.add_argument('--match', nargs='*',
                        help='only runs whose names hold one of these strings, such as '
                        '_-32_100_256')
    args = parser.parse_args()

    selected = []
    if args.part in ('all', 'noise'):
        selected += [(draw, spec) for draw, spec in specs()
                     if not args.ranges or spec.high + (spec.high == 127) in args.ranges]
    if args.part in ('all', 'constant'):
        selected += list(constant_specs())
    if args.part == 'mixed':
        selected += [(draw, spec) for draw, spec in constant_specs()
                     if spec.high - spec.low > 2 * NEAR]
    if args.part in ('all', 'wave'):
        selected += list(wave_specs())
    if args.part in ('all', 'sparse'):
        selected += list(sparse_specs())
    if args.part in ('all', 'square'):
        selected += list(square_specs())
    selected = [(draw, spec) for draw, spec in selected
                if (not args.words or spec.words in args.words)
                and (not args.match or any(text in spec.name for text in args.match))]
    assert len({gr.build_case(spec, draw).seed for draw, spec in selected}) == len(selected)

    started = time.time()
    with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run, draw, spec) for draw, spec in selected]
        outcomes = [future.result() for future in futures]

    print(f'Lanes with more decision errors in the check window, which starts 15,000 words '
          f'after the clean channel returned and lasts {gr.CHECK_WORDS:,} words '
          f'({WAVE_WINDOW:,} after a sine or square wave), than the same channel makes without the '
          'disturbance, and lanes not converged before the disturbance. Tap-1 and reflection '
          'signs are drawn per lane. A wave\'s range is its swing before clipping, and its '
          'period is in symbols; a square wave\'s period column holds the symbols for which '
          'it holds each value.')
    print(f'{"kind":6s}  {"words":>5s}  {"range":>10s}  {"period":>6s}  {"mu_thr":>6s}  '
          f'{"seed":>5s}  {"unsettled":>9s}  {"wrong":>5s}  errors per lane')
    failed = 0
    for draw, spec, result in outcomes:
        kind = ('const' if spec.high - spec.low <= 2 * MIXED else 'loss') if spec.loss else 'burst'
        if spec.kind != 'noise':
            kind = spec.kind
        period = str(spec.period) if spec.kind in ('wave', 'square') else '-'
        unsettled = sum(1 for row in result['rows'] if row['converged'])
        wrong = sum(1 for row in result['rows'] if row['window'] > row['reference'])
        errors = ' '.join(f'{row["window"]}/{row["reference"]}' if row['reference']
                          else str(row['window']) for row in result['rows'])
        failed += bool(result['failures'])
        print(f'{kind:6s}  {spec.words:5d}  {spec.low:+4d}..{spec.high:+4d}  {period:>6s}  '
              f'{spec.mu_thr:6d}  {result["seed"]:5d}  {unsettled:9d}  {wrong:5d}  {errors}')
    print(f'recovery sweep: {len(outcomes)} runs in {time.time() - started:.0f} s, '
          f'{failed} failed')
    if failed:
        raise SystemExit(f'recovery sweep: {failed} of {len(outcomes)} runs failed')
    print('recovery sweep: no lane of any run made more errors in its check window than '
          'without the disturbance')


if __name__ == '__main__':
    main()
