# Lyndhurst-DFE sign-off configuration, speed grade 1: clk_adc at 1062.5 MHz, the specification's clock
# The layout is the one built at grade 2 and is judged here unchanged (specification, Speed grades).
include = ["signoff/lyndhurst_dfe.limits.toml", "signoff/bumps.toml", "signoff/faults.toml", "signoff/lyndhurst_dfe.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "1" }

# Power at grade 1, release 1.1's goal (specification, Speed grades)
[[goal]]
figure = "power_mw"
max = 49.8
