#!/usr/bin/env python3
# ============================================================================
# run_lane.py : lane jobs in the simulator against the bit-level model
# ============================================================================
"""Builds a few synthetic carrier-ports, runs them through the lane testbench
and compares every result beat with lane_model.py. Prints the RSRP, noise
and delay of each job against the channel it was given."""
import argparse
import math
import os
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import lane_model as M
import make_case as C

BUILD = os.environ.get('BUILD_DIR', '/tmp/lane_tb_build')
HERE = os.path.dirname(os.path.abspath(__file__))

JOB_FIELDS = [('shift3', 5), ('shift2', 5), ('shift1', 5), ('origin', 8), ('n_id', 10),
              ('cell_index', 3), ('hdr', 9), ('half', 1)]
RESULT_FIELDS = [('delay_est', 8), ('first_bin', 8), ('first_valid', 1), ('bin_exp', 6),
                 ('noise', 10), ('rsrp', 10), ('metric', 10), ('hyp', 3), ('origin', 8),
                 ('n_id', 10), ('cell_index', 3), ('hdr', 9)]
SIGNED = {'delay_est', 'first_bin', 'origin'}


def pack(fields, values):
    word, pos = 0, 0
    for name, width in fields:
        word |= (values[name] & ((1 << width) - 1)) << pos
        pos += width
    return word


def unpack(fields, word):
    out, pos = {}, 0
    for name, width in fields:
        v = (word >> pos) & ((1 << width) - 1)
        if name in SIGNED and v >= 1 << (width - 1):
            v -= 1 << width
        out[name] = v
        pos += width
    return out


