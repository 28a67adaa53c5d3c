#!/usr/bin/env python3
# Salal metal-only change report
# Usage: eco_report.py BASE.def FINAL.def ECO.log BEFORE.rpt AFTER.rpt LOOP_BEFORE.rpt LOOP_AFTER.rpt
#   Spares used, nets rerouted, cells of the base changed, and the slack of every scene and of the matcher loop
#   before and after the change.

import re
import sys


def nets_of(path):
    """Every signal net's connections and wiring, from a DEF's NETS section."""
    text = open(path).read()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section or not components:
        sys.exit(f"eco: {path} has no NETS or COMPONENTS section")
    nets = {}
    for entry in section.group(1).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        body = entry[match.end():]
        split = body.find("+ ROUTED")
        pins = body if split < 0 else body[:split]
        wiring = "" if split < 0 else " ".join(body[split:].split())
        nets[match.group(1)] = (" ".join(sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", pins))), wiring)
    cells = {}
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if match:
            cells[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
    return nets, cells


def scenes(path):
    found = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 10 and fields[2] == "setup_wns":
            found[fields[1]] = (float(fields[3]), float(fields[7]))
    if not found:
        sys.exit(f"eco: no scene line in {path}")
    return found


def loop(path):
    found = {}
    for line in open(path):
        match = re.match(r"loop: (slow|fast) (setup|hold) slack (-?[0-9.]+) ns", line)
        if match:
            found[(match.group(1), match.group(2))] = float(match.group(3))
    if len(found) != 4:
        sys.exit(f"eco: {path} gives {len(found)} of the 4 loop slacks")
    return found


def main():
    if len(sys.argv) != 8:
        sys.exit("usage: eco_report.py BASE.def FINAL.def ECO.log BEFORE.rpt AFTER.rpt LOOP_BEFORE.rpt LOOP_AFTER.rpt")
    base_def, final_def, eco_log, before_rpt, after_rpt, loop_before, loop_after = sys.argv[1:]

    base_nets, base_cells = nets_of(base_def)
    final_nets, final_cells = nets_of(final_def)

    # Cells of the base: none may be added, removed, moved, turned or resized
    changed = [name for name in base_cells if final_cells.get(name) != base_cells[name]]
    added = [name for name in final_cells if name not in base_cells]
    print(f"eco: {len(base_cells)} cells in the base, {len(changed)} changed or removed, {len(added)} added")
    for name in (changed + added)[:10]:
        print(f"eco: cell {name} differs")

    # Nets whose pins or wiring changed
    new = sorted(name for name in final_nets if name not in base_nets)
    gone = sorted(name for name in base_nets if name not in final_nets)
    repinned = sorted(name for name in final_nets if name in base_nets and final_nets[name][0] != base_nets[name][0])
    rerouted = sorted(name for name in final_nets if name in base_nets and final_nets[name][0] == base_nets[name][0]
                      and final_nets[name][1] != base_nets[name][1])
    print(f"eco: nets {len(new)} new, {len(gone)} gone, {len(repinned)} with new pins, "
          f"{len(rerouted)} rerouted with the same pins")
    for kind, names in (("new", new), ("gone", gone), ("new pins", repinned), ("rerouted", rerouted)):
        if names:
            print(f"eco: {kind}: {' '.join(names[:40])}{' ...' if len(names) > 40 else ''}")

    # Spares used
    used = [line.split()[-1] for line in open(eco_log) if line.startswith("eco: spare used ")]
    if not used:
        sys.exit(f"eco: {eco_log} names no spare cell used")
    kinds = {}
    for name in used:
        kind = re.sub(r"^spare_\d+_|_\d+$", "", name)
        kinds[kind] = kinds.get(kind, 0) + 1
    clusters = sorted({re.match(r"(spare_\d+)_", name).group(1) for name in used})
    print(f"eco: {len(used)} spare cells used from {', '.join(clusters)}: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # Slack before and after
    before, after = scenes(before_rpt), scenes(after_rpt)
    print("eco: scene setup before, after; hold before, after (ns)")
    for scene in sorted(before):
        if scene not in after:
            sys.exit(f"eco: scene {scene} missing in {after_rpt}")
        print(f"eco: {scene} setup {before[scene][0]:+.3f} {after[scene][0]:+.3f} "
              f"hold {before[scene][1]:+.3f} {after[scene][1]:+.3f}")
    loop_first, loop_then = loop(loop_before), loop(loop_after)
    for key in sorted(loop_first):
        print(f"eco: loop {key[0]} {key[1]} {loop_first[key]:+.3f} {loop_then[key]:+.3f}")

    if changed or added:
        print("ECO REPORT FAIL: the change moved cells of the base layers")
        return 1
    print("ECO REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
