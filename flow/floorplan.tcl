# Salal floorplan

source flow/settings.tcl
load_design ""

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized cell area and the macros
set std_cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set std_cell_area [expr {$std_cell_area + $area}]
    }
}
puts [format "floorplan: %d macros of %.0f um2, standard cells %.0f um2" [llength $macros] $macro_area $std_cell_area]

# Derive the outline
source flow/floorplan_settings.tcl
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# Make the die, the core and its rows
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the macros flush with the core edges
# North macros are R0, and south macros and those over them MX, so that every pin edge (the macro's bottom in its
# view) faces the logic.
set placed {}
set row_left(east) $core_x1
set row_top(west) $core_y0
set row_top(east) $core_y0
set west_width 0.0
foreach {name edge end position} $macro_plan {
    set inst [find_macro $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$edge eq "north"} {
        set orientation R0
        set x [expr {$end eq "west" ? $core_x0 : $core_x1 - $width}]
        set y [expr {$core_y1 - $height}]
    } elseif {$edge eq "over"} {
        set orientation MX
        set x [expr {$end eq "west" ? $core_x0 : $core_x1 - $width}]
        set y [expr {$row_top($end) + $pin_channel}]
    } else {
        set orientation MX
        set y $core_y0
        if {$end eq "west"} {
            set x $core_x0
        } elseif {$end eq "east"} {
            set gap [expr {$position == 0 ? 0.0 : $side_gap}]
            set x [expr {$row_left(east) - $gap - $width}]
            set row_left(east) $x
        } else {
            set x [expr {$core_x0 + $west_width + $side_gap}]
        }
        if {$end ne "centre"} { set row_top($end) [expr {max($row_top($end), $y + $height)}] }
    }
    if {$end eq "west"} { set west_width [expr {max($west_width, $width)}] }
    set x [expr {round($x * 200) / 200.0}]
    set y [expr {round($y * 200) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
    puts [format "floorplan: %-10s %-32s %s at %.2f %.2f" $name [[$inst getMaster] getName] $orientation $x $y]
}
if {[llength $placed] != [llength $macros]} {
    error "floorplan: placed [llength $placed] of [llength $macros] macros"
}

# Give a planned macro's box in um
proc macro_box {name} {
    global dbu
    set box [[find_macro $name] getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Keep rows out of each macro's halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Check that every macro lies in the core and that no two halos overlap
foreach inst $placed {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / double($dbu)}]
    set ly [expr {[$box yMin] / double($dbu)}]
    set ux [expr {[$box xMax] / double($dbu)}]
    set uy [expr {[$box yMax] / double($dbu)}]
    if {$lx < $core_x0 - 0.01 || $ly < $core_y0 - 0.01 || $ux > $core_x1 + 0.01 || $uy > $core_y1 + 0.01} {
        error "floorplan: [$inst getName] leaves the core"
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        set gap [expr {2 * $macro_halo * $dbu}]
        if {[$obox xMin] < [$box xMax] + $gap - 1 && [$box xMin] < [$obox xMax] + $gap - 1 &&
            [$obox yMin] < [$box yMax] + $gap - 1 && [$box yMin] < [$obox yMax] + $gap - 1} {
            error "floorplan: the halos of [$inst getName] and [$other getName] overlap"
        }
    }
}

# Spread a list of pins evenly along one edge, between two coordinates
proc place_pin_row {pins edge from to} {
    global die_width die_height pin_layer_vertical pin_layer_horizontal pin_length
    set count [llength $pins]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            north { set layer $pin_layer_vertical; set location [list $along $die_height] }
            south { set layer $pin_layer_vertical; set location [list $along 0] }
            west  { set layer $pin_layer_horizontal; set location [list 0 $along] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}


# Place the syndrome link on the north edge over the engine, detectors in row order, clock and reset at the centre
set engine_x0 [expr {[lindex [macro_box u_pmask0] 2] + $macro_halo}]
set engine_x1 [expr {[lindex [macro_box u_pmask3] 0] - $macro_halo}]
set detectors [bus syn_bits 112]
set north_pins [concat {syn_valid syn_ready} [bus syn_round 8] [lrange $detectors 0 55] \
                      {clk_dec rst_dec_n} [lrange $detectors 56 111]]
place_pin_row $north_pins north $engine_x0 $engine_x1

# Place the correction link and the escalation flag on the south edge, east of the residual queue by the commit logic
set commit_x0 [expr {[lindex [macro_box u_rqueue] 2] + $macro_halo}]
set south_pins [concat {cor_valid cor_ready} [bus cor_data 32] {esc_flag}]
place_pin_row $south_pins south $commit_x0 [expr {$commit_x0 + 4.0 * [llength $south_pins]}]

# Place the register port and scan on the west edge, in the open band between the two west pair masks
set band_y0 [expr {[lindex [macro_box u_pmask1] 3] + $macro_halo}]
set band_y1 [expr {[lindex [macro_box u_pmask0] 1] - $macro_halo}]
set west_pins [concat {clk_cfg rst_cfg_n cfg_req cfg_ack cfg_we} [bus cfg_addr 8] [bus cfg_wdata 32] \
                     [bus cfg_rdata 32] {scan_mode scan_en} [bus scan_in 8] [bus scan_out 8]]
place_pin_row $west_pins west $band_y0 $band_y1

# Check that every port got a place
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] has no place" }
}

# Route signals on Metal2 to Metal5
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${clock_layer_min}-${clock_layer_max}

write_checkpoint_files 1_floorplan
