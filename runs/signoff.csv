name,figure,value
ssbm,bench_burst_drops,0
ssbm,bench_profile_cycles,512
ssbm,cell_area_um2,20831.3
ssbm,core_area_um2,54046.6
ssbm,die_area_um2,56083.6
ssbm,excepted_endpoints,828
ssbm,exceptions,29
ssbm,hold_slack_ns,0.006377
ssbm,max_delays_ns,11.3905
ssbm,period_ns,0.678
ssbm,power_mw,105.953
ssbm,setup_slack_ns,0.088286
ssbm,synth_cells,109010
ssbm,timed_endpoints,210361
ssbm,wire_length_um,913258
ssbm_fast,bench_burst_drops,0
ssbm_fast,bench_profile_cycles,512
ssbm_fast,cell_area_um2,20831.3
ssbm_fast,core_area_um2,54046.6
ssbm_fast,die_area_um2,56083.6
ssbm_fast,excepted_endpoints,828
ssbm_fast,exceptions,29
ssbm_fast,hold_slack_ns,0.006377
ssbm_fast,max_delays_ns,11.2465
ssbm_fast,period_ns,0.606
ssbm_fast,power_mw,113.184
ssbm_fast,setup_slack_ns,0.016286
ssbm_fast,synth_cells,109010
ssbm_fast,timed_endpoints,210361
ssbm_fast,wire_length_um,913258
