name,figure,value
lyndhurst_dfe,bench_adc_samples_lost,0
lyndhurst_dfe,bench_output_interval_clk_h,16
lyndhurst_dfe,cell_area_um2,13835.3
lyndhurst_dfe,core_area_um2,35175.5
lyndhurst_dfe,die_area_um2,36848.1
lyndhurst_dfe,excepted_endpoints,1864
lyndhurst_dfe,exceptions,52
lyndhurst_dfe,hold_slack_ns,0.006417
lyndhurst_dfe,max_delays_ns,12.9412
lyndhurst_dfe,period_ns,0.941176
lyndhurst_dfe,power_mw,47.6801
lyndhurst_dfe,setup_slack_ns,0.095845
lyndhurst_dfe,synth_cells,71765
lyndhurst_dfe,timed_endpoints,74694
lyndhurst_dfe,wire_length_um,496833
