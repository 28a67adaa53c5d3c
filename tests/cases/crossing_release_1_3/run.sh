#!/bin/sh
# Crossing check on release 1.3's RTL, whose register file replies to a request taken before a decoder reset as
# soon as it leaves the reset: the port can take that reply as the reply to its next request, and the check must
# fail on that
set -u
work=${CHECKS_DIR:-build/checks}/crossing_release_1_3
rm -rf $work
mkdir -p $work

echo "test: release 1.3's RTL from commit 3124100 into $work"
git archive 3124100 rtl | tar -x -C $work || { echo "test: FAIL, no RTL of commit 3124100"; exit 1; }

echo "test: run the crossing check on it"
${MAKE:-make} --no-print-directory crossing-check CROSSING_RTL=$work/rtl CROSSING_WORK=$work > $work/check.log 2>&1
status=$?
grep -E '^crossing-check: seed .*: exit|^crossing: [0-9]+ failures?: |^CROSSING CHECK' $work/check.log
grep -m 2 -E 'crossing: FAIL at .* takes the reply that the clk_dec side raised for request' $work/check.log
if [ $status -ne 0 ] && grep -q '^CROSSING CHECK FAIL$' $work/check.log &&
   grep -qE '^crossing: [0-9]+ failures?: reply taken for another request$' $work/check.log; then
    echo "test: PASS, the check finds a reply taken for the request after the one it was raised for"
    exit 0
fi
echo "test: FAIL, the check passed release 1.3's RTL or failed for another reason (exit $status)"
exit 1
