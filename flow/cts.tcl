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

# Clock plan for clk_dec
# Pins are handled as {name x y}, in microns.
proc pin_places {iterms} {
    lmap iterm $iterms {
        set box [[$iterm getInst] getBBox]
        list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    }
}
proc net_loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "INPUT"} continue; set iterm }
}
proc span {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Cut pins across their longer side into the fewest groups within the fanout limit, of sizes that differ by one
# at most, so that the buffers above them carry like loads and arrive together.
proc fanout_groups {items {groups 0}} {
    global tree_fanout
    if {!$groups} { set groups [expr {([llength $items] + $tree_fanout - 1) / $tree_fanout}] }
    if {$groups <= 1} { return [list $items] }
    lassign [span $items] x0 y0 x1 y1
    set sorted [lsort -real -index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}] $items]
    set first [expr {$groups / 2}]
    set cut [expr {int(round(double([llength $sorted]) * $first / $groups))}]
    concat [fanout_groups [lrange $sorted 0 $cut-1] $first] [fanout_groups [lrange $sorted $cut end] [expr {$groups - $first}]]
}

# Drive each group of pins from a buffer at the group's centre, level by level, until at most $top pins remain
# The levels above the first take $upper_cell. Returns the remaining pins and the nets that were built.
proc buffer_levels {items cell name top {levels 0} {upper_cell ""}} {
    set nets {}
    while {[llength $items] > $top || $levels > 0} {
        incr levels -1
        if {[llength $nets] && $upper_cell ne ""} { set cell $upper_cell }
        set inputs {}
        foreach group [fanout_groups $items] {
            lassign [span $group] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap item $group {lindex $item 0}]] \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net]
            set output [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm X]
            lappend nets [[$output getNet] getName]
            lappend inputs [list [get_full_name $buffer]/A $x $y]
        }
        set items $inputs
    }
    list $items $nets
}

# Find the gates on clk_dec
set clock_net [[$block findBTerm clk_dec] getNet]
set gates {}
foreach iterm [net_loads $clock_net] {
    if {[string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} { lappend gates [$iterm getInst] }
}

# Move each gate to the centre of its registers
foreach gate $gates {
    set loads [net_loads [[$gate findITerm GCLK] getNet]]
    if {![llength $loads]} continue
    set x 0.0
    set y 0.0
    foreach item [pin_places $loads] {
        set x [expr {$x + [lindex $item 1] / [llength $loads]}]
        set y [expr {$y + [lindex $item 2] / [llength $loads]}]
    }
    set master [$gate getMaster]
    $gate setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
}
detailed_placement
puts "flow: [llength $gates] gates on clk_dec moved to their registers"

# Give the small, compact banks and the banks of the regions their leaf buffers
set region_units {}
foreach {region units} $clock_regions { lappend region_units {*}$units }
set planned_nets {}
set leaf_gates 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set items [pin_places [net_loads $net]]
    if {[llength $items] < 2} continue
    set in_region 0
    foreach unit $region_units {
        if {[string match $unit.* [$gate getName]]} { set in_region 1 }
    }
    lassign [span $items] x0 y0 x1 y1
    if {$in_region} {
        if {$x1 - $x0 + $y1 - $y0 > $clock_region_leaf_span} continue
    } elseif {[llength $items] > $clock_leaf_registers || $x1 - $x0 + $y1 - $y0 > $clock_leaf_span} {
        continue
    }
    # A bank of more than $clock_leaf_registers gets one strong buffer at its centre, beside its gate, so that the gate
    # drives one short wire instead of many long ones.
    set top [expr {[llength $items] > $clock_leaf_registers ? 1 : $tree_fanout}]
    lassign [buffer_levels $items $clock_leaf_buffer clock_leaf $top 1 $clock_leaf_upper_buffer] inputs nets
    lappend planned_nets [$net getName] {*}$nets
    incr leaf_gates
}
puts "flow: $leaf_gates gates got their leaf buffers by hand"

# Hang each region's gates on one balanced level
create_ndr -name clock_level -spacing $clock_level_spacing
foreach {region units} $clock_regions {
    set pins {}
    foreach gate $gates {
        foreach unit $units {
            if {[string match $unit.* [$gate getName]]} { lappend pins [$gate findITerm CLK] }
        }
    }
    lassign [buffer_levels [pin_places $pins] $clock_level_buffer clock_tap_$region 1] tap nets
    foreach net $nets { assign_ndr -ndr clock_level -net $net }
    lappend planned_nets {*}$nets
    puts "flow: region $region, [llength $pins] gates behind [llength $nets] buffers, tap [lindex $tap 0 0]"
}
set_cts_config -skip_nets $planned_nets
detailed_placement

# Take the SRAMs' clock pins off the tree builder's sinks
# They get a branch of their own once the tree stands, so that they are clocked ahead of the registers that write them.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    lappend sram_clocks $iterm
    $iterm disconnect
}

# Build the trees of clk_dec and clk_cfg
# The tree of clk_dec starts at its pin on the north edge and leaves the nets of the plan as they are. The router's
# own tree options come from the tool layer (PNR_CTS_OPTIONS).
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

# Clock the SRAMs from a branch of their own at the clock port
# A buffer sits in front of each SRAM's clock pin, on the side that faces the logic, and a chain of buffers at most
# $clock_sram_step apart runs from the port to the SRAMs of each side.
set port [$block findBTerm clk_dec]
set box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
set port_y [expr {[$box yMin] / 1000.0 - 10.0}]
set port_net [$port getNet]
set sides [dict create]
foreach iterm $sram_clocks {
    $iterm connect $port_net
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set y [expr {$y < $port_y / 2 ? $y + 8.0 : $y - 8.0}]
    set buffer [insert_buffer -buffer_cell $clock_sram_buffer -load_pins [get_pins [[$iterm getInst] getName]/A_CLK] \
        -location [list $x $y] -buffer_name clock_sram -net_name clock_sram_net]
    dict lappend sides [expr {$x < $port_x ? "west" : "east"}] [list [get_full_name $buffer]/A $x $y]
}
dict for {side items} $sides {
    lassign [span $items] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set pins [lmap item $items {lindex $item 0}]
    set length [expr {abs($x - $port_x) + abs($y - $port_y)}]
    set count [expr {int(ceil($length / $clock_sram_step))}]
    for {set k 0} {$k < $count} {incr k} {
        set share [expr {double($k) / $count}]
        set buffer [insert_buffer -buffer_cell $clock_sram_buffer -load_pins [get_pins $pins] \
            -location [list [expr {$x + ($port_x - $x) * $share}] [expr {$y + ($port_y - $y) * $share}]] \
            -buffer_name clock_sram_$side -net_name clock_sram_${side}_net]
        set pins [list [get_full_name $buffer]/A]
    }
    puts [format "flow: %s SRAM branch, %d SRAMs behind %d buffers over %.0f um" $side [llength $items] $count $length]
}
foreach net [$block getNets] {
    if {[string match clock_sram* [$net getName]]} { assign_ndr -ndr clock_level -net [$net getName] }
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
foreach cell $hold_cells { puts $report "hold_cell [$cell getName]" }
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
