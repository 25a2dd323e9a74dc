name,figure,value
rxfe,bench_image_rejection_db,50.9
rxfe,bench_symbol_cycles,409.42
rxfe,bench_symbol_tones,56
rxfe,cell_area_um2,946689
rxfe,core_area_um2,2.16748e+06
rxfe,die_area_um2,2.218e+06
rxfe,excepted_endpoints,8
rxfe,exceptions,3
rxfe,hold_slack_ns,0.028172
rxfe,max_delays_ns,24.1665
rxfe,period_ns,8.333
rxfe,power_mw,50.6243
rxfe,setup_slack_ns,0.836385
rxfe,synth_cells,57826
rxfe,timed_endpoints,30692
rxfe,wire_length_um,2.74305e+06
