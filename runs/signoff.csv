name,figure,value
ssbm,bench_burst_drops,0
ssbm,bench_profile_cycles,512
ssbm,cell_area_um2,20676.8
ssbm,core_area_um2,53811.1
ssbm,die_area_um2,55844.2
ssbm,excepted_endpoints,828
ssbm,exceptions,29
ssbm,hold_slack_ns,0.006952
ssbm,max_delays_ns,11.3905
ssbm,period_ns,0.678
ssbm,power_mw,161.952
ssbm,setup_slack_ns,0.03008
ssbm,synth_cells,105818
ssbm,timed_endpoints,211074
ssbm,wire_length_um,891906
