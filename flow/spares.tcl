# Salal spare cells
# Clusters of unused gates and flip-flops for metal-only changes, placed where the registers are, after the first
# global placement and the scan stitching.

source flow/settings.tcl
source flow/place_settings.tcl
source flow/floorplan_settings.tcl
load_design $build/5_scan_stitch.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Collect the registers' centres
set registers {}
foreach inst [$block getInsts] {
    if {[string match $register_masters [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend registers [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
if {![llength $registers]} { error "spares: no register matches $register_masters" }

# Collect the macros' boxes with their halos, where no cluster can sit
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
                          [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}

# Move a site out of any macro's halo to the nearest edge, and into the core
proc free_site {x y} {
    global blocked core_box spare_clearance
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x0 - $spare_clearance}] $y] [list [expr {$x1 + $spare_clearance}] $y] \
                        [list $x [expr {$y0 - $spare_clearance}]] [list $x [expr {$y1 + $spare_clearance}]]]
        set best [lindex [lsort -real -index 0 [lmap move $moves {
            lassign $move mx my
            set inside [expr {$mx < [lindex $core_box 0] || $mx > [lindex $core_box 2] ||
                              $my < [lindex $core_box 1] || $my > [lindex $core_box 3]}]
            list [expr {hypot($mx - $x, $my - $y) + 1e6 * $inside}] $mx $my
        }]] 0]
        lassign $best cost x y
    }
    lassign $core_box cx0 cy0 cx1 cy1
    list [expr {min(max($x, $cx0 + $spare_clearance), $cx1 - $spare_clearance)}] \
         [expr {min(max($y, $cy0 + $spare_clearance), $cy1 - $spare_clearance)}]
}

# List, for a lattice offset, the registers within reach of each site near them
# Rows 1.5 reaches apart, sites sqrt(3) reaches apart along a row and every other row shifted by half of that,
# cover the plane with the fewest sites. Returns the sites and, by site, the registers that it reaches.
set site_dx [expr {sqrt(3.0) * $spare_reach}]
set site_dy [expr {1.5 * $spare_reach}]
proc lattice_reach {x0 y0} {
    global registers site_dx site_dy core_box spare_reach
    lassign $core_box cx0 cy0 cx1 cy1
    set site_at [dict create]
    set reach [dict create]
    set missed 0
    foreach register $registers index [lsearch -all $registers *] {
        lassign $register rx ry
        set row [expr {int(round(($ry - $cy0 - $y0) / $site_dy))}]
        set reached 0
        foreach j [list [expr {$row - 1}] $row [expr {$row + 1}]] {
            set shift [expr {($j % 2) * $site_dx / 2}]
            set column [expr {int(round(($rx - $cx0 - $x0 - $shift) / $site_dx))}]
            foreach i [list [expr {$column - 1}] $column [expr {$column + 1}]] {
                if {![dict exists $site_at "$i $j"]} {
                    dict set site_at "$i $j" [free_site [expr {$cx0 + $x0 + $shift + $i * $site_dx}] \
                                                        [expr {$cy0 + $y0 + $j * $site_dy}]]
                }
                lassign [dict get $site_at "$i $j"] sx sy
                if {hypot($rx - $sx, $ry - $sy) <= $spare_reach} {
                    dict lappend reach "$i $j" $index
                    set reached 1
                }
            }
        }
        if {!$reached} { incr missed }
    }
    list $missed $site_at $reach
}

# Keep the fewest lattice sites that still reach every register, densest first
proc cover_sites {site_at reach} {
    global registers
    set uncovered [dict create]
    foreach index [lsearch -all $registers *] { dict set uncovered $index 1 }
    set chosen {}
    while {[dict size $uncovered]} {
        set best ""
        set best_count 0
        dict for {key members} $reach {
            set count 0
            foreach index $members {
                if {[dict exists $uncovered $index]} { incr count }
            }
            if {$count > $best_count} {
                set best $key
                set best_count $count
            }
        }
        foreach index [dict get $reach $best] { dict unset uncovered $index }
        lappend chosen [list {*}[dict get $site_at $best] $best_count]
    }
    return $chosen
}

