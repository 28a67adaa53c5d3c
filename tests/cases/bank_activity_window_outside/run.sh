#!/bin/sh
# Bank activity report on an idle window that runs into the closing register reads: the report must fail
# Usage: run.sh BANK_ACTIVITY_DIR
set -u
source_dir=$1
work=build/tests/bank_activity_window_outside
rm -rf $work
mkdir -p $work

[ -f $source_dir/workload.log ] && [ -f $source_dir/banks.json ] || {
    echo "test: missing $source_dir/workload.log or banks.json, run make bank-activity first"; exit 1; }
cp $source_dir/banks.json $work/banks.json

# Move the window's end 50 ns past the start of the closing reads
echo "test: end the idle window of $source_dir/workload.log 50 ns into the closing reads"
awk '/^bank_activity: longest span/ { closing = $(NF - 1) }
     { lines[NR] = $0 }
     END {
         for (line = 1; line <= NR; line++) {
             if (lines[line] ~ /^bank_activity: idle window /) {
                 split(lines[line], words, " ")
                 printf "bank_activity: idle window %s to %.3f ns\n", words[4], closing + 50
             } else {
                 print lines[line]
             }
         }
     }' $source_dir/workload.log > $work/workload.log
grep '^bank_activity: idle window' $work/workload.log

python3 scripts/bank_activity.py report --work $work --log $work/workload.log \
    --csv $work/banks.csv --summary $work/summary.txt > $work/report.log 2>&1
status=$?
grep '^bank-activity: ' $work/report.log
if [ $status -ne 0 ] && grep -q '^BANK ACTIVITY FAIL$' $work/report.log && grep -q 'not inside the closing stretch' $work/report.log; then
    echo "test: PASS, the report refuses a window that a register access overlaps"
    exit 0
fi
echo "test: FAIL, the report passed or failed for another reason (exit $status)"
exit 1
