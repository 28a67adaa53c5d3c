#!/bin/sh
# Crossing check on a register file whose request_taken has no hold term: a request taken before a decoder reset
# is then carried out again after it, and the check must fail on that
set -u
work=${CHECKS_DIR:-build/checks}/crossing_taken_no_hold
rm -rf $work
mkdir -p $work

echo "test: drop the hold term of request_taken in a copy of the RTL"
cp -r rtl $work/rtl
sed -i 's/^\( *request_taken <= \)(request_level & request_taken) | \(.*\);$/\1\2;/' $work/rtl/salal_regs.v
if cmp -s rtl/salal_regs.v $work/rtl/salal_regs.v; then
    echo "test: FAIL, the copy's request_taken is unchanged"
    exit 1
fi
diff rtl/salal_regs.v $work/rtl/salal_regs.v

echo "test: run the crossing check on the copy, one seed at 7.14 ns"
${MAKE:-make} --no-print-directory crossing-check CROSSING_RTL=$work/rtl CROSSING_WORK=$work CROSSING_SEEDS=1 \
    CROSSING_PERIODS=7.14 > $work/check.log 2>&1
status=$?
grep -E '^crossing-check: seed|^crossing: [0-9]+ failures?: |^CROSSING CHECK' $work/check.log
grep -m 2 -E 'crossing: FAIL at .* carried out [0-9]+ times' $work/check.log
if [ $status -ne 0 ] && grep -q '^CROSSING CHECK FAIL$' $work/check.log &&
   grep -qE '^crossing: [0-9]+ failures?: access carried out twice$' $work/check.log; then
    echo "test: PASS, the check finds a request carried out again after a decoder reset"
    exit 0
fi
echo "test: FAIL, the check passed the copy or failed for another reason (exit $status)"
exit 1
