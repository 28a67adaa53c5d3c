# Salal metal-only change
# Rewires spare cells of the base layout into the register file's request logic. No cell is added, removed,
# moved or resized: only pins change nets, and the changed nets are routed again.
#
# The patch comes from the new RTL's synthesized cones (make eco-cones): four new registers, whose cones reach the
# register file's state, done flag, control and status bits, TBL_ADDR, table request, reply and three clock gates,
# all through the access condition, and the table write flag. It joins the base logic at five points:
#   request_level     two spare flip-flops from the request level, reset tied high
#   request_taken     spare flip-flop, reset tied high: request_level & taken | idle & request_sync
#   request_act       request_sync & !(taken & idle), in place of request_sync at every load but the scan path
#   reply_again       request_sync & taken & idle, ORed into the inputs of state[1] and done_reg and into the
#                     reply clock gate's enable
#   tbl_addr_set      spare flip-flop on the TBL_ADDR clock with the decoder reset: set | idle, and ANDed into the
#                     table write flag's input
# A second, clock-only change brings forward the decoder clock's branch that the tree builder delayed behind a chain
# buffer, so that the registers on port paths keep within the release's skew (below).

source flow/settings.tcl
source flow/route_settings.tcl
set base $::env(METAL_ECO_BASE)
load_design $base/final.odb
set ::clock_tree_built 1
load_modes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${clock_layer_min}-${clock_layer_max}

# Time the base on its own extracted wires
extract_corners $build/metal_eco.before
report_scenes $build/metal_eco.before.rpt before

# Record every cell's master, place and orientation
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

# Find a cell by the start of its name, which holds brackets and dollar signs
# The database keeps the brackets of a name escaped. Tie cells take their register's name, so they are skipped.
proc find_cell {prefix} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        if {[string equal -length [string length $prefix] $prefix $name]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco: [llength $found] cells start with $prefix" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin has no net" }
    return $net
}

# Find the logic to change
set state0 [find_cell {u_regs.state[0]$}]
set state1 [find_cell {u_regs.state[1]$}]
set sync1 [find_cell {u_regs.u_request_sync.stage1$}]
set sync2 [find_cell {u_regs.u_request_sync.stage2$}]
set write_reg [find_cell {u_regs.tbl_we_reg$}]
set address_gate [find_cell {u_regs.u_gate_address.u_cell}]
set reply_gate_cell [find_cell {u_regs.u_gate_reply.u_cell}]
set done_reg [find_cell {u_regs.done_reg$}]
set reset_net [pin_net $state0 RESET_B]
puts "eco: decoder reset [$reset_net getName]"

# Find the clock leaf with room for one more sink nearest to a flip-flop, below a root net: the clk_dec port's
# net or a clock gate's output. A leaf is a net driven by a buffer chain from the root alone, whose sinks are all
# register clock pins, and it stays within the library's fanout limit of eight.
proc below_root {net root} {
    while {$net ne "NULL"} {
        if {$net eq $root} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
proc clock_leaf_for {flop root} {
    global block tree_fanout
    lassign [$flop getLocation] x y
    set best ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $root} continue
        set sinks 0
        set driver ""
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr sinks
                if {[[$iterm getMTerm] getName] ne "CLK"} { set leaf 0 }
            }
        }
        if {$driver eq "" || !$leaf || $sinks >= $tree_fanout} continue
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || ![below_root $net $root]} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no clock leaf with room for [$flop getName] below [$root getName]" }
    puts [format "eco: clock leaf %s for %s, %.0f um away" [$best getName] [$flop getName] [expr {$best_distance / 1000.0}]]
    return $best
}
set clock_root [[$block findBTerm clk_dec] getNet]

# Rank the clusters by their distance from the register file's request logic
set sum_x 0
set sum_y 0
set anchors [list $state0 $state1 $sync2 $done_reg $write_reg $address_gate $reply_gate_cell]
foreach inst $anchors {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $anchors]}]
set centre_y [expr {$sum_y / [llength $anchors]}]
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} { dict lappend clusters $cluster $inst }
}
set ranked {}
foreach cluster [dict keys $clusters] {
    set members [dict get $clusters $cluster]
    set x 0
    set y 0
    foreach inst $members {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    lappend ranked [list $cluster [expr {hypot($x / [llength $members] - $centre_x, $y / [llength $members] - $centre_y) / $dbu}]]
}
set ranked [lsort -real -index 1 $ranked]
set best [lindex $ranked 0 0]
puts [format "eco: nearest clusters %s" [join [lmap entry [lrange $ranked 0 2] { format "%s at %.0f um" {*}$entry }] ", "]]

# Take a cell of a kind from the nearest cluster that has one left, and release it from dont_touch
proc spare {kind} {
    global clusters ranked taken_cells
    foreach entry $ranked {
        foreach inst [dict get $clusters [lindex $entry 0]] {
            if {[[$inst getMaster] getName] eq $kind && ![dict exists $taken_cells [$inst getName]]} {
                dict set taken_cells [$inst getName] 1
                $inst setDoNotTouch 0
                return $inst
            }
        }
    }
    error "eco: no unused $kind left"
}
set taken_cells [dict create]

# Rewire pins, remembering every net whose pins change
set touched [dict create]
proc rewire {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    puts "eco: [$inst getName]/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]"
}
proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    return $net
}

