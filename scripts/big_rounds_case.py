#!/usr/bin/env python3
# Case with a round of 64 or more residual defects in every marker FIFO entry

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import gen_cases as gc  # noqa: E402
import salal_model as sm  # noqa: E402

# The marker FIFO entry of a round is its number since the reset, modulo 64. A big round every
# third round reaches all 64 entries, as 3 and 64 share no factor.
ENTRIES = 64
SPACING = 3
BURST_DEFECTS = 100
LEAST_RESIDUAL = 64


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: big_rounds_case.py DIR")
    gc.CASES = sys.argv[1]
    os.makedirs(gc.CASES, exist_ok=True)

    # Separate the bursts by empty rounds, so that no defect pairs across rounds
    generator = random.Random(707)
    pair, boundary = gc.default_tables()
    phase = gc.Phase("a")
    planes = [0, 0]
    for _ in range(ENTRIES):
        burst = 0
        for detector in generator.sample(range(sm.DETECTORS), BURST_DEFECTS):
            burst |= 1 << detector
        planes += [burst] + [0] * (SPACING - 1)
    phase.operations = gc.beats_from_planes(planes, first_round=10) + [("flush",)]

    # Check that every entry holds a big round once
    def check(_, model, kinds):
        entries = {r.index % ENTRIES for r in model.history if len(r.residual) >= LEAST_RESIDUAL}
        gc.require(len(entries) == ENTRIES, "big rounds reach only %d marker entries" % len(entries))
        print("big_rounds_case: %d marker entries hold a round of %d or more residual defects"
              % (len(entries), LEAST_RESIDUAL))

    # Write it under the local test, whose run applies one phase and no hooks
    print("big_rounds_case: writing %s/local" % gc.CASES)
    gc.write_case("local", pair, boundary, [phase], check)


if __name__ == "__main__":
    main()
