#!/bin/sh
# Gate candidates from a bank list without the marker FIFO: its flip-flops match no bank, so the estimate must fail
# Usage: run.sh BANKS.csv WORKLOAD_UNITS IDLE_UNITS
set -u
banks=$1
workload=$2
idle=$3
work=build/tests/gate_savings_unknown_banks
rm -rf $work
mkdir -p $work

echo "test: drop the marker FIFO's banks from a copy of $banks"
grep -v '^u_back\.u_marker_fifo\.' "$banks" > $work/banks.csv

python3 scripts/gate_savings.py --banks $work/banks.csv --workload "$workload" --idle "$idle" \
    --out $work/out > $work/check.log 2>&1
status=$?
grep '^gate-savings: ' $work/check.log | grep -v reading
if [ $status -ne 0 ] && grep -q '^GATE SAVINGS FAIL$' $work/check.log; then
    echo "test: PASS, the estimate refuses flip-flops without a bank"
    exit 0
fi
echo "test: FAIL, the estimate passed or failed for another reason (exit $status)"
exit 1