# Find the tie high net of a spare cell's own cluster
proc tie_high_of {inst} {
    global clusters
    regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster
    foreach member [dict get $clusters $cluster] {
        if {[[$member getMaster] getName] eq "sg13g2_tiehi"} { return [pin_net $member L_HI] }
    }
    error "eco: cluster $cluster has no tie high cell"
}

global_route -start_incremental

# Decode the idle state
set idle_gate [spare sg13g2_nor2_1]
set idle [new_net eco_access_idle]
rewire $idle_gate A [pin_net $state0 Q]
rewire $idle_gate B [pin_net $state1 Q]
rewire $idle_gate Y $idle

# Follow the request level on a synchronizer of two spare flip-flops, whose resets stay tied high
set request_net [pin_net $sync1 D]
set level_first [spare sg13g2_sdfrbpq_1]
set level_second [spare sg13g2_sdfrbpq_1]
set level_middle [new_net eco_request_level_stage1]
set level [new_net eco_request_level]
rewire $level_first D $request_net
rewire $level_first CLK [clock_leaf_for $level_first $clock_root]
rewire $level_first Q $level_middle
rewire $level_second D $level_middle
rewire $level_second CLK [clock_leaf_for $level_second $clock_root]
rewire $level_second Q $level

# Mark the request in hand: taken <= level & taken | idle & request
set sync_net [pin_net $sync2 Q]
set taken_flop [spare sg13g2_sdfrbpq_1]
set taken [new_net eco_request_taken]
set taken_gate [spare sg13g2_a22oi_1]
set taken_low [new_net eco_request_taken_next_n]
set taken_inverter [spare sg13g2_inv_1]
set taken_next [new_net eco_request_taken_next]
rewire $taken_gate A1 $level
rewire $taken_gate A2 $taken
rewire $taken_gate B1 $idle
rewire $taken_gate B2 $sync_net
rewire $taken_gate Y $taken_low
rewire $taken_inverter A $taken_low
rewire $taken_inverter Y $taken_next
rewire $taken_flop D $taken_next
rewire $taken_flop CLK [clock_leaf_for $taken_flop $clock_root]
rewire $taken_flop Q $taken

# Find a request that was taken before a reset: again = taken & idle
set again_gate [spare sg13g2_a21o_1]
set again [new_net eco_request_again]
rewire $again_gate A1 $taken
rewire $again_gate A2 $idle
rewire $again_gate X $again
set again_inverter [spare sg13g2_inv_1]
set again_low [new_net eco_request_again_n]
rewire $again_inverter A $again
rewire $again_inverter Y $again_low

# Carry out only a request not taken before: the register file's logic reads act = request & !again
# The scan path from the synchronizer keeps the plain output.
set sync_loads {}
foreach iterm [$sync_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getMTerm] eq "NULL"} continue
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match spare_* [$load getName]]} continue
    lappend sync_loads [list $load [[$iterm getMTerm] getName]]
}
if {![llength $sync_loads]} { error "eco: the synchronized request has no load" }
set sync_inverter [spare sg13g2_inv_1]
set sync_low [new_net eco_request_sync_n]
rewire $sync_inverter A $sync_net
rewire $sync_inverter Y $sync_low
set act_gate [spare sg13g2_nor2_1]
set act [new_net eco_request_act]
rewire $act_gate A $sync_low
rewire $act_gate B $again
rewire $act_gate Y $act
foreach load $sync_loads {
    rewire [lindex $load 0] [lindex $load 1] $act
}

# Reply 0 at once to the other: reply_again = request & again sets DONE, the done flag and the reply's load
set reply_gate [spare sg13g2_nor2_1]
set reply_again [new_net eco_reply_again]
rewire $reply_gate A $sync_low
rewire $reply_gate B $again_low
rewire $reply_gate Y $reply_again

set state_gate [spare sg13g2_a21o_1]
set state_next [new_net eco_state1_next]
rewire $state_gate A1 $reply_again
rewire $state_gate A2 $reply_again
rewire $state_gate B1 [pin_net $state1 D]
rewire $state_gate X $state_next
rewire $state1 D $state_next

