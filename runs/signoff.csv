name,figure,value
rxfe,bench_image_rejection_db,50.9
rxfe,bench_symbol_cycles,409.42
rxfe,bench_symbol_tones,56
rxfe,cell_area_um2,757352
rxfe,core_area_um2,2.16748e+06
rxfe,die_area_um2,2.218e+06
rxfe,excepted_endpoints,8
rxfe,exceptions,3
rxfe,hold_slack_ns,0.004669
rxfe,max_delays_ns,24.1665
rxfe,period_ns,8.333
rxfe,power_mw,45.0443
rxfe,setup_slack_ns,1.01029
rxfe,synth_cells,47051
rxfe,timed_endpoints,24070
rxfe,wire_length_um,2.24166e+06
