
# Decimated samples, clk_adc to clk_h
# The half-band output moves only on alternate clk_adc edges, so the hand-off gets two cycles.
set_multicycle_path 2 -setup -from [get_clocks clk_adc] -to [get_clocks clk_h]
set_multicycle_path 1 -hold -from [get_clocks clk_adc] -to [get_clocks clk_h]
