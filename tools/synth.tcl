# Salal synthesis
# Run from the repository root by tools.mk: gatesyn tools/synth.tcl OUT_DIR SOURCE_LIST [THREADS]

lassign $argv out_dir source_list threads
set top salal
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

if {$threads eq ""} { set threads 8 }
set_thread_count $threads

# Take the platform's copy of a view where there is one, as sign-off does, else the kit's
proc view {kind file} {
    global platform kit
    foreach folder [list $platform/$kind $kit/sg13g2_stdcell/$kind $kit/sg13g2_sram/$kind] {
        if {[file exists $folder/$file]} { return $folder/$file }
    }
    error "synth: no view $kind/$file"
}

# Read the slow corner, cells first so that they set the units, macros last
read_liberty [view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
    read_liberty [view lib ${macro}_slow_1p08V_125C.lib]
}

# Read the technology and cell views, so that wires are estimated from the layers
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macros {
    read_lef [view lef $macro.lef]
}

# Bar cells that mapping must not choose
# The clock gates are instantiated by the RTL only; scan flops come from the scan step after the floorplan;
# latches, three-state drivers, delay cells and the signal holder have no place in this logic;
# dfrbp_2 follows the platform's own list.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# Keep every register of the RTL, stored with its own polarity, so that equivalence and sign-off pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_dec_n rst_cfg_n}

# Read the RTL
set sources {}
set list_file [open $source_list]
foreach line [split [read $list_file] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list_file
read_rtl -top $top {*}$sources

# Group the mapped cells by unit, while optimizing across the unit borders
set_keep_hierarchy -all -across
link_design $top

# Keep the clock gates that the RTL places
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "synth: keeping [llength $gates] instantiated clock gates"
if {[llength $gates]} { set_dont_touch $gates }

# Constrain for the functional mode of the grade that the layout closes
read_sdc -read_dir /opt/signoff $::env(FLOW_FUNC_SDC)

# Map for the clock, with the stages that guide the equivalence check
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
report_results
report_checks -path_count 5 > $out_dir/paths.rpt
report_cell_usage > $out_dir/cells.rpt

# Write the netlist
write_netlist -flat -paths $out_dir/$top.v

# Count cells and area by top-level unit instance
set units [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit "(top)"
    if {[regexp {^([^./]+)[./]} $name -> prefix]} { set unit $prefix }
    set area [get_property $cell area]
    dict incr units $unit
    if {![dict exists $units $unit,area]} { dict set units $unit,area 0.0 }
    dict set units $unit,area [expr {[dict get $units $unit,area] + $area}]
}
set report [open $out_dir/units.rpt w]
puts $report [format "%-16s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
    if {[string match *,area $unit]} continue
    set count [dict get $units $unit]
    set area [dict get $units $unit,area]
    puts $report [format "%-16s %8d %12.1f" $unit $count $area]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
}
puts $report [format "%-16s %8d %12.1f" total $total_cells $total_area]
close $report
puts "synth: $total_cells cells, [format %.0f $total_area] um2 with macros"
