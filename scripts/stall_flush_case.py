#!/usr/bin/env python3
# Backpressure case with a flush at the held-round limit

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import gen_cases as gc  # noqa: E402

# Flush after the 64th beat, which fills the stall to 62 held rounds, because rounds 0 and 1 are
# committed before cor_ready falls. The backpressure case must keep its seed and order for this.
BEATS_AT_LIMIT = 64


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: stall_flush_case.py DIR")
    gc.CASES = sys.argv[1]
    os.makedirs(gc.CASES, exist_ok=True)

    # Build phase a of the backpressure case with the flush added
    generator = random.Random(505)
    pair, boundary = gc.default_tables()
    phase = gc.Phase("a")
    planes = []
    previous = 0
    for number in range(170):
        previous = gc.isolated_plane(generator, generator.randrange(1, 3), generator.randrange(2), previous)
        planes.append(previous)
    operations = gc.beats_from_planes(planes)
    phase.operations = (operations[:40] + [("hook", 1)] + operations[40:BEATS_AT_LIMIT] + [("flush",)]
                        + operations[BEATS_AT_LIMIT:] + [("flush",)])

    # Copy phase b unchanged
    full = gc.Phase("b")
    first = gc.isolated_plane(generator, 12, 0, 0)
    second = gc.isolated_plane(generator, 12, 0, first)
    loaded = gc.beats_from_planes([first if number % 2 == 0 else second for number in range(100)], first_round=5)
    full.operations = loaded[:16] + [("hook", 2)] + loaded[16:] + [("flush",)]

    print("stall_flush_case: writing %s/backpressure" % gc.CASES)
    gc.write_case("backpressure", pair, boundary, [phase, full])


if __name__ == "__main__":
    main()
