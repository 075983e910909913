name,figure,value
ssbm,bench_burst_drops,0
ssbm,bench_profile_cycles,512
ssbm,cell_area_um2,20540
ssbm,core_area_um2,54046.6
ssbm,die_area_um2,56083.6
ssbm,excepted_endpoints,828
ssbm,exceptions,29
ssbm,hold_slack_ns,0.002812
ssbm,max_delays_ns,11.3905
ssbm,period_ns,0.678
ssbm,power_mw,117.12
ssbm,setup_slack_ns,0.03323
ssbm,synth_cells,107258
ssbm,timed_endpoints,211116
ssbm,wire_length_um,860951
ssbm_eco,bench_burst_drops,0
ssbm_eco,bench_profile_cycles,512
ssbm_eco,cell_area_um2,20540
ssbm_eco,core_area_um2,54046.6
ssbm_eco,die_area_um2,56083.6
ssbm_eco,excepted_endpoints,828
ssbm_eco,exceptions,29
ssbm_eco,hold_slack_ns,0.004044
ssbm_eco,max_delays_ns,11.3905
ssbm_eco,period_ns,0.678
ssbm_eco,power_mw,117.126
ssbm_eco,setup_slack_ns,0.033226
ssbm_eco,synth_cells,107258
ssbm_eco,timed_endpoints,211116
ssbm_eco,wire_length_um,861012
