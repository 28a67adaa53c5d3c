# Salal-QEC decoder block, power over the workload run's closing idle stretch
include = "signoff/salal.toml"
name = "salal_idle"

# The last register reads before the closing ones end at 134,993.3 ns and the closing reads start at
# 137,163.3 ns. The window keeps about 15 clk_dec cycles clear after the first and 9 before the second.
[power]
from_ns = 135100
to_ns = 137100
