#!/usr/bin/env python3
# ============================================================================
# check_ifft.py : compares the transform testbench output with the model
# ============================================================================
import os
import subprocess
import sys
import numpy as np
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import lane_model as M

BUILD = os.environ.get('BUILD_DIR', '/tmp/lane_ifft_build')
HERE = os.path.dirname(os.path.abspath(__file__))
os.makedirs(BUILD, exist_ok=True)

rng = np.random.default_rng(3)
frames = []
for f in range(2):
    x = [(int(a), int(b)) for a, b in rng.integers(-2047, 2048, size=(240, 2))]
    if f == 1:
        x = [(2047 if k % 3 else -2047, -2047) for k in range(240)]
    frames.append(x)
with open(os.path.join(BUILD, 'ifft_in.hex'), 'w') as fh:
    for x in frames:
        for i in range(512):
            a, b = x[i] if i < 240 else (0, 0)
            fh.write('%06x\n' % (((b & 0xfff) << 12) | (a & 0xfff)))
if '--no-run' not in sys.argv:
    subprocess.run(['bash', os.path.join(HERE, 'run_ifft.sh')], check=True,
                   env=dict(os.environ, BUILD_DIR=BUILD))
got = {}
for line in open(os.path.join(BUILD, 'ifft_out.txt')):
    c, p, i, q = map(int, line.split())
    got.setdefault(p, []).append((c, i, q))
bad = 0
for f, x in enumerate(frames):
    conj = [(a, -b) for a, b in x]
    re, im = M.transform(conj)
    for t in range(512):
        cands = [(c, i, q) for c, i, q in got[t] if 1024 + 512 * f <= c - 21 < 1024 + 512 * (f + 1) + 512]
        c, i, q = cands[0]
        if (i, q) != (int(re[t]), int(im[t])):
            bad += 1
            if bad < 10:
                print('frame %d t %d: rtl (%d, %d) model (%d, %d)' % (f, t, i, q, re[t], im[t]))
print('%d passed, %d failed' % (1024 - bad, bad))
sys.exit(1 if bad else 0)
