name,figure,value
lyndhurst_dfe,bench_adc_samples_lost,0
lyndhurst_dfe,bench_output_interval_clk_h,16
lyndhurst_dfe,cell_area_um2,14057.7
lyndhurst_dfe,core_area_um2,35175.5
lyndhurst_dfe,die_area_um2,36848.1
lyndhurst_dfe,excepted_endpoints,1900
lyndhurst_dfe,exceptions,72
lyndhurst_dfe,hold_slack_ns,0.007901
lyndhurst_dfe,max_delays_ns,12.9412
lyndhurst_dfe,period_ns,0.941176
lyndhurst_dfe,power_mw,47.6882
lyndhurst_dfe,setup_slack_ns,0.151507
lyndhurst_dfe,synth_cells,71970
lyndhurst_dfe,timed_endpoints,74768
lyndhurst_dfe,wire_length_um,488823
lyndhurst_dfe_eco_grade2,bench_adc_samples_lost,0
lyndhurst_dfe_eco_grade2,bench_output_interval_clk_h,16
lyndhurst_dfe_eco_grade2,cell_area_um2,14145.3
lyndhurst_dfe_eco_grade2,core_area_um2,35175.5
lyndhurst_dfe_eco_grade2,die_area_um2,36848.1
lyndhurst_dfe_eco_grade2,excepted_endpoints,1864
lyndhurst_dfe_eco_grade2,exceptions,52
lyndhurst_dfe_eco_grade2,hold_slack_ns,0.007984
lyndhurst_dfe_eco_grade2,max_delays_ns,12.8138
lyndhurst_dfe_eco_grade2,period_ns,0.813802
lyndhurst_dfe_eco_grade2,power_mw,50.7925
lyndhurst_dfe_eco_grade2,setup_slack_ns,0.020274
lyndhurst_dfe_eco_grade2,synth_cells,72651
lyndhurst_dfe_eco_grade2,timed_endpoints,74696
lyndhurst_dfe_eco_grade2,wire_length_um,509546
lyndhurst_dfe_grade2,bench_adc_samples_lost,0
lyndhurst_dfe_grade2,bench_output_interval_clk_h,16
lyndhurst_dfe_grade2,cell_area_um2,14057.7
lyndhurst_dfe_grade2,core_area_um2,35175.5
lyndhurst_dfe_grade2,die_area_um2,36848.1
lyndhurst_dfe_grade2,excepted_endpoints,1900
lyndhurst_dfe_grade2,exceptions,72
lyndhurst_dfe_grade2,hold_slack_ns,0.007901
lyndhurst_dfe_grade2,max_delays_ns,12.8138
lyndhurst_dfe_grade2,period_ns,0.813802
lyndhurst_dfe_grade2,power_mw,50.9267
lyndhurst_dfe_grade2,setup_slack_ns,0.024133
lyndhurst_dfe_grade2,synth_cells,71970
lyndhurst_dfe_grade2,timed_endpoints,74768
lyndhurst_dfe_grade2,wire_length_um,488823
