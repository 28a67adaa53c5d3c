#!/usr/bin/env python3
"""Hold the synthesized cell count to the planned size of about 31,000 cells."""

import sys

PLANNED = 31000
SPREAD = 0.15


def main():
    if len(sys.argv) != 2:
        print("usage: cell_count.py UNITS_REPORT")
        return 2
    total = None
    try:
        with open(sys.argv[1]) as report:
            for line in report:
                words = line.split()
                if words and words[0] == "total":
                    total = int(words[1])
    except OSError as error:
        print(f"cells: FAIL, cannot read {sys.argv[1]}: {error}")
        return 1
    if total is None:
        print(f"cells: FAIL, no total line in {sys.argv[1]}")
        return 1
    share = total / PLANNED - 1
    verdict = "PASS" if abs(share) <= SPREAD else "FAIL"
    print(f"cells: {verdict}, {total} synthesized cells against the planned {PLANNED} ({share:+.1%}, "
          f"at most {SPREAD:.0%} either way)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
