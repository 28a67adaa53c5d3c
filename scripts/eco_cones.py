#!/usr/bin/env python3
# Changed register cones between two synthesized netlists
# Usage: eco_cones.py OLD.v NEW.v
#   For every register and clock gate, the registers and ports in the fan-in cone of its inputs. Lists the registers that are new
#   or gone, with their sources, and the registers whose cone a new register reaches.

import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
REGISTER_CELLS = re.compile(r"sg13g2_(s?dfrbpq|dfrbp|sdfbbp|dlhq|dllrq|slgcp|lgcp)")
CLOCK_PINS = {"CLK", "GATE_N", "SCE"}


def plain(name):
    """A register's name without escapes, bit selects' spaces or the synthesis suffix."""
    name = name.lstrip("\\").strip()
    return re.sub(r"\$_?[A-Z0-9_]+_?(_\d+)?$", "", name)


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+salal\b(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"cones: no module salal in {path}")
    body = module.group(1)
    ports = set()
    for match in re.finditer(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body):
        for name in match.group(4).split(","):
            name = name.strip()
            if match.group(1) == "input":
                if match.group(2):
                    high, low = int(match.group(2)), int(match.group(3))
                    ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    ports.add(name)
    driver = {}
    inputs = {}
    registers = {}
    aliases = {}
    for match in re.finditer(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S):
        cell, inst, pins = match.groups()
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", pins)}
        outs = [net for pin, net in connections.items() if pin in OUTPUT_PINS and net]
        ins = [net for pin, net in connections.items() if pin not in OUTPUT_PINS and net and pin not in CLOCK_PINS]
        for net in outs:
            driver[net] = inst
        inputs[inst] = ins
        if REGISTER_CELLS.match(cell):
            registers[inst] = plain(inst)
    for match in re.finditer(r"\bassign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+);", body):
        aliases[match.group(1).strip()] = match.group(2).strip()
    return ports, driver, inputs, registers, aliases


def supports(path):
    ports, driver, inputs, registers, aliases = read_netlist(path)
    sources = sorted(set(registers.values()) | ports)
    bit = {name: 1 << index for index, name in enumerate(sources)}
    memo = {}

    def of_net(net):
        net = aliases.get(net, net)
        if net in memo:
            return memo[net]
        memo[net] = 0
        if re.fullmatch(r"1'b[01]", net):
            return 0
        if net in bit and net in ports:
            memo[net] = bit[net]
            return memo[net]
        inst = driver.get(net)
        if inst is None:
            return 0
        if inst in registers:
            memo[net] = bit[registers[inst]]
            return memo[net]
        value = 0
        for source in inputs[inst]:
            value |= of_net(source)
        memo[net] = value
        return value

    sys.setrecursionlimit(100000)
    cones = {}
    for inst, name in registers.items():
        value = 0
        for net in inputs[inst]:
            value |= of_net(net)
        cones[name] = cones.get(name, 0) | value
    named = {name: {sources[index] for index in range(len(sources)) if value >> index & 1}
             for name, value in cones.items()}
    return named


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_cones.py OLD.v NEW.v")
    old, new = supports(sys.argv[1]), supports(sys.argv[2])
    print(f"cones: {len(old)} registers in {sys.argv[1]}, {len(new)} in {sys.argv[2]}")
    for name in sorted(set(new) - set(old)):
        print(f"cones: new register {name}, from {' '.join(sorted(new[name]))}")
    for name in sorted(set(old) - set(new)):
        print(f"cones: gone register {name}")
    # Registers whose cone the new registers reach are the change; other differences of structure come from
    # synthesis restructuring logic that reads the same values, and are only counted.
    fresh = set(new) - set(old)
    reached = []
    restructured = 0
    for name in sorted(set(old) & set(new)):
        gained, lost = new[name] - old[name], old[name] - new[name]
        if gained & fresh:
            reached.append(name)
            print(f"cones: reached {name}, by {' '.join(sorted(gained & fresh))}")
        elif gained or lost:
            restructured += 1
    print(f"cones: {len(fresh)} new registers reach {len(reached)} registers; "
          f"{restructured} other cones differ in structure only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
