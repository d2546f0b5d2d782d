# Lyndhurst-DFE sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# macro power assumed for drop analysis
[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_128x64 = 1.5
fakeregfile_64x64 = 1.5

# functional clocks
[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_h"]
modes = ["func"]
period_ns = 1.882352
uncertainty_ns = [0.010, 0.055]

[[timing.clock]]
name = ["clk_q"]
modes = ["func"]
period_ns = 3.764704
uncertainty_ns = [0.010, 0.110]

[[timing.clock]]
name = ["clk_bb"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

# scan shift at 100 MHz, dividers bypassed
[[timing.clock]]
name = ["clk_adc"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_bb"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_h"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.055]
optional = true

[[timing.clock]]
name = ["clk_q"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.110]
optional = true

# ADC interface, west
[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.0, 0.38]

# configuration and output streams, east
[[timing.port]]
name = ["cfg_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# tester during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every mode
[[timing.port]]
name = ["clk_adc", "clk_bb"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

# sustained throughput of one path, from the workload run
[[goal]]
figure = "bench_output_interval_clk_h"
max = 16.0

# no ADC sample lost in the workload run
[[goal]]
figure = "bench_adc_samples_lost"
max = 0

# outline at the starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 38700
