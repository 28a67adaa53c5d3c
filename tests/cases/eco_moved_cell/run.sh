#!/bin/sh
# Report of the metal-only change on a layout in which one cell of the base has moved by a site: it must fail
# Usage: run.sh BASE.def FLOW_DIR
set -u
base=$1
flow=$2
work=build/tests/eco_moved_cell
mkdir -p $work

echo "test: move the first register of the register file by one site in a copy of $flow/final.def"
awk 'BEGIN {done = 0}
     !done && /^ *- u_regs\.state\\\[0\\\]\$/ && match($0, /PLACED \( [0-9]+ /) {
         x = substr($0, RSTART + 9, RLENGTH - 10); sub("PLACED \\( " x " ", "PLACED ( " (x + 480) " "); done = 1 }
     {print}' $flow/final.def > $work/moved.def
if cmp -s $flow/final.def $work/moved.def; then
    echo "test: FAIL, the copy has no moved cell"
    exit 1
fi

echo "test: run the report on the copy"
python3 scripts/eco_report.py $base $work/moved.def $flow/metal_eco.log $flow/metal_eco.before.rpt \
    $flow/final.timing.rpt $flow/loop_slack_base.rpt $flow/loop_slack.rpt > $work/report.log
status=$?
grep -E '^(eco: [0-9]+ cells in the base|ECO REPORT)' $work/report.log
if [ $status -ne 0 ] && grep -q '^ECO REPORT FAIL' $work/report.log && grep -q '^eco: cell u_regs.state' $work/report.log; then
    echo "test: PASS, the report refuses a moved cell"
    exit 0
fi
echo "test: FAIL, the report passed a layout with a moved cell (exit $status)"
exit 1
