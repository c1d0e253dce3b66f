#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# channel_errors.py : decision errors of one lane on a clean channel
# -----------------------------------------------------------------------------
"""Symbol errors of one adapting lane on the recovery cases' channel, without disturbance."""

import argparse
import collections
import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True

# Channel of the recovery cases
MAIN_CURSOR = 16
NOISE = 1
SETTLE = 4000


def run(vm, position, signs, control, seed, words):
    rng = random.Random(seed)
    lane = vm.DfeLane()
    lane.write(vm.REG_FPOS, position - 32)
    lane.write(vm.REG_CTRL, control)
    history = collections.deque([vm.IDLE_LEVEL] * 64, maxlen=64)
    sent = {}
    errors = []
    for w in range(words + 7):
        symbols = [rng.randrange(8) for _ in range(vm.SYMBOLS)]
        samples = []
        for d in symbols:
            samples.append(MAIN_CURSOR * vm.level(d) + signs[0] * vm.level(history[-1])
                           + signs[1] * vm.level(history[-position]) + rng.randint(-NOISE, NOISE))
            history.append(d)
        sent[w] = symbols
        result = lane.step(True, samples)
        word = w - 7
        if result is not None and word >= 0:
            wrong = sum(1 for a, b in zip(result.decision, sent.pop(word)) if a != b)
            if wrong and word >= SETTLE:
                errors.append((word, wrong))
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--model', default=str(Path(__file__).resolve().parent),
                        help='folder of veranda_model.py, for the model of another release')
    parser.add_argument('--position', type=int, default=40, help='reflection position, 32 to 63')
    parser.add_argument('--signs', type=int, nargs=2, default=(1, 1),
                        help='signs of the tap-1 ISI and of the reflection')
    parser.add_argument('--control', type=lambda text: int(text, 0), default=0x2227)
    parser.add_argument('--words', type=int, default=24000)
    parser.add_argument('seeds', type=int, nargs='+')
    args = parser.parse_args()

    sys.path.insert(0, args.model)
    import veranda_model as vm

    for seed in args.seeds:
        errors = run(vm, args.position, args.signs, args.control, seed, args.words)
        symbols = sum(wrong for _, wrong in errors)
        print(f'position {args.position}, signs {args.signs[0]:+d} {args.signs[1]:+d}, '
              f'CTRL {args.control:#06x}, seed {seed}: {symbols} symbol errors in '
              f'{(args.words - SETTLE) * vm.SYMBOLS} symbols from word {SETTLE} on')


if __name__ == '__main__':
    main()
