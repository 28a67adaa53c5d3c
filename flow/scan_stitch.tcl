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

# Sort the scan flops by clock domain, with their places
set domain_flops(clk_dec) {}
set domain_flops(clk_cfg) {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![info exists domain_flops($root)]} { error "scan: [$inst getName] is clocked from '$root'" }
    set domain($inst) $root
    lassign [$inst getLocation] x y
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

# Cut the clk_dec flops into slices along the long axis, one chain each, and keep clk_cfg whole
set chains {}
set by_x [lsort -real -index 1 $domain_flops(clk_dec)]
set per_chain [expr {int(ceil([llength $by_x] / double($scan_chains_dec)))}]
for {set chain 0} {$chain < $scan_chains_dec} {incr chain} {
    lappend chains [serpentine [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] $scan_band]
}
lappend chains [serpentine $domain_flops(clk_cfg) $scan_band]

# Put each synchronizer's second stage right behind its first, so that no chain ends on a first stage
set moved {}
foreach first [dict keys $follower] {
    set second [dict get $follower $first]
    if {$second ne ""} { lappend moved $second }
}
set ordered {}
foreach chain $chains {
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
    lappend ordered $order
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
set ends_moved 0
set free_ends {}
foreach order $ordered {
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
    if {![free_clock [lindex $order 0]] || ![free_clock [lindex $order end]]} {
        puts "scan: a chain from [[lindex $order 0] getName] to [[lindex $order end] getName] has no free-clock flop at an end"
    }
    lappend free_ends $order
}
set ordered $free_ends
puts "scan: $ends_moved chain ends moved to flops of the free clock"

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
