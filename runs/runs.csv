run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cells,area_um2
synth_r1_lanes1,2026-12-22,1cda485,synthesis,-0.033,,,,,111711,33315
synth_r1_lanes2,2026-12-22,1cda485,synthesis,-0.037,,,,,155492,40800