def build(threshold, contention, stall, rng):
    # Half 0: cell A on time, cell B 6 dB weaker and 200 ns early (12.29 bins)
    amp = 20.0
    half0 = [(503, 5, [(4.0, amp * np.exp(0.7j)), (11.0, 0.5 * amp * np.exp(2.1j))]),
             (17, 2, [(-12.29, 0.5 * amp * np.exp(-1.2j))])]
    # Half 1: one cell with a late second path
    half1 = [(1000, 7, [(30.0, amp), (41.5, 0.4 * amp * np.exp(1j))])]
    noise0 = amp ** 2 / 10 ** (15 / 10)
    noise1 = amp ** 2 / 10 ** (20 / 10)
    syms0, shifts0 = C.received(half0, noise0, rng)
    syms1, shifts1 = C.received(half1, noise1, rng, level=48.0)
    words = C.buffer_words(syms0, 0)
    words1 = C.buffer_words(syms1, 1)
    for m in range(3):
        for w in range(64, 128):
            words[m][w] = words1[m][w]
    jobs = [
        dict(half=0, hdr=0x1a5, cell_index=0, n_id=503, origin=0, truth=half0[0], noise=noise0),
        dict(half=0, hdr=0x1a5, cell_index=3, n_id=17, origin=-12, truth=half0[1], noise=noise0),
        dict(half=1, hdr=0x0c2, cell_index=1, n_id=1000, origin=20, truth=half1[0], noise=noise1),
        dict(half=0, hdr=0x1a5, cell_index=0, n_id=503, origin=4, truth=half0[0], noise=noise0),
        dict(half=0, hdr=0x1a5, cell_index=3, n_id=17, origin=0, truth=half0[1], noise=noise0),
        # origins that put a path in the edge bins, so the alias guard decides
        dict(half=1, hdr=0x0c2, cell_index=1, n_id=1000, origin=-21, truth=half1[0], noise=noise1),
        dict(half=0, hdr=0x1a5, cell_index=0, n_id=503, origin=-50, truth=half0[0], noise=noise0),
    ]
    for j in jobs:
        sh = shifts0 if j['half'] == 0 else shifts1
        j['shift1'], j['shift2'], j['shift3'] = sh
        j['syms'] = syms0 if j['half'] == 0 else syms1
    for m in range(3):
        with open(os.path.join(BUILD, 'case_buffer%d.hex' % m), 'w') as fh:
            fh.write(''.join('%016x\n' % w for w in words[m]))
    with open(os.path.join(BUILD, 'case_jobs.hex'), 'w') as fh:
        fh.write(''.join('%016x\n' % pack(JOB_FIELDS, j) for j in jobs))
    with open(os.path.join(BUILD, 'case_settings.hex'), 'w') as fh:
        fh.write('%016x\n%016x\n%016x\n%016x\n' % (len(jobs), threshold, contention, stall))
    return jobs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--threshold', type=int, default=64)
    parser.add_argument('--no-contention', action='store_true')
    parser.add_argument('--no-stall', action='store_true')
    parser.add_argument('--long-stall', action='store_true', help='out_ready low for 3,000 cycles')
    parser.add_argument('--no-run', action='store_true')
    parser.add_argument('--seed', type=int, default=11)
    parser.add_argument('--bad', action='store_true', help='compare against a model run one bin off')
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    os.makedirs(BUILD, exist_ok=True)
    stall = 2 if args.long_stall else int(not args.no_stall)
    jobs = build(args.threshold, int(not args.no_contention), stall, rng)
    if not args.no_run:
        subprocess.run(['bash', os.path.join(HERE, 'run_lane.sh')], check=True,
                       env=dict(os.environ, BUILD_DIR=BUILD))

    beats, accepts, b_done, end = [], [], [], None
    for line in open(os.path.join(BUILD, 'case_out.txt')):
        f = line.split()
        if f[0] == 'beat':
            beats.append((int(f[1]), int(f[2]), int(f[3], 16)))
        elif f[0] == 'accept':
            accepts.append(int(f[2]))
        elif f[0] == 'b_done':
            b_done.append((int(f[1]), int(f[2])))
        elif f[0] in ('end', 'timeout'):
            end = (f[0], int(f[1]))
    passed = failed = 0
    if end is None or end[0] != 'end':
        print('simulation did not finish:', end)
        failed += 1
    results = [beats[i:i + 9] for i in range(0, len(beats) - len(beats) % 9, 9)]
    if len(results) != len(jobs):
        print('expected %d results, got %d' % (len(jobs), len(results)))
        failed += 1
    for j, res in zip(jobs, results):
        origin = j['origin'] + (1 if args.bad else 0)
        exp = M.run_job(j['syms'], j['n_id'], origin, (j['shift1'], j['shift2'], j['shift3']),
                        args.threshold)
        head = unpack(RESULT_FIELDS, res[0][2])
        want = dict(hdr=j['hdr'], cell_index=j['cell_index'], n_id=j['n_id'], origin=origin,
                    hyp=exp['hyp'], metric=exp['metric'], rsrp=exp['rsrp'], noise=exp['noise'],
                    bin_exp=exp['bin_exp'], first_valid=exp['first_valid'],
                    first_bin=exp['first_bin'], delay_est=exp['delay_est'])
        bins = []
        for b in res[1:]:
            bins += [(b[2] >> (16 * k)) & 0xffff for k in range(8)]
        lasts = [b[1] for b in res]
        ok = True
        for key, val in want.items():
            if head[key] != val:
                print('job n_id %d origin %d: %s rtl %d model %d' % (j['n_id'], j['origin'], key, head[key], val))
                ok = False
        if (res[0][2] >> 86) != 0:
            print('upper bits of beat 0 not zero')
            ok = False
        if bins != exp['bins']:
            diffs = [n for n in range(64) if bins[n] != exp['bins'][n]]
            print('job n_id %d: %d bins differ, first %d rtl %d model %d' % (
                j['n_id'], len(diffs), diffs[0], bins[diffs[0]], exp['bins'][diffs[0]]))
            ok = False
        if lasts != [0] * 8 + [1]:
            print('out_last pattern', lasts)
            ok = False
        passed += ok
        failed += not ok
        n_id, hyp, paths = j['truth']
        rsrp_true = 10 * math.log10(sum(abs(g) ** 2 for _, g in paths))
        print('job n_id %4d origin %4d: hyp %d (true %d) delay_est %4d (first path %6.2f) '
              'first_bin %s rsrp %6.2f dB (true %6.2f) noise %6.2f dB (true %6.2f) peak bin %d' % (
                  j['n_id'], j['origin'], head['hyp'], hyp, head['delay_est'], paths[0][0],
                  head['first_bin'] if head['first_valid'] else '-', head['rsrp'] * 3.0103 / 16,
                  rsrp_true, head['noise'] * 3.0103 / 16, 10 * math.log10(j['noise']),
                  int(np.argmax(bins))))
    done = [c for c, _ in b_done]
    last_beats = [r[-1][0] for r in results]
    if len(last_beats) > 1:
        gaps = np.diff(last_beats)
        print('cycles between results:', list(gaps))
    print('b_done at', done)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
