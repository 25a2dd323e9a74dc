name,figure,value
rxfe,bench_image_rejection_db,50.9
rxfe,bench_symbol_cycles,409.42
rxfe,bench_symbol_tones,56
rxfe,cell_area_um2,761048
rxfe,core_area_um2,2.16748e+06
rxfe,die_area_um2,2.218e+06
rxfe,excepted_endpoints,8
rxfe,exceptions,3
rxfe,hold_slack_ns,0.127961
rxfe,max_delays_ns,24.1665
rxfe,period_ns,8.333
rxfe,power_mw,30.8948
rxfe,setup_slack_ns,0.872832
rxfe,synth_cells,45980
rxfe,timed_endpoints,24270
rxfe,wire_length_um,2.2828e+06
