name,figure,value
nls,bench_lanes,17
nls,bench_search_block_cycles,88408
nls,cell_area_um2,13117.4
nls,core_area_um2,69334.5
nls,die_area_um2,71693.5
nls,excepted_endpoints,1614
nls,exceptions,26
nls,full_search_cycles,1.76816e+07
nls,full_search_cycles_12_lanes,2.50489e+07
nls,hold_slack_ns,0.013405
nls,max_delays_ns,14.7222
nls,period_ns,0.740741
nls,power_mw,224.123
nls,setup_slack_ns,0.046411
nls,synth_cells,80353
nls,timed_endpoints,59340
nls,wire_length_um,673368
nls_compact,bench_lanes,17
nls_compact,bench_search_block_cycles,88408
nls_compact,cell_area_um2,13200.5
nls_compact,core_area_um2,62326.8
nls_compact,die_area_um2,64564.4
nls_compact,excepted_endpoints,1616
nls_compact,exceptions,26
nls_compact,full_search_cycles,1.76816e+07
nls_compact,full_search_cycles_12_lanes,2.50489e+07
nls_compact,hold_slack_ns,0.013857
nls_compact,max_delays_ns,14.7222
nls_compact,period_ns,0.740741
nls_compact,power_mw,221.334
nls_compact,setup_slack_ns,0.032781
nls_compact,synth_cells,81444
nls_compact,timed_endpoints,59344
nls_compact,wire_length_um,715591
nls_fast,bench_lanes,17
nls_fast,bench_search_block_cycles,88410
nls_fast,cell_area_um2,13240.8
nls_fast,core_area_um2,69334.5
nls_fast,die_area_um2,71693.5
nls_fast,excepted_endpoints,1616
nls_fast,exceptions,26
nls_fast,full_search_cycles,1.7682e+07
nls_fast,full_search_cycles_12_lanes,2.50495e+07
nls_fast,hold_slack_ns,0.01331
nls_fast,max_delays_ns,14.569
nls_fast,period_ns,0.689655
nls_fast,power_mw,237.414
nls_fast,setup_slack_ns,0.02542
nls_fast,synth_cells,82313
nls_fast,timed_endpoints,59344
nls_fast,wire_length_um,704670
nls_hold,bench_lanes,17
nls_hold,bench_search_block_cycles,88408
nls_hold,cell_area_um2,13119.9
nls_hold,core_area_um2,69334.5
nls_hold,die_area_um2,71693.5
nls_hold,excepted_endpoints,1616
nls_hold,exceptions,26
nls_hold,full_search_cycles,1.76816e+07
nls_hold,full_search_cycles_12_lanes,2.50489e+07
nls_hold,hold_slack_ns,0.013395
nls_hold,max_delays_ns,14.7222
nls_hold,period_ns,0.740741
nls_hold,power_mw,224.125
nls_hold,setup_slack_ns,0.046411
nls_hold,synth_cells,80376
nls_hold,timed_endpoints,59344
nls_hold,wire_length_um,673605
