# Salal pin access from a chip top
# Usage, from the repository root: PIN_ACCESS_LEF=LEF PIN_ACCESS_DIR=FOLDER openroad -exit tests/handoff/pin_access.tcl

source flow/settings.tcl
set lef_file $::env(PIN_ACCESS_LEF)
set work $::env(PIN_ACCESS_DIR)
if {![file exists $lef_file]} { error "pin-access: $lef_file is missing" }
file mkdir $work
set start [clock seconds]

# Read the kit and the block's abstract
read_lef $tech_lef
read_lef $cell_lef
read_lef $lef_file
set master [[ord::get_db] findMaster salal]
if {$master eq "NULL"} { error "pin-access: $lef_file has no macro salal" }

# Gather the block's signal pins into ports and buses
set widths [dict create]
set directions [dict create]
set signal_count 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signal_count
    set name [$mterm getName]
    set index -1
    regexp {^(.+)\[(\d+)\]$} $name -> name index
    if {![dict exists $widths $name] || $index + 1 > [dict get $widths $name]} { dict set widths $name [expr {$index + 1}] }
    dict set directions $name [string tolower [$mterm getIoType]]
}

# Write a top that takes every pin to a port of its own
set verilog $work/salal_pin_top.v
set stream [open $verilog w]
puts $stream "module salal_pin_top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $stream "  [dict get $directions $name] $range$name;"
}
puts $stream "  salal u_salal ([join [lmap name [dict keys $widths] { string cat ".$name" "($name)" }] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $verilog
link_design salal_pin_top
puts "pin-access: top salal_pin_top with $signal_count signal pins of u_salal in [dict size $widths] ports from $lef_file"

# Size the die round the block
# The margins are whole tracks, and whole rows (3.78 um) in y, so that the block's pins stay on the top's tracks.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set margin_x [expr {100 * $track_pitch_x}]
set margin_y [expr {126 * $track_pitch_y}]
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $block_width}] [expr {$margin_y + $block_height}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
puts [format "pin-access: die %.2f x %.2f um, block at (%.2f, %.2f)" $die_width $die_height $margin_x $margin_y]

# Place the block and the top's ports
place_inst -name u_salal -origin [list $margin_x $margin_y] -orientation R0 -status FIRM
place_pins -hor_layers Metal3 -ver_layers Metal2

# Route every net
# A router that stops, for a pin it cannot reach, gives the verdict too.
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max}
set drc_file $work/pin_access.drc.rpt
file delete $drc_file
if {[catch {
    global_route -verbose
    detailed_route -output_drc $drc_file -verbose 1
} message]} {
    puts "pin-access: the router stopped: $message"
    puts "PIN ACCESS FAIL"
    exit 1
}
write_def $work/salal_pin_top.def

# Count the router's markers
if {![file exists $drc_file]} { error "pin-access: the router wrote no $drc_file" }
set markers 0
set stream [open $drc_file]
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)} $line -> type]} { incr markers }
    regexp {^srcs: (.*)} $line -> sources
    if {[regexp {^bbox = (.*) on Layer (\S+)} $line -> box layer] && $markers <= 10} {
        puts "pin-access: marker $type, $sources, $layer $box"
    }
}
close $stream
puts "pin-access: $markers router markers in $drc_file"

# List a net's shapes as {layers box}, a via with the layers above and below its cut
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $shapes }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            lappend shapes [list $layers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    return $shapes
}

# Check that the wires join a net's port to its pin on the block
# Shapes on a common layer that overlap or touch are joined, and the port's group must take in the pin.
proc port_reaches_pin {net} {
    set bterm [lindex [$net getBTerms] 0]
    set iterm [lindex [$net getITerms] 0]
    if {$bterm eq "" || $iterm eq ""} { return 0 }
    set pin_shapes {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend pin_shapes [list [list [$layer getName]] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
    set reached {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend reached [list [list [[$box getTechLayer] getName]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    set left [concat [wire_shapes $net] $pin_shapes]
    set grown 1
    while {$grown} {
        set grown 0
        set rest {}
        foreach shape $left {
            lassign $shape layers box
            lassign $box x0 y0 x1 y1
            set joined 0
            foreach other $reached {
                lassign $other other_layers other_box
                lassign $other_box u0 v0 u1 v1
                set common [lmap layer $layers { expr {$layer in $other_layers ? $layer : [continue]} }]
                if {[llength $common] && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
                    set joined 1
                    break
                }
            }
            if {$joined} {
                lappend reached $shape
                set grown 1
            } else {
                lappend rest $shape
            }
        }
        set left $rest
    }
    foreach shape $pin_shapes {
        if {$shape ni $reached} { return 0 }
    }
    return 1
}

# Find the nets whose port does not reach the block
set open_nets {}
set nets [[ord::get_db_block] getNets]
foreach net $nets {
    if {![port_reaches_pin $net]} { lappend open_nets [$net getName] }
}
puts "pin-access: [expr {[llength $nets] - [llength $open_nets]}] of [llength $nets] nets join their port to the block's pin"
if {[llength $open_nets]} { puts "pin-access: open [lrange [lsort $open_nets] 0 9]" }
puts "pin-access: took [expr {[clock seconds] - $start}] s"

if {$markers == 0 && ![llength $open_nets] && [llength $nets] == $signal_count} {
    puts "PIN ACCESS PASS"
} else {
    puts "PIN ACCESS FAIL"
    exit 1
}
