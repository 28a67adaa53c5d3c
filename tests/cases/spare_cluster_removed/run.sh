#!/bin/sh
# Spare cell check on a layout that keeps only its first cluster: the check must fail on the registers out of reach
# Usage: run.sh FINAL.def
set -u
final=$1
work=build/tests/spare_cluster_removed
mkdir -p $work

echo "test: drop every spare cell but cluster 00's from a copy of $final"
awk '/^COMPONENTS /{inside=1} /^END COMPONENTS/{inside=0} inside && /^ *- spare_/ && !/^ *- spare_00_/ {skip=1} skip {if (/;[ ]*$/) skip=0; next} {print}' \
    "$final" > $work/one_cluster.def
components() {
    awk '/^COMPONENTS /{inside=1} /^END COMPONENTS/{inside=0} inside' $work/one_cluster.def
}
left=$(components | grep -cE '^ *- spare_[0-9]+_')
if [ "$left" -eq 0 ] || components | grep -qE '^ *- spare_(0[1-9]|[1-9][0-9])_'; then
    echo "test: FAIL, the copy does not hold cluster 00 alone ($left spare cells)"
    exit 1
fi

echo "test: run the spare cell check on the copy"
python3 scripts/spare_check.py $work/one_cluster.def > $work/check.log
status=$?
grep -E '^SPARES' $work/check.log
if [ $status -ne 0 ] && grep -q '^SPARES FAIL: [0-9]* registers are over' $work/check.log; then
    echo "test: PASS, the check refuses a layout with one cluster"
    exit 0
fi
echo "test: FAIL, the check passed a layout with one cluster (exit $status)"
exit 1
