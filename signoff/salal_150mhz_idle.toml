# Salal-QEC decoder block, 150 MHz grade: power over the workload run's closing idle stretch
include = "signoff/salal_150mhz.toml"
name = "salal_150mhz_idle"

# At the grade's 6.666 ns period the last register reads before the closing ones end at 124,273.3 ns and the
# closing reads start at 126,283.3 ns. The window keeps about 15 clk_dec cycles clear after the first and 9
# before the second, as the 140 MHz window does.
[power]
from_ns = 124375
to_ns = 126225
