name,figure,value
rxfe,bench_image_rejection_db,52.04
rxfe,bench_symbol_cycles,409.42
rxfe,bench_symbol_tones,56
rxfe,cell_area_um2,783645
rxfe,core_area_um2,2.16748e+06
rxfe,die_area_um2,2.218e+06
rxfe,excepted_endpoints,8
rxfe,exceptions,3
rxfe,hold_slack_ns,0.119447
rxfe,max_delays_ns,24.1665
rxfe,period_ns,8.333
rxfe,power_mw,31.6506
rxfe,setup_slack_ns,0.535048
rxfe,synth_cells,45641
rxfe,timed_endpoints,24444
rxfe,wire_length_um,2.37333e+06
rxfe_eco,bench_image_rejection_db,52.04
rxfe_eco,bench_symbol_cycles,409.42
rxfe_eco,bench_symbol_tones,56
rxfe_eco,cell_area_um2,783645
rxfe_eco,core_area_um2,2.16748e+06
rxfe_eco,die_area_um2,2.218e+06
rxfe_eco,excepted_endpoints,8
rxfe_eco,exceptions,3
rxfe_eco,hold_slack_ns,0.119447
rxfe_eco,max_delays_ns,24.1665
rxfe_eco,period_ns,8.333
rxfe_eco,power_mw,31.6516
rxfe_eco,setup_slack_ns,0.535048
rxfe_eco,synth_cells,45876
rxfe_eco,timed_endpoints,24444
rxfe_eco,wire_length_um,2.37736e+06
