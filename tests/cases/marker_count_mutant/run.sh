#!/bin/sh
# Big-round run of the interface check on a marker FIFO count whose top bit sticks at 0 in entry 46
set -u
work=${CHECKS_DIR:-build/checks}/marker_count_mutant
rm -rf $work
mkdir -p $work
cp -r rtl $work/rtl

# Read bit 6 of entry 46's count as 0, in the increment as well as at the read ports
file=$work/rtl/salal_marker_fifo.v
cp $file $file.before
sed -i -e 's/^\( *\)reg  \[6:0\] round_count;$/\1reg  [6:0] round_count_q;\n\1wire [6:0] round_count = (entry == 46) ? {1'"'"'b0, round_count_q[5:0]} : round_count_q;/' \
       -e 's/^\( *\)round_count <= /\1round_count_q <= /' $file
if cmp -s $file.before $file; then
    echo "test: FAIL, the edit of salal_marker_fifo.v changed nothing"
    exit 1
fi
diff $file.before $file
rm $file.before

# Run only the generated cases, where the twelve runs pass with this mutant
echo "test: run the interface check's generated cases on the mutant"
${MAKE:-make} --no-print-directory interface-check-sim INTERFACE_CHECK_RTL=$work/rtl INTERFACE_CHECK_WORK=$work \
    INTERFACE_CHECK_TESTS= > $work/check.log 2>&1
status=$?
grep -E '^interface-check: [a-z_]+:|^INTERFACE CHECK' $work/check.log
grep -m 2 'BENCH FAIL \[' $work/big_rounds.log
if [ $status -ne 0 ] && grep -qE '^interface-check: big_rounds: .*BENCH FAIL' $work/check.log; then
    echo "test: PASS, the big-round run fails on the mutant"
    exit 0
fi
echo "test: FAIL, the big-round run missed the mutant (exit $status)"
exit 1
