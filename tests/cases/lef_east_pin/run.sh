#!/bin/sh
# LEF check on a copy with esc_flag moved to the east edge, and on one with a TopMetal2 obstruction
# Usage: run.sh SALAL.lef ROUTED.def
set -u
lef=$1
routed=$2
work=build/tests/lef_east_pin
mkdir -p $work
failed=0

echo "test: move esc_flag to the east edge in a copy of $lef"
width=$(sed -n 's/^ *SIZE \([0-9.]*\) BY .*/\1/p' "$lef")
awk -v width="$width" '
    /^  PIN esc_flag$/ { inside = 1 }
    inside && /^ *RECT / { print "        RECT  " width - 0.72 " 300 " width " 300.2 ;"; next }
    /^  END esc_flag$/ { inside = 0 }
    { print }' "$lef" > $work/east.lef
if cmp -s "$lef" $work/east.lef; then
    echo "test: FAIL, the copy has no moved pin"
    exit 1
fi
python3 scripts/check_lef.py $work/east.lef "$routed" > $work/east.log
status=$?
grep '^FAIL' $work/east.log
if [ $status -ne 0 ] && grep -q '^FAIL no pin on the east edge.*esc_flag' $work/east.log; then
    echo "test: PASS, the check refuses the pin on the east edge"
else
    echo "test: FAIL, the check passed a pin on the east edge (exit $status)"
    failed=1
fi

echo "test: add a TopMetal2 obstruction to a copy of $lef"
sed 's/^  OBS$/  OBS\n    LAYER TopMetal2 ;\n     RECT  100 100 200 200 ;/' "$lef" > $work/top_metal2.lef
python3 scripts/check_lef.py $work/top_metal2.lef "$routed" > $work/top_metal2.log
status=$?
grep '^FAIL' $work/top_metal2.log
if [ $status -ne 0 ] && grep -q '^FAIL nothing on TopMetal2' $work/top_metal2.log; then
    echo "test: PASS, the check refuses the TopMetal2 shape"
else
    echo "test: FAIL, the check passed a TopMetal2 shape (exit $status)"
    failed=1
fi
exit $failed
