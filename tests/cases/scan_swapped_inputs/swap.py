#!/usr/bin/env python3
"""Swap the scan inputs of the second and third flops of a chain in a netlist copy."""

import re
import sys

FLOP = re.compile(r"\bsg13g2_sdf\w+\s+(\S+)\s*\((.*?)\);", re.DOTALL)
BUFFER = re.compile(r"\bsg13g2_(?:buf|dlygate)\w*\s+\S+\s*\((.*?)\);", re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)])", re.DOTALL)

source, target, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()

# Index the scan flops by their scan input, and the buffers by their input
flops = {}
for match in FLOP.finditer(text):
    pins = dict(PIN.findall(match.group(2)))
    flops[pins.get("SCD")] = (match, pins)
buffers = {}
for match in BUFFER.finditer(text):
    pins = dict(PIN.findall(match.group(1)))
    buffers.setdefault(pins.get("A"), []).append(pins.get("X"))


def next_flop(net):
    """The flop whose scan input the net reaches, through buffers and delay cells."""
    pending = [net]
    while pending:
        net = pending.pop(0)
        if net in flops:
            return flops[net]
        pending += buffers.get(net, [])
    sys.exit(f"swap: no flop reads {net} on SCD")


# Follow the chain from its scan input for three flops
net = f"scan_in[{chain}]"
order = []
for _ in range(3):
    match, pins = next_flop(net)
    order.append(match)
    net = pins["Q"]
first, second, third = order

# Give the second flop the third's scan input and the reverse, which drops one flop from the chain
second_scd = dict(PIN.findall(second.group(2)))["SCD"]
third_scd = dict(PIN.findall(third.group(2)))["SCD"]
edits = sorted([(second, second_scd, third_scd), (third, third_scd, second_scd)], key=lambda edit: edit[0].start())
pieces = []
position = 0
for match, old, new in edits:
    body = match.group(0)
    # An escaped name ends at a space
    ending = " " if new.startswith("\\") else ""
    swapped = re.sub(r"\.SCD\(\s*" + re.escape(old) + r"\s*\)", lambda _: f".SCD({new}{ending})", body, count=1)
    if swapped == body:
        sys.exit(f"swap: could not rewrite {match.group(1)}")
    pieces += [text[position:match.start()], swapped]
    position = match.end()
pieces.append(text[position:])
open(target, "w").write("".join(pieces))
print(f"swap: chain {chain} now skips {second.group(1)}, which feeds itself")
