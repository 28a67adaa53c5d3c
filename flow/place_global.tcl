# Salal global placement

source flow/settings.tcl
source flow/place_settings.tcl
source flow/floorplan_settings.tcl
load_design $build/3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold the matcher's cells in a box on the south edge, against the halo of the east macros
# The region is made here, after scan insertion replaced the flip-flops, so that every flip-flop joins it.
set east_box [[find_macro u_pmask2] getBBox]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set matcher_x1 [expr {[$east_box xMin] / double($dbu) - $macro_halo}]
set matcher_x0 [expr {$matcher_x1 - $matcher_width}]
set matcher_y0 $core_y0
set matcher_y1 [expr {$core_y0 + $matcher_height}]
set region [odb::dbRegion_create $block matcher]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($matcher_x0 * $dbu)}] [expr {round($matcher_y0 * $dbu)}] \
    [expr {round($matcher_x1 * $dbu)}] [expr {round($matcher_y1 * $dbu)}]
set group [odb::dbGroup_create $region matcher]
set members 0
foreach inst [$block getInsts] {
    if {[string match $matcher_cells [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {!$members} { error "place: no cell matches $matcher_cells" }
puts [format "place: %d matcher cells in %.0f to %.0f by %.0f to %.0f um" $members $matcher_x0 $matcher_x1 $matcher_y0 $matcher_y1]

# Give every tied input its own tie cell, for the placer to put beside it
# Synthesis leaves one tie cell for all registers without a reset, and its net would be buffered across the die.
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO
global_connect

# Place the cells around the fixed macros, weighted by timing
global_placement -timing_driven -density $place_density

write_checkpoint_files 4_place_global
