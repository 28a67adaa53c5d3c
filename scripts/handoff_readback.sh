#!/bin/bash
# Salal hand-off read-back
# Usage, from the repository root: handoff_readback.sh HANDOFF_DIR FLOW_DIR "TIMER COMMAND" "KLAYOUT PYTHON"
set -u
handoff=$1
flow=$2
timer=$3
layout_python=$4
failed=0
failures=""

# Count one step's outcome
step() {
    local name=$1
    shift
    echo "readback: ${name}"
    if "$@"; then
        echo "readback: ${name} passed"
    else
        failed=$((failed + 1))
        failures="${failures} ${name}"
        echo "readback: ${name} FAILED"
    fi
}

# Fail on any message of a timer session but the asynchronous clocks' common period
timer_step() {
    local log=$1
    shift
    env "$@" $timer "${script}" > "$log" 2>&1
    local status=$?
    grep -E '^(sdc|timing): |^(SDC CHECK|TIMING READBACK)' "$log"
    local messages
    messages=$(grep -E '\[(WARNING|ERROR) [A-Z]+-[0-9]+\]|^Error' "$log" | grep -v 'STA-1010' | sort | uniq -c)
    if [ -n "$messages" ]; then
        echo "$messages" | head -20
        echo "readback: messages in $log"
        return 1
    fi
    return $status
}

# Check that every view is there
views="salal.gds salal.lef salal.v salal_slow.lib salal_fast.lib salal_slow.spef salal_fast.spef
       salal_func_slow.sdc salal_func_fast.sdc salal_shift_slow.sdc salal_shift_fast.sdc"
present() {
    local missing=0
    for view in $views; do
        if [ ! -s "$handoff/$view" ]; then
            echo "readback: $handoff/$view is missing or empty"
            missing=$((missing + 1))
        fi
    done
    [ $missing -eq 0 ]
}
step views present
if [ $failed -ne 0 ]; then
    echo "HANDOFF READBACK FAIL: views missing"
    exit 1
fi

# Read the abstract and the models as text
step lef python3 scripts/check_lef.py "$handoff/salal.lef" "$flow/final.def"
for corner in slow fast; do
    step "liberty-$corner" python3 scripts/check_liberty.py "$handoff/salal_$corner.lib" "$flow/final.def"
done

# Time the hand-off netlist with its parasitics and constraints against the project's timing of the database
script=scripts/handoff_sdc.tcl
for mode in func shift; do
    for corner in slow fast; do
        step "sdc-$mode-$corner" timer_step "$handoff/readback_sdc_${mode}_$corner.log" \
            HANDOFF_DIR="$handoff" HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SDC_CHECK=1
    done
done

# Time the block's models in a top of their own, one corner a session
script=scripts/handoff_timing.tcl
for corner in slow fast; do
    step "top-$corner" timer_step "$handoff/readback_timing_$corner.log" HANDOFF_DIR="$handoff" HANDOFF_CORNER=$corner
done

# Read the layout in KLayout
step gds $layout_python scripts/handoff_gds.py "$handoff/salal.gds" "$flow/final.def"

if [ $failed -ne 0 ]; then
    echo "HANDOFF READBACK FAIL:${failures}"
    exit 1
fi
echo "HANDOFF READBACK PASS"
