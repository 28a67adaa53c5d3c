# Salal floorplan settings

# Outline: starting utilization 50%, 4.5 to 1, long axis east to west
set utilization 0.50
set aspect_ratio 4.5
set site_width 0.48
set row_height 3.78

# Core frozen at RTL freeze
# The synthesized cells took 496,743 um2 and the macros 422,240 um2; at 50% and 4.5 to 1 that gives 169 rows
# and 5,994 sites.
set core_height [expr {169 * $row_height}]
set core_width [expr {5994 * $site_width}]

# Leave room between the core and the die edge for the pins
set core_margin_x [expr {10 * $site_width}]
set core_margin_y [expr {1 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

# Macro keep-outs
# A pin edge that faces another macro gets a channel of 80 um: two halos and 40 um of rows for its registers.
set macro_halo 20.0
set pin_channel 80.0
# Side-by-side macros on the south edge, whose pin edges face north, keep two halos and some rows apart.
set side_gap 60.0

# Macro arrangement: instance, edge, end and place in a row (0 at the core edge)
# Pair masks 0 and 3 sit on the north edge with their pin edges down. Pair masks 1 and 2 sit over the south
# macros of their end with their pin edges up, one pin channel above them, so that both pair masks of an end face
# one open area. A pair mask between two channels splits the logic of its end in two, and any unit placed across
# it must route over the macro on Metal5 or round its end.
set macro_plan {
    u_pmask0   north west 0
    u_backptr  south west 0
    u_pmask1   over  west 0
    u_pmask3   north east 0
    u_bndcost  south east 0
    u_paircost south east 1
    u_pmask2   over  east 0
    u_rqueue   south centre 0
}

# Pin layers
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_length 1.0

# Matcher region
# Every state of the update loop reads its neighbours and the broadcast weights, so the matcher's cells are held
# in one box under the engine band, between the residual queue and the weight fetch at the east end.
set matcher_cells "*u_matcher.*"
set matcher_width 700.0
set matcher_height 480.0
