#!/bin/sh
# Release equivalence on two wrong inputs: the current RTL with a change outside the register file's own change
# (the register port inverts bit 0 of cfg_rdata), and release 1.3's RTL, which lacks the change. The check
# must fail on both: the first where the held netlist differs from release 1.3, the second for want of the
# change's registers.
set -u
work=${CHECKS_DIR:-build/checks}/release_change_outside
rm -rf $work
mkdir -p $work/outside $work/release

echo "test: copy the RTL and let the register port invert bit 0 of cfg_rdata"
cp -r rtl $work/outside/rtl
sed -i 's/assign cfg_rdata     = rdata_reg;/assign cfg_rdata     = rdata_reg ^ 32'"'"'d1;/' $work/outside/rtl/salal_cfg_port.v
if ! grep -q "assign cfg_rdata     = rdata_reg ^ 32'd1;" $work/outside/rtl/salal_cfg_port.v; then
    echo "test: FAIL, the register port's cfg_rdata line was not found"
    exit 1
fi

echo "test: run the release equivalence on the copy"
${MAKE:-make} --no-print-directory equivalence-release RELEASE_RTL_DIR=$work/outside/rtl RELEASE_EQ_DIR=$work/outside_eq \
    > $work/outside.log 2>&1
status=$?
grep -E '^equivalence-release: ([a-z]+ job exit|differs at)' $work/outside.log
if [ $status -eq 0 ] || ! grep -q '^equivalence-release: held job exit 1 ' $work/outside.log; then
    echo "test: FAIL, the check did not refuse a change outside the register file's (exit $status)"
    exit 1
fi

echo "test: run the release equivalence on release 1.3's own RTL"
git archive 3124100 rtl | tar -x -C $work/release || { echo "test: FAIL, no RTL of commit 3124100"; exit 1; }
${MAKE:-make} --no-print-directory equivalence-release RELEASE_RTL_DIR=$work/release/rtl RELEASE_EQ_DIR=$work/release_eq \
    > $work/release.log 2>&1
status=$?
grep -E '^equivalence-release: hold: ' $work/release.log
if [ $status -ne 0 ] && grep -q '^equivalence-release: hold: 0 registers named u_regs.settle_count\[0\]' $work/release.log &&
   ! grep -q '^equivalence-release: [a-z]* job' $work/release.log; then
    echo "test: PASS, the check refuses a change outside its registers and RTL without the change"
    exit 0
fi
echo "test: FAIL, the check passed release 1.3's RTL or failed for another reason (exit $status)"
exit 1
