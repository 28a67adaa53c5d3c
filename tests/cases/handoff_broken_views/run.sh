#!/bin/sh
# Read-back on broken copies of the hand-off views: a TopMetal2 shape in the GDS, a model without cor_ready's
# checks, a shift model that checks scan_in[7] against clk_dec, and a missing constraints file of each grade
# Usage: run.sh HANDOFF_DIR FLOW_DIR "TIMER COMMAND" "KLAYOUT PYTHON"
set -u
handoff=$1
flow=$2
timer=$3
layout_python=$4
work=$(dirname "$handoff")/tests/handoff_broken_views
rm -rf $work
mkdir -p $work/handoff
failed=0

# Expect a failing exit and a given line in a log
expect() {
    status=$1
    pattern=$2
    log=$3
    what=$4
    grep -E '^FAIL|FAIL' "$log" | head -5
    if [ "$status" -ne 0 ] && grep -qE "$pattern" "$log"; then
        echo "test: PASS, the read-back refuses $what"
    else
        echo "test: FAIL, the read-back passed $what (exit $status)"
        failed=1
    fi
}

echo "test: copy the views of $handoff, all but salal_shift_fast.sdc and salal_150mhz_func_fast.sdc"
for view in "$handoff"/salal* ; do
    case $view in */salal_shift_fast.sdc|*/salal_150mhz_func_fast.sdc) continue ;; esac
    ln -s "$(realpath "$view")" $work/handoff/
done
ln -s "$(realpath "$handoff/sdc")" $work/handoff/sdc

echo "test: add a TopMetal2 rectangle to a copy of the GDS"
rm $work/handoff/salal.gds
$layout_python - "$handoff/salal.gds" $work/handoff/salal.gds <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.top_cell().shapes(layout.layer(134, 0)).insert(db.DBox(100, 100, 110, 110))
layout.write(sys.argv[2])
PYTHON
$layout_python scripts/handoff_gds.py $work/handoff/salal.gds "$flow/final.def" > $work/gds.log 2>&1
expect $? '^FAIL 1 shapes on TopMetal2' $work/gds.log "a TopMetal2 shape"

echo "test: take cor_ready's timing groups out of a copy of the slow model"
rm $work/handoff/salal_slow.lib
python3 - "$handoff/salal_slow.lib" $work/handoff/salal_slow.lib <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().split("\n")
out, inside, depth, dropped = [], False, 0, 0
for line in lines:
    if line.strip() == 'pin("cor_ready") {':
        inside = True
    if inside and depth == 0 and line.strip() == "timing() {":
        depth = 1
        dropped += 1
        continue
    if depth:
        depth += line.count("{") - line.count("}")
        continue
    if inside and line.strip().startswith("pin(") and "cor_ready" not in line:
        inside = False
    out.append(line)
open(sys.argv[2], "w").write("\n".join(out))
print(f"test: {dropped} timing groups taken out")
PYTHON
python3 scripts/check_liberty.py $work/handoff/salal_slow.lib "$flow/final.def" > $work/liberty.log 2>&1
expect $? "^FAIL .*cor_ready has \[\]" $work/liberty.log "a model without cor_ready's checks"
for grade in 140mhz 150mhz; do
    HANDOFF_DIR=$work/handoff HANDOFF_GRADE=$grade HANDOFF_CORNER=slow $timer scripts/handoff_timing.tcl > $work/timing_$grade.log 2>&1
    expect $? "^TIMING READBACK FAIL $grade slow" $work/timing_$grade.log "a top at grade $grade in which cor_ready is not timed"
done

echo "test: run the read-back without salal_shift_fast.sdc and salal_150mhz_func_fast.sdc"
bash scripts/handoff_readback.sh $work/handoff "$flow" "$timer" "$layout_python" > $work/readback.log 2>&1
status=$?
expect $status 'salal_shift_fast.sdc is missing' $work/readback.log "a missing view of the 140 MHz grade"
expect $status 'salal_150mhz_func_fast.sdc is missing' $work/readback.log "a missing view of the 150 MHz grade"

# Every other view is intact here, so the whole read-back runs and only the shift model's checks fail.
# The constraint reports are copied, because the read-back writes its own beside them.
echo "test: move scan_in[7]'s checks to clk_dec in a copy of the slow shift model"
mkdir -p $work/shift
for view in "$handoff"/salal* ; do
    ln -s "$(realpath "$view")" $work/shift/
done
cp -r "$handoff/sdc" $work/shift/sdc
rm $work/shift/salal_shift_slow.lib
python3 - "$handoff/salal_shift_slow.lib" $work/shift/salal_shift_slow.lib <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("scan_in[7]") {')
end, depth = text.index("{", start), 0
while True:
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
    end += 1
group = text[start:end]
moved = group.count('related_pin : "clk_cfg";')
text = text[:start] + group.replace('related_pin : "clk_cfg";', 'related_pin : "clk_dec";') + text[end:]
open(sys.argv[2], "w").write(text)
print(f"test: {moved} timing groups of scan_in[7] moved to clk_dec")
PYTHON
bash scripts/handoff_readback.sh $work/shift "$flow" "$timer" "$layout_python" > $work/readback_shift.log 2>&1
status=$?
expect $status '^models: FAIL salal_shift_slow: scan_in\[7\] has' $work/readback_shift.log "a shift model with scan_in[7] on clk_dec"
expect $status '^timing: FAIL scan_in\[7\] is timed against clk_dec, not clk_cfg' $work/readback_shift.log \
    "a top in which scan_in[7] is timed against clk_dec"
expect $status '^HANDOFF READBACK FAIL: liberty-shift-slow models top-shift-140mhz-slow top-shift-150mhz-slow$' \
    $work/readback_shift.log "that model in its checks at both grades, and nothing else"
exit $failed
