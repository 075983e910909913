#!/usr/bin/env python3
# ============================================================================
# check_model.py : model self-checks, Gold advance and transform
# ============================================================================
import os
import sys
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import numpy as np, lane_model as M, lane_consts as K
rng=np.random.default_rng(1)
# gold check vs matrix
for ci in [1, 12345, (1<<31)-1, 77777]:
    seq=M.gold(ci,8)
    st=0
    for i,row in enumerate(K.X2_ROWS):
        st|=(bin(row&ci).count('1')&1)<<i
    x1=K.X1_AT[0]
    c=[((x1>>i)^(st>>i))&1 for i in range(8)]
    assert c==seq,(c,seq)
print("gold matrix ok")
# transform check vs numpy
for trial in range(5):
    xin=[(int(a),int(b)) for a,b in rng.integers(-2047,2048,size=(240,2))]
    if trial==0: xin=[(2047,2047)]*240
    if trial==1: xin=[(2047*(1 if (k*37)%5<2 else -1),-2047) for k in range(240)]
    re,im=M.transform(xin)
    X=np.zeros(512,complex); X[:240]=[a+1j*b for a,b in xin]
    h=np.fft.ifft(X)*512/32
    got=np.zeros(512,complex)
    for t in range(512): got[M.bitrev(t,9)]=re[t]-1j*im[t]
    err=np.abs(got-h)
    print("transform trial",trial,"max err %.2f rms err %.3f max |h| %.0f"%(err.max(),np.sqrt(np.mean(err**2)),np.abs(h).max()))
