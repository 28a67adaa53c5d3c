#!/usr/bin/env python3
# Register bank load fractions

import argparse
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

SRAM_LIBS = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAM_TYPES = ["64x64", "256x32", "256x16", "256x64"]
GATE_CELL = "sg13g2_slgcp_1"
CLOCKS = ["clk_dec", "clk_cfg"]
RESETS = {"clk_dec": "dec_rst_n", "clk_cfg": "cfg_rst_n"}


def fail(message):
    print(f"bank-activity: {message}")
    print("BANK ACTIVITY FAIL")
    sys.exit(1)


def read_design(design_file, work):
    design = json.loads(Path(design_file).read_text())
    libs = " ".join(f"{SRAM_LIBS}/RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib" for size in SRAM_TYPES)
    netlist = work / "registers.json"
    script = (f"read_verilog -sv -lib tb/models/{GATE_CELL}.v; read_liberty -lib {libs}; "
              f"read_verilog -sv {' '.join(design['files'])}; hierarchy -top {design['top']}; "
              f"proc; flatten; opt_clean; write_json {netlist}")
    log = work / "yosys.log"
    print(f"bank-activity: reading the RTL register list, log in {log}")
    with open(log, "w") as out:
        status = subprocess.run(["bash", "-c", f'yosys -p "{script}"'], stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"Yosys exited {status}, see {log}")
    modules = json.loads(netlist.read_text())["modules"]
    return modules[design["top"]]


def source_span(attributes):
    match = re.match(r"(.+):(\d+)\.\d+-(\d+)\.\d+", attributes.get("src", "").split("|")[0])
    if not match:
        return None
    return match.group(1), int(match.group(2)), int(match.group(3))


# Find the text of the branch that assigns a register, from its always block
def load_condition(span, name, sources):
    if span is None:
        return ""
    path, first, last = span
    lines = sources.setdefault(path, Path(path).read_text().splitlines())
    block = lines[first - 1:last]
    target = re.compile(rf"^\s*{re.escape(name)}\s*(\[.*\])?\s*<=")
    branch = re.compile(r"^\s*(end\s+)?(else\s+)?if\s*\((.*)\)\s*(begin)?\s*$|^\s*(end\s+)?else\s*(begin)?\s*$")
    conditions = []
    for index, line in enumerate(block):
        if not target.match(line):
            continue
        indent = len(line) - len(line.lstrip())
        text = "always"
        for back in range(index - 1, -1, -1):
            above = block[back]
            above_indent = len(above) - len(above.lstrip())
            if above_indent >= indent:
                continue
            found = branch.match(above)
            if found and found.group(3) is not None:
                text = found.group(3).strip()
                if found.group(2):
                    text = "else if " + text
            elif found:
                text = "else"
                for earlier in range(back - 1, -1, -1):
                    opening = re.match(r"^(\s*)(end\s+else\s+)?if\s*\((.*)\)", block[earlier])
                    if opening and len(opening.group(1)) == above_indent and not opening.group(2):
                        if re.fullmatch(r"!\w*rst\w*|\w*rst\w* *== *1'b0", opening.group(3).strip()):
                            text = "every cycle"
                        break
            elif re.match(r"^\s*[\w\d'\[\]:, ]+:\s*(begin)?\s*$", above):
                text = "case " + above.strip().rstrip("begin").strip()
            else:
                continue
            break
        if text in ("!rst_n", "!rst_n)") or re.fullmatch(r"!\w*rst\w*", text):
            continue
        if text not in conditions:
            conditions.append(text)
    return " / ".join(conditions[:3])


def clock_of(bit, names_of_bit, gates):
    for clock in CLOCKS:
        if clock in names_of_bit.get(bit, []):
            return clock, ""
    if bit in gates:
        gate_name, source_bit = gates[bit]
        clock, _ = clock_of(source_bit, names_of_bit, {})
        return clock, gate_name
    return "", ""


