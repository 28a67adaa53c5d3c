#!/bin/sh
# Pin access on a copy of the hand-off LEF whose Metal3 obstruction covers cfg_ack and the way in from the west
# The router runs into a pin under an obstruction that ends on the block's outline, so this one reaches 1 um out
# past the west edge.
# Usage: run.sh SALAL.lef "ROUTER COMMAND"
set -u
lef=$1
router=$2
work=build/tests/handoff_covered_pin
rm -rf $work
mkdir -p $work

echo "test: cover cfg_ack on Metal3 in a copy of $lef"
awk '
    /^  PIN cfg_ack$/ { inside = 1 }
    inside && /^ *LAYER / && !layer { layer = $2 }
    inside && /^ *RECT / && !pin { pin = $2 " " $3 " " $4 " " $5 }
    /^  END cfg_ack$/ { inside = 0 }
    { lines[NR] = $0 }
    END {
        split(pin, box, " ")
        for (line = 1; line <= NR; line++) {
            print lines[line]
            if (lines[line] ~ /^  OBS$/) obs = 1
            if (obs && lines[line] == "    LAYER " layer " ;") {
                print "     RECT  " box[1] - 1 " " box[2] - 0.21 " " box[3] + 0.21 " " box[4] + 0.21 " ;"
                obs = 0
            }
        }
    }' "$lef" > $work/salal.lef
if cmp -s "$lef" $work/salal.lef; then
    echo "test: FAIL, the copy has no obstruction over cfg_ack"
    exit 1
fi
grep -A1 '^    LAYER Metal3 ;$' $work/salal.lef | tail -1

echo "test: route the top to the copy, log in $work/pin_access.log"
PIN_ACCESS_LEF=$work/salal.lef PIN_ACCESS_DIR=$work timeout 900 $router tests/handoff/pin_access.tcl > $work/pin_access.log 2>&1
status=$?
grep -E '^(pin-access: |PIN ACCESS)' $work/pin_access.log
if [ $status -ne 0 ] && grep -q '^PIN ACCESS FAIL$' $work/pin_access.log \
        && grep -qE '^pin-access: marker .*cfg_ack|u_salal/cfg_ack' $work/pin_access.log; then
    echo "test: PASS, the top cannot reach cfg_ack"
    exit 0
fi
echo "test: FAIL, the pin access check passed a covered pin (exit $status)"
exit 1
