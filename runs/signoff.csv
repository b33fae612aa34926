name,figure,value
nls,bench_lanes,17
nls,bench_search_block_cycles,88412
nls,cell_area_um2,13218.9
nls,core_area_um2,69334.5
nls,die_area_um2,71693.5
nls,excepted_endpoints,1684
nls,exceptions,26
nls,full_search_cycles,1.76824e+07
nls,full_search_cycles_12_lanes,2.50501e+07
nls,hold_slack_ns,0.013003
nls,max_delays_ns,14.7222
nls,period_ns,0.740741
nls,power_mw,221.805
nls,setup_slack_ns,0.046384
nls,synth_cells,81432
nls,timed_endpoints,59632
nls,wire_length_um,688653
nls_compact,bench_lanes,17
nls_compact,bench_search_block_cycles,88412
nls_compact,cell_area_um2,13247.1
nls_compact,core_area_um2,62326.8
nls_compact,die_area_um2,64564.4
nls_compact,excepted_endpoints,1686
nls_compact,exceptions,26
nls_compact,full_search_cycles,1.76824e+07
nls_compact,full_search_cycles_12_lanes,2.50501e+07
nls_compact,hold_slack_ns,0.011946
nls_compact,max_delays_ns,14.7222
nls_compact,period_ns,0.740741
nls_compact,power_mw,222.056
nls_compact,setup_slack_ns,0.028701
nls_compact,synth_cells,81722
nls_compact,timed_endpoints,59636
nls_compact,wire_length_um,713961
nls_fast,bench_lanes,17
nls_fast,bench_search_block_cycles,88413
nls_fast,cell_area_um2,13284.1
nls_fast,core_area_um2,69334.5
nls_fast,die_area_um2,71693.5
nls_fast,excepted_endpoints,1686
nls_fast,exceptions,26
nls_fast,full_search_cycles,1.76826e+07
nls_fast,full_search_cycles_12_lanes,2.50504e+07
nls_fast,hold_slack_ns,0.012647
nls_fast,max_delays_ns,14.569
nls_fast,period_ns,0.689655
nls_fast,power_mw,237.696
nls_fast,setup_slack_ns,0.031527
nls_fast,synth_cells,82717
nls_fast,timed_endpoints,59636
nls_fast,wire_length_um,696269
nls_hold,bench_lanes,17
nls_hold,bench_search_block_cycles,88412
nls_hold,cell_area_um2,13221.3
nls_hold,core_area_um2,69334.5
nls_hold,die_area_um2,71693.5
nls_hold,excepted_endpoints,1686
nls_hold,exceptions,26
nls_hold,full_search_cycles,1.76824e+07
nls_hold,full_search_cycles_12_lanes,2.50501e+07
nls_hold,hold_slack_ns,0.013003
nls_hold,max_delays_ns,14.7222
nls_hold,period_ns,0.740741
nls_hold,power_mw,221.807
nls_hold,setup_slack_ns,0.046384
nls_hold,synth_cells,81453
nls_hold,timed_endpoints,59636
nls_hold,wire_length_um,689065
