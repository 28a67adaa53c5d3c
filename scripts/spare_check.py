#!/usr/bin/env python3
# Salal spare cell check
# Usage: spare_check.py DEF [--reach UM] [--unused]
#   Every register must have a complete cluster within the reach. With --unused, the cluster must also be unused:
#   every input of its cells still on one of the cluster's own tie nets.

import argparse
import math
import re
import sys

MIX = {
    "sg13g2_inv_1": 3,
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2,
    "sg13g2_a21o_1": 1,
    "sg13g2_a22oi_1": 1,
    "sg13g2_xor2_1": 1,
    "sg13g2_mux2_1": 1,
    "sg13g2_buf_2": 1,
    "sg13g2_sdfrbpq_1": 2,
}
OUTPUTS = {"Q", "X", "Y", "L_LO", "L_HI"}


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not units or not components or not nets:
        sys.exit(f"spares: {path} has no UNITS, COMPONENTS or NETS section")
    dbu = int(units.group(1))

    cells = {}
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            cells[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu)

    pin_net = {}
    for entry in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            pin_net[(inst.replace("\\", ""), pin)] = net
    return cells, pin_net


def read_liberty(path):
    """Area and leakage (in the library's power unit) of every cell."""
    text = open(path).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?([0-9.]*)\s*([a-zA-Z]+)"?', text)
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = text[match.end():match.end() + 4000]
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
        leakage = re.search(r"\bcell_leakage_power\s*:\s*([0-9.eE+-]+)", body)
        if area and leakage:
            cells[match.group(1)] = (float(area.group(1)), float(leakage.group(1)))
    if not cells or not unit:
        sys.exit(f"spares: no cell area, leakage or leakage unit in {path}")
    return cells, (unit.group(1) or "1") + unit.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--unused", action="store_true")
    parser.add_argument("--liberty", help="library for the spares' area and leakage")
    args = parser.parse_args()

    cells, pin_net = read_def(args.def_file)
    print(f"spares: read {len(cells)} cells from {args.def_file}")

    # Group the spare cells by cluster
    clusters = {}
    for name, (master, x, y) in cells.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((name, master, x, y))
    if not clusters:
        sys.exit("spares: no spare cell in the layout")

    # Judge each cluster: complete, and unused if every input is on its own tie nets
    complete = {}
    unused = {}
    used_cells = []
    area_cells = 0
    for number, members in sorted(clusters.items()):
        counts = {}
        for name, master, x, y in members:
            counts[master] = counts.get(master, 0) + 1
        missing = {master: count - counts.get(master, 0) for master, count in MIX.items() if counts.get(master, 0) < count}
        complete[number] = not missing
        if missing:
            print(f"spares: cluster {number:02d} misses {missing}")
        tie_prefix = f"spare_{number:02d}_tie"
        all_tied = True
        for name, master, x, y in members:
            if master.startswith("sg13g2_tie"):
                continue
            area_cells += 1
            pins = [(inst, pin) for (inst, pin) in pin_net if inst == name and pin not in OUTPUTS]
            tied = all(pin_net[key].startswith(tie_prefix) for key in pins)
            driven = any((name, pin) in pin_net for pin in OUTPUTS)
            if not tied or driven:
                all_tied = False
                used_cells.append(name)
        unused[number] = complete[number] and all_tied
    print(f"spares: {len(clusters)} clusters, {sum(complete.values())} complete, {sum(unused.values())} unused")
    if args.liberty:
        library, unit = read_liberty(args.liberty)
        members = [master for cluster in clusters.values() for name, master, x, y in cluster]
        unknown = sorted({master for master in members if master not in library})
        if unknown:
            sys.exit(f"spares: no area or leakage for {unknown} in {args.liberty}")
        area = sum(library[master][0] for master in members)
        leakage = sum(library[master][1] for master in members)
        print(f"spares: {len(members)} cells, {area:.1f} um2, leakage {leakage:.4g} x {unit} ({args.liberty})")
    for name in sorted(used_cells):
        print(f"spares: in use {name} ({cells[name][0]})")

    # Place each cluster at the mean of its cells
    centres = {}
    for number, members in clusters.items():
        centres[number] = (sum(m[2] for m in members) / len(members), sum(m[3] for m in members) / len(members))

    # Measure every register's distance to the nearest qualifying cluster
    qualifying = [n for n in clusters if (unused[n] if args.unused else complete[n])]
    registers = [(name, x, y) for name, (master, x, y) in cells.items()
                 if master.startswith("sg13g2_sdfrbpq") and not name.startswith("spare_")]
    if not registers:
        sys.exit("spares: no register in the layout")
    worst = 0.0
    worst_name = ""
    far = 0
    for name, x, y in registers:
        distance = min((math.hypot(x - centres[n][0], y - centres[n][1]) for n in qualifying), default=math.inf)
        if distance > worst:
            worst, worst_name = distance, name
        if distance > args.reach:
            far += 1
    kind = "unused" if args.unused else "complete"
    print(f"spares: {len(registers)} registers, farthest {worst:.1f} um from a {kind} cluster ({worst_name})")
    if far:
        print(f"SPARES FAIL: {far} registers are over {args.reach:.0f} um from a {kind} cluster")
        return 1
    print(f"SPARES PASS: every register within {args.reach:.0f} um of a {kind} cluster")
    return 0


if __name__ == "__main__":
    sys.exit(main())
