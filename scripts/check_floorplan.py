#!/usr/bin/env python3
"""Floorplan and scan check of a placed Salal DEF against the flow's settings."""

import math
import re
import sys
from pathlib import Path

SETTINGS = ["flow/settings.tcl", "flow/floorplan_settings.tcl", "flow/place_settings.tcl"]
SRAM_PREFIX = "RM_IHPSG13_"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TRANSPARENT = {"A": ("sg13g2_buf_", "sg13g2_inv_"), "CLK": ("sg13g2_slgcp_", "sg13g2_lgcp_")}
ALL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_settings():
    """Plain numeric and word settings of the flow's Tcl files."""
    values = {}
    for name in SETTINGS:
        for line in Path(name).read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+([\w.]+)\s*$", line)
            if match:
                word = match.group(2)
                try:
                    values[match.group(1)] = float(word)
                except ValueError:
                    values[match.group(1)] = word
    return values


def read_def(path):
    """Die, rows, components, pins and net connections of a DEF file, in um."""
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = [n / design["dbu"] for n in numbers[:4]]
            elif words[0] == "ROW":
                x, y, count_x, count_y, step_x = (float(words[i]) for i in (3, 4, 7, 9, 11))
                width = count_x * step_x / design["dbu"]
                design["rows"].append((x / design["dbu"], y / design["dbu"], width))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)(.*)", text)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            design["components"][match.group(1)] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / design["dbu"] if place else None,
                "y": int(place.group(3)) / design["dbu"] if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            name = re.match(r"- (\S+)", text).group(1)
            layer = re.search(r"\+ LAYER (\S+)", text)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
            design["pins"][name] = {
                "special": "+ SPECIAL" in text,
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / design["dbu"] if place else None,
                "y": int(place.group(3)) / design["dbu"] if place else None,
                "net": re.search(r"\+ NET (\S+)", text).group(1),
            }
        elif section == "NETS":
            name = re.match(r"- (\S+)", text).group(1)
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
            if re.search(r"\b(TopMetal1|TopMetal2)\b", text):
                design.setdefault("high_signal_nets", []).append(name)
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"\b(Metal\d|TopMetal\d)\b", text))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what):
        print(("PASS " if ok else "FAIL ") + what)
        if not ok:
            self.failures += 1


