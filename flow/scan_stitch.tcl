# Salal scan stitching
# Eight chains by location after the first global placement: seven on clk_dec and one on clk_cfg.

source flow/settings.tcl
source flow/place_settings.tcl
load_design $build/4_place_global.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Find the output pin of a net's driving cell, or NULL
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Trace a net back through buffers and inverters to the pin that drives it
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Tell whether a net comes from a port through buffers and inverters alone
proc from_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Trace a clock net back through buffers, inverters and clock gates to its port
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Find the clock gate in front of a flop, or an empty name for a flop on the free clock
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} { return [$source getName] }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
        set net [[$source findITerm A] getNet]
    }
    return ""
}

# Sort the scan flops by clock domain, with their places and clock gates
set domain_flops(clk_dec) {}
set domain_flops(clk_cfg) {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![info exists domain_flops($root)]} { error "scan: [$inst getName] is clocked from '$root'" }
    set domain($inst) $root
    set gate($inst) [clock_gate $inst]
    lassign [$inst getLocation] x y
    set place($inst) [list $x $y]
    lappend domain_flops($root) [list $inst $x $y]
}
puts "scan: [llength $domain_flops(clk_dec)] flops on clk_dec, [llength $domain_flops(clk_cfg)] on clk_cfg"

# Find the first stages of synchronizers: data from the other clock, or a pin or raw reset from a port
set follower [dict create]
foreach root {clk_dec clk_cfg} {
    foreach item $domain_flops($root) {
        set inst [lindex $item 0]
        set data [[$inst findITerm D] getNet]
        set driver [expr {$data eq "NULL" ? "NULL" : [source_of $data]}]
        set first 0
        if {$driver ne "NULL" && [info exists domain([$driver getInst])] && $domain([$driver getInst]) ne $root} {
            set first 1
        }
        if {$data ne "NULL" && [from_port $data]} { set first 1 }
        set reset [$inst findITerm RESET_B]
        if {$reset ne "NULL" && [from_port [$reset getNet]]} { set first 1 }
        if {!$first} continue
        set output [$inst findITerm Q]
        foreach other $domain_flops($root) {
            set second [lindex $other 0]
            if {[source_of [[$second findITerm D] getNet]] eq $output} { dict set follower $inst $second }
        }
        if {![dict exists $follower $inst]} { dict set follower $inst "" }
    }
}
puts "scan: [dict size $follower] synchronizer first stages: [lsort [lmap first [dict keys $follower] {$first getName}]]"

# Order flops in bands across the chain's area, turning at each band's end
proc serpentine {items band} {
    set bands [dict create]
    foreach item $items {
        dict lappend bands [expr {int([lindex $item 2] / $band)}] $item
    }
    set order {}
    set forward 1
    foreach key [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {!$forward} { set row [lreverse $row] }
        foreach item $row { lappend order [lindex $item 0] }
        set forward [expr {!$forward}]
    }
    return $order
}

# Order flops in bands, starting at the corner nearest to a point
# Mirroring the places turns the bands and the first row, and the corner whose first flop lies nearest wins.
proc serpentine_from {items band x0 y0} {
    global place
    set best {}
    set best_distance 0
    foreach flip_x {1 -1} {
        foreach flip_y {1 -1} {
            set mirrored [lmap item $items {
                lassign $item inst x y
                list $inst [expr {$flip_x * $x}] [expr {$flip_y * $y}]
            }]
            set order [serpentine $mirrored $band]
            lassign $place([lindex $order 0]) x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $order
                set best_distance $distance
            }
        }
    }
    return $best
}

# Group flops by their clock gate, each free-clock flop on its own
proc gate_groups {items} {
    global gate
    set members [dict create]
    foreach item $items {
        set inst [lindex $item 0]
        dict lappend members [expr {$gate($inst) eq "" ? $inst : $gate($inst)}] $item
    }
    return $members
}

