#!/bin/sh
# Register reset check with interface assertions that do not count the reply of 0 after the settle count as a reply:
# the check must fail where that reply clears the data of a read that a decoder reset met
set -u
work=${CHECKS_DIR:-build/checks}/regs_reset_no_settle_reply
rm -rf $work
mkdir -p $work

echo "test: leave reply_again out of reply_due in a copy of tb/interface_checks.sv"
sed 's/^\( *reply_due = \)reply_again === 1.b1;$/\11'"'"'b0;/' tb/interface_checks.sv > $work/interface_checks.sv
if cmp -s tb/interface_checks.sv $work/interface_checks.sv; then
    echo "test: FAIL, the copy's reply_due is unchanged"
    exit 1
fi
diff tb/interface_checks.sv $work/interface_checks.sv

echo "test: run the register reset check with the copy"
${MAKE:-make} --no-print-directory regs-reset-check REGS_RESET_CHECKS=$work/interface_checks.sv REGS_RESET_WORK=$work \
    > $work/check.log 2>&1
status=$?
grep -E '^regs-reset-check: clk_dec .*(phase [0-9]+:|replies)|^REGS RESET CHECK' $work/check.log
grep -m 2 'interface_check: register reply data changed' $work/check.log
if [ $status -ne 0 ] && grep -q '^REGS RESET CHECK FAIL$' $work/check.log &&
   grep -qE 'interface_check: register reply data changed from [0-9a-f]+ to 00000000 .* with no reply due \(no access\)' $work/check.log; then
    echo "test: PASS, the check finds the reply of 0 after the settle count with no reply due"
    exit 0
fi
echo "test: FAIL, the check passed the copy or failed for another reason (exit $status)"
exit 1
