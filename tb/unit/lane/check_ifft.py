#!/usr/bin/env python3
# ============================================================================
# check_ifft.py : compares the transform testbench output with the model
# ============================================================================
import argparse
import os
import shutil
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import lane_model as M

BUILD = os.environ.get('BUILD_DIR', '/tmp/lane_ifft_build')
HERE = os.path.dirname(os.path.abspath(__file__))

# Cycles of wait at frame position 477 per step of the frame number: frame k
# waits (k mod 4) x step. One cycle is shorter than the three-cycle decision
# ahead of the frame.
WAIT_STEPS = (0, 1, 45)


def stimulus():
    rng = np.random.default_rng(3)
    frames = []
    for f in range(2):
        x = [(int(a), int(b)) for a, b in rng.integers(-2047, 2048, size=(240, 2))]
        if f == 1:
            x = [(2047 if k % 3 else -2047, -2047) for k in range(240)]
        frames.append(x)
    return frames


def compare(path, frames, wait_step, bad):
    """Errors of one run, and the cycles that the frame waited in its log."""
    got = {}
    waits = 0
    for line in open(path):
        tick, pos, i, q, held = map(int, line.split())
        got.setdefault(pos, []).append((tick, i, q))
        waits += held
    errors = []
    for f, x in enumerate(frames):
        conj = [(a, -b) for a, b in x]
        re, im = M.transform(conj)
        for t in range(512):
            ticks = sorted({c for c, _, _ in got.get(t, [])
                            if 1024 + 512 * f <= c - 21 < 1024 + 512 * (f + 1) + 512})
            if not ticks:
                errors.append('frame %d t %d: no output' % (f, t))
                continue
            want = (int(re[t]) + (1 if bad else 0), int(im[t]))
            seen = {(i, q) for c, i, q in got[t] if c == ticks[0]}
            if seen != {want}:
                errors.append('frame %d t %d: rtl %s model %s' % (f, t, sorted(seen), want))
    if wait_step and not waits:
        errors.append('wait step %d: the frame never waited' % wait_step)
    return errors, waits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--no-run', action='store_true')
    parser.add_argument('--bad', action='store_true', help='compare against a model one LSB off')
    args = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    frames = stimulus()
    stimulus_file = os.path.join(BUILD, 'ifft_in.hex')
    with open(stimulus_file, 'w') as fh:
        for x in frames:
            for i in range(512):
                a, b = x[i] if i < 240 else (0, 0)
                fh.write('%06x\n' % (((b & 0xfff) << 12) | (a & 0xfff)))

    if not args.no_run:
        subprocess.run(['bash', os.path.join(HERE, 'run_ifft.sh')], check=True,
                       env=dict(os.environ, BUILD_DIR=BUILD))

    passed = failed = 0
    for step in WAIT_STEPS:
        directory = os.path.join(BUILD, 'wait%d' % step)
        out_file = os.path.join(directory, 'ifft_out.txt')
        if not args.no_run:
            os.makedirs(directory, exist_ok=True)
            shutil.copy(stimulus_file, directory)
            if os.path.exists(out_file):
                os.remove(out_file)
            with open(os.path.join(directory, 'run.log'), 'w') as log:
                subprocess.run([os.path.join(BUILD, 'Vtb_ifft'), '+wait=%d' % step], cwd=directory,
                               stdout=log, stderr=subprocess.STDOUT)
        if not os.path.exists(out_file):
            print('wait step %d: no output' % step)
            failed += 1024
            continue
        errors, waits = compare(out_file, frames, step, args.bad)
        for line in errors[:9]:
            print('wait step %d: %s' % (step, line))
        print('wait step %d: %d cycles of wait, %d of 1024 outputs differ' % (step, waits, len(errors)))
        failed += len(errors)
        passed += 1024 - min(len(errors), 1024)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
