#!/usr/bin/env python3
# Hold registers of a gate-level netlist at constants
# Usage: hold_registers.py NETLIST OUT NAME=VALUE [NAME=VALUE ...]
#   NAME is a register's instance name without its synthesis suffix (u_regs.request_taken for
#   \u_regs.request_taken$_DFF_P_). Its output net is cut from the register and driven by the constant instead.

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__ or "usage: hold_registers.py NETLIST OUT NAME=VALUE ...")
    netlist, out = sys.argv[1], sys.argv[2]
    holds = []
    for item in sys.argv[3:]:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"hold: {item} is not NAME=0 or NAME=1")
        holds.append((name, value))

    text = open(netlist).read()
    assigns = []
    for name, value in holds:
        pattern = re.compile(r"\n(\s*)(\S+)\s+\\" + re.escape(name) + r"\$\S*\s*\((.*?)\);", re.S)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            sys.exit(f"hold: {len(matches)} registers named {name} in {netlist}")
        match = matches[0]
        pins = match.group(3)
        output = re.search(r"\.Q\(\s*(\\\S+\s|[^\s()]+)\s*\)", pins)
        if not output:
            sys.exit(f"hold: register {name} has no Q connection")
        net = output.group(1).strip()
        cut = pins[:output.start()] + ".Q()" + pins[output.end():]
        text = text[:match.start(3)] + cut + text[match.end(3):]
        assigns.append(f"  assign {net} = 1'b{value};")
        print(f"hold: {name} ({match.group(2)}) output {net} held at {value}")

    end = text.rfind("endmodule")
    if end < 0:
        sys.exit(f"hold: {netlist} has no endmodule")
    text = text[:end] + "\n".join(assigns) + "\n" + text[end:]
    open(out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
