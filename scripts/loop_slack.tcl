# Matcher update loop slack
# Usage, from the repository root: LOOP_DEF=placed.def openroad -exit scripts/loop_slack.tcl
# The loop runs from the matcher's cost registers back into them. LOOP_CELLS can narrow or move the pattern.
# For a routed design, LOOP_SPEF names the stem of its parasitics (STEM.slow.spef and STEM.fast.spef).

source flow/settings.tcl
set def_file [expr {[info exists ::env(LOOP_DEF)] ? $::env(LOOP_DEF) : "$build/6_place_detail.def"}]
set pattern [expr {[info exists ::env(LOOP_CELLS)] ? $::env(LOOP_CELLS) : "*u_match*cost*"}]
set spef_stem [expr {[info exists ::env(LOOP_SPEF)] ? $::env(LOOP_SPEF) : ""}]
set loop_sdc [expr {[info exists ::env(LOOP_SDC)] ? $::env(LOOP_SDC) : $sdc_file}]

# Read both corners, the views and the placed design
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $corner_cells($corner)
    foreach macro $sram_masters {
        read_liberty -corner $corner [view lib ${macro}_$corner_srams($corner).lib]
    }
}
read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_masters {
    read_lef [view lef $macro.lef]
}
read_def $def_file

# Time routed wires from their parasitics with the built tree, or placed ones from estimates with ideal clocks
if {$spef_stem ne ""} {
    set ::clock_tree_built 1
    read_sdc $loop_sdc
    foreach corner $corners {
        read_spef -corner $corner $spef_stem.$corner.spef
    }
    puts "loop: $def_file with $spef_stem.slow.spef and $spef_stem.fast.spef under $loop_sdc, registers matching $pattern"
} else {
    read_sdc $loop_sdc
    source flow/rc.tcl
    estimate_parasitics -placement
    puts "loop: $def_file, estimated wires, registers matching $pattern"
}

# Find the cost registers
set registers {}
foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} { lappend registers $cell }
}
if {![llength $registers]} { error "loop: no register matches $pattern" }
set data_pins {}
foreach cell $registers {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} { lappend data_pins $pin }
    }
}
puts "loop: [llength $registers] cost registers"

# Measure the box that the matcher's cells take
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set unit [string range $pattern 0 [string first "*" $pattern 1]]
set box {}
foreach inst [$block getInsts] {
    if {![string match $unit [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {![llength $box]} { set box [list $x $y $x $y] }
    set box [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
                  [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]
}
if {[llength $box]} {
    lassign $box x0 y0 x1 y1
    puts [format "loop: cells matching %s lie in %.0f x %.0f um, from (%.0f, %.0f) to (%.0f, %.0f)" $unit \
        [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# Report the worst setup and hold path of the loop at each corner
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from $registers -to $data_pins -path_delay $delay -scenes $corner \
                       -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "loop: no $check path of the loop at the $corner corner"
        }
        set path [lindex $paths 0]
        puts [format "loop: %s %s slack %.3f ns, from %s to %s" $corner $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
report_checks -from $registers -to $data_pins -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance}
