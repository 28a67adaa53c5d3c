#!/usr/bin/env python3
# Sign-off power by unit

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Units by instance name, first match wins
UNITS = [
    ("u_back.u_marker_fifo", "marker FIFO"),
    ("u_back.u_commit", "commit"),
    ("u_back.u_matcher", "matcher"),
    ("u_back.u_sequencer", "sequencer"),
    ("u_back.u_rqueue_ctrl", "queue control"),
    ("u_back.u_step_log", "step log"),
    ("u_back.u_weight_fetch", "weight fetch"),
    ("u_back", "back end glue"),
    ("u_pair_store", "pair store"),
    ("u_engine", "engine"),
    ("u_ingress", "ingress"),
    ("u_compactor", "compactor"),
    ("u_regs", "register file"),
    ("u_cfg_port", "register port"),
    ("u_dec_reset", "reset synchronizers"),
    ("u_cfg_reset", "reset synchronizers"),
    ("u_pmask0", "SRAM u_pmask0"),
    ("u_pmask1", "SRAM u_pmask1"),
    ("u_pmask2", "SRAM u_pmask2"),
    ("u_pmask3", "SRAM u_pmask3"),
    ("u_rqueue", "SRAM u_rqueue"),
    ("u_paircost", "SRAM u_paircost"),
    ("u_bndcost", "SRAM u_bndcost"),
    ("u_backptr", "SRAM u_backptr"),
]
ROOT_TREE = "clock tree (shared)"
PHYSICAL = "fill and antenna"
SPARES = "spare cells"
TOP = "top level"
CATEGORIES = ["flip-flops", "clock tree", "logic", "SRAM"]

FLOP_CELL = re.compile(r"sg13g2_(s?df|dll|dlh)")
GATE_CELL = re.compile(r"sg13g2_slgcp")
SRAM_CELL = re.compile(r"RM_IHPSG13")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap|antenna)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clock_leaf|clock_tap|clock_sram)")
CLOCK_NET = ("clknet_", "clock_leaf", "clock_tap", "clock_sram")
CLOCK_PINS = {"CLK", "A_CLK", "GATE_N"}


def fail(message):
    print(f"power-by-unit: {message}")
    print("POWER BY UNIT FAIL")
    sys.exit(1)


def unit_by_name(name):
    if re.match(r"spare_\d+_", name):
        return SPARES
    for prefix, unit in UNITS:
        if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "/"):
            return unit
    return None


# Output pins of each cell, from Liberty
def read_directions(paths):
    outputs = defaultdict(set)
    cell = None
    pin = None
    for path in paths:
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


# Flip-flop clock pin energy per transition, averaged over the functional states
def clock_pin_energy(liberty, slew_ns):
    energies = {}
    text = Path(liberty).read_text(errors="replace")
    for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = cell_match.group(1)
        if not FLOP_CELL.match(name):
            continue
        end = text.find("\n  cell (", cell_match.end())
        body = text[cell_match.end():end if end > 0 else len(text)]
        pin = re.search(r"\n\s*pin\s*\(\s*CLK\s*\)\s*\{(.*?)\n\s*pin\s*\(", body, re.S)
        if not pin:
            continue
        values = []
        for block in re.finditer(r"internal_power\s*\(\s*\)\s*\{(.*?)\n\s{6}\}", pin.group(1), re.S):
            when = re.search(r"when\s*:\s*\"([^\"]*)\"", block.group(1))
            if when and ("!SCE" not in when.group(1) and "SCE" in when.group(1) or "!RESET_B" in when.group(1)):
                continue
            for kind in ("rise_power", "fall_power"):
                table = re.search(kind + r"\s*\([^)]*\)\s*\{(.*?)\}", block.group(1), re.S)
                if not table:
                    continue
                numbers = [float(x) for x in re.findall(r"[-\d.eE]+", re.search(r"values\s*\((.*?)\)", table.group(1), re.S).group(1).replace("\\", ""))]
                index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table.group(1))
                if index:
                    slews = [float(x) for x in index.group(1).split(",")]
                    numbers = [interpolate(slews, numbers, slew_ns)]
                values.append(numbers[0])
        if values:
            # Charge a rise and a fall at every clock transition, as the timer does: a flop with still data
            # then takes 6.1 uW at 140 MHz in both.
            energies[name] = 2 * sum(values) / len(values) * 1e-12
    return energies