# Try lattice offsets and keep the one that needs the fewest sites
# Every offset is scored by the sites that reach any register, and the best few are thinned by the cover.
set scored {}
for {set x0 0.0} {$x0 < $site_dx} {set x0 [expr {$x0 + $spare_step}]} {
    for {set y0 0.0} {$y0 < $site_dy} {set y0 [expr {$y0 + $spare_step}]} {
        lassign [lattice_reach $x0 $y0] missed site_at reach
        if {!$missed} { lappend scored [list [dict size $reach] $x0 $y0] }
    }
}
if {![llength $scored]} { error "spares: no lattice offset puts a site within $spare_reach um of every register" }
set sites {}
foreach entry [lrange [lsort -integer -index 0 $scored] 0 4] {
    lassign $entry count x0 y0
    lassign [lattice_reach $x0 $y0] missed site_at reach
    set chosen [cover_sites $site_at $reach]
    if {![llength $sites] || [llength $chosen] < [llength $sites]} {
        set sites $chosen
        set best_offset [list $x0 $y0]
    }
}
puts [format "spares: %d sites cover %d registers within %.0f um, lattice offset %.0f %.0f um" [llength $sites] \
    [llength $registers] $spare_reach {*}$best_offset]

# Keep the matcher's clusters in the matcher's region
set matcher_group [$block findGroup matcher]
set matcher_box [lindex [[$block findRegion matcher] getBoundaries] 0]

# Build each cluster at its site
# Every input is tied low and each flip-flop's reset high, so that no spare switches. Tie cells drive at most
# the Liberty fanout limit of eight pins.
set cell_count 0
set area 0.0
set tie_low_master [$db findMaster sg13g2_tielo]
set tie_high_master [$db findMaster sg13g2_tiehi]
foreach site $sites cluster [lsearch -all $sites *] {
    lassign $site x y reached
    set prefix [format "spare_%02d" $cluster]
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set in_matcher [expr {[$matcher_box xMin] < [lindex $location 0] && [lindex $location 0] < [$matcher_box xMax] &&
                          [$matcher_box yMin] < [lindex $location 1] && [lindex $location 1] < [$matcher_box yMax]}]
    set members {}

    # Place the gates and flip-flops
    set tied_low {}
    set tied_high {}
    foreach {master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        for {set n 0} {$n < $count} {incr n} {
            set name [format "%s_%s_%d" $prefix [regsub {^sg13g2_} $master_name ""] $n]
            set inst [odb::dbInst_create $block $master $name]
            lappend members $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                set iterm [$inst findITerm [$mterm getName]]
                if {[$mterm getName] eq "RESET_B"} { lappend tied_high $iterm } else { lappend tied_low $iterm }
            }
        }
    }

    # Tie the inputs
    foreach {kind master pins} [list low $tie_low_master $tied_low high $tie_high_master $tied_high] {
        set output [expr {$kind eq "low" ? "L_LO" : "L_HI"}]
        for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
            set tie_name [format "%s_tie%s_%d" $prefix $kind [expr {$first / $tie_fanout}]]
            set tie [odb::dbInst_create $block $master $tie_name]
            lappend members $tie
            set net [odb::dbNet_create $block ${tie_name}_net]
            [$tie findITerm $output] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] { $iterm connect $net }
        }
    }

    # Place the cluster at its site and hold its gates
    # The flip-flops stay free of dont_touch, since the clock tree builder refuses a dont_touch flip-flop.
    foreach inst $members {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        if {$in_matcher} { $matcher_group addInst $inst }
        if {![string match $register_masters [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
        set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
        incr cell_count
    }
    puts [format "spares: %s at %.0f %.0f um, %d cells, %d registers first reached%s" $prefix $x $y \
        [llength $members] $reached [expr {$in_matcher ? ", in the matcher region" : ""}]]
}
global_connect
puts [format "spares: %d clusters, %d cells, %.1f um2" [llength $sites] $cell_count $area]

write_checkpoint_files 5_spares
