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
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

    # Grow a shape by its layer's spacing, inside the die
    proc clear_window {box spacing} {
        global die_box
        lassign $box x0 y0 x1 y1
        lassign $die_box left bottom right top
        list [expr {max($left, $x0 - $spacing)}] [expr {max($bottom, $y0 - $spacing)}] \
            [expr {min($right, $x1 + $spacing)}] [expr {min($top, $y1 + $spacing)}]
    }

    # Collect the supply straps on TopMetal1
    # Each strap keeps the layer's spacing from the obstruction, so that the enclosure of a via from the chip's grid
    # on its edge is not flagged. The vias come from above, so the straps need no channel to the edge.
    set windows [dict create]
    set shape_count [dict create]
    set strap_spacing [[$tech findLayer TopMetal1] getSpacing]
    foreach net_name [list $power_net $ground_net] {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
                set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict lappend windows TopMetal1 [clear_window $strap $strap_spacing]
                dict incr shape_count TopMetal1
            }
        }
    }
    if {![dict exists $windows TopMetal1]} { error "flow: no TopMetal1 strap in the supplies" }

    # Collect the signal pins, each with a channel to its die edge
    # The writer closes every pin's own layer over the whole die, so a chip router would find no way in.
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set gaps [lmap value $pin edge $die_box { expr {abs($value - $edge)} }]
                set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
                lset pin $side [lindex $die_box $side]
                dict lappend windows [$layer getName] [clear_window $pin [$layer getSpacing]]
                dict incr shape_count [$layer getName]
            }
        }
    }

    # Cover the die but the windows, in slabs across one axis
    proc slab_cover {windows flip} {
        global die_box
        set order [expr {$flip ? {1 0 3 2} : {0 1 2 3}}]
        set area [lmap index $order { lindex $die_box $index }]
        set boxes [lmap box $windows { lmap index $order { lindex $box $index } }]
        set edges [lsort -integer -unique [concat [lindex $area 0] [lindex $area 2] \
            [lmap box $boxes { lindex $box 0 }] [lmap box $boxes { lindex $box 2 }]]]
        set rects {}
        foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
            set spans {}
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $low && $x1 >= $high} { lappend spans [list $y0 $y1] }
            }
            set bottom [lindex $area 1]
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span y0 y1
                if {$y0 > $bottom} { lappend rects [list $low $bottom $high $y0] }
                set bottom [expr {max($bottom, $y1)}]
            }
            if {$bottom < [lindex $area 3]} { lappend rects [list $low $bottom $high [lindex $area 3]] }
        }
        lmap rect $rects { lmap index $order { lindex $rect $index } }
    }

    proc microns {value} {
        global dbu
        regsub {\.?0+$} [format %.3f [expr {double($value) / $dbu}]] ""
    }

    # Replace each layer's obstruction over the die by the pieces around its windows
    # Slabs run across whichever axis gives fewer pieces.
    set source [open $lef_file]
    set text [read $source]
    close $source
    set summary {}
    foreach layer [lsort [dict keys $windows]] {
        set closed "    LAYER $layer ;\n     RECT  0 0 [microns [$die xMax]] [microns [$die yMax]] ;\n"
        if {[string first $closed $text] < 0} { error "flow: $lef_file has no $layer obstruction over the die" }
        set across_x [slab_cover [dict get $windows $layer] 0]
        set across_y [slab_cover [dict get $windows $layer] 1]
        set rects [expr {[llength $across_y] < [llength $across_x] ? $across_y : $across_x}]
        set opened "    LAYER $layer ;\n"
        foreach rect $rects {
            append opened "     RECT  [join [lmap value $rect { microns $value }] " "] ;\n"
        }
        set text [string map [list $closed $opened] $text]
        set spacing [microns [[$tech findLayer $layer] getSpacing]]
        lappend summary "$layer in [llength $rects] pieces around [dict get $shape_count $layer] shapes at $spacing um"
        puts "flow: $layer obstruction in [llength $rects] pieces, [dict get $shape_count $layer] shapes cleared by $spacing um"
    }
    set target [open $lef_file w]
    puts -nonewline $target $text
    close $target
    puts "flow: wrote $lef_file, obstruction opened on [join $summary {, }]"
    exit
}
set corner $view_kind
set mode $::env(HANDOFF_MODE)
define_corners $corner
read_liberty -corner $corner $corner_cells($corner)
foreach macro $sram_masters {
    read_liberty -corner $corner [view lib ${macro}_$corner_srams($corner).lib]
}
read_db $build/final.odb

# Take the decoder period from the mode file that the layout closes
# The models' arcs do not depend on the period, but salal.sdc reads it, so the model names the file it came from.
set mode_file [expr {$mode eq "func" ? $sdc_file : $shift_sdc_file}]
set source [open $mode_file]
set text [read $source]
close $source
if {![regexp -line {^\s*set\s+sdc_mode\s+(\w+)\s*$} $text -> file_mode] || $file_mode ne $mode} {
    error "flow: $mode_file is not a mode file of mode $mode"
}
if {![regexp -line {^\s*set\s+dec_func_period\s+([0-9.]+)\s*$} $text -> period]} {
    error "flow: $mode_file sets no dec_func_period"
}

# Drop the input drivers from the constraints of the mode
# A driving cell would be counted into every arc of the model, and the chip times its own drivers.
set source [open constraints/salal.sdc]
set text [read $source]
close $source
file mkdir $handoff/sdc
set model_sdc $handoff/sdc/model_${mode}_$corner.sdc
set filtered [open $model_sdc w]
puts $filtered "set sdc_mode $mode"
puts $filtered "set dec_func_period $period"
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $filtered $line }
}
close $filtered
set ::clock_tree_built 1
read_sdc $model_sdc

# Time the routed design with its own parasitics of this corner
# The func models keep the plain names salal_slow and salal_fast.
read_spef -corner $corner $build/final.$corner.spef
set library [expr {$mode eq "func" ? "salal_$corner" : "salal_${mode}_$corner"}]
set lib_file $handoff/$library.lib
write_timing_model -corner $corner -library_name $library $lib_file

# Give the model the die's area and name its constraints
# The writer counts the cells' area, but the chip gives the block its whole outline.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set source [open $lib_file]
set text [read $source]
close $source
if {[regsub {\n    area : [0-9.]+;} $text "\n    area : $area;" text] != 1} { error "flow: $lib_file has no cell area" }
set written_with "mode $mode, $corner corner, constraints $mode_file (dec_func_period $period ns)"
set target [open $lib_file w]
puts $target "/* Timing model of salal, $written_with */"
puts -nonewline $target $text
close $target
puts "flow: wrote $lib_file, area $area um2, $written_with"