# Order a chain's gates by centroid in bands, and each gate's flops in bands from where the last gate ended
proc order_by_gate {items band} {
    global place
    set members [gate_groups $items]
    set centres {}
    dict for {key group} $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach item $group {
            set sum_x [expr {$sum_x + [lindex $item 1]}]
            set sum_y [expr {$sum_y + [lindex $item 2]}]
        }
        lappend centres [list $key [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    set keys [serpentine $centres $band]
    lassign [lsearch -exact -inline -index 0 $centres [lindex $keys 0]] key x y
    set order {}
    foreach key $keys {
        set path [serpentine_from [dict get $members $key] $band $x $y]
        lappend order {*}$path
        lassign $place([lindex $path end]) x y
    }
    return $order
}

# Cut a domain into chains of equal count, keeping each gate's flops together
# The gates go along the long axis by centroid, each with its flops by x, so that a cut splits only the gate it falls in.
proc chains_by_gate {items count band} {
    global follower moved place
    set members [gate_groups $items]
    set groups {}
    dict for {key group} $members {
        set sum_x 0.0
        foreach item $group { set sum_x [expr {$sum_x + [lindex $item 1]}] }
        lappend groups [list [lsort -real -index 1 $group] [expr {$sum_x / [llength $group]}]]
    }
    set run {}
    foreach group [lsort -real -index 1 $groups] {
        foreach item [lindex $group 0] {
            set inst [lindex $item 0]
            if {$inst in $moved} continue
            lappend run $item
            if {[dict exists $follower $inst] && [dict get $follower $inst] ne ""} {
                set second [dict get $follower $inst]
                lappend run [list $second {*}$place($second)]
            }
        }
    }

    # Cut the run into chains, one flop later where a cut would part a synchronizer's stages
    set per_chain [expr {int(ceil([llength $run] / double($count)))}]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {$chain == $count - 1 ? [llength $run] - 1 : $start + $per_chain - 1}]
        if {[lindex $run [expr {$end + 1}] 0] in $moved} { incr end }
        lappend chains [order_by_gate [lrange $run $start $end] $band]
        set start [expr {$end + 1}]
    }
    return $chains
}

# List the second stages of the synchronizers, which travel with their first stages
set moved {}
foreach first [dict keys $follower] {
    set second [dict get $follower $first]
    if {$second ne ""} { lappend moved $second }
}

# Rebuild the earlier order by location, to count what the order by gate saves
# The earlier order read scan_band in database units, so each band was 40 nm high and a chain crossed its slice
# at almost every flop. It is rebuilt here unchanged so that the counts compare with what it stitched.
set before {}
set by_x [lsort -real -index 1 $domain_flops(clk_dec)]
set per_chain [expr {int(ceil([llength $by_x] / double($scan_chains_dec)))}]
for {set chain 0} {$chain < $scan_chains_dec} {incr chain} {
    lappend before [serpentine [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] $scan_band]
}
lappend before [serpentine $domain_flops(clk_cfg) $scan_band]

# Order the clk_dec chains and the clk_cfg chain gate by gate
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band * $dbu)}]
set chains [chains_by_gate $domain_flops(clk_dec) $scan_chains_dec $band]
lappend chains [order_by_gate $domain_flops(clk_cfg) $band]

# Put each synchronizer's second stage right behind its first, so that no chain ends on a first stage
proc follow_synchronizers {chain} {
    global follower moved
    set order {}
    foreach inst $chain {
        if {$inst in $moved} continue
        lappend order $inst
        if {[dict exists $follower $inst] && [dict get $follower $inst] ne ""} {
            lappend order [dict get $follower $inst]
        }
    }
    # Rotate the chain until it ends on a flop that neither starts a synchronizer nor drives a port
    for {set turn 0} {$turn < [llength $order]} {incr turn} {
        set last [lindex $order end]
        if {![dict exists $follower $last] && ![llength [[[$last findITerm Q] getNet] getBTerms]]} break
        set order [linsert [lrange $order 0 end-1] 0 $last]
    }
    if {[dict exists $follower [lindex $order end]]} { error "scan: a chain ends on a synchronizer's first stage" }
    return $order
}

