name,figure,value
rxfe,bench_image_rejection_db,47.7
rxfe,bench_symbol_cycles,409.89
rxfe,bench_symbol_tones,56
rxfe,cell_area_um2,788226
rxfe,core_area_um2,2.16748e+06
rxfe,die_area_um2,2.218e+06
rxfe,excepted_endpoints,8
rxfe,exceptions,3
rxfe,hold_slack_ns,0.044167
rxfe,max_delays_ns,24.1665
rxfe,period_ns,8.333
rxfe,power_mw,48.467
rxfe,setup_slack_ns,0.872408
rxfe,synth_cells,46775
rxfe,timed_endpoints,26600
rxfe,wire_length_um,2.2027e+06
