name,figure,value
ssbm,bench_burst_drops,0
ssbm,bench_profile_cycles,512
ssbm,cell_area_um2,20789.4
ssbm,core_area_um2,54018.9
ssbm,die_area_um2,56055.4
ssbm,excepted_endpoints,828
ssbm,exceptions,29
ssbm,hold_slack_ns,0.009321
ssbm,max_delays_ns,11.3905
ssbm,period_ns,0.678
ssbm,power_mw,189.308
ssbm,setup_slack_ns,0.023241
ssbm,synth_cells,111847
ssbm,timed_endpoints,207620
ssbm,wire_length_um,873503
