# Salal clock tree report

source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set def_file [setting TREE_DEF $build/final.def]
set spef_stem [setting TREE_SPEF $build/final]
set report_file [setting TREE_REPORT $build/clock_tree.rpt]
set hold_report [setting TREE_HOLD_REPORT $build/7_cts.hold_cells.rpt]
set hold_list [setting HOLD_CELLS ""]
set pattern [setting TREE_COST_CELLS "*u_match*cost*"]

# Collect the report's lines, and write the file only once every section is complete
set lines {}
proc say {line} {
    lappend ::lines "tree: $line"
    puts "tree: $line"
}

# Read both corners, the views and the design
set inputs [list $def_file]
if {$spef_stem ne ""} { lappend inputs $spef_stem.slow.spef $spef_stem.fast.spef }
foreach file $inputs {
    if {![file exists $file]} { error "tree: missing $file" }
}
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

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Read the hold cells: the clock tree stage's list, or a named file for a database older than that list
if {$hold_list ne ""} {
    if {![file exists $hold_list]} { error "tree: missing hold cell list $hold_list" }
    set source $hold_list
    set hold_names {}
    set file [open $hold_list]
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne ""} { lappend hold_names [string trim $line] }
    }
    close $file
} else {
    if {![file exists $hold_report]} { error "tree: missing $hold_report" }
    set source $hold_report
    set hold_names {}
    set listed ""
    set file [open $hold_report]
    foreach line [split [read $file] \n] {
        if {[regexp {^hold_cell\s+(\S+)$} $line -> name]} { lappend hold_names $name }
        regexp {^hold_cells\s+(\d+)$} $line -> listed
    }
    close $file
    if {$listed ne "" && $listed != [llength $hold_names]} {
        error "tree: $hold_report counts $listed hold cells but names [llength $hold_names]; give HOLD_CELLS=LIST for a database older than the names"
    }
}
if {![llength $hold_names]} { error "tree: no hold cell named in $source" }
set hold_set [dict create]
foreach name $hold_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "tree: the hold cell $name of $source is not in $def_file" }
    dict set hold_set $name $inst
}

# Propagate the built tree, over extracted or estimated wires
set ::clock_tree_built 1
read_sdc $sdc_file
if {$spef_stem ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $spef_stem.$corner.spef
    }
    set wires "$spef_stem.slow.spef and $spef_stem.fast.spef"
} else {
    source flow/rc.tcl
    estimate_parasitics -placement
    set wires "wires estimated from placement"
}
say "design $def_file, $wires"

# Name an instance's unit by the first two levels of its hierarchy
# A clock gate's own wrapper (u_gate_*.u_cell) is left out, so that the gate falls in the unit that it serves.
proc unit_of {name} {
    set parts [lrange [split $name .] 0 end-1]
    if {[info exists ::gate_clock($name)]} { set parts [lrange $parts 0 end-1] }
    if {![llength $parts]} { return "(top)" }
    if {[llength $parts] >= 2 && [string match u_* [lindex $parts 1]]} { return [join [lrange $parts 0 1] .] }
    return [lindex $parts 0]
}

proc is_tree_cell {master} {
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Walk each clock from its port to its sinks, noting the gate and the buffers ahead of every sink
# Names are kept without the DEF's escapes, as the timer prints them.
proc walk {net clock level gate} {
    global gate_clock gate_ahead gate_behind gate_members gate_inst sinks tree_buffers
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name [string map {\\ ""} [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_antenna* $master]} continue
        if {[is_tree_cell $master]} {
            if {$gate eq ""} { dict lappend tree_buffers $clock $name } else { incr gate_behind($gate) }
            set output [output_net $inst]
            if {$output ne "NULL"} { walk $output $clock [expr {$level + 1}] $gate }
        } elseif {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set gate_clock($name) $clock
            set gate_ahead($name) $level
            set gate_behind($name) 0
            set gate_members($name) {}
            set gate_inst($name) $inst
            set output [output_net $inst]
            if {$output ne "NULL"} { walk $output $clock 0 $name }
        } else {
            if {$gate ne ""} { lappend gate_members($gate) $name }
            dict set sinks $name [dict create clock $clock gate $gate ahead $level inst $inst \
                pin "$name/[[$iterm getMTerm] getName]" macro [[$inst getMaster] isBlock]]
        }
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

set sinks [dict create]
set tree_buffers [dict create]
foreach clock {clk_dec clk_cfg} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "tree: no net on the port $clock" }
    walk [$port getNet] $clock 0 ""
}
if {![array size gate_clock]} { error "tree: $def_file has no clock gate" }
foreach clock {clk_dec clk_cfg} {
    set count [llength [lmap gate [array names gate_clock] { if {$gate_clock($gate) ne $clock} continue; set gate }]]
    set buffers [expr {[dict exists $tree_buffers $clock] ? [llength [dict get $tree_buffers $clock]] : 0}]
    say [format "%s: %d gates, %d buffers ahead of them" $clock $count $buffers]
}

