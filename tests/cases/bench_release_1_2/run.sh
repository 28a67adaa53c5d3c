#!/bin/sh
# Testbench on release 1.2's RTL: regs and reset_dec must fail where a decoder reset meets a table write, since
# that RTL stores an unselected TBL_DATA write and lets a write land twice
set -u
work=${CHECKS_DIR:-build/checks}/bench_release_1_2
rm -rf $work
mkdir -p $work

echo "test: release 1.2's RTL from commit 4af50c3 into $work"
git archive 4af50c3 rtl | tar -x -C $work || { echo "test: FAIL, no RTL of commit 4af50c3"; exit 1; }
sed "s|^rtl/|$(cd $work && pwd)/rtl/|" $work/rtl/files.f > $work/files.f

echo "test: run regs and reset_dec on it"
${MAKE:-make} --no-print-directory bench BENCH_TESTS="regs reset_dec" BENCH_DIR=$work/bench BENCH_RTL_LIST=$work/files.f \
    > $work/bench.log 2>&1
status=$?
cat $work/bench.log
grep -h 'as returned to the TBL_DATA write after the power-up reset' $work/bench/regs.log | head -1
grep -h 'pair entry 0 keeps its old data' $work/bench/reset_dec.log | head -1
if [ $status -ne 0 ] && grep -q '^bench: regs: BENCH FAIL' $work/bench.log && grep -q '^bench: reset_dec: BENCH FAIL' $work/bench.log &&
   grep -q 'as returned to the TBL_DATA write after the power-up reset' $work/bench/regs.log &&
   grep -q 'pair entry 0 keeps its old data' $work/bench/reset_dec.log; then
    echo "test: PASS, the testbench refuses release 1.2's unselected write and its write that lands twice"
    exit 0
fi
echo "test: FAIL, the testbench passed release 1.2's RTL or failed for another reason (exit $status)"
exit 1
