# Salal detailed route

source flow/settings.tcl
source flow/route_settings.tcl
load_design $build/8_route_global.odb
set ::clock_tree_built 1
load_modes

# Route on the guides of the global route, up to Metal5
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${clock_layer_min}-${clock_layer_max}
detailed_route -output_drc $build/9_route_detail.drc.rpt -top_routing_layer $signal_layer_max -verbose 1

# Count the router's markers left after the route
set markers 0
set drc_report [open $build/9_route_detail.drc.rpt]
while {[gets $drc_report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $drc_report
puts "flow: $markers router markers after detailed routing"

# Check antennas after the router's own cures
set antennas [check_antennas -report_file $build/9_route_detail.antenna.rpt]
puts "flow: $antennas antenna violations after detailed routing"

# Save the routed design before extraction
write_checkpoint_files 9_route_detail

# Report slack of every mode and corner on extracted wires
extract_corners $build/9_route_detail
check_timing_constraints
report_scenes $build/9_route_detail.timing.rpt drt
report_wire_length -summary -detailed_route
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
