# Salal global route

source flow/settings.tcl
source flow/route_settings.tcl
load_design $build/7_cts.odb
set ::clock_tree_built 1
load_modes

# Keep signals and clocks on Metal2 to Metal5
# TopMetal1 carries only the supply straps, and TopMetal2 stays with the chip.
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${clock_layer_min}-${clock_layer_max}

# Cut capacity on the crowded lower layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route every net
global_route -congestion_report_file $build/8_route_global.congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes $build/8_route_global.pre_repair.rpt grt_first

# Repair slew, load, setup and hold on the routes
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/8_route_global.congestion.rpt

# Repair antennas with diodes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
set antennas [check_antennas -report_file $build/8_route_global.antenna.rpt]
puts "flow: $antennas antenna violations after repair"

# Report slack of every mode and corner, and the wires
estimate_parasitics -global_routing
check_timing_constraints
report_scenes $build/8_route_global.timing.rpt grt
report_wire_length -summary -global_route
report_design_area

write_checkpoint_files 8_route_global
