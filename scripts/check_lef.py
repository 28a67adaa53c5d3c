#!/usr/bin/env python3
"""Hand-off LEF check of the Salal block against its routed DEF."""

import argparse
import math
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
FREE_LAYERS = {"TopMetal2", "TopVia2"}
# Minimum spacing of each layer in the kit's technology LEF (um)
MIN_SPACING = {"Metal1": 0.18, "Metal2": 0.21, "Metal3": 0.21, "Metal4": 0.21, "Metal5": 0.21, "TopMetal1": 1.64}
EDGE_RULES = [(r"^(syn_|clk_dec$|rst_dec_n$)", "north"), (r"^(cor_|esc_flag$)", "south"),
              (r"^(cfg_|clk_cfg$|rst_cfg_n$|scan_)", "west")]
TOLERANCE = 0.005
# Open area that rounds away on the block's outline (um2); one pin's clearance is about 0.6 um2
OPEN_AREA = 0.01


def statements(path):
    """Yield the words of each statement of a LEF file, comments removed."""
    words = []
    for line in open(path):
        line = line.split("#", 1)[0].replace(";", " ; ")
        parts = line.split()
        # Block heads and ends carry no semicolon
        if parts and not words and parts[0] in ("MACRO", "PIN", "PORT", "OBS", "END") and ";" not in parts:
            yield parts
            continue
        for word in parts:
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    if words:
        sys.exit(f"check_lef: the file ends inside a statement: {' '.join(words[:8])}")


def rect_of(words):
    """Box (x0, y0, x1, y1) of a RECT or POLYGON statement."""
    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
    if words[0] == "RECT":
        x0, y0, x1, y1 = numbers[:4]
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lef(path):
    """Macros of a LEF file: size, class, pins with their shapes, and obstructions."""
    macros = {}
    macro = pin = None
    layer = None
    section = None
    for words in statements(path):
        keyword = words[0]
        if keyword == "MACRO":
            macro = macros.setdefault(words[1], {"pins": {}, "obs": [], "size": None, "class": None})
            section = "macro"
        elif macro is None:
            continue
        elif keyword == "END" and len(words) > 1 and words[1] in macros:
            macro = None
        elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None
            section = "macro"
        elif keyword == "END":
            section = "pin" if section == "port" else "macro" if section == "obs" else section
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "CLASS" and section == "macro":
            macro["class"] = words[1]
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin:
            pin["use"] = words[1]
        elif keyword == "PORT":
            section = "port"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            shape = (layer, rect_of(words))
            if section == "port":
                pin["shapes"].append(shape)
            elif section == "obs":
                macro["obs"].append(shape)
            else:
                sys.exit(f"check_lef: a {keyword} outside a port or an obstruction: {' '.join(words)}")
        elif keyword == "VIA":
            sys.exit(f"check_lef: a VIA statement, which this check does not read: {' '.join(words)}")
    return macros


def read_def(path):
    """Die, signal pin names and TopMetal1 supply stripes (net, x0, y0, x1, y1) of a DEF file, in um."""
    design = {"pins": set(), "stripes": []}
    dbu = None
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) / dbu for n in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "PINS" and "+ SPECIAL" not in text:
            design["pins"].add(re.match(r"- (\S+)", text).group(1))
        elif section == "SPECIALNETS":
            net = re.match(r"- (\S+)", text).group(1)
            pattern = rf"{SUPPLY_LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
            for width, x0, y0, x1, y1 in re.findall(pattern, text):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                half = int(width) / 2
                xs, ys = sorted((int(x0), int(x1))), sorted((int(y0), int(y1)))
                if xs[0] == xs[1]:
                    box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
                else:
                    box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
                design["stripes"].append((net, tuple(round(v / dbu, 3) for v in box)))
    return design


def union_area(boxes, clip):
    """Area of the union of boxes inside the clip box."""
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3])) for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what):
        print(("PASS " if ok else "FAIL ") + what)
        if not ok:
            self.failures += 1


def gap(first, second):
    """Distance between two boxes, 0 where they touch or overlap."""
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def clearance(box, spacing, outline, to_edge):
    """Box around a pin shape that its layer's obstruction must leave open.

    A signal pin's clearance runs on to the nearest edge of the block, where the chip's router comes in.
    """
    box = list(box)
    if to_edge:
        gaps = [box[0] - outline[0], box[1] - outline[1], outline[2] - box[2], outline[3] - box[3]]
        side = gaps.index(min(gaps))
        box[side] = outline[side]
    return (max(outline[0], box[0] - spacing), max(outline[1], box[1] - spacing),
            min(outline[2], box[2] + spacing), min(outline[3], box[3] + spacing))


