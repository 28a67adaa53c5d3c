# Salal hand-off constraints
# Usage, from the repository root:
#   HANDOFF_GRADE=150mhz HANDOFF_MODE=func HANDOFF_CORNER=slow openroad -exit scripts/handoff_sdc.tcl
# With HANDOFF_SDC_CHECK=1 the session reads the written file instead of the project's SDC, times the same
# paths and compares them with the first session's report.

source flow/settings.tcl
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set grade $::env(HANDOFF_GRADE)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set run [expr {[info exists ::env(HANDOFF_RUN)] && $::env(HANDOFF_RUN) ne "" ? $::env(HANDOFF_RUN) : "an unnamed run"}]
set checking [expr {[info exists ::env(HANDOFF_SDC_CHECK)] && $::env(HANDOFF_SDC_CHECK)}]

# Name the grade's files
# The 140 MHz grade keeps the file names of release 1.3, and any other grade adds its name.
set tag [expr {$grade eq "140mhz" ? "" : "_$grade"}]
set mode_file constraints/$mode$tag.sdc
set written $handoff/salal${tag}_${mode}_$corner.sdc
set report_stem $handoff/sdc/${grade}_${mode}_$corner
set label "$grade $mode $corner"
if {![file exists $mode_file]} { error "sdc: grade $grade has no constraints $mode_file" }
file mkdir $handoff/sdc

# Read one corner, the kit's views and the routed design
define_corners $corner
read_liberty -corner $corner $corner_cells($corner)
foreach macro $sram_masters {
    read_liberty -corner $corner [view lib ${macro}_$corner_srams($corner).lib]
}
read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_masters {
    read_lef [view lef $macro.lef]
}

# Read the routed design, or the hand-off netlist and parasitics when checking
if {$checking} {
    read_verilog $handoff/salal.v
    link_design $top
    set spef $handoff/salal_$corner.spef
} else {
    read_def $build/final.def
    set spef $build/final.$corner.spef
}

# Read the constraints and the corner's parasitics
# The project's SDC picks its reference registers from the routed clock arrival, so the SPEF is read first. It is
# read again after the SDC, because loads set after a SPEF are timed wrongly until the next one.
if {$checking} {
    read_sdc $written
    puts "sdc: timing $handoff/salal.v and $spef with $written"
} else {
    read_spef -corner $corner $spef
    set ::clock_tree_built 1
    read_sdc $mode_file
    puts "sdc: timing $build/final.def and $spef with $mode_file"
}
read_spef -corner $corner $spef

# Time the design and each port group
set port_groups {
    syndrome_in     {syn_valid syn_bits[*] syn_round[*]}
    syndrome_out    {syn_ready}
    correction_in   {cor_ready}
    correction_out  {cor_valid cor_data[*] esc_flag}
    register_in     {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
    register_out    {cfg_ack cfg_rdata[*]}
    scan_in         {scan_in[*]}
    scan_out        {scan_out[*]}
    reset_in        {rst_dec_n rst_cfg_n}
}
proc group_slack {ports delay} {
    set side [expr {[get_property [lindex [get_ports $ports] 0] direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side [get_ports $ports] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "none" }
    return [format %.4f [get_property [lindex $paths 0] slack]]
}
set lines [list [format "design setup %.4f hold %.4f" [worst_slack -max] [worst_slack -min]]]
foreach {name ports} $port_groups {
    lappend lines "$name setup [group_slack $ports max] hold [group_slack $ports min]"
}
set source [expr {$checking ? "generated" : "project"}]
set report [open $report_stem.$source.rpt w]
foreach line $lines {
    puts $report $line
    puts "sdc: $label $source $line"
}
close $report

# Compare with the project's constraints, line by line
# The written delays carry six decimals, so the slacks may differ in the last of four.
if {$checking} {
    set stream [open $report_stem.project.rpt]
    set expected [split [string trim [read $stream]] "\n"]
    close $stream
    set differences 0
    foreach want $expected got $lines {
        set same [expr {[llength $want] == [llength $got]}]
        foreach a $want b $got {
            if {$a eq $b} continue
            if {![string is double -strict $a] || ![string is double -strict $b] || abs($a - $b) > 0.00015} { set same 0 }
        }
        if {!$same} {
            puts "sdc: MISMATCH $label: project '$want', generated '$got'"
            incr differences
        }
    }
    if {$differences} {
        puts "SDC CHECK FAIL $label: $differences lines differ"
        exit 1
    }
    puts "SDC CHECK PASS $label: [llength $lines] lines equal"
    exit 0
}

# Find the early and late clock arrival at each reference register of the port delays
proc edge_arrival {pin clock} {
    set text [with_output_to_variable report [list report_arrival -digits 6 $pin]]
    set head "($clock ^) r "
    set at [string first $head $report]
    if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "sdc: no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Write the constraints as the timer holds them, then give each port delay a number in place of its reference pin
# The timer takes the reference pin's late arrival for a -max delay and its early arrival for a -min delay, for
# outputs as for inputs, so an output delay's number falls by the same arrival that an input delay's rises by.
set raw $report_stem.raw.sdc
write_sdc -digits 6 $raw
set stream [open $raw]
set body [split [read $stream] "\n"]
close $stream
set arrivals {}
set out {}
set resolved 0
foreach line $body {
    if {[string match "#*" $line]} continue
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
             $line -> direction value clock side middle pin ports]} {
        if {![dict exists $arrivals $clock $pin]} {
            dict set arrivals $clock $pin [edge_arrival [get_pins $pin] $clock]
        }
        lassign [dict get $arrivals $clock $pin] early late
        if {$direction eq "input"} {
            set value [expr {$value + ($side eq "max" ? $late : $early)}]
        } else {
            set value [expr {$value - ($side eq "max" ? $late : $early)}]
        }
        set line [format "set_%s_delay %.6f -clock \[get_clocks {%s}\] -%s %s%s" $direction $value $clock $side $middle $ports]
        incr resolved
    }
    if {[string match "*-reference_pin*" $line]} { error "sdc: a reference pin is left in: $line" }
    lappend out $line
}

# Write the hand-off file with its header
set stream [open $written w]
puts $stream "# Salal constraints, [regsub {mhz$} $grade { MHz}] grade, mode $mode, $corner corner"
puts $stream "# Generated by scripts/handoff_sdc.tcl from $mode_file, $build/final.def and final.$corner.spef, $run."
puts $stream "# Port delays are the budgets of constraints/salal.sdc plus the clock arrival at the reference register"
puts $stream "# that the project's SDC names, at this corner, early for -min and late for -max (added to input"
puts $stream "# delays, taken off output delays):"
dict for {clock pins} $arrivals {
    dict for {pin times} $pins {
        puts $stream [format "#   %s: early %.6f ns, late %.6f ns at %s" $clock {*}$times $pin]
    }
}
puts $stream [join $out "\n"]
close $stream
puts "sdc: wrote $written, $resolved port delays resolved"
