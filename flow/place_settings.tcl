# Salal placement settings

# Target density for global placement; the core starts at 50% and scan adds about a tenth
set place_density 0.62

# Scan chains: seven on clk_dec and one on clk_cfg, ordered in bands of this height (um)
set scan_chains_dec 7
set scan_chains_cfg 1
set scan_band 40.0

# Repair margins (ns)
set setup_margin 0.0
set hold_margin 0.1

# Spare cells: one cluster within reach of every register (um), the lattice offsets tried, and the clearance
# from macro halos and the core's edge
# The reach is held 5 um inside the 150 um that the floorplan promises, for the moves of legalization and repair.
set register_masters sg13g2_sdfrbpq_*
set spare_reach 145.0
set spare_step 25.0
set spare_clearance 10.0
set tie_fanout 8
set spare_mix {
    sg13g2_inv_1 3
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_a21o_1 1
    sg13g2_a22oi_1 1
    sg13g2_xor2_1 1
    sg13g2_mux2_1 1
    sg13g2_buf_2 1
    sg13g2_sdfrbpq_1 2
}
