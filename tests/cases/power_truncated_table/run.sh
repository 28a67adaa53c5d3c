#!/bin/sh
# Power by unit on a sign-off power table cut short: the split must fail, not add up what is left
# Usage: run.sh POWER_DIR NETLIST LIBERTY...
set -u
power_dir=$1
netlist=$2
shift 2
work=build/tests/power_truncated_table
rm -rf $work
mkdir -p $work/cut/power $work/short/power

echo "test: cut $power_dir/instances.tsv in the middle of its last line"
head -c -40 "$power_dir/instances.tsv" > $work/cut/power/instances.tsv
cp "$power_dir/../report.json" $work/cut/report.json

echo "test: drop the last 1000 lines of a second copy"
head -n -1000 "$power_dir/instances.tsv" > $work/short/power/instances.tsv
cp "$power_dir/../report.json" $work/short/report.json

failed=0
for case in cut short; do
    python3 scripts/power_by_unit.py --power-dir $work/$case/power --netlist "$netlist" --liberty "$@" \
        --out $work/$case/out > $work/$case.log 2>&1
    status=$?
    grep '^power-by-unit: ' $work/$case.log | grep -v reading
    if [ $status -ne 0 ] && grep -q '^POWER BY UNIT FAIL$' $work/$case.log; then
        echo "test: $case table refused"
    else
        echo "test: $case table accepted (exit $status)"
        failed=1
    fi
done
if [ $failed -eq 0 ]; then
    echo "test: PASS, the split refuses a cut or short power table"
    exit 0
fi
echo "test: FAIL"
exit 1
