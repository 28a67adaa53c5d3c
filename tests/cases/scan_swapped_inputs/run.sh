#!/bin/sh
# Scan shift on a netlist whose chain 3 skips one flop: the check must fail on that chain's length
# Usage: run.sh NETLIST STITCH_LOG
set -u
netlist=$1
stitch_log=$2
work=build/checks/scan_swapped_inputs
mkdir -p $work

echo "test: swap the scan inputs of two flops of chain 3 in a copy of $netlist"
python3 tests/cases/scan_swapped_inputs/swap.py "$netlist" $work/swapped.v 3 || { echo "test: FAIL, no copy"; exit 1; }

echo "test: run the scan shift simulation on the copy"
${MAKE:-make} --no-print-directory scan-sim SCAN_NETLIST=$work/swapped.v SCAN_WORK=$work > $work/check.log 2>&1
status=$?
grep -E '^scan: chain 3 |^SCAN' $work/check.log
expected=$(sed -n 's/^scan: chain 3 has \([0-9]*\) flops.*/\1/p' "$stitch_log")
if [ $status -ne 0 ] && grep -qE "^scan: chain 3 on clk_dec: measured $((expected - 1)), stitched $expected," $work/check.log; then
    echo "test: PASS, the check finds chain 3 one flop short"
    exit 0
fi
echo "test: FAIL, the check passed a broken chain or failed for another reason (exit $status)"
exit 1