set done_gate [spare sg13g2_mux2_1]
set done_next [new_net eco_done_next]
rewire $done_gate A0 [pin_net $done_reg D]
rewire $done_gate A1 [tie_high_of $done_gate]
rewire $done_gate S $reply_again
rewire $done_gate X $done_next
rewire $done_reg D $done_next

set load_gate [spare sg13g2_a22oi_1]
set load_low [new_net eco_reply_load_n]
set load_inverter [spare sg13g2_inv_1]
set load_next [new_net eco_reply_load]
set load_net [pin_net $reply_gate_cell GATE]
rewire $load_gate A1 $reply_again
rewire $load_gate A2 $reply_again
rewire $load_gate B1 $load_net
rewire $load_gate B2 $load_net
rewire $load_gate Y $load_low
rewire $load_inverter A $load_low
rewire $load_inverter Y $load_next
rewire $reply_gate_cell GATE $load_next

# Record that TBL_ADDR was written since the reset, on a leaf of the address register's own gated clock:
# set <= set | idle
set set_flop [spare sg13g2_sdfrbpq_1]
set address_set [new_net eco_tbl_addr_set]
set set_gate [spare sg13g2_nor2_1]
set set_low [new_net eco_tbl_addr_set_next_n]
set set_inverter [spare sg13g2_inv_1]
set set_next [new_net eco_tbl_addr_set_next]
rewire $set_gate A $address_set
rewire $set_gate B $idle
rewire $set_gate Y $set_low
rewire $set_inverter A $set_low
rewire $set_inverter Y $set_next
rewire $set_flop D $set_next
rewire $set_flop CLK [clock_leaf_for $set_flop [pin_net $address_gate GCLK]]
rewire $set_flop RESET_B $reset_net
rewire $set_flop Q $address_set

# Store a table write only once TBL_ADDR is written: the write flag takes request_we & set
set write_gate [spare sg13g2_mux2_1]
set write_next [new_net eco_tbl_we_next]
rewire $write_gate A1 [pin_net $write_reg D]
rewire $write_gate S $address_set
rewire $write_gate X $write_next
rewire $write_reg D $write_next

# Bring the late branch of the decoder clock forward
# The tree builder delays one branch of five leaves, which clocks the decoder reset synchronizer and five other
# registers on port paths, through a chain buffer of its own. Those registers then arrive about 0.14 ns after the
# mean of the port registers at the slow corner. The branch buffer takes its input from the chain buffer's input
# instead: the chain buffer keeps its input and drives nothing, and no cell moves.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: net [$net getName] has no driving cell"
}
set late_leaf [pin_net [find_cell {u_dec_reset.stage1$}] CLK]
set branch_buffer [driver_of [pin_net [driver_of $late_leaf] A]]
set chain_net [pin_net $branch_buffer A]
set chain_buffer [driver_of $chain_net]
if {![string match sg13g2_buf_* [[$chain_buffer getMaster] getName]] || [llength [$chain_net getITerms]] != 2} {
    error "eco: [$chain_buffer getName] is no chain buffer with one load"
}
rewire $branch_buffer A [pin_net $chain_buffer A]

# Hold every changed net to the library's fanout limit
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr sinks }
    }
    if {$sinks > $tree_fanout} { error "eco: net $name drives $sinks pins, over the fanout limit of $tree_fanout" }
}

# Route the changed nets again
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires removed, [dict size $taken_cells] spare cells used"
foreach name [lsort [dict keys $taken_cells]] { puts "eco: spare used $name" }
global_route -end_incremental
detailed_route -output_drc $build/metal_eco.drc.rpt -top_routing_layer $signal_layer_max -verbose 1

# Count the router's markers and antenna violations
set markers 0
set drc_report [open $build/metal_eco.drc.rpt]
while {[gets $drc_report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $drc_report
set antennas [check_antennas -report_file $build/metal_eco.antenna.rpt]
puts "eco: $markers router markers, $antennas antenna violations"

# Check that the base layers are untouched
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $cells_before $name]} {
        puts "eco: added cell $name"
        incr changed
        continue
    }
    if {[dict get $cells_before $name] ne $now} {
        puts "eco: changed cell $name, [dict get $cells_before $name] to $now"
        incr changed
    }
    dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
    puts "eco: removed cell $name"
    incr changed
}
if {$changed} { error "eco: $changed cells added, removed, moved or resized" }
puts "eco: every cell of the base is in place"

# Write the final database, DEF and netlist, then time every scene on new extracted wires
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $filler_cells $build/final.v
puts "flow: wrote $build/final.odb, .def and .v"
extract_corners $build/final
report_scenes $build/final.timing.rpt final
check_timing_constraints