def interpolate(points, values, x):
    if x <= points[0]:
        return values[0]
    for left in range(len(points) - 1):
        if x <= points[left + 1]:
            share = (x - points[left]) / (points[left + 1] - points[left])
            return values[left] + share * (values[left + 1] - values[left])
    return values[-1]


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+)|([().,;{}\[\]:=])")


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            yield ("name", match.group(1))
        elif match.group(2) is not None:
            yield ("name", match.group(2))
        elif match.group(3) is not None:
            yield ("const", match.group(3))
        else:
            yield ("sym", match.group(4))


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    aliases = []
    stream = list(tokens(text))
    position = 0

    def expression(start):
        nets = []
        index = start
        depth = 0
        while True:
            kind, value = stream[index]
            if kind == "sym" and value in "({":
                depth += 1
            elif kind == "sym" and value in ")}":
                if depth == 0:
                    return nets, index
                depth -= 1
            elif kind == "name":
                if index + 3 < len(stream) and stream[index + 1] == ("sym", "[") and stream[index + 3] == ("sym", "]"):
                    nets.append(f"{value}[{stream[index + 2][1]}]")
                    index += 3
                else:
                    nets.append(value)
            index += 1

    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
    while position < len(stream):
        kind, value = stream[position]
        if kind == "name" and value in keywords:
            while stream[position] != ("sym", ";") and value != "endmodule":
                position += 1
            position += 1
            continue
        if kind == "name" and value == "assign":
            end = position
            while stream[end] != ("sym", ";"):
                end += 1
            names = [v for k, v in stream[position + 1:end] if k == "name"]
            if len(names) == 2:
                aliases.append((names[0], names[1]))
            position = end + 1
            continue
        if kind == "name" and stream[position + 1][0] == "name" and stream[position + 2] == ("sym", "("):
            cell, name = value, stream[position + 1][1]
            pins = {}
            index = position + 3
            while stream[index] != ("sym", ")"):
                if stream[index] == ("sym", "."):
                    pin = stream[index + 1][1]
                    nets, close = expression(index + 3)
                    pins[pin] = nets
                    index = close + 1
                else:
                    index += 1
            instances[name] = {"cell": cell, "pins": pins}
            while stream[index] != ("sym", ";"):
                index += 1
            position = index + 1
            continue
        position += 1
    return instances, aliases


