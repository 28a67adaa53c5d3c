# Salal crowded nets by unit

# Read the kit and the DEF of the global route
source flow/settings.tcl
set def_file $::env(CONGESTION_DEF)
set report_file $::env(CONGESTION_REPORT)
read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_masters {
    read_lef [view lef $macro.lef]
}
read_def $def_file
set block [ord::get_db_block]

# Name the unit of an instance by its first two levels of hierarchy
# Cells that the flow adds have no hierarchy in their names; they are followed to the logic they buffer.
proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} { return "" }
    if {[llength $parts] >= 3 && [string match u_* [lindex $parts 1]]} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

# Find the logic behind a net through flow-added buffers and inverters, upstream to the driver
proc driver_unit {net} {
    set seen [dict create]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]]} { return "(port)" }
            return "(none)"
        }
        set inst [$driver getInst]
        set unit [unit_of [$inst getName]]
        if {$unit ne ""} { return $unit }
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return "(flow:$master)" }
        if {[dict exists $seen [$inst getName]]} { return "(loop)" }
        dict set seen [$inst getName] 1
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} { return "(none)" }
        set net $input
    }
}

# Count the nets on crowded edges, weighted by the tracks over on each edge
set source [open $report_file]
set count [dict create]
set weight [dict create]
set nets_seen [dict create]
set edges 0
set srcs {}
while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {[string match "srcs:*" $line]} {
        set srcs [lrange [split [string range $line 5 end]] 0 end]
    } elseif {[regexp {congestion:(\d+)} $line -> over]} {
        incr edges
        foreach entry $srcs {
            if {$entry eq ""} continue
            set name [string range $entry 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
            if {$net eq "NULL"} { error "congestion: no net $name in $def_file" }
            if {[dict exists $nets_seen $name]} {
                set unit [dict get $nets_seen $name]
            } else {
                set unit [driver_unit $net]
                if {[$net getSigType] eq "CLOCK" || [string match clknet* $name]} { set unit "(clock)" }
                dict set nets_seen $name $unit
            }
            dict incr count $unit
            dict set weight $unit [expr {([dict exists $weight $unit] ? [dict get $weight $unit] : 0.0) + double($over) / [llength $srcs]}]
        }
    }
}
close $source

# Report by unit, the heaviest first
set distinct [dict create]
dict for {name unit} $nets_seen { dict incr distinct $unit }
puts [format "congestion: %d crowded edges, %d distinct nets" $edges [dict size $nets_seen]]
puts [format "congestion: %-28s %8s %10s %12s" unit nets crossings tracks_share]
foreach unit [lsort -command {apply {{a b} {upvar weight w; expr {[dict get $w $a] < [dict get $w $b] ? 1 : -1}}}} [dict keys $weight]] {
    puts [format "congestion: %-28s %8d %10d %12.1f" $unit [dict get $distinct $unit] [dict get $count $unit] [dict get $weight $unit]]
}
