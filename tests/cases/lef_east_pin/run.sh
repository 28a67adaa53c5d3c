#!/bin/sh
# LEF check on broken copies: esc_flag on the east edge, a TopMetal2 obstruction, the edge pins under release 1.0's
# obstruction, and an obstruction that touches cfg_ack
# Usage: run.sh SALAL.lef ROUTED.def
set -u
lef=$1
routed=$2
work=build/tests/lef_east_pin
mkdir -p $work
failed=0

# Check a copy and expect a given failure
expect() {
    copy=$1
    pattern=$2
    what=$3
    if cmp -s "$lef" $work/$copy.lef; then
        echo "test: FAIL, the copy with $what equals $lef"
        failed=1
        return
    fi
    python3 scripts/check_lef.py $work/$copy.lef "$routed" > $work/$copy.log
    status=$?
    grep '^FAIL' $work/$copy.log
    if [ $status -ne 0 ] && grep -qE "$pattern" $work/$copy.log; then
        echo "test: PASS, the check refuses $what"
    else
        echo "test: FAIL, the check passed $what (exit $status)"
        failed=1
    fi
}

echo "test: move esc_flag to the east edge in a copy of $lef"
width=$(sed -n 's/^ *SIZE \([0-9.]*\) BY .*/\1/p' "$lef")
height=$(sed -n 's/^ *SIZE [0-9.]* BY \([0-9.]*\) ;/\1/p' "$lef")
awk -v width="$width" '
    /^  PIN esc_flag$/ { inside = 1 }
    inside && /^ *RECT / { print "        RECT  " width - 0.72 " 300 " width " 300.2 ;"; next }
    /^  END esc_flag$/ { inside = 0 }
    { print }' "$lef" > $work/east.lef
expect east '^FAIL no pin on the east edge.*esc_flag' "a pin on the east edge"

echo "test: add a TopMetal2 obstruction to a copy of $lef"
sed 's/^  OBS$/  OBS\n    LAYER TopMetal2 ;\n     RECT  100 100 200 200 ;/' "$lef" > $work/top_metal2.lef
expect top_metal2 '^FAIL nothing on TopMetal2' "a TopMetal2 shape"

echo "test: close Metal2 and Metal3 over the whole block in a copy of $lef, as release 1.0 did"
awk -v width="$width" -v height="$height" '
    /^  OBS$/ { inside = 1 }
    { print }
    inside && /^    LAYER Metal[23] ;$/ { print "     RECT  0 0 " width " " height " ;" }' "$lef" > $work/closed.lef
expect closed '^FAIL Metal2: .* 159 covered or touched' "edge pins under the obstruction"

echo "test: add a Metal3 obstruction against the inner end of cfg_ack in a copy of $lef"
awk '
    /^  PIN cfg_ack$/ { inside = 1 }
    inside && /^ *RECT / && !pin { pin = $2 " " $3 " " $4 " " $5 }
    /^  END cfg_ack$/ { inside = 0 }
    { lines[NR] = $0 }
    END {
        split(pin, box, " ")
        for (line = 1; line <= NR; line++) {
            print lines[line]
            if (lines[line] ~ /^  OBS$/) obs = 1
            if (obs && lines[line] ~ /^    LAYER Metal3 ;$/) {
                print "     RECT  " box[3] " " box[2] " " box[3] + 0.5 " " box[4] " ;"
                obs = 0
            }
        }
    }' "$lef" > $work/touched.lef
expect touched '^FAIL Metal3: .* 1 covered or touched, of \[.cfg_ack.\]' "an obstruction touching cfg_ack"
exit $failed
