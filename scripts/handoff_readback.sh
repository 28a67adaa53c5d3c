#!/bin/bash
# Salal hand-off read-back
# Usage, from the repository root: handoff_readback.sh HANDOFF_DIR FLOW_DIR "TIMER COMMAND" "KLAYOUT PYTHON"
# HANDOFF_GRADES lists the speed grades whose constraints are read back (default: 140mhz 150mhz).
set -u
handoff=$1
flow=$2
timer=$3
layout_python=$4
grades=${HANDOFF_GRADES:-140mhz 150mhz}
failed=0
failures=""

# Name a grade's constraints file: the 140 MHz grade keeps the names of release 1.3
sdc_name() {
    local grade=$1 mode=$2 corner=$3
    if [ "$grade" = 140mhz ]; then
        echo "salal_${mode}_${corner}.sdc"
    else
        echo "salal_${grade}_${mode}_${corner}.sdc"
    fi
}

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

# Check that every view is there, with the constraints of every grade
views="salal.gds salal.lef salal.v salal_slow.lib salal_fast.lib salal_shift_slow.lib salal_shift_fast.lib
       salal_slow.spef salal_fast.spef"
for grade in $grades; do
    for mode in func shift; do
        for corner in slow fast; do
            views="$views $(sdc_name $grade $mode $corner)"
        done
    done
done
echo "readback: grades $grades"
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
    step "liberty-shift-$corner" python3 scripts/check_liberty.py "$handoff/salal_shift_$corner.lib" "$flow/final.def"
done

# Count each model's arcs and check the scan ports of the shift models
# scan_en and scan_mode are held at 1 by case analysis in mode shift, as at 0 in mode func, so they have no arcs
# in either model.
model_arcs() {
    python3 - "$handoff" <<'PYTHON'
import sys
sys.path.insert(0, "scripts")
from check_liberty import groups, head_name

failures = 0
for mode, corner in [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]:
    name = f"salal_{corner}" if mode == "func" else f"salal_{mode}_{corner}"
    root = groups(open(f"{sys.argv[1]}/{name}.lib").read())
    libraries = [group for group in root[2] if head_name(group[0])[0] == "library"]
    cells = [group for library in libraries for group in library[2] if head_name(group[0]) == ("cell", "salal")]
    if [head_name(library[0])[1] for library in libraries] != [name] or len(cells) != 1:
        print(f"models: FAIL {name}.lib holds libraries {[head_name(group[0])[1] for group in libraries]}, "
              f"{len(cells)} cells salal")
        failures += 1
        continue

    pins = {}
    for group in cells[0][2]:
        kind, pin = head_name(group[0])
        if kind == "pin":
            pins[pin] = group
        elif kind == "bus":
            pins.update((head_name(bit[0])[1], bit) for bit in group[2] if head_name(bit[0])[0] == "pin")
    arcs = {pin: [(timing[1].get("timing_type", "combinational"), timing[1].get("related_pin", ""))
                  for timing in group[2] if head_name(timing[0])[0] == "timing"] for pin, group in pins.items()}
    counts = {}
    for pin_arcs in arcs.values():
        for kind, _ in pin_arcs:
            counts[kind] = counts.get(kind, 0) + 1
    print(f"models: {name} ({mode} {corner}), {len(pins)} pins, {sum(counts.values())} arcs: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    if mode != "shift":
        continue

    wrong = []
    for bit in range(8):
        clock = "clk_cfg" if bit == 7 else "clk_dec"
        wanted = {("setup_rising", clock), ("hold_rising", clock)}
        if not wanted <= set(arcs.get(f"scan_in[{bit}]", [])):
            wrong.append(f"scan_in[{bit}] has {sorted(set(arcs.get(f'scan_in[{bit}]', [])))}")
        if ("rising_edge", clock) not in arcs.get(f"scan_out[{bit}]", []):
            wrong.append(f"scan_out[{bit}] has {sorted(set(arcs.get(f'scan_out[{bit}]', [])))}")
    for pin in ("scan_en", "scan_mode"):
        if pin not in pins or arcs[pin]:
            wrong.append(f"{pin} is {'missing' if pin not in pins else 'timed'}")
    if wrong:
        print(f"models: FAIL {name}: " + "; ".join(wrong))
        failures += 1
    else:
        print(f"models: {name}: setup and hold at scan_in[6:0] and a delay at scan_out[6:0] from clk_dec, "
              "the same at scan_in[7] and scan_out[7] from clk_cfg, scan_en and scan_mode untimed")
sys.exit(1 if failures else 0)
PYTHON
}
step models model_arcs

# Time the hand-off netlist with its parasitics and each grade's constraints against the project's timing of the
# database
script=scripts/handoff_sdc.tcl
for grade in $grades; do
    for mode in func shift; do
        for corner in slow fast; do
            step "sdc-$grade-$mode-$corner" timer_step "$handoff/readback_sdc_${grade}_${mode}_$corner.log" \
                HANDOFF_DIR="$handoff" HANDOFF_GRADE=$grade HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SDC_CHECK=1
        done
    done
done

# Time the block's models in a top of their own at each grade's period, one corner a session
script=scripts/handoff_timing.tcl
for grade in $grades; do
    for corner in slow fast; do
        step "top-$grade-$corner" timer_step "$handoff/readback_timing_${grade}_$corner.log" \
            HANDOFF_DIR="$handoff" HANDOFF_GRADE=$grade HANDOFF_CORNER=$corner
    done
done

# Time the scan ports of the shift models in the same top, with both clocks at 40 ns
script=$handoff/readback_shift_timing.tcl
cat > "$script" <<'TCL'
source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)
set grade $::env(HANDOFF_GRADE)
set corner $::env(HANDOFF_CORNER)
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set tag [expr {$grade eq "140mhz" ? "" : "_$grade"}]
set model $handoff/salal_shift_$corner.lib
set constraints $handoff/salal${tag}_shift_$corner.sdc
set block_report $handoff/sdc/${grade}_shift_$corner.project.rpt
foreach file [list $handoff/salal.lef $model $constraints $block_report] {
    if {![file exists $file]} { error "timing: $file is missing" }
}

