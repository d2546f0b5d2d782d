# Lyndhurst-DFE sign-off configuration of a metal-only change, speed grade 2: clk_adc at 1228.8 MHz
# The change is judged at grade 2 in full, and at grade 1 by the slack check of lyndhurst_dfe_eco.toml.
include = ["signoff/lyndhurst_dfe.limits.toml", "signoff/bumps.toml", "signoff/lyndhurst_dfe_eco.common.toml"]
design = "designs/lyndhurst_dfe_grade2.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "2" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "2" }

# The clk_adc period that grade 2 is signed off at, since the specification's limits allow up to 0.941176 ns
[[goal]]
figure = "period_ns"
max = 0.81381

# Power at grade 2: release 1.1's 49.8 mW goal as energy per ADC sample, 49.8 x 1228.8 / 1062.5
[[goal]]
figure = "power_mw"
max = 57.6
