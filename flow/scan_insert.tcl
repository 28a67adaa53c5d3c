# Salal scan insertion: every flip-flop becomes its scan twin
# The swap is done in the database, before the power grid, because the stock scan replacement crashes on this
# kit once the grid is built. The chains are stitched after the first global placement.

source flow/settings.tcl
load_design $build/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Pair each flip-flop of the kit with its scan twin
set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no net scan_en" }

# Replace each flip-flop, keeping its name and connections, with the scan enable on SCE
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: replaced $swapped flip-flops"

# Check that no plain flip-flop is left
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} { error "scan: $plain flip-flops have no scan twin" }

write_checkpoint_files 2_scan_insert
