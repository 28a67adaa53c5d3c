# Salal integration figures

source flow/settings.tcl
set part $::env(INTEGRATION_PART)
set out_dir $::env(INTEGRATION_DIR)
set run_name $::env(INTEGRATION_RUN)
set def_file $build/final.def
set spef_stem $build/final

# Write a line to the report and to the log
set report [open $out_dir/$part.rpt w]
proc say {line} {
    global report
    puts $report $line
    puts "figures: $line"
}

# Stop on a missing input
proc require_file {path} {
    if {![file exists $path]} { error "figures: missing $path" }
}

# Read the kit views of the given corners, then the routed design
proc read_design {corner_libraries} {
    global tech_lef cell_lef sram_masters def_file
    define_corners {*}[dict keys $corner_libraries]
    dict for {corner libraries} $corner_libraries {
        foreach library $libraries { read_liberty -corner $corner $library }
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $sram_masters { read_lef [view lef $macro.lef] }
    read_def $def_file
}

# Return the clock arrival at a clock pin, midway between the early and late arrival of the rising edge
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "figures: no rising clock arrival at [get_full_name $pin] at the $corner corner:\n$text"
    }
    expr {($early + $late) / 2.0}
}

# Return the minimum, mean and maximum of a list of numbers
proc spread {values} {
    set total [tcl::mathop::+ {*}$values]
    list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Collect the clock pins of register instances
proc clock_pins_of {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} { lappend pins $pin }
        }
    }
    return $pins
}

# Find the flip-flops that capture from the input ports or launch to the output ports of a group
proc port_registers {ports direction corner} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $ports -path_delay max -scenes $corner -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
    set cells {}
    foreach path $paths {
        set pin [get_property $path [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $::sram_masters} continue
        dict set cells [get_full_name $cell] $cell
    }
    dict values $cells
}

# Return the worst slack of a port group at a corner, setup (max) or hold (min)
proc worst_port_slack {ports direction delay corner} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $ports -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "figures: no $delay path $side [get_full_name [lindex $ports 0]] at the $corner corner" }
    get_property [lindex $paths 0] slack
}

# Write the worst slack of each port group under the constraints as read
proc budget_table {groups sdc} {
    say ""
    say "Port budgets, worst slack under $sdc (ns)"
    say [format "%-13s %-4s %-8s %10s %10s %10s %10s" group dir clock setup_slow setup_fast hold_slow hold_fast]
    foreach {group direction clock names} $groups {
        set ports [get_ports $names]
        set row [format "%-13s %-4s %-8s" $group $direction $clock]
        foreach {delay corner} {max slow max fast min slow min fast} {
            append row [format " %10.3f" [worst_port_slack $ports $direction $delay $corner]]
        }
        say $row
    }
}

# Write the block's own timing at each port group, against the clock edge at the clock port
# A port delay of zero with no reference pin counts from the ideal edge, so the slack gives the requirement at the
# block's pins. Uncertainty is taken out, because the chip adds its own to these requirements.
proc block_timing_table {groups mode} {
    global corners mean_latency
    foreach clock {clk_dec clk_cfg} {
        set_clock_uncertainty -setup 0 [get_clocks $clock]
        set_clock_uncertainty -hold 0 [get_clocks $clock]
    }
    foreach {group direction clock names} $groups {
        if {$direction eq "in"} {
            set_input_delay 0.0 -clock $clock [get_ports $names]
        } else {
            set_output_delay 0.0 -clock $clock [get_ports $names]
        }
    }
    say ""
    say "Block timing at the ports in mode $mode, from the clock edge at the clock port (ns, 5% OCV, no uncertainty)"
    say "Inputs: late = setup before the edge, early = hold after it. Outputs: latest and earliest change after the edge."
    say "The _mean columns count from the mean clock arrival at the flip-flops instead."
    say [format "%-13s %-4s %-6s %8s %8s %10s %10s" group dir corner late early late_mean early_mean]
    foreach {group direction clock names} $groups {
        set ports [get_ports $names]
        set period [get_property [get_clocks $clock] period]
        foreach corner $corners {
            set late [expr {$period - [worst_port_slack $ports $direction max $corner]}]
            set hold_slack [worst_port_slack $ports $direction min $corner]
            set latency $mean_latency($clock,$corner)
            if {$direction eq "in"} {
                set early [expr {-$hold_slack}]
                set late_mean [expr {$late + $latency}]
            } else {
                set early $hold_slack
                set late_mean [expr {$late - $latency}]
            }
            set early_mean [expr {$early - $latency}]
            say [format "%-13s %-4s %-6s %8.3f %8.3f %10.3f %10.3f" $group $direction $corner $late $early $late_mean $early_mean]
        }
    }
}

