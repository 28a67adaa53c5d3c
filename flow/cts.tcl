# Salal clock tree

source flow/settings.tcl
source flow/route_settings.tcl
load_design $build/6_place_detail.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put a buffer between every switching port and its logic
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Buffer the ports that buffer_ports leaves out because case analysis holds them in each mode
# They still change between the modes, and sign-off wants a buffer on every port that switches.
foreach port {scan_mode scan_en rst_dec_n rst_cfg_n} {
    set net [[$block findBTerm $port] getNet]
    set logic 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { incr logic }
    }
    if {$logic} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name ${port}_port_buf -net_name ${port}_port
        puts "flow: buffered $port in front of $logic pins"
    }
}
detailed_placement

# Build the trees of clk_dec and clk_cfg
# The tree of clk_dec starts at its pin on the north edge. The router's own tree options come from the tool layer
# (PNR_CTS_OPTIONS): they let the SRAMs' clock pins run early, which gains time on every read path and saves
# most of the hold cells at the SRAM inputs.
set tool_options [expr {[info exists ::env(PNR_CTS_OPTIONS)] ? $::env(PNR_CTS_OPTIONS) : ""}]
clock_tree_synthesis \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$tool_options

# Buffer each clock that the tree builder left on its port net
# The builder may leave a clock of a few registers without a tree, and sign-off wants a buffer behind every clock pin.
foreach port {clk_dec clk_cfg} {
    set net [[$block findBTerm $port] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} { incr sinks }
    }
    if {$sinks} {
        puts "flow: $port drives $sinks clock pins without a tree; buffering its port"
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $tree_buffer -buffer_name ${port}_root_buf -net_name ${port}_root
    }
}
detailed_placement

# Time the tree in both modes
set ::clock_tree_built 1
load_modes
estimate_parasitics -placement
report_clock_skew
report_scenes $build/7_cts.pre_repair.rpt cts_built

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
set before_hold [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Count the hold cells, and those in the rows in front of each SRAM's pin edge
set known [dict create]
foreach name $before_hold { dict set known $name 1 }
set hold_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} { lappend hold_cells $inst }
}
set report [open $build/7_cts.hold_cells.rpt w]
puts $report "hold_cells [llength $hold_cells]"
set channel 60.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {[$inst getOrient] eq "R0"} {
        set y0 [expr {[$box yMin] - round($channel * $dbu)}]
        set y1 [$box yMin]
    } else {
        set y0 [$box yMax]
        set y1 [expr {[$box yMax] + round($channel * $dbu)}]
    }
    set inside 0
    foreach cell $hold_cells {
        lassign [$cell getLocation] x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { incr inside }
    }
    puts $report [format "%s %s %d" [$inst getName] [$inst getOrient] $inside]
}
close $report
puts "flow: [llength $hold_cells] hold cells, see $build/7_cts.hold_cells.rpt"

# Report slack of every mode and corner, and the tree
estimate_parasitics -placement
check_timing_constraints
report_scenes $build/7_cts.timing.rpt cts
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_design_area

write_checkpoint_files 7_cts