def edges_touched(box, die):
    """Die edges that a pin shape reaches."""
    touched = set()
    if abs(box[0] - die[0]) <= TOLERANCE:
        touched.add("west")
    if abs(box[2] - die[2]) <= TOLERANCE:
        touched.add("east")
    if abs(box[1] - die[1]) <= TOLERANCE:
        touched.add("south")
    if abs(box[3] - die[3]) <= TOLERANCE:
        touched.add("north")
    return touched


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off LEF of a block against its routed DEF")
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--macro", default="salal")
    args = parser.parse_args()
    print(f"check_lef: {args.lef} against {args.def_file}")

    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    result = Checker()
    result.check(list(macros) == [args.macro], f"one macro, {args.macro}, in the LEF ({', '.join(macros) or 'none'})")
    if args.macro not in macros:
        print(f"check_lef: {result.failures} failures")
        sys.exit(1)
    macro = macros[args.macro]

    # Outline
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    size = macro["size"]
    result.check(macro["class"] == "BLOCK", f"class {macro['class']}")
    result.check(size is not None and abs(size[0] - width) <= TOLERANCE and abs(size[1] - height) <= TOLERANCE,
                 f"size {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um" if size else "no SIZE")
    outline = (0.0, 0.0, width, height)

    # Signal pins: every DEF pin, on Metal1 to Metal5, on its own edge
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(design["pins"] - set(signals))
    extra = sorted(set(signals) - design["pins"])
    result.check(not missing and not extra,
                 f"{len(signals)} signal pins, as in the DEF" + (f", missing {missing[:4]}" if missing else "")
                 + (f", extra {extra[:4]}" if extra else ""))
    bare = sorted(name for name, pin in signals.items() if not pin["shapes"])
    result.check(not bare, "every signal pin has a shape" + (f", not {bare[:4]}" if bare else ""))
    high = sorted(name for name, pin in signals.items() if any(layer not in SIGNAL_LAYERS for layer, _ in pin["shapes"]))
    result.check(not high, "signal pins on Metal1 to Metal5" + (f", not {high[:4]}" if high else ""))
    touched = {name: set().union(*(edges_touched(box, outline) for _, box in pin["shapes"])) if pin["shapes"] else set()
               for name, pin in signals.items()}
    for pattern, edge in EDGE_RULES:
        names = [name for name in signals if re.match(pattern, name)]
        wrong = sorted(name for name in names if touched[name] != {edge})
        result.check(names and not wrong,
                     f"{len(names)} pins matching {pattern} on the {edge} edge" + (f", not {wrong[:4]}" if wrong else ""))
    unruled = sorted(name for name in signals if not any(re.match(pattern, name) for pattern, _ in EDGE_RULES))
    result.check(not unruled, "every signal pin has an edge rule" + (f", not {unruled[:4]}" if unruled else ""))
    east = sorted(name for name, edges in touched.items() if "east" in edges)
    result.check(not east, "no pin on the east edge" + (f", not {east[:4]}" if east else ""))

    # Supply pins: the TopMetal1 straps of VDD and VSS, as the DEF has them
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        if pin is None:
            result.check(False, f"supply pin {net} is missing")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        result.check(pin["use"] == use and layers == [SUPPLY_LAYER], f"{net} is USE {pin['use']} on {layers}")
        straps = sorted(tuple(round(v, 3) for v in box) for layer, box in pin["shapes"] if layer == SUPPLY_LAYER)
        wanted = sorted(box for name, box in design["stripes"] if name == net)
        far = [a for a, b in zip(straps, wanted) if max(abs(p - q) for p, q in zip(a, b)) > TOLERANCE]
        result.check(wanted and len(straps) == len(wanted) and not far,
                     f"{net}: {len(straps)} TopMetal1 shapes for the DEF's {len(wanted)} straps"
                     + (f", first apart at {far[0]}" if far else ""))

    # Obstructions: each layer closed over the block but for a clearance around its own pins
    for layer in SIGNAL_LAYERS + [SUPPLY_LAYER]:
        spacing = MIN_SPACING[layer]
        closed = [box for name, box in macro["obs"] if name == layer]
        shapes = [(name, box, pin["use"] not in ("POWER", "GROUND"))
                  for name, pin in macro["pins"].items() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        nearest = [(name, min((gap(box, obs) for obs in closed), default=math.inf)) for name, box, _ in shapes]
        touched = [name for name, distance in nearest if distance <= TOLERANCE]
        near = [name for name, distance in nearest if TOLERANCE < distance < spacing - TOLERANCE]
        result.check(not touched and not near,
                     f"{layer}: {len(shapes)} pin shapes at least {spacing} um from the obstruction"
                     + (f", {len(touched)} covered or touched, of {sorted(set(touched))[:4]}" if touched else "")
                     + (f", {len(near)} closer, of {sorted(set(near))[:4]}" if near else ""))
        windows = [clearance(box, spacing, outline, edge) for _, box, edge in shapes]
        uncovered = width * height - union_area(closed + windows, outline)
        result.check(uncovered < OPEN_AREA, f"{layer}: {max(uncovered, 0.0):.4f} um2 open outside the pin clearances")

    # TopMetal2 free for the chip's grid
    used = sorted({layer for layer, _ in macro["obs"]} & FREE_LAYERS
                  | {layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]} & FREE_LAYERS)
    result.check(not used, "nothing on TopMetal2" + (f", shapes on {used}" if used else ""))

    print(f"check_lef: {result.failures} failures")
    sys.exit(1 if result.failures else 0)


if __name__ == "__main__":
    main()
