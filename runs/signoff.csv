name,figure,value
lyndhurst_dfe,bench_adc_samples_lost,0
lyndhurst_dfe,bench_output_interval_clk_h,16
lyndhurst_dfe,cell_area_um2,15189.9
lyndhurst_dfe,core_area_um2,36925
lyndhurst_dfe,die_area_um2,38638.2
lyndhurst_dfe,excepted_endpoints,1864
lyndhurst_dfe,exceptions,52
lyndhurst_dfe,hold_slack_ns,0.010074
lyndhurst_dfe,max_delays_ns,12.9412
lyndhurst_dfe,period_ns,0.941176
lyndhurst_dfe,power_mw,51.375
lyndhurst_dfe,setup_slack_ns,0.086104
lyndhurst_dfe,synth_cells,81279
lyndhurst_dfe,timed_endpoints,76692
lyndhurst_dfe,wire_length_um,541603
