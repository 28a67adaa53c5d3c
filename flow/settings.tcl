# Salal flow settings, common to every stage

set top salal
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build/synth/salal.v"}]

# Constraints that the layout closes, from the make include: the fastest grade's, which the slower grade meets too
set sdc_file $::env(FLOW_FUNC_SDC)
set shift_sdc_file $::env(FLOW_SHIFT_SDC)

# Kit views
# Sign-off reads the platform's copy of a view where there is one, so the flow takes the same files.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
proc view {kind file} {
    global platform kit
    foreach folder [list $platform/$kind $kit/sg13g2_stdcell/$kind $kit/sg13g2_sram/$kind] {
        if {[file exists $folder/$file]} { return $folder/$file }
    }
    error "flow: no view $kind/$file"
}
set tech_lef [view lef sg13g2_tech.lef]
set cell_lef [view lef sg13g2_stdcell.lef]
set sram_masters {
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Corners: slow for setup, fast for hold
set corners {slow fast}
set corner_cells(slow) [view lib sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_cells(fast) [view lib sg13g2_stdcell_fast_1p32V_m40C.lib]
set corner_srams(slow) slow_1p08V_125C
set corner_srams(fast) fast_1p32V_m55C

# Cells that the flow must not add
# Clock gates come only from the RTL, scan flops only from the scan step, and dfrbp_2 follows the platform.
set flow_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}

# Routing layers
# Signals stay on Metal1 to Metal5; Metal1 is reached only at cell pins, so the router starts at Metal2.
set signal_layer_min Metal2
set signal_layer_max Metal5
set clock_layer_min Metal2
set clock_layer_max Metal5

# Tracks on the cells' grid
set track_pitch_x 0.48
set track_pitch_y 0.42

# Supply nets
set power_net VDD
set ground_net VSS

# Buffer for trees that the flow builds by script
set tree_buffer sg13g2_buf_4
set tree_fanout 8

# Read the kit, the netlist or a checkpoint, and the constraints
proc load_design {checkpoint} {
    global tech_lef cell_lef kit sram_masters corners corner_cells corner_srams top netlist sdc_file flow_dont_use
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $corner_cells($corner)
        foreach macro $sram_masters {
            read_liberty -corner $corner [view lib ${macro}_$corner_srams($corner).lib]
        }
    }
    if {$checkpoint eq ""} {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach macro $sram_masters {
            read_lef [view lef $macro.lef]
        }
        read_verilog $netlist
        link_design $top
    } else {
        read_db $checkpoint
    }
    read_sdc $sdc_file
    source flow/rc.tcl
    set_dont_use $flow_dont_use
}

# Write a stage's checkpoint: the database for the next stage, DEF and netlist for other tools
proc write_checkpoint_files {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
    write_verilog $build/$stage.v
    puts "flow: wrote $build/$stage.odb, .def and .v"
}

# Check that every supply pin of every cell and macro is on a supply net
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} { puts "flow: supply pin [$inst getName]/[[$iterm getMTerm] getName] is open" }
                incr open
            }
        }
    }
    if {$open} { error "flow: $open supply pins are open" }
    puts "flow: every supply pin is connected"
}

# Spare cells, whose flip-flops have no clock until a change uses them
set spare_cells spare_*

# Check that every timing endpoint is constrained and every clock reaches its registers
proc check_timing_constraints {} {
    global spare_cells
    set report [with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]

    # Drop the spare flip-flops from the unclocked list, and a warning that lists nothing else
    set kept {}
    set header ""
    set items {}
    foreach line [concat [split $text "\n"] [list "Warning: end"]] {
        if {[string match "Warning:*" $line] || [string trim $line] eq ""} {
            if {$header ne "" && ([llength $items] || ![string match "*unclocked*" $header])} {
                lappend kept $header {*}$items
            }
            set header [expr {[string match "Warning:*" $line] ? $line : ""}]
            set items {}
            continue
        }
        if {$header ne "" && [string match "*unclocked*" $header] && [string match "$spare_cells/CLK" [string trim $line]]} continue
        if {$header eq ""} { lappend kept $line } else { lappend items $line }
    }
    set text [join [lrange $kept 0 end] "\n"]
    if {[string trim $text] ne ""} {
        puts $text
        error "flow: the constraints leave paths open"
    }
    puts "flow: every endpoint is constrained"
}

# Find each planned macro by its master and its unit's name
proc find_macro {name} {
    global sram_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $sram_masters && [regexp "^${name}\[./\]" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] SRAMs match $name" }
    return [lindex $found 0]
}
