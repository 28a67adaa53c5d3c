# Salal final database

source flow/settings.tcl
source flow/route_settings.tcl
load_design $build/10_eco.odb
set ::clock_tree_built 1
load_modes

# Fill the gaps in the rows with plain filler cells
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins

# Write the final database, DEF and netlist before extraction
# The netlist leaves the filler cells out, since they have no signal pins.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $filler_cells $build/final.v
puts "flow: wrote $build/final.odb, .def and .v"

# Count the delay and buffer cells that hold repair added
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold_cells }
}
puts "flow: $hold_cells hold cells in the final design"

# Extract, write each corner's parasitics and time every scene on them
extract_corners $build/final
report_scenes $build/final.timing.rpt final
report_clock_skew
report_design_area
