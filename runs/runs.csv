run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cells,area_um2
synth_r1_lanes1,2026-12-22,1cda485,synthesis,-0.033,,,,,111711,33315
synth_r1_lanes2,2026-12-22,1cda485,synthesis,-0.037,,,,,155492,40800
layout_r1,2026-12-22,63d6c49,cts,-0.073,-3.478,-0.119,,,212228,48783
layout_r2,2026-12-22,63d6c49,cts (SDC copy with cross-clock hold false),,,,,,,
layout_r3,2026-12-22,db376ae,detailed route (931 violations left),0.010,0.000,0.010,48,931,127618,37134
layout_r4,2026-12-22,db376ae,views,0.015,0.000,0.006,11,0,132348,37557
layout_r5,2026-12-22,db376ae,views,0.015,0.000,0.006,11,0,132348,37557
layout_r6,2026-12-22,db376ae,views,0.012,0.000,-0.012,164,0,125849,37103
layout_r7,2026-12-22,db376ae,views,0.013,0.000,0.000,77,0,122978,36822
synth_r2_lanes1,2026-12-22,c67954e,synthesis,-0.032,,,,,111932,33368
synth_r2_lanes2,2026-12-22,c67954e,synthesis,-0.034,,,,,156229,40857
layout_r8,2026-12-22,ff5aaa6,views (46 forked chains),0.019,0.000,0.010,19,0,122164,36762
layout_r9,2026-12-22,ff5aaa6,views,0.027,0.000,0.004,14,0,122163,36761
layout_r10,2026-12-22,ff5aaa6,views,0.024,0.000,0.014,22,0,140207,38122
layout_r11,2026-12-22,ff5aaa6,views,0.013,0.000,0.012,6,0,140381,38069
layout_r12,2026-12-22,ff5aaa6,views,0.021,0.000,0.008,18,0,122675,36988
layout_r13,2026-12-22,d72e3f2,views,0.010,0.000,0.005,20,0,125039,37191
layout_r14,2026-12-22,d72e3f2,views (r13 with bumps in rows),0.010,0.000,0.005,20,0,125039,37191
layout_r15,2026-12-22,588ad2f,views,0.010,0.000,0.005,23,0,125461,37210
signoff_r1,2026-12-22,3227771,sign-off (whole run),-4.074,,-0.234,,0,132348,
signoff_r2,2026-12-22,d72e3f2,sign-off (no bench, mutants, drc),-0.449,,,,,125039,37191
signoff_mut3,2026-12-22,bc91f47,mutants only (26/30 all; 17/20 control),,,,,,,
signoff_r3,2026-12-22,f49c60f,sign-off (whole run) SIGNOFF PASS on layout_r15,0.031,0.000,0.006,,0,125461,36998
signoff_mut4,2026-12-22,cfdbeee,mutants only (26/30 all; 18/20 control),,,,,,,
signoff_r4,2026-12-22,f388824,make signoff from an empty build folder: SIGNOFF PASS on layout_r15 rebuilt,0.031,0.000,0.006,,0,125461,36998
layout_r16,2026-12-22,f88da3b,views,0.003,0.000,0.005,17,0,123489,36844
signoff_r5,2026-12-22,97520f8,sign-off (whole run) SIGNOFF PASS on layout_r16,0.030,0.000,0.006,,0,123489,36844
signoff_r5b,2026-12-22,6534fd1,"bench, coverage, mutants (26/30 all; 19/20 control), gatesim",,,,,,,
mutant_proofs,2026-12-22,d260cb3,"mutants (26/30 all; 19/20 control), survivor proofs (1 of 4 proved)",,,,,,,
synth_r3_lanes1,2026-12-22,266efeb,synthesis and equivalence without the x allowance (proved 57 s),-0.151,,,,,111993,33353
synth_r3_lanes2,2026-12-22,266efeb,synthesis,-0.194,,,,,155952,40822
views_r1,2026-12-22,481f4a7,views of layout_r16 (15 read back),,,,,,123489,36844
layout_r17,2026-12-22,494fccb,views; sign-off slack preview,0.022,0.000,0.0005,68,0,124847,36991
mutant_proofs,2026-12-22,68c348a,"unit checks catch 3 survivors (make mutant-tests 3/3), survivor proofs (1 of 2 proved, 1 no answer)",,,,,,,
layout_r18,2026-12-22,2ee7c42,views; sign-off slack preview,0.023,0.000,0.0093,65,0,127207,37401
signoff_r6,2026-12-23,bd88b97,whole sign-off with --record (SIGNOFF PASS),0.023,0.000,0.0093,,0,127207,37189
signoff_r7,2026-12-23,b30c39a,release 1.0: make signoff --release from a clean checkout (SIGNOFF PASS; 17 of 17 steps),0.023,0.000,0.0093,,0,127207,37189
baseline_r1,2026-12-23,b30c39a,"power, macro duty and census of release 1.0 (189.3 mW, 111,861 cells, 14,754 flop inverters)",,,,,,111861,33401
synth_r4_lanes1,2026-12-23,2f3392c,synthesis with clock gating (752 gates) and gated 256x256 clocks,-0.176,,,,,108386,33085
synth_r5_lanes1,2026-12-23,603441d,synthesis with registers stored inverted (9575 flop inverters),-0.193,,,,,105832,33047
layout_r19,2026-12-23,d28f803,route (gated macros up to 83 ps late),0.002,0.000,0.004,52,0,125238,37036
layout_r20,2026-12-23,d28f803,route (gate at the pin edge; macros still 90 ps late),,,,,0,,
layout_r21,2026-12-23,bb751f5,route (gate on the tap; spare cells),0.0015,0.000,0.0043,,0,125901,37111
layout_r22,2026-12-23,179663b,final with ECO; clock check fails at FF (62 ps),0.0015,0.000,0.0051,52,0,125910,37111
layout_r23,2026-12-23,603441d,final; core tree 66 ps at SS,,,,,0,,
layout_r24,2026-12-23,bf78ba0,stopped in the tree step (scan enable of inferred gates mended),,,,,,,
layout_r25,2026-12-23,eedb137,final; skew bound 35 ps; core tree 61 ps at SS,0.0030,0.000,0.0050,,0,122728,37027
layout_r26,2026-12-23,eedb137,final; clusters of 20 in 30 um; north macro 72 ps late (91 ps skew),0.0045,0.000,0.0052,134,0,123512,37080
layout_r27,2026-12-23,eedb137,ECO failed (setup -11.7 ps at SS after taps 200 um away),-0.0117,,,,0,,
layout_r28,2026-12-23,5d012f6,final; core tree 59 ps; OCC gates' test enable found on scan_en,0.0216,0.000,0.0051,96,0,122185,36973
layout_r29,2026-12-23,df2c24f,final; OCC gates keep their tied test enable; every own check passes (core tree 40 ps),0.0090,0.000,0.0073,35,0,123386,37076
signoff_r8,2026-12-23,2b2f1d9,whole sign-off of layout_r29 with --record (SIGNOFF PASS),0.030,0.000,0.0070,,0,123386,37076
signoff_r9,2026-12-23,2b2f1d9,release 1.1: make signoff --release from a clean checkout (SIGNOFF PASS; 17 of 17 steps),0.030,0.000,0.0070,,0,123386,37076
layout_r30,2026-12-23,756c418,stopped in the tree step (gated macros 87 to 157 ps late on taps 30 ps ahead),,,,,,,
layout_r31,2026-12-23,756c418,final; core skew 69 ps at SS (a register file 21 ps late); 8062 hold buffers,,,,,,,
layout_r32,2026-12-23,756c418,final; delay cells in the post-tree hold repair (4816 hold buffers); a register file 10 ps early at FF,0.0142,0.000,0.0051,,0,124250,
layout_r33,2026-12-23,756c418,final; tries at both corners; an SRAM gate 12 ps early at FF,0.0154,0.000,0.0064,,0,121016,
layout_r34,2026-12-23,756c418,ECO failed (setup -0.78 ps at SS on a transform path),-0.0008,,,,0,,
layout_r35,2026-12-23,f90511f,final; setup repair keeps 10 ps; a register file 5 ps early at FF,0.0190,0.000,0.0050,,0,,
layout_r36,2026-12-23,f90511f,final; ECO resizes 4 early macro buffers; unchanged at FF,0.0190,0.000,0.0052,,0,,
layout_r37,2026-12-23,6530954,final; ECO resizes 13 buffers; three register-file pins 2 to 4 ps early at FF,0.0175,0.000,0.0051,,0,122115,36939
signoff_r10,2026-12-23,6530954,whole sign-off of layout_r37 with --record (FAIL on rebuilt: feed points of the old outline; ir and rebuilt rerun with --record),0.0332,0.000,0.0028,,0,122115,
signoff_r11,2026-12-23,fdeea35,release 1.2: make signoff --release from a clean checkout (SIGNOFF PASS; record 17 of 17; clock-check fails its gated-macro item at FF),0.0332,0.000,0.0028,,0,122115,
eco_r1,2026-12-24,47c09fe,metal-only clock change of layout_r37: stubs of 24/22/15 um on three gates' clock wires (first stage run at 3cb0c3a took detours of the gates' outputs and failed sign-off slew in signoff_r12); no cell added or moved; clock check 24 passed 0 failed,,,,,0,122115,
signoff_r12,2026-12-24,3cb0c3a,whole sign-off of the first clock change with --record (FAIL on electrical: slew at 3 clock gate outputs 330 to 339 ps; figures not committed),0.0332,0.000,0.0028,,0,122115,
signoff_r13,2026-12-24,47c09fe,whole sign-off of release 1.2.1 with --record (SIGNOFF PASS 30 passed; make signoff 23 passed 0 failed; clock-check 24 passed 0 failed),0.0332,0.000,0.0040,,0,122115,
signoff_r14,2026-12-24,fbe0a21,release 1.2.1: make signoff --release from a clean checkout with an empty HOME (SIGNOFF PASS 31 passed; record 17 of 17; make signoff 23 passed 0 failed; clock-check 24 passed 0 failed),0.0332,0.000,0.0040,,0,122115,
synth_r5_lanes1,2026-12-24,ab24be0,synthesis at 606 ps (release 1.3 RTL; estimate -252 ps),,,,,,110257,33352
layout_r38,2026-12-24,f44b9e0,trial at 606 ps on release 1.2.1's RTL with the OCC wait of 20: SRAM pin 1 ps late at SS; shift hold -0.6 ps in a sign-off --only run,0.0003,,0.0054,,0,,
layout_r39,2026-12-24,f44b9e0,gate tap targets -8/+10 ps (not committed): a register file 4 ps early at FF,0.0031,,0.0064,,0,,
layout_r40,2026-12-24,1535e4b,targets -10/+7 ps; ECO steps buffers until inside; 12 ps hold from ports: clock check 27 of 27,0.0051,,0.0057,,0,,
layout_r41,2026-12-24,b64bc31,lane frame wait RTL: routed -19.9 ps on fft stage 3 paths from clk_shift into clk_core; ECO failed,-0.0199,,,,0,,
layout_r42,2026-12-24,ab24be0,release 1.3 layout: flow bound from clk_shift into clk_core at two periods; clock check 27 of 27,0.0050,0.000,0.0052,26,0,127379,
layout_r43,2026-12-24,f7b27d4,ECO stage on layout_r42's routed database: input ports buffered again; a slow BUFx2 upsized and kept SLVT; clock check 27 of 27,0.0041,0.000,0.0052,26,0,127386,
signoff_r15,2026-12-24,f7b27d4,whole sign-off of signoff/ssbm_fast.toml (1.65 GHz) on layout_r43 with --record (SIGNOFF PASS 29 passed),0.0080,0.000,0.0052,,0,127386,20945
signoff_r16,2026-12-24,f7b27d4,whole sign-off of signoff/ssbm.toml (1.475 GHz) on layout_r43 with --record (SIGNOFF PASS 29 passed),0.0800,0.000,0.0052,,0,127386,20945
signoff_r17,2026-12-24,9a98682,release 1.3: make signoff --release from a clean checkout with an empty HOME (SIGNOFF PASS at both grades; record 17 of 17 each; 24 of 26 make steps passed; the two equivalence proofs undecided as listed),0.0080,0.000,0.0052,,0,127386,20945
layout_r44,2026-12-25,58afc52,release 1.3.1 layout: new run of the flow on the mended RTL (best of three synthesis seeds); clock check 27 of 27,0.0117,0.000,0.0050,,0,125802,20831
signoff_r18,2026-12-25,ce95bdd,whole sign-off of signoff/ssbm_fast.toml (1.65 GHz) on layout_r44 with --record (SIGNOFF PASS 29 passed),0.0163,0.000,0.0064,,0,125802,20831
signoff_r19,2026-12-25,7f17d11,whole sign-off of signoff/ssbm.toml (1.475 GHz) on layout_r44 with --record (SIGNOFF PASS 29 passed),0.0883,0.000,0.0064,,0,125802,20831
signoff_r20,2026-12-25,886752d,release 1.3.1: make signoff --release from a clean checkout with an empty HOME (SIGNOFF PASS at both grades; record 17 of 17 each; lock compared by --only lock runs; 26 of 28 make steps passed; the two equivalence proofs undecided as listed),0.0163,0.000,0.0064,,0,125802,20831
layout_r45,2026-12-25,f40e1e0,release 1.3.2 layout: new run of the flow on the slot search's RTL (starting utilization window of one point); clock check 27 of 27,0.0107,0.000,0.0070,,0,126799,20982
signoff_r21,2026-12-25,ca3f561,whole sign-off of signoff/ssbm_fast.toml (1.65 GHz) on layout_r45 with --record (SIGNOFF PASS 29 passed),0.0126,0.000,0.0070,,0,126799,20982
signoff_r22,2026-12-25,ca3f561,whole sign-off of signoff/ssbm.toml (1.475 GHz) on layout_r45 with --record (SIGNOFF PASS 29 passed),0.0846,0.000,0.0070,,0,126799,20982
signoff_r23,2026-12-25,94ecea3,release 1.3.2: make signoff --release from a clean checkout with an empty HOME (SIGNOFF PASS at both grades; lock 3 of 3 and record 17 of 17 each; 26 of 28 make steps passed; the two equivalence proofs undecided as listed),0.0126,0.000,0.0070,,0,126799,20982
layout_r46,2026-12-25,9d67a15,release 1.3.3 layout: new run of the flow on the aligned add and the search's new rules; clock check 27 of 27,0.0080,0.000,0.0066,,0,128472,21096
signoff_r24,2026-12-25,9d67a15,whole sign-off of signoff/ssbm_fast.toml (1.65 GHz) on layout_r46 with --record (SIGNOFF PASS 29 passed),0.0187,0.000,0.0065,,0,128472,21096
signoff_r25,2026-12-25,9d67a15,whole sign-off of signoff/ssbm.toml (1.475 GHz) on layout_r46 with --record (SIGNOFF PASS 29 passed),0.0907,0.000,0.0065,,0,128472,21096
signoff_r26,2026-12-25,7033d89,release 1.3.3: make signoff --release from a clean checkout with an empty HOME (SIGNOFF PASS at both grades; lock 3 of 3 and record 17 of 17 each; 26 of 28 make steps passed; the two equivalence proofs undecided as listed),0.0187,0.000,0.0065,,0,128472,21096
signoff_r27,2026-12-26,e3a9262,release 1.3.4: make signoff --release from a clean checkout with an empty HOME (SIGNOFF PASS at both grades; lock 3 of 3 and record 17 of 17 each; the five back-end unit benches pass; 25 of 27 make steps passed; the two equivalence proofs undecided as listed),0.0187,0.000,0.0065,,0,128472,21096
signoff_r28,2026-12-27,ea5015d,release 1.3.5: make signoff --release from a clean checkout with an empty HOME (SIGNOFF PASS at both grades; lock 3 of 3 and record 17 of 17 each; reset_read passes at both periods and the sss_issue_reset mutant is caught; 25 of 27 make steps passed; the two equivalence proofs undecided as listed),0.0187,0.000,0.0065,,0,128472,21096
