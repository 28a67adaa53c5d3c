# Leakage at the slow corner

set netlist $::env(LEAKAGE_NETLIST)
set report_file $::env(LEAKAGE_REPORT)

# Read the slow cells and macros, then the routed netlist
foreach lef $::env(LEAKAGE_LEFS) {
    read_lef $lef
}
foreach lib $::env(LEAKAGE_LIBS) {
    puts "leakage: reading $lib"
    read_liberty $lib
}
read_verilog $netlist
link_design salal

# Sum each instance's leakage by unit
set units {
    u_back.u_marker_fifo.* "marker FIFO"
    u_back.u_commit.* "commit"
    u_back.u_matcher.* "matcher"
    u_back.u_sequencer.* "sequencer"
    u_back.u_rqueue_ctrl.* "queue control"
    u_back.u_step_log.* "step log"
    u_back.u_weight_fetch.* "weight fetch"
    u_back.* "back end glue"
    u_pair_store.* "pair store"
    u_engine.* "engine"
    u_ingress.* "ingress"
    u_compactor.* "compactor"
    u_regs.* "register file"
    u_cfg_port.* "register port"
    u_*_reset.* "reset synchronizers"
    u_pmask?.* "SRAM pair masks"
    u_rqueue.* "SRAM u_rqueue"
    u_paircost.* "SRAM u_paircost"
    u_bndcost.* "SRAM u_bndcost"
    u_backptr.* "SRAM u_backptr"
}
set names {}
foreach {pattern unit} $units {
    if {[lsearch -exact $names $unit] < 0} { lappend names $unit }
    set leakage($unit) 0.0
    set macros($unit) 0.0
}
lappend names "clock tree and top-level cells"
set leakage([lindex $names end]) 0.0
set macros([lindex $names end]) 0.0

set count 0
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
    set unit [lindex $names end]
    foreach {pattern candidate} $units {
        if {[string match $pattern $name]} {
            set unit $candidate
            break
        }
    }
    set leakage($unit) [expr {$leakage($unit) + $watts}]
    if {[string match "RM_IHPSG13*" $cell]} {
        set macros($unit) [expr {$macros($unit) + $watts}]
    }
    incr count
}
if {$count == 0} {
    puts "leakage: no instance in $netlist"
    exit 1
}

# Check the sum against the timer's own total
report_power -digits 6 > [file rootname $report_file].power.rpt
set total 0.0
set macro_total 0.0
foreach unit $names {
    set total [expr {$total + $leakage($unit)}]
    set macro_total [expr {$macro_total + $macros($unit)}]
}
set stream [open [file rootname $report_file].power.rpt]
set text [read $stream]
close $stream
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> reported]} {
    puts "leakage: no Total line in the power report"
    exit 1
}
if {abs($reported - $total) > 1e-3 * $total} {
    puts "leakage: instances add up to $total W, the power report says $reported W"
    exit 1
}

set out [open $report_file w]
puts $out "Leakage at 1.08 V and 125 C, $count instances of $netlist"
puts $out [format "%-32s %10s %10s" unit "total mW" "SRAM mW"]
foreach unit $names {
    puts $out [format "%-32s %10.4f %10.4f" $unit [expr {$leakage($unit) * 1e3}] [expr {$macros($unit) * 1e3}]]
}
puts $out [format "%-32s %10.4f %10.4f" total [expr {$total * 1e3}] [expr {$macro_total * 1e3}]]
close $out
puts [exec cat $report_file]
puts "LEAKAGE PASS"
