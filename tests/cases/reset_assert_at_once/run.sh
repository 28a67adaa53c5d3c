#!/bin/sh
# Reset assertions on RTL whose reset synchronizer asserts at once: the check must fail on a synchronized reset
set -u
work=${CHECKS_DIR:-build/checks}/reset_assert_at_once
rm -rf $work
mkdir -p $work

echo "test: gate the synchronized reset with the pin in a copy of the RTL"
cp -r rtl $work/rtl
sed -i 's/^\( *assign  *rst_sync_n *= *\)\(.*\);/\1(\2) \& (rst_n | scan_mode);/' $work/rtl/salal_reset_sync.v
if cmp -s rtl/salal_reset_sync.v $work/rtl/salal_reset_sync.v; then
    echo "test: FAIL, the copy's reset synchronizer is unchanged"
    exit 1
fi
diff rtl/salal_reset_sync.v $work/rtl/salal_reset_sync.v

echo "test: run the reset assertions on the copy"
${MAKE:-make} --no-print-directory reset-check-sim RESET_CHECK_RTL=$work/rtl RESET_CHECK_WORK=$work > $work/check.log 2>&1
status=$?
grep -E '^reset-check: [a-z_]+:|^RESET CHECK' $work/check.log
grep -m 2 -E 'reset_check: (dec|cfg)_rst_n ' $work/check.log
if [ $status -ne 0 ] && grep -qE 'reset_check: (dec|cfg)_rst_n at .* changed away from a rising edge' $work/check.log; then
    echo "test: PASS, the check finds a synchronized reset that moves between clock edges"
    exit 0
fi
echo "test: FAIL, the check passed a reset that asserts at once or failed for another reason (exit $status)"
exit 1
