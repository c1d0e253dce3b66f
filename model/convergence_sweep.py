#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# convergence_sweep.py : convergence from reset, with and without the restart
# -----------------------------------------------------------------------------
"""Run one lane from reset on slowly opening eyes, with the lock monitor and without.

Each run feeds one lane 48,000 words of traffic from reset, with tap 1, the
floating taps and the targets adapting. The channel has a main cursor of 12 or
16 per level unit, a post-cursor of 0.20 to 0.50 of it, the reflections of one
of the workload case's lanes and Gaussian noise of 2.0, and the samples are
rounded and clipped to 8 bits. Each channel runs at the reset steps (mu_tap 2,
mu_thr 2) and at the workload's (mu_tap 2, mu_thr 3), ten draws each, once with
the lock monitor and once with its limit out of reach, which leaves adaptation
as it is without the restart. A run passes when the lane's error rate over
words 40,000 to 47,999 lies within 0.5 percentage points of the run without
the restart. The sweep fails when any run fails.
"""

import argparse
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_vectors as gv
import veranda_model as vm

WORDS = 48000
CHECK = (40000, 48000)
TOLERANCE = 0.005
POST_CURSORS = [0.20, 0.25, 0.30, 0.35, 0.40, 0.45, 0.50]
MAINS = [12, 16]
STEPS = [(2, 2), (2, 3)]
DRAWS = 10
NOISE = 2.0
SEED_BASE = 56000
# The reflections of the workload case's lanes, one set per draw in turn
REFLECTIONS = [
    [(32, 0.06)],
    [(40, -0.05), (56, 0.04)],
    [(48, 0.07)],
    [(32, 0.05), (56, -0.04)],
    [(48, -0.06)],
    [(40, 0.04), (48, 0.05)],
    [(56, 0.06)],
    [(32, -0.05), (40, 0.04)],
]


def samples(seed, main, h1, reflections):
    rng = np.random.default_rng([seed, 0])
    symbols = rng.integers(0, 8, size=(WORDS, vm.SYMBOLS))
    levels = (2 * symbols - 7).astype(np.float64).reshape(-1)
    n = levels.size

    def delayed(p):
        out = np.full(n, -1.0)
        out[p:] = levels[:n - p]
        return out

    analog = main * (levels + h1 * delayed(1))
    for position, gain in reflections:
        analog += main * gain * delayed(position)
    analog += np.random.default_rng([seed, 1]).normal(0.0, NOISE, n)
    x = np.clip(np.floor(analog + 0.5), -128, 127).astype(np.int64).reshape(-1, vm.SYMBOLS)
    return symbols, x


def run_lane(symbols, x, mu_tap, mu_thr, monitor, float_taps):
    vm.LOCK_LIMIT = 16384 if monitor else 1 << 40
    lane = vm.DfeLane(float_taps)
    lane.write(vm.REG_CTRL, gv.ctrl(mu_tap=mu_tap, mu_thr=mu_thr))
    wrong = np.zeros(WORDS, dtype=np.int64)
    idle = [0] * vm.SYMBOLS
    for c in range(WORDS + 7):
        result = lane.step(c < WORDS, x[c] if c < WORDS else idle)
        if result is not None and result.valid:
            w = c - 7
            wrong[w] = sum(1 for d, s in zip(result.decision, symbols[w]) if d != s)
    return wrong, lane


def run(job):
    main, h1, (mu_tap, mu_thr), draw, float_taps = job
    seed = SEED_BASE + 1000 * MAINS.index(main) + 100 * POST_CURSORS.index(h1) + draw
    symbols, x = samples(seed, main, h1, REFLECTIONS[draw % len(REFLECTIONS)])
    first, last = CHECK
    total = vm.SYMBOLS * (last - first)
    with_monitor, lane = run_lane(symbols, x, mu_tap, mu_thr, True, float_taps)
    without, _ = run_lane(symbols, x, mu_tap, mu_thr, False, float_taps)
    rate = with_monitor[first:last].sum() / total
    reference = without[first:last].sum() / total
    armed = lane.snapshot_words[0] if lane.snapshot_words else None
    return job, seed, rate, reference, armed, len(lane.restart_words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--jobs', type=int, default=4, help='runs side by side')
    parser.add_argument('--draws', type=int, default=DRAWS, help='draws per channel and steps')
    parser.add_argument('--float-taps', type=int, default=None,
                        help="floating taps, 2 to 6 (default: the package's)")
    args = parser.parse_args()
    float_taps = args.float_taps or gv.float_taps_from_package()

    jobs = [(main, h1, steps, draw, float_taps) for main in MAINS for h1 in POST_CURSORS
            for steps in STEPS for draw in range(args.draws)]
    started = time.time()
    with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(run, jobs))

    print(f'Convergence from reset over {WORDS:,} words, {float_taps} floating taps: error rate '
          f'over words {CHECK[0]:,} to {CHECK[1] - 1:,} with the lock monitor and with its '
          'limit out of reach, the valid word at which the lane armed, and its restarts.')
    print(f'{"main":>4s}  {"h1":>4s}  {"mu":>3s}  {"seed":>5s}  {"monitor":>7s}  '
          f'{"without":>7s}  {"armed":>6s}  {"restarts":>8s}  verdict')
    failed = 0
    worst = 0.0
    for (main, h1, (mu_tap, mu_thr), draw, _), seed, rate, reference, armed, restarts in outcomes:
        bad = abs(rate - reference) > TOLERANCE
        failed += bad
        worst = max(worst, abs(rate - reference))
        print(f'{main:4d}  {h1:4.2f}  {mu_tap}{mu_thr:>2d}  {seed:5d}  {100 * rate:6.2f}%  '
              f'{100 * reference:6.2f}%  {"-" if armed is None else armed:>6}  {restarts:8d}  '
              f'{"FAIL" if bad else "pass"}')
    unconverged = sum(1 for *_, rate, reference, armed, restarts in outcomes if armed is None)
    print(f'convergence sweep: {len(outcomes)} runs in {time.time() - started:.0f} s, largest '
          f'difference {100 * worst:.2f} percentage points, {unconverged} runs never armed, '
          f'{failed} failed')
    if failed:
        raise SystemExit(f'convergence sweep: {failed} of {len(outcomes)} runs differ by more '
                         f'than {100 * TOLERANCE:.1f} percentage points')
    print('convergence sweep: every run lies within 0.5 percentage points of the run without '
          'the restart')


if __name__ == '__main__':
    main()
