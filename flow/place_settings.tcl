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
