#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rechannel_sweep.py : convergence on a new channel after a loss of signal
# -----------------------------------------------------------------------------
"""Run one lane through a change of channel after a loss, with and without the restart.

Each run feeds one lane from reset 16,000 words of channel A, 2,000 words of
samples at 0 (the loss) and 96,000 words of channel B, with tap 1, the
floating taps and the targets adapting. A sample is main L(d[n]) + h L(d[n-1])
+ u[n], with L(d) = 2d - 7, d uniform over 0 to 7, h rounded per sample
product and u uniform over -1, 0 and 1, clipped to 8 bits. Channel A has a
post-cursor of 0.25 of the main cursor, of either sign; channel B one of 0.33,
0.42 or 0.50 of it, of the other sign or of the same sign. The main cursor is
12 or 16 per level unit. Each channel pair runs at the reset steps (mu_tap 2,
mu_thr 2) and at the workload's (mu_tap 2, mu_thr 3), ten draws each, once
with the lock monitor and once with its limit out of reach, which leaves
adaptation as it is without the restart. A run passes when the lane's error
rate over the last 8,000 words of channel B is at most 0.5 percentage points
above that of the run without the restart. The sweep fails when any run fails.

--model runs the model of another revision from its folder.
"""

import argparse
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True

vm = None

A_WORDS = 16000
LOSS_WORDS = 2000
B_WORDS = 96000
CHECK_WORDS = 8000
TOLERANCE = 0.005
MAINS = [12, 16]
A_POST = 0.25
B_POSTS = [0.33, 0.42, 0.50]
STEPS = [(2, 2), (2, 3)]
DRAWS = 10
SEED_BASE = 60000


def ctrl(mu_tap, mu_thr):
    """CTRL with all three groups adapting and rel_shift 2."""
    return 0x7 | mu_tap << 4 | mu_thr << 8 | 2 << 12


def samples(seed, main, h_a, h_b):
    words = A_WORDS + LOSS_WORDS + B_WORDS
    symbols = np.random.default_rng([seed, 0]).integers(0, 8, size=(words, vm.SYMBOLS))
    levels = (2 * symbols - 7).reshape(-1)
    previous = np.concatenate(([-1], levels[:-1]))
    u = np.random.default_rng([seed, 1]).integers(-1, 2, size=levels.size)
    word = np.arange(levels.size) // vm.SYMBOLS
    h = np.where(word < A_WORDS + LOSS_WORDS, h_a, h_b)
    x = main * levels + np.round(h * previous).astype(np.int64) + u
    x = np.clip(x, -128, 127).reshape(-1, vm.SYMBOLS)
    x[A_WORDS:A_WORDS + LOSS_WORDS] = 0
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


def converged(wrong):
    """First word of channel B from which no 1,000-word block is over 2% wrong."""
    blocks = wrong[A_WORDS + LOSS_WORDS:].reshape(-1, 1000).sum(axis=1)
    bad = np.flatnonzero(blocks > 0.02 * 1000 * vm.SYMBOLS)
    if bad.size and bad[-1] == blocks.size - 1:
        return None
    return 0 if not bad.size else 1000 * (int(bad[-1]) + 1)


def load_model(folder):
    global vm
    sys.path.insert(0, folder)
    import veranda_model
    vm = veranda_model


def run(job):
    folder, main, h_a, h_b, (mu_tap, mu_thr), seed, float_taps = job
    if vm is None:
        load_model(folder)
    symbols, x = samples(seed, main, h_a, h_b)
    with_monitor, lane = run_lane(symbols, x, mu_tap, mu_thr, True, float_taps)
    without, _ = run_lane(symbols, x, mu_tap, mu_thr, False, float_taps)
    total = vm.SYMBOLS * CHECK_WORDS
    rate = with_monitor[-CHECK_WORDS:].sum() / total
    reference = without[-CHECK_WORDS:].sum() / total
    back = A_WORDS + LOSS_WORDS
    on_b = sum(1 for w in lane.restart_words if w >= back)
    return job, rate, reference, len(lane.restart_words), on_b, converged(with_monitor), \
        converged(without)


