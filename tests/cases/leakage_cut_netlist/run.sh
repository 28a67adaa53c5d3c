#!/bin/sh
# Slow-corner leakage of a netlist cut short: the timer must refuse it
# Usage: run.sh NETLIST
set -u
netlist=$1
work=build/tests/leakage_cut_netlist
rm -rf $work
mkdir -p $work

echo "test: keep the first half of $netlist"
head -n $(($(wc -l < "$netlist") / 2)) "$netlist" > $work/cut.v

${MAKE:-make} --no-print-directory leakage-slow LEAKAGE_NETLIST=$work/cut.v LEAKAGE_DIR=$work/out > $work/check.log 2>&1
status=$?
tail -n 3 $work/check.log
if [ $status -ne 0 ] && ! grep -q '^LEAKAGE PASS$' $work/out/leakage.log; then
    echo "test: PASS, the leakage script refuses a cut netlist"
    exit 0
fi
echo "test: FAIL, the leakage script passed (exit $status)"
exit 1
