#!/bin/sh
# Layout picture of a DEF without the boundary-cost SRAM: the picture must fail on u_bndcost
# Usage: run.sh ROUTED.def
set -u
routed=$1
work=build/tests/picture_missing_macro
mkdir -p $work

echo "test: drop u_bndcost's SRAM from a copy of $routed"
awk '/^COMPONENTS [0-9]+ ;/ { $2 = $2 - 1 }
     /^ *- u_bndcost[.\/]u_macro RM_IHPSG13_/ { dropped = 1; next }
     { print }
     END { exit !dropped }' "$routed" > $work/missing.def
if [ $? -ne 0 ]; then
    echo "test: FAIL, the copy still holds the SRAM"
    exit 1
fi

echo "test: draw the copy"
${GDS_RUN:-$PYTHON_EXE} scripts/picture.py $work/missing.def $work/missing.png > $work/check.log 2>&1
status=$?
grep '^picture: no ' $work/check.log
if [ $status -ne 0 ] && grep -q '^picture: no SRAM instance of u_bndcost ' $work/check.log; then
    echo "test: PASS, the picture refuses a DEF without the SRAM"
    exit 0
fi
echo "test: FAIL, the picture was drawn or failed for another reason (exit $status)"
exit 1
