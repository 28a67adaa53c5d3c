# Salal-QEC decoder block, 150 MHz grade: the implementation's part of the sign-off configuration
include = ["signoff/salal_150mhz.limits.toml", "signoff/salal_common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func_150mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_150mhz.sdc"]

# The workload runs at the grade's decoder period, which the testbench takes from its first period_ns argument
[power]
workload = "test=workload +period_ns=6.666"
