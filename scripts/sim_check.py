#!/usr/bin/env python3
"""Scan shift and four-state reset simulations of the Salal block."""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

CHAINS = 8
MACRO_PATTERN = re.compile(r"^\s*(RM_IHPSG13_\w+)\s", re.MULTILINE)
CHAIN_PATTERN = re.compile(r"^scan: chain (\d+) has (\d+) flops", re.MULTILINE)
SRAM_CORE = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
TESTBENCHES = {"scan": "tests/scan/scan_shift_tb.sv", "xprop": "tests/xprop/xprop_tb.sv"}


class Check:
    def __init__(self, name):
        self.prefix = f"{name}:"
        self.verdict_word = name.upper()

    def say(self, message):
        print(f"{self.prefix} {message}", flush=True)

    def fail(self, message):
        self.say(message)
        print(f"{self.verdict_word} FAIL", flush=True)
        sys.exit(1)

    def require(self, paths):
        for path in paths:
            if not Path(path).is_file():
                self.fail(f"missing {path}")

    def sram_models(self, sources, sram_dir):
        """Kit models of the SRAM macros that the sources instantiate."""
        macros = set()
        for source in sources:
            macros.update(MACRO_PATTERN.findall(Path(source).read_text()))
        models = [sram_dir / f"{macro}.v" for macro in sorted(macros)]
        if macros:
            models.append(sram_dir / SRAM_CORE)
        self.require(models)
        self.say(f"{len(macros)} SRAM types: {' '.join(sorted(macros))}")
        return models

    def run(self, simulator, files, plusargs, work, timeout):
        """Run the simulator on a file list, pass its progress through and return its verdict."""
        command = shlex.split(simulator)
        if not command or shutil.which(command[0]) is None:
            self.fail(f"simulator not found: {simulator!r}")
        work.mkdir(parents=True, exist_ok=True)
        (work / "files.f").write_text("\n".join(["+define+FUNCTIONAL", *map(str, files)]) + "\n")
        log_path = work / "sim.log"
        self.say(f"simulating, log in {log_path}")

        # Stop the simulator at the time limit
        start = time.monotonic()
        verdict = None
        with open(log_path, "w") as log:
            process = subprocess.Popen(command + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            expired = threading.Event()
            watchdog = threading.Timer(timeout, lambda: (expired.set(), process.kill()))
            watchdog.start()
            for line in process.stdout:
                log.write(line)
                if line.startswith(self.prefix):
                    print(line, end="", flush=True)
                if line.startswith((f"{self.verdict_word} PASS", f"{self.verdict_word} FAIL")):
                    verdict = line.strip()
            status = process.wait()
            watchdog.cancel()
        elapsed = time.monotonic() - start
        if expired.is_set():
            self.fail(f"the simulation was stopped after {timeout} s")

        # Judge by the testbench's last word and the exit status together
        if verdict is None or status != 0:
            for line in log_path.read_text().splitlines()[-15:]:
                print(f"  {line}")
        if verdict is None:
            self.fail(f"the simulation ended without a verdict (exit {status})")
        if status != 0 or not verdict.startswith(f"{self.verdict_word} PASS"):
            self.say(f"simulation exit {status} after {elapsed:.0f} s")
            print(verdict if verdict.startswith(f"{self.verdict_word} FAIL") else f"{self.verdict_word} FAIL")
            sys.exit(1)
        self.say(f"simulation took {elapsed:.0f} s")
        return verdict


def rtl_sources(check, file_list, rtl_dir):
    """Sources of an RTL file list, with its rtl/ paths taken from rtl_dir."""
    check.require([file_list])
    sources = []
    for line in file_list.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "-f":
            sources += rtl_sources(check, rtl_dir / Path(words[1]).relative_to("rtl"), rtl_dir)
        else:
            sources.append(rtl_dir / Path(words[0]).relative_to("rtl"))
    return sources


def scan(args):
    check = Check("scan")
    check.require([args.netlist, args.stitch_log, args.testbench, *args.cells])

    # Read the lengths that the stitching step printed
    found = {int(chain): int(count) for chain, count in CHAIN_PATTERN.findall(args.stitch_log.read_text())}
    missing = [chain for chain in range(CHAINS) if chain not in found]
    if missing:
        check.fail(f"{args.stitch_log} gives no length for chains {missing}")
    lengths = [found[chain] for chain in range(CHAINS)]
    check.say(f"netlist {args.netlist}")
    check.say(f"stitched lengths from {args.stitch_log}: {' '.join(map(str, lengths))}")

    # Simulate the netlist with the kit's models
    models = check.sram_models([args.netlist], args.sram_dir)
    files = [*args.cells, *models, args.netlist, args.testbench]
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    verdict = check.run(args.simulator, files, plusargs, args.work, args.timeout)
    check.say(f"{sum(lengths)} flops in {CHAINS} chains")
    print(verdict)


def xprop(args):
    check = Check("xprop")
    check.require([args.testbench, *args.cells])

    # Take the netlist, or the RTL file list of the given folder
    if args.netlist:
        sources = [args.netlist]
        check.say(f"netlist {args.netlist}")
    else:
        sources = rtl_sources(check, args.rtl_dir / "files.f", args.rtl_dir)
        check.say(f"RTL, {len(sources)} files from {args.rtl_dir}")
    check.require(sources)

    models = check.sram_models(sources, args.sram_dir)
    files = [*args.cells, *models, *sources, args.testbench]
    print(check.run(args.simulator, files, [], args.work, args.timeout))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("scan", "xprop"):
        command = commands.add_parser(name)
        command.add_argument("--testbench", type=Path, default=Path(TESTBENCHES[name]))
        command.add_argument("--cells", nargs="+", type=Path, required=True, help="cell models")
        command.add_argument("--sram-dir", type=Path, required=True, help="folder of the SRAM models")
        command.add_argument("--simulator", required=True, help="command that reads WORK/files.f")
        command.add_argument("--work", type=Path, required=True)
        command.add_argument("--timeout", type=int, default=120, help="seconds")
        if name == "scan":
            command.add_argument("--netlist", type=Path, required=True)
            command.add_argument("--stitch-log", type=Path, required=True)
        else:
            command.add_argument("--netlist", type=Path, help="a netlist instead of the RTL")
            command.add_argument("--rtl-dir", type=Path, default=Path("rtl"))
    args = parser.parse_args()
    if args.command == "scan":
        scan(args)
    else:
        xprop(args)


if __name__ == "__main__":
    main()
