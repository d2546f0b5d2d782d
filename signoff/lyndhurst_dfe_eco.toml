# Lyndhurst-DFE sign-off configuration of a metal-only change, speed grade 1: clk_adc at 1062.5 MHz
# The patched layout of grade 2 is judged here unchanged, by its slack alone (signoff run ... --only slack).
include = ["signoff/lyndhurst_dfe.limits.toml", "signoff/bumps.toml", "signoff/lyndhurst_dfe_eco.common.toml"]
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
