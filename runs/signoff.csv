name,figure,value
rxfe,bench_image_rejection_db,50.9
rxfe,bench_symbol_cycles,409.42
rxfe,bench_symbol_tones,56
rxfe,cell_area_um2,780981
rxfe,core_area_um2,2.16748e+06
rxfe,die_area_um2,2.218e+06
rxfe,excepted_endpoints,8
rxfe,exceptions,3
rxfe,hold_slack_ns,0.128518
rxfe,max_delays_ns,24.1665
rxfe,period_ns,8.333
rxfe,power_mw,31.3833
rxfe,setup_slack_ns,0.703165
rxfe,synth_cells,45980
rxfe,timed_endpoints,24394
rxfe,wire_length_um,2.3056e+06
rxfe_eco,bench_image_rejection_db,50.9
rxfe_eco,bench_symbol_cycles,409.42
rxfe_eco,bench_symbol_tones,56
rxfe_eco,cell_area_um2,780981
rxfe_eco,core_area_um2,2.16748e+06
rxfe_eco,die_area_um2,2.218e+06
rxfe_eco,excepted_endpoints,8
rxfe_eco,exceptions,3
rxfe_eco,hold_slack_ns,0.128518
rxfe_eco,max_delays_ns,24.1665
rxfe_eco,period_ns,8.333
rxfe_eco,power_mw,31.3854
rxfe_eco,setup_slack_ns,0.703164
rxfe_eco,synth_cells,46033
rxfe_eco,timed_endpoints,24394
rxfe_eco,wire_length_um,2.31023e+06
