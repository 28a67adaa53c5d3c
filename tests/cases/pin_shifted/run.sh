#!/bin/sh
# Pin comparison on broken copies of the hand-off LEF: cfg_ack shifted by 0.48 um along the west edge, and esc_flag
# moved from Metal2 to Metal3
# Usage: run.sh SALAL.lef REFERENCE
set -u
lef=$1
reference=$2
work=build/tests/pin_shifted
rm -rf $work
mkdir -p $work
failed=0

# Count the differences of a comparison, none when it passes
differences() {
    sed -n 's/^PIN COMPARE FAIL: \([0-9]*\) difference.*/\1/p' "$1" | grep . || echo 0
}

echo "test: compare $lef as it is"
python3 scripts/lef_pins.py --compare "$reference" "$lef" > $work/as_is.log
status=$?
grep '^PIN COMPARE' $work/as_is.log
if [ $status -gt 1 ] || ! grep -q '^PIN COMPARE' $work/as_is.log; then
    echo "test: FAIL, the comparison did not run on $lef (exit $status)"
    exit 1
fi
baseline=$(differences $work/as_is.log)

# Compare a copy and expect one more difference and a given line
expect() {
    copy=$1
    pattern=$2
    what=$3
    if cmp -s "$lef" $work/$copy.lef; then
        echo "test: FAIL, the copy with $what equals $lef"
        failed=1
        return
    fi
    python3 scripts/lef_pins.py --compare "$reference" $work/$copy.lef > $work/$copy.log
    status=$?
    grep -E "$pattern|^PIN COMPARE" $work/$copy.log
    count=$(differences $work/$copy.log)
    if [ $status -eq 1 ] && [ "$count" -eq $((baseline + 1)) ] && grep -qE "$pattern" $work/$copy.log; then
        echo "test: PASS, the comparison finds $what"
    else
        echo "test: FAIL, the comparison missed $what (exit $status, $count differences, $baseline before)"
        failed=1
    fi
}

echo "test: shift cfg_ack by 0.48 um along the west edge in a copy of $lef"
awk '
    /^ *PIN cfg_ack$/ { inside = 1 }
    inside && $1 == "RECT" { printf "        RECT  %s %.3f %s %.3f ;\n", $2, $3 + 0.48, $4, $5 + 0.48; next }
    /^ *END cfg_ack$/ { inside = 0 }
    { print }' "$lef" > $work/shifted.lef
expect shifted '^pin-compare: cfg_ack: moved by dx 0 dy 0\.48 um' "cfg_ack shifted along its edge"

echo "test: move esc_flag from Metal2 to Metal3 in a copy of $lef"
awk '
    /^ *PIN esc_flag$/ { inside = 1 }
    inside && $1 == "LAYER" && $2 == "Metal2" { sub("Metal2", "Metal3") }
    /^ *END esc_flag$/ { inside = 0 }
    { print }' "$lef" > $work/layer.lef
expect layer '^pin-compare: esc_flag: moved from Metal2 to Metal3 by dx 0 dy 0 um' "esc_flag on another layer"

exit $failed
