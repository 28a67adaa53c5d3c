#!/usr/bin/env python3
# Clock gate candidates from bank activity and sign-off power

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"
SPARE_NAME = re.compile(r"spare_\d+_")


def fail(message):
    print(f"gate-savings: {message}")
    print("GATE SAVINGS FAIL")
    sys.exit(1)


def read_cells(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"no cells in {path}")
    return {row["instance"]: row for row in rows}


def bank_of_flop(name, banks):
    base = name.split("$", 1)[0]
    while True:
        if base in banks:
            return base
        trimmed = re.sub(r"\[\d+\]$", "", base)
        if trimmed == base:
            return None
        base = trimmed


def measure(cells, banks, figures):
    flop_power = defaultdict(float)
    leaf_share = defaultdict(float)
    units = {}
    orphans = []
    spares = 0
    count = 0
    for name, row in cells.items():
        if row["category"] != "flip-flops":
            continue
        # Leave out the spare cells' flip-flops, which have no clock and belong to no RTL bank
        if SPARE_NAME.match(name):
            spares += 1
            continue
        count += 1
        bank = bank_of_flop(name, banks)
        if bank is None:
            orphans.append(name)
            continue
        flop_power[bank] += float(row["power_w"])
        units.setdefault(bank, row["unit"])
        driver = cells.get(row["clock_driver"])
        if driver and driver["category"] == "clock tree" and int(row["clock_driver_sinks"]) > 0:
            leaf_share[bank] += float(driver["power_w"]) / int(row["clock_driver_sinks"])
    gates = [float(row["power_w"]) for row in cells.values() if row["cell"] == GATE_CELL]
    if not gates:
        fail("no clock gate in the power table")
    categories = defaultdict(float)
    for row in cells.values():
        categories[row["category"]] += float(row["power_w"])
    return {"flops": flop_power, "leaf": leaf_share, "units": units, "gate": sum(gates) / len(gates), "gates": len(gates),
            "orphans": orphans, "spares": spares, "flop_count": count, "categories": categories, "power_mw": figures["power_mw"],
            "leakage_mw": figures.get("leakage_power_mw", 0.0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banks", required=True)
    parser.add_argument("--workload", required=True, help="folder of power_by_unit.py's output for the workload")
    parser.add_argument("--idle", required=True, help="the same for the idle window")
    parser.add_argument("--min-flops", type=int, default=4)
    parser.add_argument("--targets-mw", type=float, nargs=2, default=[18.0, 8.0])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.banks) as handle:
        banks = {row["bank"]: row for row in csv.DictReader(handle)}
    runs = {}
    for run in ("workload", "idle"):
        folder = Path(getattr(arguments, run))
        report = folder / "figures.json"
        if not report.exists():
            fail(f"missing {report}")
        print(f"gate-savings: reading {folder / 'cells.tsv'}")
        runs[run] = measure(read_cells(folder / "cells.tsv"), banks, json.loads(report.read_text()))
        orphans = runs[run]["orphans"]
        print(f"gate-savings: {run}: {runs[run]['spares']} spare flip-flops left out")
        print(f"gate-savings: {run}: {len(orphans)} flip-flops of the netlist match no RTL bank"
              + (f", such as {orphans[0]}" if orphans else ""))
        if len(orphans) > 0.01 * runs[run]["flop_count"]:
            fail(f"too many flip-flops without a bank in the {run} run")

    # Candidates: banks of enough flip-flops on an ungated clock
    candidates = []
    for name, bank in banks.items():
        if int(bank["flops"]) < arguments.min_flops or bank["gated_by"]:
            continue
        entry = {"bank": name, "unit": runs["workload"]["units"].get(name, bank["unit"]),
                 "flops": int(bank["flops"]), "condition": bank["condition"]}
        for run, fraction_key in (("workload", "load_fraction"), ("idle", "idle_load_fraction")):
            fraction = float(bank[fraction_key] or 0.0)
            flops = runs[run]["flops"].get(name, 0.0)
            leaf = runs[run]["leaf"].get(name, 0.0)
            gate = runs[run]["gate"]
            entry[f"{run}_fraction"] = fraction
            entry[f"{run}_flop_mw"] = flops * 1e3
            entry[f"{run}_leaf_mw"] = leaf * 1e3
            entry[f"{run}_saving_mw"] = ((1 - fraction) * (flops + leaf) - gate) * 1e3
        if entry["workload_flop_mw"] == 0.0:
            continue
        candidates.append(entry)
    candidates.sort(key=lambda entry: -entry["workload_saving_mw"])

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "candidates.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(candidates[0].keys()))
        writer.writeheader()
        for entry in candidates:
            writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value) for key, value in entry.items()})

    lines = [f"Clock gate candidates, banks of {arguments.min_flops} or more flip-flops on an ungated clock, "
             f"one {GATE_CELL} each ({runs['workload']['gate'] * 1e6:.2f} uW at workload, "
             f"{runs['idle']['gate'] * 1e6:.2f} uW at idle, the mean of the {runs['workload']['gates']} gates today)",
             f"{'rank':>4} {'bank':48} {'flops':>5} {'load':>7} {'flops mW':>8} {'leaf mW':>7} {'saves mW':>8} {'idle mW':>8}"]
    for rank, entry in enumerate(candidates, start=1):
        lines.append(f"{rank:4d} {entry['bank'][:48]:48} {entry['flops']:5d} {entry['workload_fraction']:7.4f} "
                     f"{entry['workload_flop_mw']:8.4f} {entry['workload_leaf_mw']:7.4f} "
                     f"{entry['workload_saving_mw']:8.4f} {entry['idle_saving_mw']:8.4f}")
    (out / "ranked.txt").write_text("\n".join(lines) + "\n")

    units = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for entry in candidates:
        unit = units[entry["unit"]]
        unit[0] += 1
        unit[1] += entry["flops"]
        unit[2] += max(entry["workload_saving_mw"], 0.0)
        unit[3] += max(entry["idle_saving_mw"], 0.0)
    summary = [f"{'unit':24} {'banks':>5} {'flops':>6} {'saves at workload mW':>21} {'saves at idle mW':>17}"]
    for name, (count, flops, busy, idle) in sorted(units.items(), key=lambda item: -item[1][2]):
        summary.append(f"{name:24} {count:5d} {flops:6d} {busy:21.3f} {idle:17.3f}")

    # Whole block with every candidate gated
    summary.append("")
    summary.append(f"{'every candidate gated':32} {'workload':>9} {'idle':>9}")
    rows = {}
    for run, target in zip(("workload", "idle"), arguments.targets_mw):
        measured = runs[run]
        gated = [entry for entry in candidates if entry[f"{run}_saving_mw"] > 0]
        saving = sum(entry[f"{run}_saving_mw"] for entry in gated)
        flops_kept = measured["categories"]["flip-flops"] * 1e3 - sum(
            (1 - entry[f"{run}_fraction"]) * entry[f"{run}_flop_mw"] for entry in gated)
        tree_kept = measured["categories"]["clock tree"] * 1e3 - sum(
            (1 - entry[f"{run}_fraction"]) * entry[f"{run}_leaf_mw"] for entry in gated)
        new_gates = len(gated) * measured["gate"] * 1e3
        rows[run] = {"power today": measured["power_mw"], "saving": saving, "gates added": len(gated),
                     "left: flip-flops": flops_kept, "left: clock tree": tree_kept, "left: new gates": new_gates,
                     "left: logic": measured["categories"]["logic"] * 1e3,
                     "left: SRAMs": measured["categories"]["SRAM"] * 1e3,
                     "of which leakage": measured["leakage_mw"],
                     "power after": measured["power_mw"] - saving, "target": target}
    for key in rows["workload"]:
        workload, idle = rows["workload"][key], rows["idle"][key]
        text = (f"{workload:9d} {idle:9d}" if isinstance(workload, int) else f"{workload:9.3f} {idle:9.3f}")
        summary.append(f"{key:32} {text}")

    # Fewest candidates, in order of their own saving, that bring each run to its target
    summary.append("")
    for run, target in zip(("workload", "idle"), arguments.targets_mw):
        power = runs[run]["power_mw"]
        taken = 0
        for entry in sorted(candidates, key=lambda entry: -entry[f"{run}_saving_mw"]):
            if power <= target or entry[f"{run}_saving_mw"] <= 0:
                break
            power -= entry[f"{run}_saving_mw"]
            taken += 1
        reached = "reaches" if power <= target else "misses"
        summary.append(f"{run}: the best {taken} candidates bring {runs[run]['power_mw']:.3f} mW to {power:.3f} mW, "
                       f"which {reached} the target of {target:.1f} mW")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(lines[:32]))
    print("\n".join(summary))
    print(f"gate-savings: wrote {out / 'ranked.txt'}, summary.txt and candidates.csv")
    print("GATE SAVINGS PASS")


if __name__ == "__main__":
    main()