def collect_banks(top):
    names_of_bit = {}
    nets = {}
    for name, net in top["netnames"].items():
        if net.get("hide_name"):
            continue
        nets[name] = net
        for bit in net["bits"]:
            names_of_bit.setdefault(bit, []).append(name)

    gates = {}
    for name, cell in top["cells"].items():
        if cell["type"] == GATE_CELL:
            label = name.replace("$flatten\\", "").replace("\\", "").rsplit(".", 1)[0]
            gates[cell["connections"]["GCLK"][0]] = (label, cell["connections"]["CLK"][0])

    sources = {}
    banks = {}

    # Group flip-flop bits by the register variable they drive
    for name, cell in top["cells"].items():
        if cell["type"] not in ("$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$aldff", "$dffsr"):
            continue
        scope = name.replace("$flatten\\", "").replace("\\", "")
        scope = scope.rsplit(".$", 1)[0] if ".$" in scope else ""
        span = source_span(cell["attributes"])
        clock, gate = clock_of(cell["connections"]["CLK"][0], names_of_bit, gates)
        q_bits = cell["connections"]["Q"]
        candidates = set(names_of_bit.get(q_bits[0], []))
        # Registers of a generate block sit one level below the module's scope.
        candidates = [c for c in candidates if (c.startswith(scope + ".") if scope else True)]
        local = [c for c in candidates if c.rsplit(".", 1)[0] == scope or (not scope and "." not in c)]
        if not candidates:
            fail(f"no register name for {name}")
        text_of = sources.setdefault(span[0], Path(span[0]).read_text().splitlines()) if span else []
        block = "\n".join(text_of[span[1] - 1:span[2]]) if span else ""
        assigned = [c for c in candidates if re.search(rf"\b{re.escape(c.rsplit('.', 1)[-1])}\s*(\[[^\]]*\])*\s*<=", block)]
        if not assigned and not local:
            fail(f"no register name in the scope of {name}")
        register = sorted(assigned, key=len)[0] if assigned else sorted(local, key=len)[-1]
        net_bits = nets[register]["bits"]
        bank = banks.setdefault(register, {"name": register, "kind": "register", "width": len(net_bits),
                                           "bits": 0, "clock": clock, "gate": gate, "condition": "",
                                           "src": "", "entry": ""})
        bank["bits"] += sum(1 for bit in q_bits if bit in net_bits)
        if span:
            bank["src"] = f"{span[0]}:{span[1]}"
            local = register.rsplit(".", 1)[-1]
            bank["condition"] = load_condition(span, re.sub(r"\[\d+\]$", "", local), sources) or bank["condition"]

    # One bank per entry of each register array
    writes = {}
    for name, cell in top["cells"].items():
        if cell["type"].startswith("$memwr"):
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            writes.setdefault(memory, []).append(cell)
    for memory, info in top.get("memories", {}).items():
        if memory not in writes:
            fail(f"register array {memory} has no write port")
        cell = writes[memory][0]
        clock, gate = clock_of(cell["connections"]["CLK"][0], names_of_bit, gates)
        span = source_span(cell["attributes"])
        local = memory.rsplit(".", 1)[-1]
        conditions = []
        for write in writes[memory]:
            # A write port's source is its own line, so look a few lines up for its branch.
            where = source_span(write["attributes"])
            text = load_condition(where and (where[0], max(1, where[1] - 12), where[2]), local, sources)
            if text and text not in conditions:
                conditions.append(text)
        offset = info.get("start_offset", 0)
        for entry in range(offset, offset + info["size"]):
            banks[f"{memory}[{entry}]"] = {"name": f"{memory}[{entry}]", "kind": "array entry",
                                           "width": info["width"], "bits": info["width"], "clock": clock,
                                           "gate": gate, "condition": " / ".join(conditions[:3]),
                                           "src": f"{span[0]}:{span[1]}" if span else "", "entry": str(entry)}

    for bank in banks.values():
        if bank["clock"] not in CLOCKS:
            fail(f"no clock_dec or clk_cfg source for {bank['name']}")
    return sorted(banks.values(), key=lambda bank: bank["name"])


