# Salal ECO on the routed design
# Reads the routed database each time, so the stage can be run again after any change to this script.

source flow/settings.tcl
source flow/route_settings.tcl
load_design $build/9_route_detail.odb
set ::clock_tree_built 1
load_modes

set block [ord::get_db_block]
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${clock_layer_min}-${clock_layer_max}

# Count the scenes that miss the setup target or hold, and the pins over a slew limit
# Load limits are left out of the count: the SRAM views give A_DOUT's limit as 6.4e-14 in picofarads, which
# the timer takes as zero, so every read bus would count. Each round still repairs loads.
proc count_misses {} {
    global modes corners eco_setup_margin
    set misses 0
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            if {[worst_slack -max -scene $scene] < $eco_setup_margin || [worst_slack -min -scene $scene] < 0.0} { incr misses }
        }
    }
    set slews [sta::max_slew_violation_count]
    if {$slews} { puts "flow: $slews pins over a slew limit" }
    return [expr {$misses + $slews}]
}

# Repair, then reroute the nets of every new, resized, moved or removed cell
proc eco_round {round} {
    global block eco_setup_margin eco_hold_margin build signal_layer_max

    # Record each cell's master, place and nets
    set before [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
        }
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }

    # Repair slew and load, setup, then hold, in an incremental routing session
    global_route -start_incremental
    repair_limits
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement

    # Collect the touched nets
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location
            set same [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}]
            dict unset before $name
            if {$same} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
    }
    dict for {name record} $before {
        foreach net_name [lindex $record 2] { dict set touched $net_name 1 }
    }

    # Remove their wires, so that the router lays them again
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
    puts "flow: round $round touched [dict size $touched] nets and removed $destroyed wires"
    global_route -end_incremental

    # Route them in detail
    detailed_route -output_drc $build/10_eco.drc.rpt -top_routing_layer $signal_layer_max -verbose 1
    set antennas [check_antennas -report_file $build/10_eco.antenna.rpt]
    puts "flow: $antennas antenna violations after round $round"
}

# Let setup repair spend more area per unit of slack than it would by default
# The core is little over half full, and the last tenths of a nanosecond matter more than the cells they cost.
# The router's own option for this comes from the tool layer (PNR_ECO_OPT_CONFIG).
if {[info exists ::env(PNR_ECO_OPT_CONFIG)] && $::env(PNR_ECO_OPT_CONFIG) ne ""} {
    set_opt_config {*}$::env(PNR_ECO_OPT_CONFIG)
}

# Time the routed design on extracted wires
extract_corners $build/10_eco
report_scenes $build/10_eco.before.rpt eco_before

# Repair in rounds until every scene meets its targets
# The first round always runs, because its repair of slew and load keeps a margin that the count cannot see.
# Stop early once a round gains less than 5 ps of setup.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set misses [count_misses]
    if {!$misses && $round > 1} break
    puts "flow: $misses misses before round $round"
    set slack_before [worst_slack -max]
    eco_round $round
    extract_corners $build/10_eco
    report_scenes $build/10_eco.round$round.rpt eco_round$round
    if {[worst_slack -max] - $slack_before < 0.005 && $round > 1} {
        puts "flow: round $round gained nothing, stopping"
        break
    }
}
if {[count_misses]} {
    puts "flow: targets still missed after [expr {min($round, $eco_rounds)}] rounds"
} else {
    puts "flow: every scene meets its setup target and hold"
}

write_checkpoint_files 10_eco
report_scenes $build/10_eco.timing.rpt eco
