# Salal detailed placement with timing repair

source flow/settings.tcl
source flow/place_settings.tcl
load_design $build/5_spares.odb

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at the slow corner, then legalize and improve
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

# Report slack at both corners, with ideal clocks before the tree
estimate_parasitics -placement
check_timing_constraints
set report [open $build/6_place_detail.timing.rpt w]
foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set tns [total_negative_slack -max -corner $corner]
    puts $report [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $corner $setup $tns $hold]
}
close $report
puts "flow: slack in $build/6_place_detail.timing.rpt"
report_checks -path_delay max -group_path_count 3 -format end
report_design_area

write_checkpoint_files 6_place_detail
