# Salal-QEC decoder block, 140 MHz grade: the implementation's part of the sign-off configuration
include = ["signoff/salal.limits.toml", "signoff/salal_common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