# Start and end each chain on a flop of the free clock, the one nearest to the chain's end
# The first and last flops of a chain are port registers, which sign-off holds near the mean clock arrival,
# and a flop behind a clock gate comes later by the gate and its own subtree.
proc free_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}
proc nearest_free {order target exclude} {
    global follower
    lassign [$target getLocation] x0 y0
    set best ""
    set best_distance 0
    foreach inst $order {
        if {$inst in $exclude || ![free_clock $inst]} continue
        if {"end" in $exclude && ([dict exists $follower $inst] || [llength [[[$inst findITerm Q] getNet] getBTerms]])} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}
proc free_ends {order} {
    global ends_moved
    set head [lindex $order 0]
    if {![free_clock $head]} {
        set head [nearest_free $order $head {}]
        if {$head ne ""} {
            set order [linsert [lsearch -all -inline -not -exact $order $head] 0 $head]
            incr ends_moved
        }
    }
    set tail [lindex $order end]
    if {![free_clock $tail]} {
        set tail [nearest_free $order $tail [list [lindex $order 0] end]]
        if {$tail ne ""} {
            set order [concat [lsearch -all -inline -not -exact $order $tail] [list $tail]]
            incr ends_moved
        }
    }
    return $order
}

# Count the neighbouring flops behind different gates, and the scan wire between neighbours
proc crossings {chains} {
    global gate place
    set count 0
    set length 0
    foreach chain $chains {
        foreach inst [lrange $chain 0 end-1] next [lrange $chain 1 end] {
            if {$gate($inst) ne $gate($next)} { incr count }
            lassign $place($inst) x0 y0
            lassign $place($next) x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }
    return [list $count $length]
}

set ends_moved 0
set before [lmap chain $before { free_ends [follow_synchronizers $chain] }]
set ends_moved 0
set ordered {}
foreach chain $chains {
    set order [free_ends [follow_synchronizers $chain]]
    if {![free_clock [lindex $order 0]] || ![free_clock [lindex $order end]]} {
        puts "scan: a chain from [[lindex $order 0] getName] to [[lindex $order end] getName] has no free-clock flop at an end"
    }
    lappend ordered $order
}
puts "scan: $ends_moved chain ends moved to flops of the free clock"

lassign [crossings $before] count_before length_before
lassign [crossings $ordered] count_after length_after
puts [format "scan: flop pairs across clock gates %d before, %d after; scan wire %.0f um before, %.0f um after" \
    $count_before $count_after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]

# Take the tie cells and port buffers off a scan output
proc free_scan_output {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getITerms]] <= 1 && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        set next NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set input [$inst findITerm A]
            if {$input ne "NULL"} { set next [$input getNet] }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Find or make the net of a port
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out
set index 0
foreach order $ordered {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
    }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    free_scan_output $bterm
    $bterm connect $previous
    puts "scan: chain $index has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr index
}

# Split a list of pins {iterm x y} in two along its longer side, until each part has at most limit pins
proc split_pins {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
    set half [expr {int(ceil([llength $sorted] / double($limit) / 2.0)) * $limit}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_pins [lrange $sorted $half end] $limit]]
}

# Collect the scan enable pins, removing the buffers and inverter pairs that placement put on the net
proc enable_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set output [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
            set behind [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
            odb::dbInst_destroy $inst
            lappend loads {*}[enable_loads $output $behind]
            odb::dbNet_destroy $output
        } elseif {$inverted} {
            error "scan: [$inst getName] reads scan_en inverted"
        } else {
            lassign [$inst getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    return $loads
}

# Build a buffer tree on scan_en, fanout at most tree_fanout, each buffer at the centre of its loads
set enable [$block findNet scan_en]
set loads [enable_loads $enable]
puts "scan: scan_en reaches [llength $loads] pins"
set buffer_master [$db findMaster $tree_buffer]
set level 0
set buffers 0
while {[llength $loads] > $tree_fanout} {
    set next {}
    set group_index 0
    foreach group [split_pins $loads $tree_fanout] {
        set name "scan_en_tree_${level}_$group_index"
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $buffer_master "${name}_buf"]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr group_index
        incr buffers
    }
    set loads $next
    incr level
}
foreach item $loads { [lindex $item 0] connect $enable }
puts "scan: scan_en drives a tree of $buffers buffers in $level levels"

# Connect the new cells to the supply nets
global_connect
check_supply_pins

# Check that the stitched design leaves no endpoint unconstrained
check_timing_constraints

write_checkpoint_files 5_scan_stitch