if {$part eq "timing"} {
    foreach corner $corners {
        dict set corner_libraries $corner [concat [list $corner_cells($corner)] \
            [lmap macro $sram_masters { view lib ${macro}_$corner_srams($corner).lib }]]
    }
    foreach file [list $def_file $spef_stem.slow.spef $spef_stem.fast.spef $build/scan_stitch.log] { require_file $file }
    read_design $corner_libraries
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    foreach corner $corners {
        read_spef -corner $corner $spef_stem.$corner.spef
    }
    say "Integration figures, timing, $run_name"
    say "database $def_file with $spef_stem.slow.spef and $spef_stem.fast.spef"

    # Group the functional ports as the constraints do
    set port_groups {
        syndrome    in  clk_dec {syn_valid syn_bits[*] syn_round[*]}
        syn_ready   out clk_dec {syn_ready}
        cor_ready   in  clk_dec {cor_ready}
        correction  out clk_dec {cor_valid cor_data[*] esc_flag}
        register_in in  clk_cfg {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
        register_out out clk_cfg {cfg_ack cfg_rdata[*]}
    }

    # Measure the clock arrival at every flip-flop, at the SRAMs and at the port registers
    say ""
    say "Clock arrival at the clock pins (ns from the clock port, midway between early and late)"
    say [format "%-8s %-6s %-15s %6s %7s %7s %7s %7s" clock corner sinks count min mean max spread]
    foreach clock {clk_dec clk_cfg} {
        set flops {}
        set srams {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} { lappend srams $pin } else { lappend flops $pin }
        }
        set port_cells {}
        foreach {group direction group_clock names} $port_groups {
            if {$group_clock ne $clock} continue
            lappend port_cells {*}[port_registers [get_ports $names] $direction slow]
        }
        set port_pins [clock_pins_of [lsort -unique $port_cells]]
        foreach corner $corners {
            foreach {label pins} [list registers $flops SRAMs $srams port_registers $port_pins] {
                if {![llength $pins]} continue
                set arrivals [lmap pin $pins { clock_arrival $pin $corner }]
                lassign [spread $arrivals] low mean high
                if {$label eq "registers"} { set mean_latency($clock,$corner) $mean }
                say [format "%-8s %-6s %-15s %6d %7.3f %7.3f %7.3f %7.3f" $clock $corner $label [llength $pins] \
                    $low $mean $high [expr {$high - $low}]]
            }
        }
    }

    # Time the functional ports, then the scan ports in mode shift
    budget_table $port_groups constraints/func.sdc
    block_timing_table $port_groups func
    set scan_groups {
        scan_dec_in  in  clk_dec {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
        scan_dec_out out clk_dec {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
        scan_cfg_in  in  clk_cfg {scan_in[7]}
        scan_cfg_out out clk_cfg {scan_out[7]}
    }
    # Read mode shift over mode func, whose clocks, case values and port delays it replaces
    read_sdc constraints/shift.sdc
    budget_table $scan_groups constraints/shift.sdc
    block_timing_table $scan_groups shift

    # Read the chain lengths that the stitching step printed
    say ""
    say "Scan chains from $build/scan_stitch.log"
    set source [open $build/scan_stitch.log]
    set chains [regexp -all -inline -line {^scan: chain (\d+) has (\d+) flops} [read $source]]
    close $source
    if {[llength $chains] != 24} { error "figures: [expr {[llength $chains] / 3}] chain lengths in the stitching log, 8 expected" }
    set total 0
    foreach {line chain length} $chains {
        say "chain $chain $length flip-flops"
        incr total $length
    }
    say "chains total $total flip-flops"

    # List the pins on each edge of the die and their layers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    say ""
    say [format "Pins by edge, die %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set gaps [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                              south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
                set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
                dict incr edge_count $edge
                dict lappend edge_places $edge [expr {$edge in {north south} ? $x : $y}]
                dict set edge_layers $edge [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach edge {north south west east} {
        set count [expr {[dict exists $edge_count $edge] ? [dict get $edge_count $edge] : 0}]
        set layers [expr {[dict exists $edge_layers $edge] ? [lsort [dict keys [dict get $edge_layers $edge]]] : "-"}]
        set pitch "-"
        if {$count > 1} {
            set places [lsort -integer [dict get $edge_places $edge]]
            set gaps [lmap a [lrange $places 0 end-1] b [lrange $places 1 end] { expr {$b - $a} }]
            set pitch [format "%.2f um" [expr {[tcl::mathfunc::min {*}$gaps] / double($dbu)}]]
        }
        say "$edge $count pins on $layers, closest pitch $pitch"
    }
} elseif {$part eq "power"} {
    set typical_cells [view lib sg13g2_stdcell_typ_1p20V_25C.lib]
    set typical_libraries [concat [list $typical_cells] \
        [lmap macro $sram_masters { view lib ${macro}_typ_1p20V_25C.lib }]]
    set windows [list idle $::env(INTEGRATION_IDLE_VCD) $::env(INTEGRATION_IDLE_SCOPE) \
                      workload $::env(INTEGRATION_WORKLOAD_VCD) $::env(INTEGRATION_WORKLOAD_SCOPE)]
    foreach file [list $def_file $spef_stem.nominal.spef signoff/salal_common.toml runs/signoff.csv] { require_file $file }
    foreach {window vcd_file vcd_scope} $windows { require_file $vcd_file }
    regexp {_(\d+)p(\d+)V_} [file tail $typical_cells] -> volts hundredths
    set supply [expr {$volts + $hundredths / 100.0}]
    read_design [dict create typ $typical_libraries]
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    read_spef $spef_stem.nominal.spef
    say "Integration figures, supply and power, $run_name"
    say "database $def_file with $spef_stem.nominal.spef, typical corner ($supply V, 25 C), mode func"

    # Read the feed points that the drop figure assumed
    set source [open signoff/salal_common.toml]
    set text [read $source]
    close $source
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach net {VDD VSS} {
        if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} { error "figures: no sources.$net in signoff/salal_common.toml" }
        set points [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $body]
        set xs {}
        set ys {}
        foreach {match layer x y} $points {
            lappend xs $x
            lappend ys $y
        }
        set feed_count($net) [llength $xs]
        set xs [lsort -real -unique $xs]
        set ys [lsort -real -unique $ys]
        set steps [lsort -real -unique [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] { format %.2f [expr {$b - $a}] }]]
        say [format "feed points %s: %d on %s, %d columns from x %.2f to %.2f um, pitch %s um, at y %s um" \
            $net $feed_count($net) $layer [llength $xs] [lindex $xs 0] [lindex $xs end] [join $steps /] [join $ys " and "]]

        # Find the full-height TopMetal1 straps of the net and check that every feed point lies on one
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
                if {[$wire getDY] < 0.9 * [[$block getCoreArea] dy]} continue
                lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                    [expr {[$wire getDX] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
            }
        }
        set straps [lsort -real -index 0 $straps]
        set off 0
        foreach x $xs {
            set near [lmap strap $straps { expr {abs([lindex $strap 0] - $x) <= [lindex $strap 1] / 2.0} }]
            if {1 ni $near} { incr off }
        }
        lassign [lindex $straps 0] first_x width bottom top
        say [format "straps %s: %d on TopMetal1, %.2f um wide, x %.2f to %.2f um, y %.2f to %.2f um; %d feed columns off a strap" \
            $net [llength $straps] $width $first_x [lindex $straps end 0] $bottom $top $off]
        if {$off} { error "figures: $off feed columns of $net miss the TopMetal1 straps" }
    }

    # Take the workload power of the sign-off record
    set source [open runs/signoff.csv]
    set workload_mw ""
    foreach line [split [read $source] "\n"] {
        lassign [split $line ,] name figure value
        if {$figure eq "power_mw"} { set workload_mw $value }
    }
    close $source
    if {$workload_mw eq ""} { error "figures: no power_mw in runs/signoff.csv" }
    set workload_ma [expr {$workload_mw / $supply}]
    say ""
    say [format "workload power %.2f mW (runs/signoff.csv), %.2f mA per rail, %.3f mA per VDD feed point" \
        $workload_mw $workload_ma [expr {$workload_ma / $feed_count(VDD)}]]

    # Annotate each window's activity, check that it covers the netlist, and report power by group
    foreach {window vcd_file vcd_scope} $windows {
        # Clear the previous file's activities first, or they would count as covered
        unset_power_activity -pins [get_pins -hierarchical *]
        unset_power_activity -input_ports [all_inputs -no_clocks]
        read_vcd -scope $vcd_scope $vcd_file
        with_output_to_variable annotation { report_activity_annotation }
        if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
            error "figures: cannot read the activity annotation:\n$annotation"
        }
        set annotated [expr {[regexp {vcd\s+(\d+)} $annotation -> count] ? $count : 0}]
        set pins [expr {$annotated + $unannotated}]
        set covered [expr {100.0 * $annotated / $pins}]
        say ""
        say [format "%s activity from %s: %d of %d pins annotated (%.1f%%)" $window $vcd_file $annotated $pins $covered]
        if {$covered < 95.0} { error "figures: the activity file covers only [format %.1f $covered]% of the pins" }

        # Count the register clock pins that switch in this window
        foreach clock {clk_dec clk_cfg} {
            set switching 0
            set stopped 0
            foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
                if {[lindex [get_property $pin activity] 0] > 0} { incr switching } else { incr stopped }
            }
            say "$window $clock clock pins: $switching switching, $stopped stopped"
        }

        with_output_to_variable text { report_power -digits 6 }
        puts $text
        say "$window power (mW)"
        say [format "%-14s %10s %10s %10s %10s" group internal switching leakage total]
        foreach group {Sequential Combinational Clock Macro Pad Total} {
            if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
                error "figures: no $group line in the power report"
            }
            say [format "%-14s %10.3f %10.3f %10.3f %10.3f" $group [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
                [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
            set power_mw($window) [expr {$total * 1e3}]
        }
    }

    # Scale the idle figure to the sign-off figure of the workload
    set ratio [expr {$power_mw(idle) / $power_mw(workload)}]
    set idle_mw [expr {$ratio * $workload_mw}]
    say ""
    say [format "idle over workload %.3f; idle power %.2f mW as measured, %.2f mW scaled to the workload figure" \
        $ratio $power_mw(idle) $idle_mw]
    say [format "idle current %.2f mA per rail as measured, %.2f mA scaled" [expr {$power_mw(idle) / $supply}] \
        [expr {$idle_mw / $supply}]]
} else {
    error "figures: INTEGRATION_PART is timing or power, not $part"
}

close $report
puts "figures: wrote $out_dir/$part.rpt"
