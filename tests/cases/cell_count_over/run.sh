#!/bin/sh
# Show that the cell-count check fails on a netlist far over the planned size
echo "test: cell count of a 40,000-cell report"
if python3 scripts/cell_count.py tests/cases/cell_count_over/units.rpt; then
    echo "test: FAIL, the check passed a count 29% over the plan"
    exit 1
fi
echo "test: PASS, the check rejects the count"