# Find the timer's pin of every gate and sink by name
set timer_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set timer_pins [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] {
    foreach pin [get_pins -of_objects $cell] {
        dict set timer_pins [get_full_name $pin] $pin
    }
}
proc timer_pin {name} {
    if {![dict exists $::timer_pins $name]} { error "tree: the timer has no clock pin $name" }
    dict get $::timer_pins $name
}

# Return the late arrival of the rising clock edge at a pin
set arrivals [dict create]
proc arrival {name corner} {
    global arrivals
    if {[dict exists $arrivals $name,$corner]} { return [dict get $arrivals $name,$corner] }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [timer_pin $name]]
    if {![regexp {\(clk_\w+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "tree: no rising clock arrival at $name at the $corner corner:\n$text"
    }
    dict set arrivals $name,$corner $late
    return $late
}

proc spread {values} {
    set total [tcl::mathop::+ {*}$values]
    list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Gates
set gates [lsort -dictionary [array names gate_clock]]
set name_width [tcl::mathfunc::max 4 {*}[lmap gate $gates { string length $gate }]]
set unit_width [tcl::mathfunc::max 4 {*}[lmap gate $gates { string length [unit_of $gate] }]]
say ""
say "Clock gates (um; ns at the slow corner, late arrival of the rising edge; sinks behind GCLK through buffers)"
say [format "%-*s %-*s %-7s %8s %7s %5s %8s %7s %8s %7s %8s %7s %7s %-6s %7s %7s %7s %7s %5s %6s" \
    $name_width gate $unit_width unit clock gate_x gate_y sinks sink_cx sink_cy box_x0 box_y0 box_x1 box_y1 \
    dist inside clk_arr delay sub_min sub_max ahead behind]
set placement {}
set idle {}
foreach gate $gates {
    lassign [centre $gate_inst($gate)] gx gy
    set xs {}
    set ys {}
    set latencies {}
    set gclk [arrival $gate/GCLK slow]
    foreach sink $gate_members($gate) {
        lassign [centre [dict get $sinks $sink inst]] x y
        lappend xs $x
        lappend ys $y
        lappend latencies [expr {[arrival [dict get $sinks $sink pin] slow] - $gclk}]
    }
    set clk [arrival $gate/CLK slow]

    # Keep a gate whose GCLK drives nothing in the table, since the netlist can hold one for an unused row
    if {![llength $xs]} {
        lappend idle $gate
        say [format "%-*s %-*s %-7s %8.1f %7.1f %5d %8s %7s %8s %7s %8s %7s %7s %-6s %7.3f %7.3f %7s %7s %5d %6d" \
            $name_width $gate $unit_width [unit_of $gate] $gate_clock($gate) $gx $gy 0 - - - - - - - - \
            $clk [expr {$gclk - $clk}] - - $gate_ahead($gate) $gate_behind($gate)]
        continue
    }
    lassign [spread $xs] x0 cx x1
    lassign [spread $ys] y0 cy y1
    set distance [expr {hypot($gx - $cx, $gy - $cy)}]
    set inside [expr {$gx >= $x0 && $gx <= $x1 && $gy >= $y0 && $gy <= $y1 ? "yes" : "no"}]
    lappend placement [list $gate $distance $inside]
    say [format "%-*s %-*s %-7s %8.1f %7.1f %5d %8.1f %7.1f %8.1f %7.1f %8.1f %7.1f %7.1f %-6s %7.3f %7.3f %7.3f %7.3f %5d %6d" \
        $name_width $gate $unit_width [unit_of $gate] $gate_clock($gate) $gx $gy [llength $xs] $cx $cy \
        $x0 $y0 $x1 $y1 $distance $inside $clk [expr {$gclk - $clk}] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $gate_ahead($gate) $gate_behind($gate)]
}
if {![llength $placement]} { error "tree: no clock gate drives a sink" }

# Summarize how far the gates sit from their sinks
set distances [lmap row $placement { lindex $row 1 }]
set outside [llength [lsearch -all -index 2 $placement no]]
lassign [spread $distances] low mean high
set median [lindex [lsort -real $distances] [expr {[llength $distances] / 2}]]
say [format "gates placed: %d gates with sinks, %d outside their sinks' box, distance to the sinks' centroid min %.1f median %.1f mean %.1f max %.1f um" \
    [llength $placement] $outside $low $median $mean $high]
say [format "gates without a sink: %d%s" [llength $idle] [expr {[llength $idle] ? " ([join $idle {, }])" : ""}]]

# SRAM clock pins
say ""
say "SRAM clock pins (um; ns, late arrival of the rising edge)"
say [format "%-32s %-12s %-7s %8s %7s %8s %8s %5s %s" pin unit clock x y arr_slow arr_fast ahead gate]
set macro_count 0
dict for {sink info} $sinks {
    if {![dict get $info macro]} continue
    incr macro_count
    lassign [centre [dict get $info inst]] x y
    set gate [dict get $info gate]
    say [format "%-32s %-12s %-7s %8.1f %7.1f %8.3f %8.3f %5d %s" [dict get $info pin] [unit_of $sink] [dict get $info clock] \
        $x $y [arrival [dict get $info pin] slow] [arrival [dict get $info pin] fast] [dict get $info ahead] \
        [expr {$gate eq "" ? "free" : $gate}]]
}
if {!$macro_count} { error "tree: no SRAM clock pin on either clock" }

# Sort the register clock pins by clock and unit
set registers [dict create]
set cost_pins {}
dict for {sink info} $sinks {
    if {[dict get $info macro]} continue
    set pin [dict get $info pin]
    if {![get_property [timer_pin $pin] is_register_clock]} continue
    dict lappend registers [dict get $info clock] [list [unit_of $sink] $pin]
    if {[string match $pattern $sink]} { lappend cost_pins $pin }
}
if {![llength $cost_pins]} { error "tree: no register matches $pattern" }

# Arrival range by unit
say ""
say "Register clock-pin arrivals by unit (ns, late arrival of the rising edge)"
set unit_width [tcl::mathfunc::max 4 {*}[lmap pair [concat {*}[dict values $registers]] { string length [lindex $pair 0] }]]
say [format "%-7s %-6s %-*s %9s %7s %7s %7s %7s" clock corner $unit_width unit registers min mean max spread]
foreach clock {clk_dec clk_cfg} {
    if {![dict exists $registers $clock]} { error "tree: no register on $clock" }
    set by_unit [dict create]
    foreach pair [dict get $registers $clock] { dict lappend by_unit [lindex $pair 0] [lindex $pair 1] }
    foreach corner $corners {
        foreach unit [lsort [dict keys $by_unit]] {
            set values [lmap pin [dict get $by_unit $unit] { arrival $pin $corner }]
            lassign [spread $values] low mean high
            say [format "%-7s %-6s %-*s %9d %7.3f %7.3f %7.3f %7.3f" $clock $corner $unit_width $unit [llength $values] \
                $low $mean $high [expr {$high - $low}]]
        }
    }
}

# Matcher cost rows
say ""
say "Cost register clock-pin arrivals by row (ns, late arrival of the rising edge)"
set rows [dict create]
foreach pin $cost_pins {
    if {![regexp {g_row\[(\d+)\]} $pin -> row]} { error "tree: no row in the cost register $pin" }
    dict lappend rows $row $pin
}
say [format "%-4s %9s %9s %9s %9s %9s %9s %9s" row registers slow_min slow_mean slow_max fast_min fast_mean fast_max]
foreach row [lsort -integer [dict keys $rows]] {
    set text [format "%-4d %9d" $row [llength [dict get $rows $row]]]
    foreach corner $corners {
        lassign [spread [lmap pin [dict get $rows $row] { arrival $pin $corner }]] low mean high
        append text [format " %9.3f %9.3f %9.3f" $low $mean $high]
    }
    say $text
}
foreach corner $corners {
    lassign [spread [lmap pin $cost_pins { arrival $pin $corner }]] low mean high
    say [format "cost registers %s: %d registers in %d rows, %.3f to %.3f ns, spread %.3f ns" $corner [llength $cost_pins] \
        [dict size $rows] $low $high [expr {$high - $low}]]
}

# Whole clk_dec tree at the slow corner
lassign [spread [lmap pair [dict get $registers clk_dec] { arrival [lindex $pair 1] slow }]] low mean high
say [format "clk_dec slow: %d registers, %.3f to %.3f ns, spread %.3f ns, mean insertion %.3f ns" \
    [llength [dict get $registers clk_dec]] $low $high [expr {$high - $low}] $mean]

# Split a full_clock_expanded report of one path into its clock paths
# Each clock path runs from the clock port to the register's clock pin, one line per pin with its increment and time.
proc clock_paths {text launch_cell capture_cell} {
    set launch {}
    set capture {}
    set edge ""
    set part launch
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} { set part capture; continue }
        if {[string match "*data required time*" $line]} break
        if {$part eq "capture" && [regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \(rise edge\)} $line -> time]} {
            set edge $time
            continue
        }
        if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> increment time pin master]} continue
        if {$part eq "launch"} {
            if {[llength $launch] && [instance_of [lindex $launch end 0]] eq $launch_cell} continue
            lappend launch [list $pin $master $increment $time]
        } else {
            lappend capture [list $pin $master $increment $time]
        }
    }
    if {![llength $launch] || [instance_of [lindex $launch end 0]] ne $launch_cell} {
        error "tree: no launch clock path to $launch_cell in:\n$text"
    }
    if {![llength $capture] || [instance_of [lindex $capture end 0]] ne $capture_cell || $edge eq ""} {
        error "tree: no capture clock path to $capture_cell in:\n$text"
    }
    list $launch $capture $edge
}

