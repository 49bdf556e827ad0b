#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import dmr_model as model
import dmr_cases

# lane 3, the slowest of the bench's four, runs about 100 ppm above 16 MHz, and a symbol
# tick comes within a nanosecond of 260 (or 516) of its clocks, so symbols follow back to
# back at the full lane rate
LANE_PS = 62482
SYMBOL_NS_50 = 16249
SYMBOL_NS_25 = 32247

OWNER = 0x155


def build(length, frames, seed, spacing):
    name = f"throughput_{length}_{spacing}_{seed}"
    case = model.Case(name, LANE_PS, SYMBOL_NS_50, SYMBOL_NS_25,
                      f"{frames} back-to-back frames at the full lane rate, L = {length}, seed {seed}")
    case.reset(model.RESET_ALL, first_access=False)
    case.tables(dmr_cases.uniform(6, 0, 37, length), spacing=spacing)
    case.check_status(lanes=0)
    case.ready(model.READY_HIGH)

    # the first symbol tick lands on a 100 ns step of the bench's timer, which sets the lane
    # and core clock phases at every symbol start
    case.wait_ns(random.Random(seed).randrange(20000))

    indices = [case.frame(n % 16, spacing=spacing, seed=(seed * 31 + n) & 0xFFFF) for n in range(frames)]

    # the probe sends each frame's grant a set number of cycles after the frame is stored,
    # so the model takes the grant at the frame end and the stimulus holds no grant command
    for index in indices:
        case.advance(case.frames[index]["end"])
        number = case.frames[index]["number"]
        case.core.grant(model.grant_word(number, 0, 32, OWNER + number, 0))
        case.core.service()

    case.end_with_counters(timeout_us=frames * 1200 + 2000)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--length", type=int, default=16200)
    parser.add_argument("--frames", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spacing", type=int, default=0)
    args = parser.parse_args()
    case = build(args.length, args.frames, args.seed, args.spacing)
    model.write_case(case, args.out, "tests/throughput/cases.py")
    print(case.name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
