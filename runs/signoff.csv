name,figure,value
ssbm,bench_burst_drops,0
ssbm,bench_profile_cycles,511
ssbm,cell_area_um2,21095.8
ssbm,core_area_um2,54046.6
ssbm,die_area_um2,56083.6
ssbm,excepted_endpoints,828
ssbm,exceptions,29
ssbm,hold_slack_ns,0.006531
ssbm,max_delays_ns,11.3905
ssbm,period_ns,0.678
ssbm,power_mw,112.103
ssbm,setup_slack_ns,0.090656
ssbm,synth_cells,109605
ssbm,timed_endpoints,211810
ssbm,wire_length_um,913972
ssbm_fast,bench_burst_drops,0
ssbm_fast,bench_profile_cycles,511
ssbm_fast,cell_area_um2,21095.8
ssbm_fast,core_area_um2,54046.6
ssbm_fast,die_area_um2,56083.6
ssbm_fast,excepted_endpoints,828
ssbm_fast,exceptions,29
ssbm_fast,hold_slack_ns,0.006531
ssbm_fast,max_delays_ns,11.2465
ssbm_fast,period_ns,0.606
ssbm_fast,power_mw,117.173
ssbm_fast,setup_slack_ns,0.018656
ssbm_fast,synth_cells,109605
ssbm_fast,timed_endpoints,211810
ssbm_fast,wire_length_um,913972