def read_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected columns in {path}: {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                values = [float(x) for x in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} has a value that is not a number")
            rows[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                               "leakage": values[2], "total": values[3]}
    return rows


# Transitions a second at each flip-flop's clock pin, and at the clk_dec port
def read_clock_activity(path):
    density = {}
    port_rate = None
    if not path.exists():
        return density, port_rate
    pattern = re.compile(r'set "::so::activity\((.*)\.(CLK)\)" \{(\S+) (\S+)\}')
    port = re.compile(r'set "::so::activity\(clk_dec\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            density[match.group(1).replace("\\", "")] = float(match.group(3))
        match = port.match(line)
        if match:
            port_rate = float(match.group(1))
    return density, port_rate


def assign(power, instances, aliases, directions):
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in aliases:
        root[find(left)] = find(right)

    drivers = {}
    sinks = defaultdict(list)
    for name, instance in instances.items():
        outputs = directions.get(instance["cell"], set())
        for pin, nets in instance["pins"].items():
            base = re.sub(r"\[\d+\]$", "", pin)
            for net in nets:
                net = find(net)
                if pin in outputs or base in outputs:
                    drivers[net] = name
                else:
                    sinks[net].append((name, pin))

    records = {}
    for name, row in power.items():
        instance = instances.get(name)
        cell = instance["cell"] if instance else None
        if instance is None and PHYSICAL_CELL.match(row["cell"]):
            instance = instances[name] = {"cell": row["cell"], "pins": {}}
            cell = row["cell"]
        if instance is None:
            fail(f"{name} of instances.tsv is not in the netlist")
        if cell != row["cell"]:
            fail(f"{name} is {row['cell']} in instances.tsv but {cell} in the netlist")
        if SRAM_CELL.match(cell):
            category = "SRAM"
        elif FLOP_CELL.match(cell):
            category = "flip-flops"
        elif GATE_CELL.match(cell) or CLOCK_NAME.match(name):
            category = "clock tree"
        else:
            category = "logic"
        if category == "logic" and any(find(net).startswith(CLOCK_NET)
                                       for pin, nets in instance["pins"].items()
                                       if pin in directions.get(cell, set()) for net in nets):
            category = "clock tree"
        unit = unit_by_name(name)
        if PHYSICAL_CELL.match(cell) and not instance["pins"]:
            unit = PHYSICAL
        records[name] = {"name": name, "cell": cell, "category": category, "unit": unit, "rule": "name" if unit else "",
                         "power": row["total"], "internal": row["internal"], "switching": row["switching"],
                         "leakage": row["leakage"], "split": None}

    # Clock buffers: a leaf buffer is split by the units of its clock pins, a buffer above the leaves goes to
    # the one unit below it, else to the shared tree
    clock_units = {}

    def is_buffer(record):
        return record["category"] == "clock tree" and not GATE_CELL.match(record["cell"]) \
            and not record["name"].startswith("clkload")

    def drives_pins(name):
        instance = instances[name]
        for pin, nets in instance["pins"].items():
            if pin in directions.get(instance["cell"], set()):
                for net in nets:
                    for sink, _ in sinks.get(find(net), []):
                        if sink in records and not is_buffer(records[sink]):
                            return True
        return False

    def below(name, seen):
        if name in clock_units:
            return clock_units[name]
        counts = defaultdict(float)
        instance = instances[name]
        for pin, nets in instance["pins"].items():
            if pin not in directions.get(instance["cell"], set()):
                continue
            for net in nets:
                for sink, sink_pin in sinks.get(find(net), []):
                    record = records.get(sink)
                    if record is None or sink in seen:
                        continue
                    if is_buffer(record):
                        for unit, count in below(sink, seen | {sink}).items():
                            counts[unit] += count
                    elif record["name"].startswith("clkload"):
                        counts[ROOT_TREE] += 1
                    else:
                        counts[record["unit"] or unit_by_name(sink) or TOP] += 1
        clock_units[name] = counts
        return counts

    for name, record in records.items():
        if record["category"] == "clock tree" and not GATE_CELL.match(record["cell"]):
            if record["name"].startswith("clkload"):
                record["unit"] = ROOT_TREE
                record["rule"] = "clock load"
                continue
            counts = below(name, {name})
            total = sum(counts.values())
            if total == 0:
                record["unit"] = ROOT_TREE
                record["rule"] = "clock buffer without sinks"
            elif drives_pins(name):
                record["split"] = {unit: count / total for unit, count in counts.items()}
                record["unit"] = max(counts, key=counts.get)
                record["rule"] = "clock sinks"
            elif len(counts) == 1:
                record["unit"] = next(iter(counts))
                record["rule"] = "clock tree of one unit"
            else:
                record["unit"] = ROOT_TREE
                record["rule"] = "shared clock tree"

    # Cells without a unit in their name: the unit of their output net, else of their sinks, else of their drivers
    def net_unit(net):
        return unit_by_name(net)

    for name, record in records.items():
        if record["unit"]:
            continue
        instance = instances[name]
        outputs = directions.get(record["cell"], set())
        for pin, nets in instance["pins"].items():
            for net in nets:
                if pin in outputs and net_unit(find(net)):
                    record["unit"] = net_unit(find(net))
                    record["rule"] = "output net"
    for sweep in range(30):
        changed = 0
        for name, record in records.items():
            if record["unit"]:
                continue
            instance = instances[name]
            outputs = directions.get(record["cell"], set())
            votes = defaultdict(int)
            for pin, nets in instance["pins"].items():
                for net in nets:
                    if pin in outputs:
                        for sink, _ in sinks.get(find(net), []):
                            if sink in records and records[sink]["unit"] and records[sink]["unit"] != ROOT_TREE:
                                votes[records[sink]["unit"]] += 1
            if not votes:
                for pin, nets in instance["pins"].items():
                    for net in nets:
                        if pin not in outputs:
                            driver = drivers.get(find(net))
                            if driver in records and records[driver]["unit"]:
                                votes[records[driver]["unit"]] += 1
                            elif net_unit(find(net)):
                                votes[net_unit(find(net))] += 1
            if votes:
                record["unit"] = max(sorted(votes), key=votes.get)
                record["rule"] = "neighbours"
                changed += 1
        if not changed:
            break
    for record in records.values():
        if not record["unit"] and PHYSICAL_CELL.match(record["cell"]):
            record["unit"] = PHYSICAL
            record["rule"] = "physical cell"
    return records, drivers, sinks, find


def tabulate(records, clock_pin, density, clock_rate):
    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for record in records.values():
        shares = record["split"] or {record["unit"] or TOP: 1.0}
        for unit, share in shares.items():
            table[unit][record["category"]] += share * record["power"]
        if record["category"] == "flip-flops":
            counts[record["unit"]] += 1
            energy = clock_pin.get(record["cell"])
            if energy is not None:
                rate = density.get(record["name"], clock_rate)
                record["clock_pin"] = min(energy * rate, max(record["internal"], 0.0))
                table[record["unit"]]["clock pins"] += record["clock_pin"]
    return table, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty first, then the macros'")
    parser.add_argument("--slew-ns", type=float, default=0.1)
    parser.add_argument("--clock-mhz", type=float,
                        help="clk_dec rate for flip-flops without activity; default: the run's own, else 140 MHz")
    parser.add_argument("--remainder-pct", type=float, default=0.5)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    power_dir = Path(arguments.power_dir)
    tsv = power_dir / "instances.tsv"
    report = power_dir.parent / "report.json"
    for path in (tsv, report, Path(arguments.netlist), *map(Path, arguments.liberty)):
        if not path.exists():
            fail(f"missing {path}")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"no power_mw in {report}")

    print(f"power-by-unit: reading {tsv}")
    power = read_power(tsv)
    print(f"power-by-unit: reading {arguments.netlist}")
    instances, aliases = read_netlist(arguments.netlist)
    directions = read_directions(arguments.liberty)
    missing = sorted(name for name in instances if name not in power
                     and not PHYSICAL_CELL.match(instances[name]["cell"]))
    if missing:
        fail(f"{len(missing)} netlist instances are missing from instances.tsv, first {missing[0]}")
    clock_pin = clock_pin_energy(arguments.liberty[0], arguments.slew_ns)
    density, port_rate = read_clock_activity(power_dir.parent / "activity" / "activity.tcl")

    # Take the clock rate of the grade that the run was made at
    if arguments.clock_mhz:
        clock_mhz, clock_source = arguments.clock_mhz, "as given"
    elif port_rate:
        clock_mhz, clock_source = port_rate / 2e6, "from the run's clk_dec activity"
    else:
        clock_mhz, clock_source = 1000.0 / 7.14, "the 140 MHz grade's, assumed"
    print(f"power-by-unit: clk_dec at {clock_mhz:.2f} MHz, {clock_source}")
    records, drivers, sinks, find = assign(power, instances, aliases, directions)
    table, counts = tabulate(records, clock_pin, density, 2e6 * clock_mhz)

    total_mw = sum(record["power"] for record in records.values()) * 1e3
    if abs(total_mw - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail(f"instances add up to {total_mw:.3f} mW, sign-off's power_mw is {figures['power_mw']:.3f}")

    # Cells that no rule placed
    leftover = [record for record in records.values() if not record["unit"]]
    leftover_mw = sum(record["power"] for record in leftover) * 1e3
    limit_mw = arguments.remainder_pct / 100 * total_mw
    if leftover:
        kinds = defaultdict(lambda: [0, 0.0])
        for record in leftover:
            kind = re.sub(r"\d+", "N", record["name"])[:40]
            kinds[kind][0] += 1
            kinds[kind][1] += record["power"] * 1e3
        print(f"power-by-unit: {len(leftover)} cells in '{TOP}', {leftover_mw:.4f} mW:")
        for kind, (count, milliwatts) in sorted(kinds.items(), key=lambda item: -item[1][1])[:12]:
            print(f"  {kind:40} {count:6d} {milliwatts:9.4f} mW")
    if leftover_mw > limit_mw:
        fail(f"{leftover_mw:.3f} mW of cells has no unit, over the remainder of {limit_mw:.3f} mW")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    order = [unit for _, unit in UNITS]
    units = sorted(table, key=lambda unit: (order.index(unit) if unit in order else len(order), unit))
    header = f"{'unit':24} {'flops':>6} {'flip-flops':>10} {'clock pins':>10} {'clock tree':>10} {'logic':>8} {'SRAM':>8} {'total':>8}"
    lines = [f"Power by unit in mW, {figures['power_mw']:.3f} mW in all ({tsv})", header]
    rows = []
    sums = defaultdict(float)
    for unit in units:
        values = table[unit]
        total = sum(values[category] for category in CATEGORIES)
        row = {"unit": unit, "flops": counts.get(unit, 0)}
        row.update({category: values[category] * 1e3 for category in CATEGORIES + ["clock pins"]})
        row["total"] = total * 1e3
        rows.append(row)
        for key in CATEGORIES + ["clock pins", "total"]:
            sums[key] += row[key]
        sums["flops"] += row["flops"]
        lines.append(f"{unit:24} {row['flops']:6d} {row['flip-flops']:10.3f} {row['clock pins']:10.3f} "
                     f"{row['clock tree']:10.3f} {row['logic']:8.3f} {row['SRAM']:8.3f} {row['total']:8.3f}")
    lines.append(f"{'total':24} {int(sums['flops']):6d} {sums['flip-flops']:10.3f} {sums['clock pins']:10.3f} "
                 f"{sums['clock tree']:10.3f} {sums['logic']:8.3f} {sums['SRAM']:8.3f} {sums['total']:8.3f}")
    if abs(sums["total"] - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail(f"the table adds up to {sums['total']:.3f} mW, sign-off's power_mw is {figures['power_mw']:.3f}")
    lines.append("Sign-off's own split: " + ", ".join(
        f"{key} {figures.get(key + '_power_mw', float('nan')):.3f}" for key in ("sequential", "clock", "combinational", "macro")))
    rules = defaultdict(int)
    for record in records.values():
        rules[record["rule"] or "none"] += 1
    lines.append("Cells placed by: " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())))
    lines.append(f"Clock pins: Liberty CLK energy at {arguments.slew_ns} ns slew, times each pin's toggle rate"
                 f" ({'from sign-off activity' if density else 'clock rate assumed'}, clk_dec at {clock_mhz:.2f} MHz"
                 f" {clock_source})")
    (out / "units.txt").write_text("\n".join(lines) + "\n")
    (out / "figures.json").write_text(json.dumps(figures, indent=1) + "\n")
    with open(out / "units.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value) for key, value in row.items()})

    # Per cell, for the clock gate estimates
    with open(out / "cells.tsv", "w") as handle:
        handle.write("instance\tcell\tunit\tcategory\tpower_w\tclock_pin_w\tclock_driver\tclock_driver_sinks\n")
        for record in records.values():
            driver, fanout = "", 0
            if record["category"] in ("flip-flops", "SRAM") or GATE_CELL.match(record["cell"]):
                pin = "A_CLK" if record["category"] == "SRAM" else "CLK"
                nets = instances[record["name"]]["pins"].get(pin, [])
                if nets:
                    driver = drivers.get(find(nets[0]), "")
                    fanout = len(sinks.get(find(nets[0]), []))
            handle.write(f"{record['name']}\t{record['cell']}\t{record['unit'] or TOP}\t{record['category']}\t"
                         f"{record['power']:.6e}\t{record.get('clock_pin', 0.0):.6e}\t{driver}\t{fanout}\n")
    print("\n".join(lines))
    print(f"power-by-unit: wrote {out / 'units.txt'}, units.csv and cells.tsv")
    print("POWER BY UNIT PASS")


if __name__ == "__main__":
    main()
