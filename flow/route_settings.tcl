# Salal clock tree and routing settings

# Clock tree
# IHP's Liberty limits every output to a fanout of 8, clock buffers too.
set cts_cluster_size 8
set cts_cluster_diameter 60.0

# Clock plan for clk_dec
# Every gate moves to the centre of its registers. The matcher's gates hang on one balanced level of buffers, its
# tap, so that every cost row is clocked at the same time. The tree builder joins that tap, the other gates and the
# free flip-flops to the port. The SRAMs' clock pins get a short branch of their own from the port, so that they
# are clocked well ahead of the registers that drive their inputs.
set clock_regions {
    matcher {u_back.u_matcher}
}
set clock_level_buffer sg13g2_buf_8
set clock_level_spacing *2

# Leaf buffers by hand
# Banks of up to 16 registers within 300 um, and every bank of the matcher, get their leaf buffers by hand, so that
# the cost rows and marker FIFO entries all have the same leaf. Other banks are left to the tree builder.
set clock_leaf_buffer sg13g2_buf_4
set clock_leaf_upper_buffer sg13g2_buf_8
set clock_leaf_registers 16
set clock_leaf_span 300.0
set clock_region_leaf_span 1000.0

# SRAM clock branch
# Two buffers a side carry the clock 1,050 um west and 1,360 um east, and one sits at each SRAM's clock pin.
set clock_sram_buffer sg13g2_buf_16
set clock_sram_step 700.0

# Port buffers
set port_buffer sg13g2_buf_4

# Repair margins before routing (ns)
# Setup keeps 0.2 ns in hand, because sign-off times the slow corner with 12% more capacitance and routed wires
# take detours that the estimates miss. The SRAMs' hold checks need 0.1 ns at both corners to survive extraction.
set setup_margin 0.2
set hold_margin 0.1

# Slew and load margins of the repairs after the tree (percent of the Liberty limits)
# Sign-off's extraction differs from the flow's by a few percent on long nets.
set slew_margin 10
set cap_margin 10

# Repair slew and load, with the scan controls free
# Both modes hold scan_en and scan_mode constant, so the timer sees no edge on their trees and leaves them as they
# are, while sign-off checks their slew too. The repair therefore runs with both ports switching in mode func.
proc repair_limits {} {
    global slew_margin cap_margin
    set scan_ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $scan_ports
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set_case_analysis 0 $scan_ports
}

# Global routing capacity, cut most on the crowded lower layers
set layer_adjustments {
    Metal2 0.45
    Metal3 0.3
    Metal4 0.1
    Metal5 0.1
}

# Antenna repair
set antenna_diode sg13g2_antennanp
set antenna_margin 15

# Filler cells, without decap, which breaks rule M1.b next to the rails
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Time both modes at both corners
# The design's constraints are read again as mode func and mode shift, each with a slow and a fast scene,
# so that every repair sees the scan shift paths as well as the functional ones.
set modes {func shift}
proc load_modes {} {
    global modes corners corner_cells corner_srams sram_masters sdc_file shift_sdc_file
    read_sdc -mode func $sdc_file
    read_sdc -mode shift $shift_sdc_file
    foreach mode $modes {
        foreach corner $corners {
            set libraries [list $corner_cells($corner)]
            foreach macro $sram_masters {
                lappend libraries [view lib ${macro}_$corner_srams($corner).lib]
            }
            define_scene ${mode}_$corner -mode $mode -liberty $libraries
        }
    }
    source flow/rc.tcl
    set_cut_resistances
}

# Write setup and hold slack of every scene to a report, one line a scene
proc report_scenes {file stage} {
    global modes corners
    set report [open $file w]
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            set line [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $stage $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
            puts $report $line
            puts "flow: $line"
        }
    }
    close $report
}

# Extraction rules and corner capacitance
# The platform's rules are the kit's nominal ones. The slow corner is timed with 12% more capacitance and the
# fast corner with 12% less, as sign-off reads them.
set rcx_rules $platform/rcx_patterns.rules
set corner_capacitance(slow) 1.12
set corner_capacitance(fast) 0.88

# ECO rounds and targets (ns)
# The ECO times the same parasitics as sign-off and keeps a little setup in hand for the rerouted nets. Hold on
# extracted wires needs less margin than before routing, and a wide margin there only pads ends that meet.
set eco_rounds 4
set eco_setup_margin 0.25
set eco_hold_margin 0.05

# Give the estimates and the extraction the technology LEF's cut resistances
# flow/rc.tcl gives every via 2 ohms, the platform's correlation value, while the LEF and sign-off take 20 (22 for
# contacts). set_layer_rc takes the libraries' unit, kilohms, and the extraction reads the database in ohms.
proc set_cut_resistances {} {
    global tech_lef
    set tech [ord::get_db_tech]
    set source [open $tech_lef]
    set layer ""
    set type ""
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
            set type $kind
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
            [$tech findLayer $layer] setResistance $ohms
        }
    }
    close $source
}

# Copy a SPEF file with its capacitance unit scaled
proc scale_spef_capacitance {source_file target_file factor} {
    set source [open $source_file]
    set target [open $target_file w]
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit scale]} {
            puts $target "*C_UNIT [expr {$unit * $factor}] $scale"
            break
        }
        puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
}

# Extract the routed design, write each corner's parasitics and give them to every scene of that corner
proc extract_corners {stem} {
    global modes corners rcx_rules corner_capacitance
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $stem.nominal.spef
    # Read the nominal file for every corner first, so that no corner of the session is left without wires.
    read_spef $stem.nominal.spef
    foreach corner $corners {
        scale_spef_capacitance $stem.nominal.spef $stem.$corner.spef $corner_capacitance($corner)
        foreach mode $modes {
            read_spef -corner ${mode}_$corner $stem.$corner.spef
        }
    }
}
