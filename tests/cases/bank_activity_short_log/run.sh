#!/bin/sh
# Bank activity report from a simulator log that stops short: the report must fail
# Usage: run.sh BANK_ACTIVITY_DIR
set -u
source_dir=$1
work=build/tests/bank_activity_short_log
rm -rf $work
mkdir -p $work

[ -f $source_dir/workload.log ] && [ -f $source_dir/banks.json ] || {
    echo "test: missing $source_dir/workload.log or banks.json, run make bank-activity first"; exit 1; }
cp $source_dir/banks.json $work/banks.json

echo "test: drop the last 100 bank counts of $source_dir/workload.log"
lines=$(grep -c '^bank_activity: bank ' $source_dir/workload.log)
awk -v keep=$((lines - 100)) '/^bank_activity: bank / && ++seen > keep { next } { print }' \
    $source_dir/workload.log > $work/workload.log

python3 scripts/bank_activity.py report --work $work --log $work/workload.log \
    --csv $work/banks.csv --summary $work/summary.txt > $work/report.log 2>&1
status=$?
grep '^bank-activity: ' $work/report.log
if [ $status -ne 0 ] && grep -q '^BANK ACTIVITY FAIL$' $work/report.log; then
    echo "test: PASS, the report refuses a log without every bank"
    exit 0
fi
echo "test: FAIL, the report passed or failed for another reason (exit $status)"
exit 1
