#!/usr/bin/env python3
"""Pins of a LEF macro, and their comparison with a reference list."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lef import statements  # noqa: E402


def number(value):
    text = f"{float(value):.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def read_lef(path):
    """Outline line and the pin lines of the one macro of a LEF file."""
    macros = []
    outline = None
    lines = []
    pin = layer = None
    in_port = in_obs = False
    for words in statements(path):
        head = words[0] if words else ""
        if head == "MACRO":
            macros.append(words[1])
        elif head == "PIN" and macros and pin is None:
            pin = words[1]
        elif head == "PORT":
            in_port = True
        elif head == "OBS":
            in_obs = True
        elif head == "END":
            if in_port:
                in_port, layer = False, None
            elif in_obs:
                in_obs = False
            elif pin is not None and words[1:] == [pin]:
                pin = None
        elif head == "SIZE" and macros and pin is None:
            outline = f"MACRO {macros[-1]} SIZE {number(words[1])} BY {number(words[3])}"
        elif in_port and head == "LAYER":
            layer = words[1]
        elif in_port and head == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            if len(values) == 5:
                values = values[1:]
            x0, y0, x1, y1 = (float(value) for value in values)
            box = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
            lines.append(" ".join(["PIN", pin, layer] + [number(value) for value in box]))
        elif in_port and head in ("POLYGON", "VIA"):
            sys.exit(f"lef_pins: pin {pin} of {path} has a {head}, which this list does not hold")
    if len(macros) != 1:
        sys.exit(f"lef_pins: {path} holds {len(macros)} macros, not one")
    if outline is None:
        sys.exit(f"lef_pins: {path} gives no SIZE for {macros[0]}")
    return outline, sorted(lines)


def read_list(path):
    """Header, outline line and pin lines of a list written by this script."""
    header, outline, lines = [], None, []
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("#"):
            header.append(line)
        elif line.startswith("MACRO "):
            outline = line
        elif line.startswith("PIN "):
            lines.append(line)
        elif line.strip():
            sys.exit(f"lef_pins: {path} has a line that is no pin: {line}")
    if outline is None or not lines:
        sys.exit(f"lef_pins: {path} holds no outline or no pins")
    return header, outline, sorted(lines)


def shapes_by_pin(lines):
    pins = {}
    for line in lines:
        _, name, *shape = line.split()
        pins.setdefault(name, []).append(shape)
    return pins


def describe(shapes):
    return ", ".join(" ".join(shape) for shape in shapes)


def compare(reference_path, lef_path):
    header, want_outline, want_lines = read_list(reference_path)
    got_outline, got_lines = read_lef(lef_path)
    match = re.search(r"of (release \S+) \(commit (\w+)\)", " ".join(header))
    release = f"{match.group(1)} (commit {match.group(2)})" if match else reference_path
    print(f"pin-compare: {lef_path} against {release}, {reference_path}")

    differences = []
    if got_outline != want_outline:
        differences.append(f"outline: {want_outline} in {release}, {got_outline} here")
    want, got = shapes_by_pin(want_lines), shapes_by_pin(got_lines)
    for name in sorted(set(want) | set(got)):
        old, new = want.get(name), got.get(name)
        if old == new:
            continue
        if new is None:
            differences.append(f"{name}: missing, was {describe(old)}")
        elif old is None:
            differences.append(f"{name}: not in {release}, now {describe(new)}")
        elif len(old) == 1 and len(new) == 1:
            (old_layer, *old_box), (new_layer, *new_box) = old[0], new[0]
            moves = [round(float(b) - float(a), 4) for a, b in zip(old_box, new_box)]
            what = "moved" if old_layer == new_layer else f"moved from {old_layer} to {new_layer}"
            if moves[0] == moves[2] and moves[1] == moves[3]:
                what += f" by dx {number(moves[0])} dy {number(moves[1])} um"
            else:
                what += " and resized"
            differences.append(f"{name}: {what}, {describe(old)} -> {describe(new)}")
        else:
            lost = [shape for shape in old if shape not in new]
            gained = [shape for shape in new if shape not in old]
            differences.append(f"{name}: lost {describe(lost) or 'nothing'}, gained {describe(gained) or 'nothing'}")

    for line in differences:
        print(f"pin-compare: {line}")
    if differences:
        count = len(differences)
        print(f"PIN COMPARE FAIL: {count} difference{'' if count == 1 else 's'} against {release}")
        return 1
    print(f"PIN COMPARE PASS: the outline and {len(got)} pins of {len(got_lines)} rectangles equal {release}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="LEF file with one macro")
    parser.add_argument("--compare", metavar="LIST", help="compare with a list written by this script")
    parser.add_argument("--release", help="release that the LEF belongs to, for the list's header")
    parser.add_argument("--commit", help="commit that the LEF was built from, for the list's header")
    args = parser.parse_args()

    if args.compare:
        return compare(args.compare, args.lef)

    outline, lines = read_lef(args.lef)
    command = " ".join(["python3 scripts/lef_pins.py"] + sys.argv[1:])
    if args.release and args.commit:
        print(f"# Generated by {command}, from the hand-off LEF of release {args.release} (commit {args.commit})")
    else:
        print(f"# Generated by {command}")
    print(outline)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
