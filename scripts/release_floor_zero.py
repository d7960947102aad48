#!/usr/bin/env python3
"""Detections after a floor release from a floor of zero, on the model.

Release 2.1's specification (Pulse detector, Release 2.1, Bound for a steady
interferer) bounds the detections of a constant interferer after the trip
by N(T) = ceil(ln(T / (T - 16)) / ln(4/3)) + 1. This script counts them on
release 2.1's bit-exact model (the patched copy that make eco-source
writes): zero input up to sample 255, then a constant interferer of the
given power on every element, which holds the floor at zero until its run
trips at sample 1279; from there the count runs on at every THRESH from
0x11 to 0xFF. It prints, per interferer, the THRESH values at which the
count reaches N(T) and the number at which it falls short (a count over
N(T) is reported on its own line and counted in neither), and the count at
each THRESH. It exits 1 if a count passes N(T) or the run does not trip from a
floor of zero, and 0 otherwise. It is a measurement for a run record.

Usage: release_floor_zero.py MODEL_DIR [I,Q ...]
"""

import os
import pickle
import sys

START = 255
DEFAULT_INTERFERERS = [(1, 0), (1, 1), (1000, 0)]


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    model_dir = os.path.abspath(sys.argv[1])
    sys.path.insert(0, model_dir)
    import gen_cases as gen
    import test_rules as rules

    # the patched generator's bound and the patched self-tests' block and feed
    if not all(hasattr(rules, name) for name in ("constant_block", "feed", "run_length")) \
            or not hasattr(gen, "detection_bound"):
        print(f"{model_dir}: no floor release in this model's generator and self-tests")
        return 1
    bound = gen.detection_bound

    interferers = DEFAULT_INTERFERERS
    if len(sys.argv) > 2:
        interferers = [tuple(int(v) for v in arg.split(",")) for arg in sys.argv[2:]]

    status = 0
    trip = START + rules.run_length(START)
    for interferer in interferers:
        power = interferer[0] ** 2 + interferer[1] ** 2
        block = rules.constant_block(0x11)
        rules.feed(block, (0, 0), START)
        rules.feed(block, interferer, trip - START + 1)
        record = block.trace[trip]
        if not record.get("release", [False])[0] or record["floor"][0] != 0:
            print(f"interferer {interferer}: no trip at {trip} from a floor of zero")
            status = 1
            continue
        block.trace = []
        block.outputs = []
        snapshot = pickle.dumps(block)
        reached = []
        short = []
        counts = []
        for thresh in range(0x11, 0x100):
            copy = pickle.loads(snapshot)
            for e in range(4):
                copy.regs[gen.element_register(e, gen.THRESH)] = thresh
            rules.feed(copy, interferer, 40)
            detected = [j + 1 for j, slot in enumerate(copy.trace)
                        if slot["bits"][0][0]]
            count = len(detected)
            limit = bound(thresh)
            if detected != list(range(1, count + 1)):
                print(f"interferer {interferer} THRESH {thresh:#04x}: "
                      f"detections not contiguous after the trip: {detected}")
                status = 1
            if count > limit:
                print(f"interferer {interferer} THRESH {thresh:#04x}: "
                      f"{count} detections, over N(T) = {limit}")
                status = 1
            if count == limit:
                reached.append(thresh)
            elif count < limit:
                short.append(thresh)
            counts.append(f"{thresh:#04x}:{count}/{limit}")
            if thresh == 0x15:
                floors = [slot["floor"][0] for slot in copy.trace[:8]]
                print(f"interferer {interferer} power {power} THRESH 0x15: "
                      f"floors after samples d+1.. {floors}")
        print(f"interferer {interferer} power {power}: N(T) reached at "
              f"{len(reached)} THRESH values "
              f"{' '.join(f'{t:#04x}' for t in reached) or '-'}; "
              f"N(T) - 1 or fewer at {len(short)}")
        print(f"  count/N(T): {' '.join(counts)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
