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

--part workload runs the workload case's eight channels instead (main cursor
16, post-cursor 0.20 + 0.20 l / 7 for lane l, its reflections and noise of
2.0) for 24,000 words, with draws 101 to 110 and both step settings, and
checks words 20,000 to 23,999. --model runs the model of another revision
from its folder.
"""

import argparse
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

vm = None

WORDS = 48000
CHECK = (40000, 48000)
WORKLOAD_WORDS = 24000
WORKLOAD_CHECK = (20000, 24000)
WORKLOAD_DRAWS = range(101, 111)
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


def ctrl(mu_tap, mu_thr):
    """CTRL with all three groups adapting and rel_shift 2."""
    return 0x7 | mu_tap << 4 | mu_thr << 8 | 2 << 12


def samples(seed, main, h1, reflections, words):
    rng = np.random.default_rng([seed, 0])
    symbols = rng.integers(0, 8, size=(words, vm.SYMBOLS))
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
    words = len(symbols)
    lane = vm.DfeLane(float_taps)
    lane.write(vm.REG_CTRL, ctrl(mu_tap, mu_thr))
    wrong = np.zeros(words, dtype=np.int64)
    idle = [0] * vm.SYMBOLS
    for c in range(words + 7):
        result = lane.step(c < words, x[c] if c < words else idle)
        if result is not None and result.valid:
            w = c - 7
            wrong[w] = sum(1 for d, s in zip(result.decision, symbols[w]) if d != s)
    return wrong, lane


def load_model(folder):
    global vm
    sys.path.insert(0, folder)
    import veranda_model
    vm = veranda_model


def run(job):
    folder, label, main, h1, reflections, (mu_tap, mu_thr), seed, float_taps, words, check = job
    if vm is None:
        load_model(folder)
    symbols, x = samples(seed, main, h1, reflections, words)
    first, last = check
    total = vm.SYMBOLS * (last - first)
    with_monitor, lane = run_lane(symbols, x, mu_tap, mu_thr, True, float_taps)
    without, _ = run_lane(symbols, x, mu_tap, mu_thr, False, float_taps)
    rate = with_monitor[first:last].sum() / total
    reference = without[first:last].sum() / total
    snapshots = getattr(lane, 'snapshot_words', [])
    armed = snapshots[0] if snapshots else None
    return job, rate, reference, armed, len(lane.restart_words)


def package_float_taps():
    text = (Path(__file__).resolve().parents[1] / 'rtl' / 'veranda_pkg.sv').read_text()
    match = re.search(r'localparam\s+int\s+FLOAT_TAPS\s*=\s*(\d+)\s*;', text)
    if match is None:
        raise SystemExit('FLOAT_TAPS not found in rtl/veranda_pkg.sv')
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--jobs', type=int, default=4, help='runs side by side')
    parser.add_argument('--draws', type=int, default=DRAWS, help='draws per channel and steps')
    parser.add_argument('--float-taps', type=int, default=None,
                        help="floating taps, 2 to 6 (default: the package's)")
    parser.add_argument('--part', choices=('sweep', 'workload'), default='sweep',
                        help='the sweep of post-cursors, or the workload channels')
    parser.add_argument('--model', default=str(Path(__file__).resolve().parent),
                        help='folder of veranda_model.py, for the model of another revision')
    args = parser.parse_args()
    load_model(args.model)
    float_taps = args.float_taps or package_float_taps()

    if args.part == 'sweep':
        jobs = [(args.model, f'{main:4d}  {h1:4.2f}', main, h1,
                 REFLECTIONS[draw % len(REFLECTIONS)], steps,
                 SEED_BASE + 1000 * MAINS.index(main) + 100 * POST_CURSORS.index(h1) + draw,
                 float_taps, WORDS, CHECK)
                for main in MAINS for h1 in POST_CURSORS for steps in STEPS
                for draw in range(args.draws)]
        words, check = WORDS, CHECK
    else:
        jobs = [(args.model, f'lane {l}  {0.20 + 0.20 * l / 7:4.2f}', 16, 0.20 + 0.20 * l / 7,
                 REFLECTIONS[l], steps, 100 * seed + l, float_taps, WORKLOAD_WORDS,
                 WORKLOAD_CHECK)
                for l in range(vm.LANES) for steps in STEPS for seed in WORKLOAD_DRAWS]
        words, check = WORKLOAD_WORDS, WORKLOAD_CHECK
    started = time.time()
    with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(run, jobs))

    print(f'Convergence from reset over {words:,} words, {float_taps} floating taps, model '
          f'{Path(args.model).resolve()}: error rate over words {check[0]:,} to '
          f'{check[1] - 1:,} with the lock monitor and with its limit out of reach, the '
          'valid word at which the lane armed, and its restarts.')
    print(f'{"channel":>10s}  {"mu":>3s}  {"seed":>5s}  {"monitor":>7s}  '
          f'{"without":>7s}  {"armed":>6s}  {"restarts":>8s}  verdict')
    failed = 0
    worst = 0.0
    for job, rate, reference, armed, restarts in outcomes:
        label, (mu_tap, mu_thr), seed = job[1], job[5], job[6]
        bad = abs(rate - reference) > TOLERANCE
        failed += bad
        worst = max(worst, abs(rate - reference))
        print(f'{label}  {mu_tap}{mu_thr:>2d}  {seed:5d}  {100 * rate:6.2f}%  '
              f'{100 * reference:6.2f}%  {"-" if armed is None else armed:>6}  {restarts:8d}  '
              f'{"FAIL" if bad else "pass"}')
    unarmed = sum(1 for *_, armed, restarts in outcomes if armed is None)
    restarted = sum(1 for *_, restarts in outcomes if restarts)
    print(f'convergence sweep: {len(outcomes)} runs in {time.time() - started:.0f} s, largest '
          f'difference {100 * worst:.2f} percentage points, {unarmed} runs never armed, '
          f'{restarted} runs restarted, {failed} failed')
    if failed:
        raise SystemExit(f'convergence sweep: {failed} of {len(outcomes)} runs differ by more '
                         f'than {100 * TOLERANCE:.1f} percentage points')
    print('convergence sweep: every run lies within 0.5 percentage points of the run without '
          'the restart')


if __name__ == '__main__':
    main()