def macro_box(component, lefs):
    width, height = lefs[component["master"]]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def sram_sizes(masters):
    """Width and height of each SRAM master, from its LEF in the platform or the kit."""
    import os
    sizes = {}
    folders = [os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef"),
               os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")]
    for master in masters:
        for folder in folders:
            path = Path(folder) / f"{master}.lef"
            if path.exists():
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text())
                sizes[master] = (float(size.group(1)), float(size.group(2)))
                break
    return sizes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py PLACED.def")
    settings = read_settings()
    design = read_def(sys.argv[1])
    result = Checker()
    print(f"check_floorplan: {sys.argv[1]}")

    # Outline: the rows span the core
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + settings["row_height"])
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    result.check(abs(aspect - settings["aspect_ratio"]) / settings["aspect_ratio"] < 0.02 and core_width > core_height,
                 f"outline {core_width:.1f} x {core_height:.1f} um, {aspect:.2f} to 1 with the long axis east to west")

    # Starting utilization from the synthesized area
    # The outline was sized at 0.50 of the frozen RTL's area and is fixed since, so a later netlist may fill it
    # less but not more.
    result.check(settings["utilization"] == 0.5, f"starting utilization setting {settings['utilization']:.2f}")
    units = Path(sys.argv[1]).parent / "synth" / "units.rpt"
    if not units.exists():
        result.check(False, f"starting utilization: no synthesis report {units}")
    else:
        total = float(units.read_text().split("\n")[-2].split()[2])
        start = total / (core_width * core_height)
        result.check(start < 0.51, f"starting utilization {start:.3f} of the synthesized area, at most 0.50 in the frozen outline")

    # Macros: flush with the core, never rotated, R0 in the north half and MX in the south half
    macros = {name: c for name, c in design["components"].items() if c["master"].startswith(SRAM_PREFIX)}
    sizes = sram_sizes({c["master"] for c in macros.values()})
    result.check(len(macros) == 8, f"{len(macros)} SRAM macros")
    boxes = {}
    for name, component in sorted(macros.items()):
        box = macro_box(component, sizes)
        boxes[name] = box
        north = (box[1] + box[3]) / 2 > (core[1] + core[3]) / 2
        wanted = "N" if north else "FS"
        result.check(component["orient"] == wanted and component["status"] == "FIXED",
                     f"{name} is {component['orient']} ({component['status']}), {'north' if north else 'south'} wants {wanted} fixed")
        flush = min(abs(box[0] - core[0]), abs(box[2] - core[2]), abs(box[1] - core[1]), abs(box[3] - core[3]))
        inside = box[0] >= core[0] - 0.01 and box[1] >= core[1] - 0.01 and box[2] <= core[2] + 0.01 and box[3] <= core[3] + 0.01
        result.check(inside and flush < 0.01, f"{name} lies in the core, flush with its edge")

    # Keep-outs: no row within a macro's halo, and no two halos overlap
    halo = settings["macro_halo"]
    for name, box in sorted(boxes.items()):
        kept = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
        rows = [r for r in design["rows"] if overlaps((r[0], r[1], r[0] + r[2], r[1] + settings["row_height"]), kept)]
        result.check(not rows, f"{name} keeps a halo of {halo:.0f} um free of rows")
        others = [other for other, obox in boxes.items() if other != name and overlaps(kept, (obox[0] - halo, obox[1] - halo, obox[2] + halo, obox[3] + halo))]
        result.check(not others, f"{name}'s halo overlaps no other halo")

    # Channels: a pin edge (south in R0, north in MX) that faces another macro keeps the channel width
    channel = settings["pin_channel"]
    for name, box in sorted(boxes.items()):
        facing_north = macros[name]["orient"] == "FS"
        gaps = []
        for other, obox in boxes.items():
            if other == name or not (obox[0] < box[2] and box[0] < obox[2]):
                continue
            gap = obox[1] - box[3] if facing_north else box[1] - obox[3]
            if gap >= 0:
                gaps.append((gap, other))
        if gaps:
            gap, other = min(gaps)
            result.check(gap >= channel - 0.01, f"{name}'s pin edge faces {other} across {gap:.1f} um (at least {channel:.0f})")

    # Pins by edge
    die = design["die"]
    def edge_of(pin):
        if pin["y"] is None:
            return "none"
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        return min(distances, key=distances.get)
    rules = [(r"^(syn_|clk_dec$|rst_dec_n$)", "north"), (r"^(cor_|esc_flag$)", "south"),
             (r"^(cfg_|clk_cfg$|rst_cfg_n$|scan_)", "west")]
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for pattern, edge in rules:
        wrong = [name for name, pin in signal_pins.items() if re.match(pattern, name) and edge_of(pin) != edge]
        count = sum(1 for name in signal_pins if re.match(pattern, name))
        result.check(count and not wrong, f"{count} pins matching {pattern} on the {edge} edge" + (f", not {wrong[:4]}" if wrong else ""))
    east = [name for name, pin in signal_pins.items() if edge_of(pin) == "east"]
    result.check(not east, "no pin on the east edge" + (f", not {east[:4]}" if east else ""))
    centre = [name for name in ("clk_dec", "rst_dec_n") if abs(signal_pins[name]["x"] - (die[0] + die[2]) / 2) > (die[2] - die[0]) / 6]
    result.check(not centre, "clk_dec and rst_dec_n in the middle third of the north edge")
    order = [signal_pins[f"syn_bits[{bit}]"]["x"] for bit in range(112)]
    result.check(order == sorted(order), "syndrome bits in detector order from west to east")

    # Layers: signals up to Metal5, supply straps up to TopMetal1, nothing on TopMetal2
    top = settings["signal_layer_max"]
    allowed = ALL_LAYERS[:ALL_LAYERS.index(top) + 1] if top in ALL_LAYERS else []
    result.check(top == "Metal5", f"signal routing layers end at {top}")
    high = [name for name, pin in signal_pins.items() if pin["layer"] not in allowed]
    result.check(not high and not design.get("high_signal_nets"), "signal pins and wires on Metal1 to Metal5")
    result.check("TopMetal2" not in design["special_layers"] and "TopMetal1" in design["special_layers"],
                 f"supply on {sorted(design['special_layers'])}, TopMetal1 straps and nothing on TopMetal2")

    # Scan chains: every scan flop lies on one chain from scan_in[i] to scan_out[i], seven on clk_dec and one on clk_cfg
    components = design["components"]
    pin_nets = {}
    net_driver = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pin_nets[(inst, pin)] = net
            if inst != "PIN" and pin in OUTPUT_PINS:
                net_driver[net] = (inst, pin)
    port_of = {terminal[1]: net for net, terminals in design["nets"].items() for terminal in terminals if terminal[0] == "PIN"}
    loads = {}
    for net, terminals in design["nets"].items():
        loads[net] = [(inst, pin) for inst, pin in terminals if inst != "PIN"]

    def clock_port(inst):
        net = pin_nets.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for i, pin in design["nets"][net] if i == "PIN"]
            if ports:
                return ports[0]
            driver = net_driver.get(net)
            if driver is None:
                return None
            master = components[driver[0]]["master"]
            follow = [pin for pin, prefixes in TRANSPARENT.items() if master.startswith(prefixes)]
            if not follow:
                return None
            net = pin_nets.get((driver[0], follow[0]))
        return None

    flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    chained = set()
    domains = []
    chains = int(settings["scan_chains_dec"] + settings["scan_chains_cfg"])
    for index in range(chains):
        net = port_of.get(f"scan_in[{index}]")
        members = []
        while net is not None:
            nexts = [inst for inst, pin in loads.get(net, []) if pin == "SCD"]
            if len(nexts) != 1:
                break
            members.append(nexts[0])
            net = pin_nets.get((nexts[0], "Q"))
        ends = net is not None and any(i == "PIN" and p == f"scan_out[{index}]" for i, p in design["nets"][net])
        clocks = {clock_port(inst) for inst in members}
        domains.append(next(iter(clocks)) if len(clocks) == 1 else None)
        chained.update(members)
        result.check(members and ends and len(clocks) == 1,
                     f"chain {index}: {len(members)} flops from scan_in[{index}] to scan_out[{index}] on {sorted(map(str, clocks))}")
    result.check(chained == flops, f"{len(chained)} of {len(flops)} scan flops on the chains")
    result.check(domains.count("clk_dec") == settings["scan_chains_dec"] and domains.count("clk_cfg") == settings["scan_chains_cfg"]
                 and (settings["scan_chains_dec"], settings["scan_chains_cfg"]) == (7, 1),
                 f"chains by clock: {domains.count('clk_dec')} on clk_dec and {domains.count('clk_cfg')} on clk_cfg")

    print(f"check_floorplan: {result.failures} failures")
    sys.exit(1 if result.failures else 0)


if __name__ == "__main__":
    main()