# Link the top to the shift model
define_corners $corner
read_liberty -corner $corner $corner_cells($corner)
read_liberty -corner $corner $model
read_lef $tech_lef
read_lef $cell_lef
read_lef $handoff/salal.lef
read_verilog tests/handoff/salal_host.v
link_design salal_host
set library [get_full_name [get_lib_cells -of_objects [get_cells u_salal]]]
puts "timing: salal_host with u_salal of $library from $model"
if {$library ne "salal_shift_$corner/salal"} { error "timing: u_salal is $library, not salal_shift_$corner/salal" }

# Clocks and scan controls of mode shift
create_clock -name clk_dec -period 40.0 [get_ports clk_dec]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_propagated_clock [get_clocks {clk_dec clk_cfg}]
create_clock -name dec_link -period 40.0
create_clock -name cfg_link -period 40.0
foreach {clock setup} {clk_dec 0.2 dec_link 0.2 clk_cfg 0.6 cfg_link 0.6} {
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
set_case_analysis 1 [get_ports {scan_mode scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Clock the neighbours at the block's mean register arrival, from the header of the shift constraints
set stream [open $constraints]
set arrival {}
foreach line [split [read $stream] "\n"] {
    if {[regexp {^#\s+(\S+): early (\S+) ns, late (\S+) ns at} $line -> clock early late]} {
        dict set arrival $clock [list $early $late]
    }
}
close $stream
foreach {link clock} {dec_link clk_dec cfg_link clk_cfg} {
    if {![dict exists $arrival $clock]} { error "timing: $constraints gives no arrival of $clock" }
    lassign [dict get $arrival $clock] early late
    set_clock_latency -max $late [get_clocks $link]
    set_clock_latency -min $early [get_clocks $link]
}

# Apply the scan budgets, 40% of the period outside the block
for {set bit 0} {$bit < 8} {incr bit} {
    set link [expr {$bit == 7 ? "cfg_link" : "dec_link"}]
    foreach {command port} [list set_input_delay "scan_in\[$bit\]" set_output_delay "scan_out\[$bit\]"] {
        $command -clock $link -max 16.0 [get_ports $port]
        $command -clock $link -min 0.0 [get_ports $port]
    }
}

# Time each scan port against the clock of its chain
set failures 0
set worst [dict create scan_in none scan_out none]
for {set bit 0} {$bit < 8} {incr bit} {
    set clock [expr {$bit == 7 ? "clk_cfg" : "clk_dec"}]
    foreach {group side port role} [list scan_in -from "scan_in\[$bit\]" endpoint_clock scan_out -to "scan_out\[$bit\]" startpoint_clock] {
        set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            puts "timing: FAIL $port is not timed"
            incr failures
            continue
        }
        set path [lindex $paths 0]
        set found [get_name [get_property $path $role]]
        set slack [get_property $path slack]
        puts [format "timing: %-12s %s %.4f ns against %s" $port $delay $slack $found]
        if {$found ne $clock} {
            puts "timing: FAIL $port is timed against $found, not $clock"
            incr failures
        }
        if {[dict get $worst $group] eq "none" || $slack < [dict get $worst $group]} { dict set worst $group $slack }
    }
}

# Compare the worst scan slacks with the block's own in mode shift
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set stream [open $block_report]
foreach line [split [string trim [read $stream]] "\n"] {
    set name [lindex $line 0]
    if {![dict exists $worst $name]} continue
    set block_value [lindex $line [expr {$check eq "setup" ? 2 : 4}]]
    set top_value [dict get $worst $name]
    if {![string is double -strict $block_value] || ![string is double -strict $top_value]} {
        puts "timing: FAIL $name is timed as $block_value in the block and $top_value in the top"
        incr failures
        continue
    }
    puts [format "timing: %-8s %s slack, block %.4f, top %.4f, difference %+.4f ns" \
        $name $check $block_value $top_value [expr {$top_value - $block_value}]]
    dict unset worst $name
}
close $stream
if {[dict size $worst]} {
    puts "timing: FAIL $block_report has no line for [dict keys $worst]"
    incr failures
}

if {$failures} {
    puts "TIMING READBACK FAIL shift $grade $corner: $failures scan checks"
    exit 1
}
puts "TIMING READBACK PASS shift $grade $corner: every scan port timed against its chain's clock"
TCL
for grade in $grades; do
    for corner in slow fast; do
        step "top-shift-$grade-$corner" timer_step "$handoff/readback_shift_timing_${grade}_$corner.log" \
            HANDOFF_DIR="$handoff" HANDOFF_GRADE=$grade HANDOFF_CORNER=$corner
    done
done

# Read the layout in KLayout
step gds $layout_python scripts/handoff_gds.py "$handoff/salal.gds" "$flow/final.def"

if [ $failed -ne 0 ]; then
    echo "HANDOFF READBACK FAIL:${failures}"
    exit 1
fi
echo "HANDOFF READBACK PASS"