def package_float_taps():
    text = (Path(__file__).resolve().parents[1] / 'rtl' / 'veranda_pkg.sv').read_text()
    match = re.search(r'localparam\s+int\s+FLOAT_TAPS\s*=\s*(\d+)\s*;', text)
    if match is None:
        raise SystemExit('FLOAT_TAPS not found in rtl/veranda_pkg.sv')
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--jobs', type=int, default=4, help='runs side by side')
    parser.add_argument('--draws', type=int, default=DRAWS, help='draws per channel pair and steps')
    parser.add_argument('--float-taps', type=int, default=None,
                        help="floating taps, 2 to 6 (default: the package's)")
    parser.add_argument('--model', default=str(Path(__file__).resolve().parent),
                        help='folder of veranda_model.py, for the model of another revision')
    args = parser.parse_args()
    load_model(args.model)
    float_taps = args.float_taps or package_float_taps()

    jobs = []
    for m, main in enumerate(MAINS):
        for a, sign_a in enumerate((1, -1)):
            for b, post in enumerate(B_POSTS):
                for s, same in enumerate((False, True)):
                    sign_b = sign_a if same else -sign_a
                    for steps in STEPS:
                        for draw in range(args.draws):
                            seed = SEED_BASE + 1000 * m + 500 * a + 100 * b + 50 * s + draw
                            jobs.append((args.model, main, sign_a * A_POST * main,
                                         sign_b * post * main, steps, seed, float_taps))
    started = time.time()
    with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(run, jobs))

    print(f'Change of channel after a loss, {float_taps} floating taps, model '
          f'{Path(args.model).resolve()}: {A_WORDS:,} words of channel A, {LOSS_WORDS:,} of '
          f'samples at 0 and {B_WORDS:,} of channel B. Error rate over the last '
          f'{CHECK_WORDS:,} words with the lock monitor and with its limit out of reach, '
          'restarts in all and on channel B, and the word of channel B from which no '
          '1,000-word block is over 2% wrong (- for never), with and without the restart.')
    print(f'{"main":>4s}  {"h_a":>6s}  {"h_b":>6s}  {"mu":>3s}  {"seed":>5s}  {"monitor":>7s}  '
          f'{"without":>7s}  {"restarts":>8s}  {"on B":>4s}  {"conv":>6s}  {"without":>7s}  '
          'verdict')
    failed = 0
    worst = 0.0
    later = earlier = 0
    for job, rate, reference, restarts, on_b, conv, conv_ref in outcomes:
        _, main, h_a, h_b, (mu_tap, mu_thr), seed, _ = job
        bad = rate - reference > TOLERANCE
        failed += bad
        worst = max(worst, rate - reference)
        if conv is not None and conv_ref is not None:
            later += conv > conv_ref
            earlier += conv < conv_ref
        print(f'{main:4d}  {h_a:+6.2f}  {h_b:+6.2f}  {mu_tap}{mu_thr:>2d}  {seed:5d}  '
              f'{100 * rate:6.2f}%  {100 * reference:6.2f}%  {restarts:8d}  {on_b:4d}  '
              f'{"-" if conv is None else conv:>6}  {"-" if conv_ref is None else conv_ref:>7}  '
              f'{"FAIL" if bad else "pass"}')
    print(f'rechannel sweep: {len(outcomes)} runs in {time.time() - started:.0f} s, largest '
          f'excess {100 * worst:.2f} percentage points, {later} runs converged later and '
          f'{earlier} earlier than without the restart, {failed} failed')
    if failed:
        raise SystemExit(f'rechannel sweep: {failed} of {len(outcomes)} runs exceed the run '
                         f'without the restart by more than {100 * TOLERANCE:.1f} percentage '
                         'points')
    print('rechannel sweep: every run lies within 0.5 percentage points of the run without '
          'the restart')


if __name__ == '__main__':
    main()