def write_monitor(banks, path):
    lines = ["// Register bank load counter", "", "`timescale 1ns/1ps", "",
             "module salal_bank_activity (",
             "  input clk_dec,", "  input clk_cfg,", "  input dec_rst_n,", "  input cfg_rst_n,",
             "  input cor_valid,", "  input cor_ready,", "  input syn_valid,", "  input syn_ready,",
             "  input cfg_req,", "  input cfg_ack", ");", "",
             f"  localparam int BANKS = {len(banks)};",
             "  real idle_from_ns = -1.0;", "  real idle_to_ns = -1.0;",
             "  longint unsigned loads [BANKS];", "  longint unsigned idle_loads [BANKS];",
             "  longint unsigned cycles [2];", "  longint unsigned idle_cycles [2];",
             "  bit primed [2];",
             "  real last_record_ns = -1.0;", "  real last_beat_ns = -1.0;", "  real first_access_ns = -1.0;",
             "  real access_end_ns = -1.0;", "  real quiet_from_ns = -1.0;", "  real quiet_to_ns = -1.0;",
             "  int records = 0;", "  logic cfg_req_before = 1'b0;", ""]
    for index, bank in enumerate(banks):
        lines.append(f"  logic [{bank['width'] - 1}:0] last_{index};")
    lines += ["",
              "  initial begin",
              "    void'($value$plusargs(\"idle_from_ns=%f\", idle_from_ns));",
              "    void'($value$plusargs(\"idle_to_ns=%f\", idle_to_ns));",
              "    foreach (loads[index]) begin loads[index] = 0; idle_loads[index] = 0; end",
              "    cycles = '{0, 0};", "    idle_cycles = '{0, 0};", "    primed = '{0, 0};",
              "  end", "",
              "  // Note the last record, the last beat and the first register access after the last record",
              "  always @(posedge clk_dec) begin",
              "    if (cor_valid === 1'b1 && cor_ready === 1'b1) begin",
              "      last_record_ns = $realtime;", "      records++;", "      first_access_ns = -1.0;",
              "    end",
              "    if (syn_valid === 1'b1 && syn_ready === 1'b1)",
              "      last_beat_ns = $realtime;",
              "  end", "",
              "  // Keep the longest span after the last record with no register access",
              "  always @(posedge cfg_req) begin",
              "    if (last_record_ns >= 0.0 && first_access_ns < 0.0)",
              "      first_access_ns = $realtime;",
              "    if (last_record_ns >= 0.0 && access_end_ns >= last_record_ns &&",
              "        $realtime - access_end_ns > quiet_to_ns - quiet_from_ns) begin",
              "      quiet_from_ns = access_end_ns;",
              "      quiet_to_ns = $realtime;",
              "    end",
              "  end", "",
              "  always @(negedge cfg_ack)",
              "    access_end_ns = $realtime;", ""]
    for domain, clock in enumerate(CLOCKS):
        members = [(index, bank) for index, bank in enumerate(banks) if bank["clock"] == clock]
        lines += [f"  // Compare each {clock} bank between falling edges, so that the rising edge between loaded it",
                  f"  always @(negedge {clock}) begin",
                  f"    automatic bit in_idle = $realtime > idle_from_ns && $realtime <= idle_to_ns;",
                  f"    if ({RESETS[clock]} !== 1'b1) begin",
                  f"      primed[{domain}] = 1'b0;",
                  "    end else begin",
                  f"      if (primed[{domain}]) begin",
                  f"        cycles[{domain}]++;",
                  f"        if (in_idle) idle_cycles[{domain}]++;"]
        for index, bank in members:
            lines.append(f"        if ({bank['name']} !== last_{index}) begin loads[{index}]++; "
                         f"if (in_idle) idle_loads[{index}]++; end")
        lines += ["      end", f"      primed[{domain}] = 1'b1;", "    end"]
        for index, bank in members:
            lines.append(f"    last_{index} = {bank['name']};")
        lines += ["  end", ""]
    lines += ["  final begin",
              "    $display(\"bank_activity: last beat at %0.3f ns, last record at %0.3f ns, first register access after it at %0.3f ns\",",
              "             last_beat_ns, last_record_ns, first_access_ns);",
              "    $display(\"bank_activity: longest span without register access after the last record from %0.3f to %0.3f ns\",",
              "             quiet_from_ns, quiet_to_ns);",
              "    $display(\"bank_activity: idle window %0.3f to %0.3f ns\", idle_from_ns, idle_to_ns);",
              "    $display(\"bank_activity: cycles clk_dec %0d %0d clk_cfg %0d %0d\", cycles[0], idle_cycles[0], cycles[1], idle_cycles[1]);",
              "    for (int index = 0; index < BANKS; index++)",
              "      $display(\"bank_activity: bank %0d %0d %0d\", index, loads[index], idle_loads[index]);",
              "  end", "", "endmodule", "",
              "bind salal salal_bank_activity u_bank_activity (",
              "  .clk_dec   (clk_dec),", "  .clk_cfg   (clk_cfg),",
              "  .dec_rst_n (dec_rst_n),", "  .cfg_rst_n (cfg_rst_n),",
              "  .cor_valid (cor_valid),", "  .cor_ready (cor_ready),",
              "  .syn_valid (syn_valid),", "  .syn_ready (syn_ready),",
              "  .cfg_req   (cfg_req),", "  .cfg_ack   (cfg_ack)", ");", ""]
    path.write_text("\n".join(lines))


