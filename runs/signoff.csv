name,figure,value
ssbm,bench_burst_drops,0
ssbm,bench_profile_cycles,512
ssbm,cell_area_um2,20444.4
ssbm,core_area_um2,54018.9
ssbm,die_area_um2,56055.4
ssbm,excepted_endpoints,828
ssbm,exceptions,29
ssbm,hold_slack_ns,0.005778
ssbm,max_delays_ns,11.3905
ssbm,period_ns,0.678
ssbm,power_mw,189.795
ssbm,setup_slack_ns,0.029938
ssbm,synth_cells,111740
ssbm,timed_endpoints,206537
ssbm,wire_length_um,860677
