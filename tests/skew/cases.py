#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import dmr_model as model
import dmr_cases

# lanes 0 to 3 of the bench run from about 96 ppm above to 84 ppm below 16 MHz, and a
# symbol of 20 us (40 us at 25 kHz) leaves 60 (124) idle nibbles after its marker and samples
LANE_PS = 62494
SYMBOL_NS_50 = 20000
SYMBOL_NS_25 = 40000

OWNER = 0x5E0


def build(nibbles, direction, seed, spacing, idles=True):
    name = f"skew_{nibbles}_{direction}_{spacing}_{seed}"
    draw = random.Random(seed * 1000 + nibbles * 10 + spacing)
    moved = draw.randrange(4)
    case = model.Case(name, LANE_PS, SYMBOL_NS_50, SYMBOL_NS_25,
                      f"lane {moved} {nibbles} nibbles {direction} against the others, seed {seed}"
                      + ("" if idles else ", no idles"))

    # without idles every lane runs at lane 0's rate and the symbols follow back to back; the tick
    # falls 50 ps past a 100 ps step after a lane_clk0 edge, so never on an edge of the other lanes,
    # which trail lane 0 by multiples of 3.1 ns
    if not idles:
        case.full_rate(LANE_PS, 50 + 100 * draw.randrange(LANE_PS // 100))
    case.reset(model.RESET_ALL, first_access=False)
    case.tables(dmr_cases.uniform(4, 0, 30, 1120), spacing=spacing)
    case.check_status(lanes=0)
    case.ready(model.READY_HIGH)

    # an early lane sends without delay while the other three wait the skew
    for lane in range(4):
        late = (lane == moved) == (direction == "late")
        case.skew(lane, nibbles if late else 0)

    # the first symbol tick lands on a 100 ns step of the bench's timer, which sets the lane
    # and core clock phases at every symbol start
    case.wait_ns(draw.randrange(20000))

    # the lanes lock on a frame start that the skew loses, or without idles on a symbol-start
    # symbol, so deskew then waits from reset
    symbols = model.SPACINGS[spacing]["K"]
    if idles:
        case.frame(1, spacing=spacing, sent=1, outcome="missed")
    else:
        case.frame(1, spacing=spacing, sent=1, first=symbols - 1, outcome="missed")
    after_reset = case.frame(2, spacing=spacing)

    # a wrong INFO on one lane is a deskew error, so the next frame start goes through the wait
    case.frame(3, spacing=spacing, damage=model.DAMAGE_INFO, lane=draw.randrange(4),
               symbol=draw.randrange(1, 4), sent=4, outcome="abandoned")
    after_error = case.frame(4, spacing=spacing)
    following = case.frame(5, spacing=spacing)

    for index in (after_reset, after_error, following):
        number = case.frames[index]["number"]
        case.sync(index, 1)
        case.grant(number, 0, 2, OWNER + number, 0, last=False)
        case.grant(number, 2 * number, 3, OWNER + 16 + number, 1)

    # the last symbol must be complete before the drain timeout starts
    last_symbol_ns = case.symbol_ns[spacing] + 3000
    case.sync(following, symbols - 1, offset_ns=last_symbol_ns)
    case.end_with_counters(timeout_us=500)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--nibbles", type=int, required=True)
    parser.add_argument("--direction", choices=("early", "late"), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spacing", type=int, default=0)
    parser.add_argument("--no-idles", action="store_true", help="symbols back to back at the full lane rate")
    args = parser.parse_args()
    case = build(args.nibbles, args.direction, args.seed, args.spacing, not args.no_idles)
    model.write_case(case, args.out, "tests/skew/cases.py")
    print(case.name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