def generate(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    top = read_design(arguments.design, work)
    banks = collect_banks(top)
    (work / "banks.json").write_text(json.dumps(banks, indent=1))
    write_monitor(banks, work / "bank_activity.sv")
    flops = sum(bank["bits"] for bank in banks)
    print(f"bank-activity: {len(banks)} banks, {flops} flip-flops, monitor in {work / 'bank_activity.sv'}")


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_back" and len(parts) > 2:
        return "u_back/" + parts[1]
    return parts[0] if len(parts) > 1 else "top"


def report(arguments):
    work = Path(arguments.work)
    banks = json.loads((work / "banks.json").read_text())
    log = Path(arguments.log).read_text().splitlines()
    verdicts = [line for line in log if re.fullmatch(r"BENCH (PASS|FAIL)", line)]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"the workload run did not pass, see {arguments.log}")
    counts = {}
    cycles = None
    stretch = ""
    quiet = None
    idle_window = None
    for line in log:
        match = re.match(r"bank_activity: bank (\d+) (\d+) (\d+)$", line)
        if match:
            counts[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        match = re.match(r"bank_activity: cycles clk_dec (\d+) (\d+) clk_cfg (\d+) (\d+)$", line)
        if match:
            cycles = {"clk_dec": (int(match.group(1)), int(match.group(2))),
                      "clk_cfg": (int(match.group(3)), int(match.group(4)))}
        match = re.match(r"bank_activity: longest span without register access .* from (\S+) to (\S+) ns$", line)
        if match:
            quiet = (float(match.group(1)), float(match.group(2)))
        match = re.match(r"bank_activity: idle window (\S+) to (\S+) ns$", line)
        if match:
            idle_window = (float(match.group(1)), float(match.group(2)))
        if line.startswith("bank_activity: last beat") or line.startswith("bank_activity: longest span"):
            stretch += line + "\n"
    if cycles is None or len(counts) != len(banks):
        fail(f"{len(counts)} of {len(banks)} bank counts in {arguments.log}")
    if cycles["clk_dec"][1] == 0:
        fail("no clk_dec cycle in the idle window")
    print(stretch, end="")

    # A window derived at another decoder period can overlap a register access, so hold it to this run's stretch
    if quiet is None or idle_window is None:
        fail(f"no closing stretch or idle window in {arguments.log}")
    before, after = idle_window[0] - quiet[0], quiet[1] - idle_window[1]
    if before <= 0 or after <= 0:
        fail(f"the idle window {idle_window[0]:.1f} to {idle_window[1]:.1f} ns is not inside the closing stretch "
             f"without register access, {quiet[0]:.1f} to {quiet[1]:.1f} ns")
    if arguments.period_ns:
        clear = f"{before / arguments.period_ns:.1f} and {after / arguments.period_ns:.1f} clk_dec cycles"
    else:
        clear = f"{before:.1f} and {after:.1f} ns"
    print(f"bank-activity: idle window {idle_window[0]:.1f} to {idle_window[1]:.1f} ns, {clear} clear of the "
          f"register accesses on either side")
    print(f"bank-activity: clk_dec {cycles['clk_dec'][0]} cycles after reset, {cycles['clk_dec'][1]} idle; "
          f"clk_cfg {cycles['clk_cfg'][0]} and {cycles['clk_cfg'][1]}")

    rows = []
    for index, bank in enumerate(banks):
        loads, idle_loads = counts[index]
        total, idle = cycles[bank["clock"]]
        rows.append({"bank": bank["name"], "unit": unit_of(bank["name"]), "kind": bank["kind"],
                     "flops": bank["bits"], "clock": bank["clock"], "gated_by": bank["gate"],
                     "loads": loads, "cycles": total, "load_fraction": f"{loads / total:.4f}",
                     "idle_loads": idle_loads, "idle_cycles": idle,
                     "idle_load_fraction": f"{idle_loads / idle:.4f}" if idle else "",
                     "condition": bank["condition"], "source": bank["src"]})
    with open(arguments.csv, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)

    # Summarize by unit, weighted by flip-flops
    units = {}
    for row in rows:
        unit = units.setdefault(row["unit"], [0, 0.0, 0.0, 0])
        unit[0] += row["flops"]
        unit[1] += row["flops"] * float(row["load_fraction"])
        unit[2] += row["flops"] * float(row["idle_load_fraction"] or 0)
        unit[3] += row["flops"] if row["gated_by"] else 0
    lines = [f"{'unit':24} {'flops':>6} {'gated':>6} {'load workload':>14} {'load idle':>10}"]
    for name, (flops, busy, idle, gated) in sorted(units.items()):
        lines.append(f"{name:24} {flops:6d} {gated:6d} {busy / flops:14.4f} {idle / flops:10.4f}")
    flops = sum(unit[0] for unit in units.values())
    lines.append(f"{'total':24} {flops:6d} {sum(u[3] for u in units.values()):6d} "
                 f"{sum(u[1] for u in units.values()) / flops:14.4f} {sum(u[2] for u in units.values()) / flops:10.4f}")
    Path(arguments.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"bank-activity: wrote {arguments.csv} and {arguments.summary}")
    print("BANK ACTIVITY PASS")


def window(arguments):
    import tomllib
    power = tomllib.loads(Path(arguments.config).read_text()).get("power", {})
    if not isinstance(power.get("from_ns"), (int, float)) or not isinstance(power.get("to_ns"), (int, float)):
        fail(f"no numeric [power] from_ns and to_ns in {arguments.config}")
    print(f"+idle_from_ns={power['from_ns']} +idle_to_ns={power['to_ns']}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate")
    make.add_argument("--design", default="design.json")
    make.add_argument("--work", required=True)
    table = commands.add_parser("report")
    table.add_argument("--work", required=True)
    table.add_argument("--log", required=True)
    table.add_argument("--csv", required=True)
    table.add_argument("--summary", required=True)
    table.add_argument("--period-ns", type=float)
    idle = commands.add_parser("window")
    idle.add_argument("--config", required=True)
    arguments = parser.parse_args()
    {"generate": generate, "report": report, "window": window}[arguments.command](arguments)


if __name__ == "__main__":
    main()
