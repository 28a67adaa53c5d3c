#!/bin/sh
# Scan shift on a netlist whose scan_out[5] is tied low: the check must fail on chain 5
# Usage: run.sh NETLIST
set -u
netlist=$1
work=build/checks/scan_open_output
mkdir -p $work

echo "test: tie scan_out[5] low in a copy of $netlist"
python3 - "$netlist" $work/open.v <<'PYTHON' || { echo "test: FAIL, no copy"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"assign scan_out\[5\] = [^;]*;", "assign scan_out[5] = 1'b0;", text)
if not count:
    text, count = re.subn(r"\(\s*scan_out\[5\]\s*\)", "(scan_out_open)", text)
    text = text.replace("\nendmodule", "\n assign scan_out[5] = 1'b0;\nendmodule", 1)
if not count:
    sys.exit("no driver of scan_out[5] found")
open(sys.argv[2], "w").write(text)
PYTHON

echo "test: run the scan shift simulation on the copy"
${MAKE:-make} --no-print-directory scan-sim SCAN_NETLIST=$work/open.v SCAN_WORK=$work > $work/check.log 2>&1
status=$?
grep -E '^scan: chain 5 |^SCAN' $work/check.log
if [ $status -ne 0 ] && grep -q '^scan: chain 5 shows no walking one' $work/check.log; then
    echo "test: PASS, the check finds no output on chain 5"
    exit 0
fi
echo "test: FAIL, the check passed an open chain or failed for another reason (exit $status)"
exit 1
