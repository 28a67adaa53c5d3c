# Salal worst paths by unit and cause
# Usage, from the repository root: PATHS_CORNER=slow|fast openroad -exit scripts/worst_paths.tcl
# Setup is reported at the slow corner and hold at the fast corner, one corner a session, on the final
# database and its parasitics of that corner. PATHS_DEF, PATHS_SPEF and PATHS_COUNT change the inputs.

source flow/settings.tcl
set corner $::env(PATHS_CORNER)
set def_file [expr {[info exists ::env(PATHS_DEF)] ? $::env(PATHS_DEF) : "$build/final.def"}]
set spef_file [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "$build/final.$corner.spef"}]
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 10}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]

# Read one corner, the views, the routed design and its parasitics
read_liberty $corner_cells($corner)
foreach macro $sram_masters {
    read_liberty [view lib ${macro}_$corner_srams($corner).lib]
}
read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_masters {
    read_lef [view lef $macro.lef]
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

# Name a pin's unit by the first two levels of its instance's hierarchy
# Cells that the flow added have no hierarchy and are named after the net or repair that made them.
proc unit_of {pin} {
    set name [get_full_name $pin]
    set parts [split $name .]
    if {[llength $parts] < 2} { return "(port)" }
    set inst [join [lrange [split [join [lrange $parts 0 end] .] /] 0 end-1] /]
    set parts [split $inst .]
    if {[llength $parts] < 2} { return "(flow)" }
    if {[llength $parts] >= 3 && [string match u_* [lindex $parts 1]]} { return [join [lrange $parts 0 1] .] }
    return [lindex $parts 0]
}

# Split each path's delay into SRAM access, cell and wire delay, and print the worst by slack
proc report_paths {paths count title} {
    global check corner delay def_file spef_file
    if {[llength $paths] < $count} { error "paths: only [llength $paths] $check paths $title at the $corner corner" }
    puts [format "paths: %d worst %s paths %s at the %s corner, %s with %s" $count $check $title $corner $def_file $spef_file]
    puts [format "paths: %-7s %-22s %-22s %6s %6s %6s %6s  %s" slack start_unit end_unit sram cell wire launch endpoint]

    # Copy each path out first, since a later query of a pin's arrival can leave the path objects stale
    set copies {}
    foreach path $paths {
        set steps {}
        foreach point [get_property $path points] {
            lappend steps [list [get_property $point pin] [get_property $point arrival]]
        }
        lappend copies [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint] $steps]
    }

    set rows {}
    foreach copy $copies {
        lassign $copy slack start end steps
        set sram 0.0
        set cell 0.0
        set wire 0.0
        set launch 0.0
        set previous ""
        set previous_arrival 0.0

        # Start from the launching clock pin's arrival, so that the clock-to-output delay counts as the start's own
        set first [lindex $steps 0 0]
        if {![get_property $first is_port]} {
            foreach clock_pin [get_pins -of_objects [get_cells -of_objects $first]] {
                if {[get_property $clock_pin is_clock]} {
                    set launch [get_property $clock_pin arrival_${delay}_rise]
                    set previous $clock_pin
                    set previous_arrival $launch
                    break
                }
            }
        }
        foreach step $steps {
            lassign $step pin arrival
            if {$previous ne ""} {
                set delta [expr {$arrival - $previous_arrival}]
                set same_inst [expr {[get_property $pin is_port] == 0 && [get_property $previous is_port] == 0 && \
                    [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous]]}]
                if {$same_inst && [string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
                    set sram [expr {$sram + $delta}]
                } elseif {$same_inst} {
                    set cell [expr {$cell + $delta}]
                } else {
                    set wire [expr {$wire + $delta}]
                }
            }
            set previous $pin
            set previous_arrival $arrival
        }
        lappend rows [list $slack [format "paths: %+7.3f %-22s %-22s %6.3f %6.3f %6.3f %6.3f  %s" \
            $slack [unit_of $start] [unit_of $end] $sram $cell $wire $launch [get_full_name $end]]]
    }

    # Keep the worst over all path groups
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
        puts [lindex $row 1]
    }
}

# Report the worst paths to registers, SRAMs and ports
set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
report_paths $paths $count "of all endpoints"

# Report the worst enable paths of the clock gates
# Each gate latches its enable while its clock is low, so the enable must arrive before the gate's own clock
# edge, which comes ahead of the registers behind it.
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] -filter "lib_pin_name == GATE"]
if {[llength $gate_pins] == 0} { error "paths: no clock gate enable pin found" }
puts "paths: [llength $gate_pins] clock gate enable pins"
set paths [find_timing_paths -to $gate_pins -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
report_paths $paths $count "to clock gate enables"
