# Salal-QEC decoder block, 150 MHz speed grade: the specification's limits with a faster decoder clock
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000 standard cells

[limits]
ir_drop_pct = 3                # static drop per rail

# Decoder clock of the 150 MHz grade, shared with the readout and Pauli-frame units
[[timing.clock]]
name = "clk_dec"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

# Register port clock, asynchronous to clk_dec
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "clk_dec"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Syndrome link from the abutting readout discriminator bank
[[timing.port]]
name = "syn_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

# Correction link to the abutting Pauli-frame unit
[[timing.port]]
name = "cor_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "esc_*"
modes = ["func"]
output_ns = [0.0, 2.9]

# Register port from the distant control hub
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[routing]
top_layer = "Metal5"           # TopMetal2 stays with the chip
top_supply_layer = "TopMetal1"

# Sustained throughput, from the workload run's FIGURE cycles_per_round line
[[goal]]
figure = "bench_cycles_per_round"
max = 100

# Outline fixed at RTL freeze: die 2,886.72 x 646.38 um (4.5:1 core at 50% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 1865920