proc instance_of {pin} {
    expr {[string first / $pin] < 0 ? $pin : [string range $pin 0 [string last / $pin]-1]}
}

# Worst loop paths
set loop_cells {}
foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} { lappend loop_cells $cell }
}
set data_pins [get_pins -of_objects $loop_cells -filter "lib_pin_name == D"]
if {![llength $data_pins]} { error "tree: no data pin of a register matching $pattern" }
foreach {check delay corner} {setup max slow hold min fast} {
    say ""
    say "Worst $check paths of the cost-register loop at the $corner corner (ns; skew = capture - launch clock arrival)"
    set ends [find_timing_paths -from $loop_cells -to $data_pins -path_delay $delay -scenes $corner \
                  -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] < 5} { error "tree: only [llength $ends] $check paths of the loop at the $corner corner" }
    set copies [lmap end $ends {
        list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint]
    }]
    set rank 0
    foreach copy [lrange [lsort -real -index 0 $copies] 0 4] {
        lassign $copy slack start_pin end_pin
        set start [get_full_name $start_pin]
        set end [get_full_name $end_pin]
        incr rank
        set start_cell [get_cells -of_objects $start_pin]
        with_output_to_variable text [list report_checks -from $start_cell -to $end_pin -path_delay $delay -scenes $corner \
            -format full_clock_expanded -digits 4]
        if {![regexp {([-0-9.]+)\s+slack} $text -> reported]} { error "tree: no slack in the report of $start to $end:\n$text" }
        if {abs($reported - $slack) > 0.001} { error "tree: the report of $start to $end gives slack $reported, not $slack" }
        lassign [clock_paths $text [instance_of $start] [instance_of $end]] launch capture edge
        set launch_time [lindex $launch end 3]
        set capture_time [expr {[lindex $capture end 3] - $edge}]
        say [format "%s %d slack %+.3f launch %.3f capture %.3f skew %+.3f from %s to %s" $check $rank $slack \
            $launch_time $capture_time [expr {$capture_time - $launch_time}] $start $end]

        # Find where the two clock paths part
        set common 0
        while {$common < [llength $launch] - 1 && $common < [llength $capture] - 1 && \
               [lindex $launch $common 0] eq [lindex $capture $common 0]} {
            incr common
        }
        if {!$common} { error "tree: the clock paths of $start and $end share no pin" }
        lassign [lindex $launch $common-1] pin master
        say [format "%s %d   %-8s %-56s %-16s %s" $check $rank common [instance_of $pin] $master \
            [format "at %.3f / %.3f" [lindex $launch $common-1 3] [expr {[lindex $capture $common-1 3] - $edge}]]]
        foreach side {launch capture} {
            foreach step [lrange [set $side] $common end] {
                lassign $step pin master increment
                say [format "%s %d   %-8s %-56s %-16s %+.3f" $check $rank $side [instance_of $pin] $master $increment]
            }
        }
    }
}

