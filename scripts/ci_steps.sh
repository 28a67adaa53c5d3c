#!/bin/bash
# Continuous-integration steps, each a make target or a sign-off run
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one named step and count its outcome
step() {
    local name=$1
    shift
    echo "ci: ${name}: $*"
    local start=$(date +%s)
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: ${name} passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures="${failures} ${name}"
        echo "ci: ${name} FAILED after $(( $(date +%s) - start )) s"
    fi
}

step model make --no-print-directory model-test
step cases-current bash -c "make --no-print-directory cases >/dev/null && git diff --exit-code --stat tests/cases"
step bench make --no-print-directory bench
step bench-fails-on-release-1.2 make --no-print-directory test-bench-release
step equivalence-release make --no-print-directory equivalence-release
step equivalence-release-fails make --no-print-directory test-equivalence-release
step function signoff run signoff/salal.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step xprop make --no-print-directory xprop-sim
step reset-check make --no-print-directory reset-check-sim
step interface-check make --no-print-directory interface-check-sim
step crossing-check make --no-print-directory crossing-check
step regs-reset-check make --no-print-directory regs-reset-check
step flow make --no-print-directory ci-flow
step cells make --no-print-directory cell-count
step cells-check-fails make --no-print-directory test-cell-count
step floorplan-check-fails make --no-print-directory test-check-floorplan
step scan make --no-print-directory scan-sim SCAN_NETLIST=build/flow/5_scan_stitch.v
step scan-check-fails make --no-print-directory test-scan-sim SCAN_NETLIST=build/flow/5_scan_stitch.v
step xprop-check-fails make --no-print-directory test-xprop-sim
step reset-check-fails make --no-print-directory test-reset-check-sim
step interface-check-fails make --no-print-directory test-interface-check-sim
step crossing-check-fails make --no-print-directory test-crossing-check
step regs-reset-check-fails make --no-print-directory test-regs-reset-check

if [ -n "$failures" ]; then
    echo "ci: failed:${failures}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
