# Salal power grid

source flow/settings.tcl
load_design $build/2_scan_insert.odb

# Connect the supply pins of cells and SRAMs
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid: Metal1 rails under the rows, vertical TopMetal1 straps as the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid: horizontal Metal5 straps across the macros' vertical Metal4 supply pins, joined to TopMetal1
# A pitch of 12 um puts straps of both nets across the VDD! and the VDDARRAY! pins of the 64-high macros.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Check the grid and every supply pin
check_power_grid -net $power_net
check_power_grid -net $ground_net
check_supply_pins

write_checkpoint_files 3_pdn
