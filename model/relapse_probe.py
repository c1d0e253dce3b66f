#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# relapse_probe.py : a square-wave loss after a change of channel
# -----------------------------------------------------------------------------
"""Run one lane through a change of channel and then a square-wave loss.

Each run feeds one lane from reset 16,000 words of channel A, 2,000 words of
samples at 0, 40,000 words of channel B, 13,649 words of a square wave of +-64
about -32 with each value held 2 symbols, and 30,000 words of channel B again,
with tap 1, the floating taps and the targets adapting at the reset steps. A
sample is 12 L(d[n]) + h L(d[n-1]) + u[n] with u uniform over -1, 0 and 1.
Channel A has h of +3 or -3 and channel B of -6 or +5; a lane that changes
channel has a snapshot of channel A when the square wave comes. Beside it
run the same lane with channel B from the start, whose snapshot is of channel
B, and both without the monitor (its limit out of reach). The probe prints,
for each run, the errors over the 8,000 words before the square wave, over
the first 15,000 words after the return and over the 15,000 after those, the
last word with an error counted from the return, the restarts and the trials
that passed. It checks nothing and always exits 0 when the runs complete.
"""

import argparse
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import veranda_model as vm

A_WORDS, LOST_WORDS, B_WORDS, SQUARE_WORDS, BACK_WORDS = 16000, 2000, 40000, 13649, 30000
MAIN = 12
PAIRS = [(3, -6), (-3, 5)]
SEEDS = [1, 2, 3]
SQUARE_LOW, SQUARE_HIGH, SQUARE_HOLD = -96, 32, 2


def samples(seed, h_a, h_b, changed):
    words = A_WORDS + LOST_WORDS + B_WORDS + SQUARE_WORDS + BACK_WORDS
    symbols = np.random.default_rng([seed, 0]).integers(0, 8, size=(words, vm.SYMBOLS))
    levels = (2 * symbols - 7).reshape(-1)
    previous = np.concatenate(([-1], levels[:-1]))
    u = np.random.default_rng([seed, 1]).integers(-1, 2, size=levels.size)
    word = np.arange(levels.size) // vm.SYMBOLS
    h = np.where(word < A_WORDS + LOST_WORDS, h_a if changed else h_b, h_b)
    x = np.clip(MAIN * levels + h * previous + u, -128, 127).reshape(-1, vm.SYMBOLS)
    x[A_WORDS:A_WORDS + LOST_WORDS] = 0
    start = A_WORDS + LOST_WORDS + B_WORDS
    k = np.arange(SQUARE_WORDS * vm.SYMBOLS).reshape(SQUARE_WORDS, vm.SYMBOLS)
    upper = ((k + 1) // SQUARE_HOLD) % 2 == 0
    x[start:start + SQUARE_WORDS] = np.where(upper, SQUARE_HIGH, SQUARE_LOW)
    return symbols, x


def run(job):
    seed, h_a, h_b, changed, monitor = job
    symbols, x = samples(seed, h_a, h_b, changed)
    vm.LOCK_LIMIT = 16384 if monitor else 1 << 40
    lane = vm.DfeLane(2)
    lane.write(vm.REG_CTRL, 0x7 | 2 << 4 | 2 << 8 | 2 << 12)
    wrong = np.zeros(len(symbols), dtype=np.int64)
    for c in range(len(symbols) + 7):
        result = lane.step(c < len(symbols), x[c] if c < len(symbols) else [0] * vm.SYMBOLS)
        if result is not None and result.valid:
            w = c - 7
            wrong[w] = sum(1 for d, s in zip(result.decision, symbols[w]) if d != s)
    lost = A_WORDS + LOST_WORDS + B_WORDS
    back = lost + SQUARE_WORDS
    after = wrong[back:]
    errors = np.flatnonzero(after)
    return (job, int(wrong[lost - 8000:lost].sum()), int(after[:15000].sum()),
            int(after[15000:].sum()), int(errors[-1]) if errors.size else None,
            len(lane.restart_words), len(lane.trial_pass_words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--jobs', type=int, default=4, help='runs side by side')
    args = parser.parse_args()
    jobs = [(seed, h_a, h_b, changed, monitor) for seed in SEEDS for h_a, h_b in PAIRS
            for changed in (True, False) for monitor in (True, False)]
    with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(run, jobs))
    print('A square-wave loss of 13,649 words after 40,000 words on channel B, for a lane that '
          'began on channel A and one that began on B: errors over the 8,000 words before it, over words 0 to 14,999 and 15,000 to 29,999 after the return, '
          'the last word with an error after the return, restarts and trials passed.')
    print(f'{"seed":>4s}  {"h_a":>3s}  {"h_b":>3s}  {"channels":>8s}  {"monitor":>7s}  '
          f'{"before":>6s}  {"first":>6s}  {"second":>6s}  {"last":>6s}  {"restarts":>8s}  passed')
    for (seed, h_a, h_b, changed, monitor), before, first, second, last, restarts, passed \
            in outcomes:
        print(f'{seed:4d}  {h_a:+3d}  {h_b:+3d}  {"A, B" if changed else "B":>8s}  '
              f'{"on" if monitor else "off":>7s}  {before:6d}  {first:6d}  {second:6d}  '
              f'{"-" if last is None else last:>6}  {restarts:8d}  {passed:6d}')


if __name__ == '__main__':
    main()
