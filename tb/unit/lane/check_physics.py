#!/usr/bin/env python3
# ============================================================================
# check_physics.py : model results against known synthetic channels
# ============================================================================
import os
import sys
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import math, numpy as np, lane_model as M, make_case as C
rng=np.random.default_rng(7)
def db(x): return 10*math.log10(x)
for trial,(nid,hyp,delay,origin,snr_db) in enumerate([(503,5,12.0,12,15),(17,2,-20.3,-20,10),(1000,7,30.0,20,20),(222,0,3.0,0,30),(333,3,12.0,0,12)]):
    amp=20.0
    nv=amp**2/10**(snr_db/10)
    syms,shifts=C.received([(nid,hyp,[(delay,amp*np.exp(1j*0.7))])],nv,rng)
    r=M.run_job(syms,nid,origin,shifts,64)
    # true per-RE values in Y units
    rsrp_true=amp**2; noise_true=nv
    rsrp_db=r['rsrp']/16*3.0103; noise_db=r['noise']/16*3.0103
    peak=int(np.argmax(r['bins']))
    print("nid %4d hyp %d/%d delay %.1f est %d origin %d | metric %d | peak bin %d (expect %.1f) first %s %d | rsrp %.2f dB (true %.2f) noise %.2f dB (true %.2f) shifts %s"%(
        nid,r['hyp'],hyp,delay,r['delay_est'],origin,r['metric'],peak,delay-origin+8,r['first_valid'],r['first_bin'],rsrp_db,db(rsrp_true),noise_db,db(noise_true),shifts))
