#!/usr/bin/env python3
"""Read-back of the Salal hand-off GDS in KLayout."""

import argparse
import os
import re
import sys

import klayout.db as db

SRAM_MASTERS = [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]
SRAM_COUNT = 8
FREE_LAYERS = ("TopVia2", "TopMetal2")

# Empty cells inside the SRAM layouts (bit-cell kit corners, edges and taps)
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def layer_numbers(map_file, names):
    """GDS layer numbers of the named layers, from the platform's layer map."""
    numbers = {}
    for line in open(map_file):
        words = line.split()
        if len(words) >= 4 and words[0] in names and words[2].isdigit():
            numbers.setdefault(words[0], int(words[2]))
    missing = [name for name in names if name not in numbers]
    if missing:
        sys.exit(f"gds: the layer map {map_file} lacks {missing}")
    return numbers


def read_die(def_file):
    """Die box of a DEF file in um."""
    dbu = None
    for line in open(def_file):
        if line.startswith("UNITS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / dbu for n in re.findall(r"-?\d+", line)]
            return tuple(numbers[:4])
    sys.exit(f"gds: no DIEAREA in {def_file}")


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what):
        print(("PASS " if ok else "FAIL ") + what)
        if not ok:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description="Read a hand-off GDS back and check its top cell, outline and layers")
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--top", default="salal")
    args = parser.parse_args()
    print(f"gds: reading {args.gds}")

    layout = db.Layout()
    layout.read(args.gds)
    result = Checker()

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    result.check(tops == [args.top], f"top cells {tops}, {args.top} wanted")
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: {result.failures} failures")
        sys.exit(1)
    die = read_die(args.def_file)
    box = top.dbbox()
    found = (box.left, box.bottom, box.right, box.top)
    result.check(all(abs(a - b) < 0.0005 for a, b in zip(found, die)),
                 "bounding box ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}), die ({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*found, *die))

    # Nothing on TopVia2 or TopMetal2, in any datatype and at any depth
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    numbers = layer_numbers(os.path.join(platform, "sg13g2.map"), FREE_LAYERS)
    for name, number in numbers.items():
        count = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == number:
                count += sum(1 for _ in top.begin_shapes_rec(index))
        result.check(count == 0, f"{count} shapes on {name} ({number}/*)")

    # Macros and standard cells: placed, and with a layout of their own
    used = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        used[name] = used.get(name, 0) + instance.size()
    srams = {master: used.get(master, 0) for master in SRAM_MASTERS}
    result.check(sum(srams.values()) == SRAM_COUNT and all(srams.values()),
                 f"{sum(srams.values())} SRAM instances of {len([m for m in srams if srams[m]])} masters")
    cells = {name: count for name, count in used.items() if name.startswith("sg13g2_")}
    result.check(len(cells) > 0, f"{sum(cells.values())} standard-cell instances of {len(cells)} masters")
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")
                   and cell.is_empty() and not ALLOWED_EMPTY.fullmatch(cell.name))
    result.check(not empty, f"{layout.cells()} cells, none empty" + (f", not {empty[:6]}" if empty else ""))
    for master in SRAM_MASTERS:
        cell = layout.cell(master)
        area = cell.dbbox().area() if cell else 0.0
        result.check(cell is not None and not cell.is_empty() and cell.child_cells() > 0,
                     f"{master}: {cell.child_cells() if cell else 0} child cells, {area:.0f} um2")

    print(f"gds: {result.failures} failures")
    sys.exit(1 if result.failures else 0)


if __name__ == "__main__":
    main()
