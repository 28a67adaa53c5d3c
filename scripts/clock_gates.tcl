# Salal clock gates in the tree
# Usage, from the repository root: openroad -exit scripts/clock_gates.tcl
# Reads the final DEF and reports, for each clock, the registers behind gates and free, and for each gate
# the buffers between the clock pin and the gate and the buffers and registers behind it.

source flow/settings.tcl
set def_file [expr {[info exists ::env(GATES_DEF)] ? $::env(GATES_DEF) : "$build/final.def"}]

# Read the views and the routed design
read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_masters {
    read_lef [view lef $macro.lef]
}
read_def $def_file
set block [ord::get_db_block]

# Walk one clock net down to its sinks, counting buffers ahead of and behind each gate
proc walk {net level gate} {
    global before behind registers free macros ahead
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            if {$gate ne ""} { dict incr behind $gate } else { incr ahead }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { walk [$output getNet] [expr {$level + 1}] $gate }
            }
        } elseif {[string match sg13g2_slgcp_* $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set name [$inst getName]
            dict set before $name $level
            dict set behind $name 0
            dict set registers $name 0
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { walk [$output getNet] 0 $name }
            }
        } elseif {[[$inst getMaster] isBlock]} {
            incr macros
        } else {
            if {$gate eq ""} { incr free } else { dict incr registers $gate }
        }
    }
}

foreach clock {clk_dec clk_cfg} {
    set before [dict create]
    set behind [dict create]
    set registers [dict create]
    set free 0
    set macros 0
    set ahead 0
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "gates: no net on $clock" }
    walk [$port getNet] 0 ""
    set gated 0
    set buffers_behind 0
    dict for {gate count} $registers { incr gated $count }
    dict for {gate count} $behind { incr buffers_behind $count }
    puts [format "gates: %s %d gates, %d registers behind them, %d free, %d SRAM clock pins, %d buffers ahead of gates, %d behind" \
        $clock [dict size $before] $gated $free $macros $ahead $buffers_behind]
    if {$clock eq "clk_dec" && [dict size $before] == 0} { error "gates: no clock gate on clk_dec" }

    # Histogram of the buffers between the clock pin and each gate
    set levels [dict create]
    dict for {gate level} $before { dict incr levels $level }
    foreach level [lsort -integer [dict keys $levels]] {
        puts [format "gates: %s %3d gates behind %d buffers" $clock [dict get $levels $level] $level]
    }
}
