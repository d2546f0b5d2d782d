# Lyndhurst-DFE sign-off configuration, speed grade 2: clk_adc at 1228.8 MHz
# The design description designs/lyndhurst_dfe_grade2.json is design.json with grade 2's clk_adc period,
# written by scripts/grade_design.py; the bench, gate-level and power runs take that period from it.
include = ["signoff/lyndhurst_dfe.limits.toml", "signoff/bumps.toml", "signoff/faults.toml", "signoff/lyndhurst_dfe.common.toml"]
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