# Follow a hold cell to the pins that it drives, through further hold cells and through buffers
# Repair and port buffers behind a hold cell capture nothing, so the chain is followed through them too.
proc passes {inst} {
    set master [[$inst getMaster] getName]
    expr {[dict exists $::hold_set [$inst getName]] || [is_tree_cell $master] || [string match sg13g2_dlygate* $master]}
}

proc hold_ends {inst} {
    set ends {}
    set net [output_net $inst]
    if {$net eq "NULL"} { error "tree: the cell [$inst getName] in a hold chain drives nothing" }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set load [$iterm getInst]
        if {[passes $load]} {
            lappend ends {*}[hold_ends $load]
        } else {
            lappend ends [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] { lappend ends [list port $bterm] }
    return $ends
}

# Return the worst hold slack at the end of a chain
proc end_slack {kind object} {
    if {$kind eq "port"} {
        set pin [get_ports [$object getName]]
    } else {
        set pin [sta::find_pin "[[$object getInst] getName]/[[$object getMTerm] getName]"]
    }
    if {$pin eq "NULL" || $pin eq ""} { error "tree: the timer has no pin for the end of a hold chain at [$object getName]" }
    set slack [get_property $pin slack_min]
    expr {[string is double -strict $slack] ? $slack : 1e30}
}

# Find the register that launches into a hold cell, back through hold cells, buffers and inverters
# A port counts as a launch from a free clock; any other logic leaves the launch unknown.
proc launcher {inst} {
    while 1 {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} { return "" }
        if {[llength [$input getBTerms]]} { return "(port)" }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set name [string map {\\ ""} [$driver getName]]
        set master [[$driver getMaster] getName]
        if {[dict exists $::sinks $name]} { return $name }
        if {![passes $driver]} { return "" }
        set inst $driver
    }
}

