# Salal hand-off read-back in the timer
# Usage, from the repository root: HANDOFF_GRADE=150mhz HANDOFF_CORNER=slow openroad -exit scripts/handoff_timing.tcl

source flow/settings.tcl
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set grade $::env(HANDOFF_GRADE)
set corner $::env(HANDOFF_CORNER)
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]

# Name the grade's files
# The 140 MHz grade keeps the file names of release 1.3, and any other grade adds its name.
set tag [expr {$grade eq "140mhz" ? "" : "_$grade"}]
set mode_file constraints/func$tag.sdc
set constraints $handoff/salal${tag}_func_$corner.sdc
set block_report $handoff/sdc/${grade}_func_$corner.project.rpt
foreach file [list $mode_file $handoff/salal.lef $handoff/salal_$corner.lib $constraints $block_report] {
    if {![file exists $file]} { error "timing: $file is missing" }
}

# Take the decoder period from the grade's mode file
set stream [open $mode_file]
set found [regexp -line {^\s*set\s+dec_func_period\s+([0-9.]+)\s*$} [read $stream] -> dec_period]
close $stream
if {!$found} { error "timing: $mode_file sets no dec_func_period" }

# Read the kit's technology, the block's abstract and this corner's models
# The kit's cells are read only for the driving cell of the inputs.
define_corners $corner
read_liberty -corner $corner $corner_cells($corner)
read_liberty -corner $corner $handoff/salal_$corner.lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $handoff/salal.lef
read_verilog tests/handoff/salal_host.v
link_design salal_host
set block [get_cells u_salal]
puts "timing: salal_host with u_salal of [get_property [get_lib_cells -of_objects $block] name] from $handoff/salal_$corner.lib"
puts "timing: grade $grade, clk_dec at $dec_period ns from $mode_file"

# Clocks of the top, with the block's uncertainties
# The clocks are propagated, so that the models' arcs count from the block's clock pins. With ideal clocks the timer
# moves the checks by the models' clock tree delay as well.
create_clock -name clk_dec -period $dec_period [get_ports clk_dec]
create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]
set_propagated_clock [get_clocks {clk_dec clk_cfg}]
set_clock_uncertainty -setup 0.2 [get_clocks clk_dec]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dec]
set_clock_uncertainty -setup 0.6 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# Clock the neighbours from virtual copies of the top's clocks
# The copies start with no latency, so the budgets count from the top's clock edge. They are moved later to the
# block's mean register arrival, which is what the budgets assume.
create_clock -name dec_link -period $dec_period
create_clock -name cfg_link -period 20.0
set_clock_uncertainty -setup 0.2 [get_clocks dec_link]
set_clock_uncertainty -hold 0.05 [get_clocks dec_link]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_link]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_link]

# Hold the scan controls for mode func, as the models were written
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Drive and load the ports as the block was timed, clock ports included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Apply the port budgets of the interface
proc budget {clock in out ports} {
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay -clock $clock -max $in $inputs
        set_input_delay -clock $clock -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay -clock $clock -max $out $outputs
        set_output_delay -clock $clock -min 0.0 $outputs
    }
}
budget dec_link 2.6 2.6 {syn_valid syn_bits[*] syn_round[*] syn_ready}
budget dec_link 2.9 2.9 {cor_ready cor_valid cor_data[*] esc_flag}
budget cfg_link 10.0 10.0 {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}
budget dec_link [expr {0.4 * $dec_period}] [expr {0.4 * $dec_period}] {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] \
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
budget cfg_link [expr {0.4 * 20.0}] [expr {0.4 * 20.0}] {scan_in[7] scan_out[7]}
check_setup -verbose -unconstrained_endpoints -no_clock

# Read the block's figures: its own port slacks and the clock arrival that its port delays count from
set stream [open $block_report]
set block_slack {}
foreach line [split [string trim [read $stream]] "\n"] {
    dict set block_slack [lindex $line 0] [lindex $line [expr {$check eq "setup" ? 2 : 4}]]
}
close $stream
set stream [open $constraints]
set arrival {}
foreach line [split [read $stream] "\n"] {
    if {[regexp {^#\s+(\S+): early (\S+) ns, late (\S+) ns at} $line -> clock early late]} {
        dict set arrival $clock [list $early $late]
    }
}
close $stream
foreach clock {clk_dec clk_cfg} {
    if {![dict exists $arrival $clock]} { error "timing: $constraints gives no arrival of $clock" }
}

# Time each port group in the top
set port_groups {
    syndrome_in     {syn_valid syn_bits[*] syn_round[*]}
    syndrome_out    {syn_ready}
    correction_in   {cor_ready}
    correction_out  {cor_valid cor_data[*] esc_flag}
    register_in     {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
    register_out    {cfg_ack cfg_rdata[*]}
    scan_in         {scan_in[*]}
    scan_out        {scan_out[*]}
}
proc group_slacks {} {
    global port_groups delay
    set found {}
    foreach {name ports} $port_groups {
        set side [expr {[string match *_in $name] ? "-from" : "-to"}]
        set paths [find_timing_paths $side [get_ports $ports] -path_delay $delay -group_path_count 1 -sort_by_slack]
        dict set found $name [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    return $found
}
set at_edge [group_slacks]

# Move the neighbours' clocks to the block's mean register arrival and time again
# Inputs launch late and outputs are captured early for setup, the other way round for hold.
foreach {link clock} {dec_link clk_dec cfg_link clk_cfg} {
    lassign [dict get $arrival $clock] early late
    set_clock_latency -max $late [get_clocks $link]
    set_clock_latency -min $early [get_clocks $link]
    puts [format "timing: %s at the %s mean arrival, early %.4f and late %.4f ns" $link $clock $early $late]
}
set at_mean [group_slacks]

# Report top against block
set report [open $handoff/readback_timing_${grade}_$corner.rpt w]
set header [format "%-15s %10s %10s %10s %10s" group block top_edge top_mean difference]
puts $report "$check slack at the $corner corner, grade $grade, clk_dec at $dec_period ns (ns)"
puts $report $header
puts "timing: $header"
set failures 0
foreach {name ports} $port_groups {
    set block_value [dict get $block_slack $name]
    set edge_value [dict get $at_edge $name]
    set mean_value [dict get $at_mean $name]
    if {"none" in [list $block_value $edge_value $mean_value]} {
        set difference "n/a"
        if {$block_value ne $mean_value} { incr failures }
    } else {
        set difference [format %+.4f [expr {$mean_value - $block_value}]]
    }
    set line [format "%-15s %10s %10s %10s %10s" $name $block_value $edge_value $mean_value $difference]
    puts $report $line
    puts "timing: $line"
}
close $report
report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -fields {capacitance slew}
if {$failures} {
    puts "TIMING READBACK FAIL $grade $corner: $failures port groups timed in one view only"
    exit 1
}
puts "TIMING READBACK PASS $grade $corner: every port group timed in the top"
