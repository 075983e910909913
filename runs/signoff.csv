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