proc gate_of {name} {
    if {$name eq "(port)"} { return "" }
    dict get $::sinks $name gate
}

# Class each hold cell by the end of its chain with the least hold slack
set classes {functional sram scan-same-gate scan-across-gates}
set by_class [dict create]
set by_unit [dict create]
set several 0
foreach name $hold_names {
    set ends [hold_ends [dict get $hold_set $name]]
    if {[llength $ends] > 1} {
        incr several
        set ends [lsort -real -index 2 [lmap end $ends { list {*}$end [end_slack {*}$end] }]]
    }
    lassign [lindex $ends 0] kind object
    if {$kind eq "port"} {
        set class functional
        set unit (port)
    } else {
        set load [$object getInst]
        set load_name [string map {\\ ""} [$load getName]]
        set master [[$load getMaster] getName]
        set unit [unit_of $load_name]
        if {[[$load getMaster] isBlock]} {
            set class sram
        } elseif {[string match sg13g2_sdf* $master] && [[$object getMTerm] getName] eq "SCD"} {
            if {![dict exists $sinks $load_name]} { error "tree: the scan flop $load_name is on no clock tree" }
            set start [launcher [dict get $hold_set $name]]
            if {$start eq ""} { error "tree: no register or port found that launches through $name into $load_name/SCD" }
            set class [expr {[gate_of $start] eq [gate_of $load_name] ? "scan-same-gate" : "scan-across-gates"}]
        } else {
            set class functional
        }
    }
    dict incr by_class $class
    dict set by_unit $unit $class [expr {[dict exists $by_unit $unit $class] ? [dict get $by_unit $unit $class] + 1 : 1}]
}

# Hold cells by class and by the unit of the capturing pin
say ""
say "Hold cells from $source, by the unit and kind of the pin at the end of each chain"
say "(scan: SCD of a scan flop; sram: an SRAM pin; $several cells with several ends are classed by the end with the least hold slack)"
set unit_width [tcl::mathfunc::max 4 {*}[lmap unit [dict keys $by_unit] { string length $unit }]]
set header [format "%-*s" $unit_width unit]
foreach kind $classes { append header [format " %17s" $kind] }
say "$header [format %6s total]"
foreach unit [lsort [dict keys $by_unit]] {
    set text [format "%-*s" $unit_width $unit]
    set total 0
    foreach kind $classes {
        set count [expr {[dict exists $by_unit $unit $kind] ? [dict get $by_unit $unit $kind] : 0}]
        append text [format " %17d" $count]
        incr total $count
    }
    say "$text [format %6d $total]"
}
set text [format "%-*s" $unit_width all]
foreach kind $classes { append text [format " %17d" [expr {[dict exists $by_class $kind] ? [dict get $by_class $kind] : 0}]] }
say "$text [format %6d [llength $hold_names]]"
say [format "hold cells: %d in total, %s" [llength $hold_names] \
    [join [lmap kind $classes { format "%d %s" [expr {[dict exists $by_class $kind] ? [dict get $by_class $kind] : 0}] $kind }] ", "]]

# Write the report
file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts "tree: wrote $report_file"
