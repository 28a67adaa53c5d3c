#!/bin/sh
# Four-state reset test on RTL whose cfg_ack register has no reset: the check must fail on cfg_ack
set -u
work=build/checks/xprop_missing_reset
rm -rf $work
mkdir -p $work

echo "test: drop the reset of ack_reg in a copy of the RTL"
cp -r rtl $work/rtl
sed -i '/if (!rst_n) begin/,/end else begin/{/^ *ack_reg *<= *1.b0;/d}' $work/rtl/salal_cfg_port.v
if cmp -s rtl/salal_cfg_port.v $work/rtl/salal_cfg_port.v; then
    echo "test: FAIL, the copy still resets ack_reg"
    exit 1
fi
diff rtl/salal_cfg_port.v $work/rtl/salal_cfg_port.v

echo "test: run the four-state reset simulation on the copy"
${MAKE:-make} --no-print-directory xprop-sim XPROP_NETLIST= XPROP_RTL_DIR=$work/rtl XPROP_WORK=$work > $work/check.log 2>&1
status=$?
grep -E '^xprop: cfg_ack|^XPROP' $work/check.log
if [ $status -ne 0 ] && grep -q '^xprop: cfg_ack unknown in' $work/check.log; then
    echo "test: PASS, the check finds cfg_ack unknown after reset"
    exit 0
fi
echo "test: FAIL, the check passed an unreset output or failed for another reason (exit $status)"
exit 1
