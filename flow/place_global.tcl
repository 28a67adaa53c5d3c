# Salal global placement

source flow/settings.tcl
source flow/place_settings.tcl
load_design $build/3_pdn.odb

# Place the cells around the fixed macros, weighted by timing
global_placement -timing_driven -density $place_density

write_checkpoint_files 4_place_global
