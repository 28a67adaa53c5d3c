#!/bin/sh
# Release equivalence on release 1.0's RTL with the marker FIFO's entries clock-gated: the check must pass with
# push | count_up as the enable, and fail with a counterexample once count_up is left out
set -u
case_dir=$(cd "$(dirname "$0")" && pwd)
work=${CHECKS_DIR:-build/checks}/release_gate_missing_load
release=0385e94
rm -rf $work
mkdir -p $work

# Apply one patch to a copy of release 1.0's RTL: apply_to_release NAME PATCH
apply_to_release() {
    mkdir -p $work/$1
    git archive $release rtl | tar -x -C $work/$1 || { echo "test: FAIL, no RTL of commit $release"; exit 1; }
    (cd $work/$1 && git apply "$case_dir/$2") || { echo "test: FAIL, $2 does not apply to release 1.0's RTL"; exit 1; }
}

echo "test: gate the marker FIFO's entries with push | count_up in a copy of release 1.0's RTL"
apply_to_release gated marker_fifo_gate.patch
grep -n 'enable' $work/gated/rtl/salal_marker_fifo.v

echo "test: run the release equivalence on the correct gate"
${MAKE:-make} --no-print-directory equivalence-release RELEASE_RTL_DIR=$work/gated/rtl RELEASE_EQ_DIR=$work/gated_eq \
    > $work/gated.log 2>&1
status=$?
grep -E '^equivalence-release: (synthesis took|[a-z]+ job exit)' $work/gated.log
if [ $status -ne 0 ]; then
    tail -5 $work/gated.log
    echo "test: FAIL, the check refused a gate whose enable covers every load (exit $status)"
    exit 1
fi

echo "test: gate the entries with push alone, so that count_up no longer reaches them"
apply_to_release missing marker_fifo_gate_no_count_up.patch
grep -n 'enable' $work/missing/rtl/salal_marker_fifo.v

echo "test: run the release equivalence on the gate without count_up"
${MAKE:-make} --no-print-directory equivalence-release RELEASE_RTL_DIR=$work/missing/rtl RELEASE_EQ_DIR=$work/missing_eq \
    > $work/missing.log 2>&1
status=$?
grep -E '^equivalence-release: (synthesis took|[a-z]+ job exit|differs at)' $work/missing.log
if [ $status -ne 0 ] && grep -q '^equivalence-release: netlist job exit 0 ' $work/missing.log &&
   grep -q '^equivalence-release: differs at ' $work/missing.log; then
    echo "test: PASS, the check finds the count_up load that the gate leaves out"
    exit 0
fi
echo "test: FAIL, the check passed a gate that misses a load or failed for another reason (exit $status)"
exit 1
