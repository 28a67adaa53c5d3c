#!/bin/sh
# Floorplan check on a macro turned by 180 degrees: the check must fail on that macro
# Usage: run.sh PLACED.def
set -u
placed=$1
work=build/tests/floorplan_rotated_macro
mkdir -p $work

echo "test: turn u_pmask0 from N to S in a copy of $placed"
sed -E 's/^( *- u_pmask0\S* RM_IHPSG13_\S+ \+ FIXED \( -?[0-9]+ -?[0-9]+ \)) N ;/\1 S ;/' "$placed" > $work/rotated.def
if ! grep -qE '^ *- u_pmask0\S* RM_IHPSG13_\S+ \+ FIXED .* S ;' $work/rotated.def; then
    echo "test: FAIL, the copy has no turned macro"
    exit 1
fi

echo "test: run the floorplan check on the copy"
python3 scripts/check_floorplan.py $work/rotated.def > $work/check.log
status=$?
grep '^FAIL' $work/check.log
if [ $status -ne 0 ] && grep -q '^FAIL u_pmask0.* is S ' $work/check.log; then
    echo "test: PASS, the check refuses the turned macro"
    exit 0
fi
echo "test: FAIL, the check passed a turned macro (exit $status)"
exit 1
