# Salal hand-off views

source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)
set view_kind $::env(HANDOFF_VIEW)

# Read one corner only, or none for the abstract
# With several corners in one session the fast view would take the slow corner's clock-to-output delays.
if {$view_kind eq "lef"} {
    read_db $build/final.odb
    write_abstract_lef -bloat_occupied_layers $handoff/salal.lef
    puts "flow: wrote $handoff/salal.lef"
    exit
}
set corner $view_kind
define_corners $corner
read_liberty -corner $corner $corner_cells($corner)
foreach macro $sram_masters {
    read_liberty -corner $corner [view lib ${macro}_$corner_srams($corner).lib]
}
read_db $build/final.odb

# Drop the input drivers from the constraints
# A driving cell would be counted into every arc of the model, and the chip times its own drivers.
set source [open constraints/salal.sdc]
set text [read $source]
close $source
set filtered [open $handoff/salal_model.sdc w]
puts $filtered "set sdc_mode func"
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $filtered $line }
}
close $filtered
set ::clock_tree_built 1
read_sdc $handoff/salal_model.sdc

# Time the routed design with its own parasitics of this corner
read_spef -corner $corner $build/final.$corner.spef
write_timing_model -corner $corner -library_name salal_$corner $handoff/salal_$corner.lib
puts "flow: wrote $handoff/salal_$corner.lib"
