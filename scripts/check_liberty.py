#!/usr/bin/env python3
"""Hand-off Liberty check of the Salal block against its routed DEF."""

import argparse
import re
import sys

CLOCKS = {"clk_dec", "clk_cfg"}
DOMAINS = [(r"^(syn_|cor_|esc_flag$|rst_dec_n$|scan_(in|out)\[[0-6]\]$)", "clk_dec"),
           (r"^(cfg_|rst_cfg_n$|scan_(in|out)\[7\]$)", "clk_cfg")]

# Inputs whose checks the model leaves out on purpose, and why
PARTIAL_INPUTS = {
    "rst_dec_n": ({"setup_rising"}, "hold is a false path from the asynchronous reset"),
    "rst_cfg_n": ({"setup_rising"}, "hold is a false path from the asynchronous reset"),
    "scan_en": (set(), "held constant by case analysis in the mode that the model is written for"),
    "scan_mode": (set(), "held constant by case analysis in the mode that the model is written for"),
}


def groups(text):
    """Tree of (head, attributes, children) of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = ("root", {}, [])
    stack = [root]
    for token in re.finditer(r'([^{};]+)\{|\}|([^{};]+);', text):
        if token.group(1) is not None:
            group = (token.group(1).strip(), {}, [])
            stack[-1][2].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            if len(stack) == 1:
                sys.exit("check_liberty: a closing brace without its group")
            stack.pop()
        else:
            statement = token.group(2).strip()
            match = re.fullmatch(r"(\w+)\s*:\s*(.*)", statement, flags=re.S)
            if match:
                stack[-1][1][match.group(1)] = match.group(2).strip().strip('"')
            elif statement and not re.fullmatch(r"\w+\s*\(.*\)", statement, flags=re.S):
                sys.exit(f"check_liberty: unparsed statement: {statement[:80]}")
    if len(stack) != 1:
        sys.exit(f"check_liberty: {len(stack) - 1} groups are not closed")
    return root


def head_name(head):
    match = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)', head)
    return (match.group(1), match.group(2)) if match else (head, "")


def read_def(path):
    """Die area in um2 and the direction of each signal pin of a DEF file."""
    dbu = None
    pins = {}
    section = False
    statement = ""
    for line in open(path):
        if line.startswith("UNITS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / dbu for n in re.findall(r"-?\d+", line)]
            area = (numbers[2] - numbers[0]) * (numbers[3] - numbers[1])
        elif line.startswith("PINS"):
            section = True
        elif line.startswith("END PINS"):
            section = False
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                if "+ SPECIAL" not in statement:
                    name = re.search(r"- (\S+)", statement).group(1)
                    pins[name] = re.search(r"\+ DIRECTION (\w+)", statement).group(1).lower()
                statement = ""
    return area, pins


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what):
        print(("PASS " if ok else "FAIL ") + what)
        if not ok:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description="Check a hand-off Liberty model of a block against its routed DEF")
    parser.add_argument("lib")
    parser.add_argument("def_file")
    parser.add_argument("--cell", default="salal")
    args = parser.parse_args()
    print(f"check_liberty: {args.lib} against {args.def_file}")

    root = groups(open(args.lib).read())
    die_area, def_pins = read_def(args.def_file)
    result = Checker()
    libraries = [group for group in root[2] if head_name(group[0])[0] == "library"]
    cells = [group for library in libraries for group in library[2] if head_name(group[0]) == ("cell", args.cell)]
    result.check(len(libraries) == 1 and len(cells) == 1, f"{len(libraries)} library with {len(cells)} cell {args.cell}")
    if len(cells) != 1:
        print(f"check_liberty: {result.failures} failures")
        sys.exit(1)
    cell = cells[0]

    # Area of the die
    area = float(cell[1].get("area", "nan"))
    result.check(abs(area - die_area) < 0.01, f"area {area:.3f} um2, die {die_area:.3f} um2")

    # Pins as in the DEF
    pins = {head_name(group[0])[1]: group for group in cell[2] if head_name(group[0])[0] == "pin"}
    for bus in (group for group in cell[2] if head_name(group[0])[0] == "bus"):
        for group in bus[2]:
            if head_name(group[0])[0] == "pin":
                pins[head_name(group[0])[1]] = (group[0], {**bus[1], **group[1]}, group[2])
    missing = sorted(set(def_pins) - set(pins))
    extra = sorted(set(pins) - set(def_pins))
    result.check(not missing and not extra, f"{len(pins)} pins, as in the DEF"
                 + (f", missing {missing[:4]}" if missing else "") + (f", extra {extra[:4]}" if extra else ""))
    turned = sorted(name for name in set(pins) & set(def_pins) if pins[name][1].get("direction") != def_pins[name])
    result.check(not turned, "pin directions as in the DEF" + (f", not {turned[:4]}" if turned else ""))

    def arcs(name):
        return [(timing[1].get("timing_type", "combinational"), timing[1].get("related_pin", ""))
                for timing in pins[name][2] if head_name(timing[0])[0] == "timing"]

    def domain(name):
        return next((clock for pattern, clock in DOMAINS if re.match(pattern, name)), None)

    # Clock pins with their insertion delay
    clocks = sorted(name for name, pin in pins.items() if pin[1].get("clock") == "true")
    result.check(set(clocks) == CLOCKS, f"clock pins {clocks}")
    for name in sorted(CLOCKS & set(pins)):
        types = {kind for kind, _ in arcs(name)}
        result.check({"min_clock_tree_path", "max_clock_tree_path"} <= types,
                     f"{name} has its insertion delay ({', '.join(sorted(types))})")

    # Setup and hold at every data input, against its own clock
    inputs = sorted(name for name, pin in pins.items() if pin[1].get("direction") == "input" and name not in CLOCKS)
    lacking = []
    for name in inputs:
        wanted, reason = PARTIAL_INPUTS.get(name, ({"setup_rising", "hold_rising"}, ""))
        found = {kind for kind, related in arcs(name) if kind in ("setup_rising", "hold_rising") and related == domain(name)}
        if found != wanted:
            lacking.append(f"{name} has {sorted(found)}")
        elif reason:
            print(f"note: {name} has {sorted(found) or 'no checks'}, because {reason}")
    result.check(not lacking, f"{len(inputs)} data inputs have setup and hold against their clock"
                 + (f", not {lacking[:3]}" if lacking else ""))

    # A clock-to-output delay at every output
    outputs = sorted(name for name, pin in pins.items() if pin[1].get("direction") == "output")
    open_outputs = [name for name in outputs if ("rising_edge", domain(name)) not in arcs(name)]
    result.check(outputs and not open_outputs, f"{len(outputs)} outputs have a delay from their clock"
                 + (f", not {open_outputs[:4]}" if open_outputs else ""))

    print(f"check_liberty: {result.failures} failures")
    sys.exit(1 if result.failures else 0)


if __name__ == "__main__":
    main()
