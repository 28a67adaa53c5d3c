# Salal hand-off views

source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)
set view_kind $::env(HANDOFF_VIEW)

# Read one corner only, or none for the abstract
# With several corners in one session the fast view would take the slow corner's clock-to-output delays.
if {$view_kind eq "lef"} {
    read_db $build/final.odb
    set lef_file $handoff/salal.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Find the TopMetal1 straps of the supplies
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set straps {}
    foreach net_name [list $power_net $ground_net] {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![llength $straps]} { error "flow: no TopMetal1 strap in the supplies" }

    # Open the TopMetal1 obstruction over the straps
    # The writer closes the whole layer, pins included, and the chip's grid must drop its vias onto the straps.
    set edges [lsort -integer -unique [concat [$die xMin] [$die xMax] [lmap box $straps { lindex $box 0 }] [lmap box $straps { lindex $box 2 }]]]
    set rects {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach box $straps {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
        }
        set bottom [$die yMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $bottom} { lappend rects [list $left $bottom $right $y0] }
            set bottom [expr {max($bottom, $y1)}]
        }
        if {$bottom < [$die yMax]} { lappend rects [list $left $bottom $right [$die yMax]] }
    }
    proc microns {value} {
        global dbu
        regsub {\.?0+$} [format %.3f [expr {double($value) / $dbu}]] ""
    }
    set source [open $lef_file]
    set text [read $source]
    close $source
    set closed "    LAYER TopMetal1 ;\n     RECT  0 0 [microns [$die xMax]] [microns [$die yMax]] ;\n"
    if {[string first $closed $text] < 0} { error "flow: $lef_file has no TopMetal1 obstruction over the die" }
    set opened "    LAYER TopMetal1 ;\n"
    foreach rect $rects {
        append opened "     RECT  [join [lmap value $rect { microns $value }] " "] ;\n"
    }
    set text [string map [list $closed $opened] $text]
    set target [open $lef_file w]
    puts -nonewline $target $text
    close $target
    puts "flow: wrote $lef_file, TopMetal1 obstruction in [llength $rects] pieces around [llength $straps] straps"
    exit
}
set corner $view_kind
define_corners $corner
read_liberty -corner $corner $corner_cells($corner)
foreach macro $sram_masters {
    read_liberty -corner $corner [view lib ${macro}_$corner_srams($corner).lib]
}
read_db $build/final.odb

# Drop the input drivers from the constraints
# A driving cell would be counted into every arc of the model, and the chip times its own drivers.
set source [open constraints/salal.sdc]
set text [read $source]
close $source
set filtered [open $handoff/salal_model.sdc w]
puts $filtered "set sdc_mode func"
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $filtered $line }
}
close $filtered
set ::clock_tree_built 1
read_sdc $handoff/salal_model.sdc

# Time the routed design with its own parasitics of this corner
read_spef -corner $corner $build/final.$corner.spef
set lib_file $handoff/salal_$corner.lib
write_timing_model -corner $corner -library_name salal_$corner $lib_file

# Give the model the die's area
# The writer counts the cells' area, but the chip gives the block its whole outline.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set source [open $lib_file]
set text [read $source]
close $source
if {[regsub {\n    area : [0-9.]+;} $text "\n    area : $area;" text] != 1} { error "flow: $lib_file has no cell area" }
set target [open $lib_file w]
puts -nonewline $target $text
close $target
puts "flow: wrote $lib_file, area $area um2"
