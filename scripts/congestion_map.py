#!/usr/bin/env python3
# Salal congestion map

import argparse
import os
import re
import struct
import sys
import zlib

EDGE = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")
BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def read_report(path):
    """Return (x0, y0, x1, y1, over, direction, nets) for every crowded gcell edge of a router report."""
    edges = []
    direction = nets = over = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                direction = "H" if "Horizontal" in line else "V"
            elif line.startswith("srcs:"):
                nets = [name[4:] for name in line[5:].split()]
            elif EDGE.match(line):
                over = int(EDGE.match(line).group(3))
            elif BOX.match(line):
                box = [float(value) for value in BOX.match(line).groups()]
                if over is None or nets is None:
                    sys.exit(f"congestion_map: edge without usage in {path}")
                edges.append((*box, over, direction, nets))
                direction = nets = over = None
    if direction is not None:
        sys.exit(f"congestion_map: {path} ends inside an entry")
    return edges


def read_def(path):
    """Return the die box and the placed macros (name, x, y, orient, master) of a DEF, in microns."""
    units = 1000
    die = None
    macros = []
    with open(path) as text:
        body = text.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", body)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    if not match:
        sys.exit(f"congestion_map: no DIEAREA in {path}")
    die = [int(value) / units for value in match.groups()]
    for match in re.finditer(r"- (\S+) (RM_IHPSG13\S+)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", body):
        name, master, x, y, orient = match.groups()
        macros.append((name, int(x) / units, int(y) / units, orient, master))
    return die, macros


def macro_size(master):
    """Return the width and height of an SRAM from its LEF, the platform's copy first."""
    for folder in (os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef"),
                   os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")):
        path = os.path.join(folder, f"{master}.lef")
        if os.path.exists(path):
            with open(path) as lef:
                match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read())
            if match:
                return float(match.group(1)), float(match.group(2))
    return None


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the crowded gcell edges of a global route over the die")
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--scale", type=float, default=0.5, help="pixels per micron")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    edges = read_report(args.report)
    die, macros = read_def(args.def_file)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour, frame=False):
        px0, px1 = int((x0 - die[0]) * args.scale), int((x1 - die[0]) * args.scale)
        py0, py1 = int((die[3] - y1) * args.scale), int((die[3] - y0) * args.scale)
        for py in range(max(py0, 0), min(py1 + 1, height)):
            for px in range(max(px0, 0), min(px1 + 1, width)):
                if frame and py0 < py < py1 and px0 < px < px1:
                    continue
                offset = (py * width + px) * 3
                pixels[offset:offset + 3] = bytes(colour)

    # Shade each gcell by the tracks over capacity on its edges
    load = {}
    for x0, y0, x1, y1, over, _, _ in edges:
        key = (round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3))
        load[key] = load.get(key, 0) + over
    for (x0, y0, x1, y1), over in load.items():
        level = min(over / 8.0, 1.0)
        fill(x0, y0, x1, y1, (255, int(220 * (1 - level)), int(120 * (1 - level))))

    # Frame the macros and the die
    for name, x, y, orient, master in macros:
        size = macro_size(master)
        if size is None:
            sys.exit(f"congestion_map: unknown macro {master}")
        w, h = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        fill(x, y, x + w, y + h, (40, 60, 160), frame=True)
    fill(die[0], die[1], die[2], die[3], (0, 0, 0), frame=True)
    write_png(args.png_file, pixels, width, height)

    # Sum the tracks over capacity in bands of 100 um along the long axis
    total = sum(over for *_, over, _, _ in edges)
    print(f"congestion_map: {len(edges)} crowded edges, {total} tracks over {args.title}")
    bands = {}
    for x0, _, x1, _, over, _, _ in edges:
        band = int(((x0 + x1) / 2) // 100) * 100
        bands[band] = bands.get(band, 0) + over
    for band in sorted(bands):
        print(f"congestion_map: x {band:5d}-{band + 100:5d} um: {bands[band]:6d} tracks over")


if __name__ == "__main__":
    main()
