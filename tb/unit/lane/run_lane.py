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
SETTINGS_FIELDS = [('first_threshold', 10), ('filter_shift', 3), ('det_threshold', 10)]
RESULT_FIELDS = [('delay_est', 8), ('first_bin', 8), ('first_valid', 1), ('bin_exp', 6),
                 ('noise', 10), ('rsrp', 10), ('metric', 10), ('hyp', 3), ('origin', 8),
                 ('n_id', 10), ('cell_index', 3), ('hdr', 9)]
SIGNED = {'delay_est', 'first_bin', 'origin'}
FIRST_OFFSETS = [36, -44, 96, 0, -44, 0, 0, 0, 0]

# Power intent, per job: reads of the delay RAMs of transform stages 1 to 3
# in the job's frame of 512 positions and W cycles of wait, and loads of the
# SSS word in phase B
SSS_LOADS = 32


def frame_reads(wait):
    return [256, 512 + wait, 512 + wait]


def activity_errors(index, reads, loads):
    """Reads and loads of one job against the schedule, as lines of text."""
    errors = []
    if reads is None:
        errors.append('job %d: delay RAM reads missing' % index)
    else:
        counts, cycles, wait = reads[:3], reads[3], reads[4]
        if cycles != 512 + wait:
            errors.append('job %d: frame of %d cycles with %d cycles of wait' % (index, cycles, wait))
        if counts != frame_reads(wait):
            errors.append('job %d: delay RAM reads of stages 1 to 3 %s, schedule %s (wait %d)' % (
                index, counts, frame_reads(wait), wait))
    if loads != SSS_LOADS:
        errors.append('job %d: SSS word loads %s, schedule %d' % (
            index, 'missing' if loads is None else loads, SSS_LOADS))
    return errors


def write_settings(directory, count, contention, stall, expected, hold=None):
    with open(os.path.join(directory, 'case_settings.hex'), 'w') as fh:
        fh.write(''.join('%016x\n' % v for v in (count, contention, stall, expected)))
    with open(os.path.join(directory, 'case_hold.hex'), 'w') as fh:
        fh.write(''.join('%016x\n' % h for h in (hold or [0] * 16)))


def write_jobs(directory, jobs, threshold=64):
    """Job words, the settings from bit 64, first_threshold from each job or
    else threshold."""
    words = []
    for j in jobs:
        settings = dict(det_threshold=0, filter_shift=0, first_threshold=threshold)
        settings.update({name: j[name] for name, _ in SETTINGS_FIELDS if name in j})
        words.append(pack(SETTINGS_FIELDS, settings) << 64 | pack(JOB_FIELDS, j))
    with open(os.path.join(directory, 'case_jobs.hex'), 'w') as fh:
        fh.write(''.join('%032x\n' % w for w in words))


def read_output(path):
    out = dict(beats=[], accepts=[], offers={}, readies={}, starts={}, b_done=[], frames=[], reads={},
               sss={}, full_waits=None, passes=None, rest=None, end=None)
    for line in open(path):
        f = line.split()
        if f[0] == 'beat':
            out['beats'].append((int(f[1]), int(f[2]), int(f[3], 16), int(f[4], 16)))
        elif f[0] == 'accept':
            out['accepts'].append(int(f[2]))
        elif f[0] == 'offer':
            out['offers'][int(f[1])] = tuple(int(x) for x in f[2:7])
        elif f[0] == 'ready':
            out['readies'][int(f[1])] = int(f[2])
        elif f[0] == 'start':
            out['starts'][int(f[1])] = (int(f[2]), int(f[3]))
        elif f[0] == 'b_done':
            out['b_done'].append((int(f[1]), int(f[2])))
        elif f[0] == 'frame':
            out['frames'].append((int(f[1]), int(f[2])))
        elif f[0] == 'reads':
            out['reads'][int(f[1])] = [int(x) for x in f[2:7]]
        elif f[0] == 'sss_loads':
            out['sss'][int(f[1])] = int(f[2])
        elif f[0] == 'frames':
            out['passes'], out['rest'] = int(f[1]), int(f[2])
        elif f[0] == 'full_waits':
            out['full_waits'] = int(f[1])
        elif f[0] in ('end', 'timeout'):
            out['end'] = (f[0], int(f[1]))
    return out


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


def build(threshold, contention, stall, rng, expected=1):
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
        # origins that put a path past the span, with its image in the span
        dict(half=1, hdr=0x0c2, cell_index=1, n_id=1000, origin=-27, truth=half1[0], noise=noise1),
        dict(half=0, hdr=0x1a5, cell_index=0, n_id=503, origin=-70, truth=half0[0], noise=noise0),
    ]
    # Each job brings its own settings. The first thresholds move the first
    # path of jobs 0 to 4 against those of their neighbours, and jobs 5 to 8
    # keep the threshold of the alias guard's runs.
    assert len(FIRST_OFFSETS) == len(jobs), 'a first-threshold offset for every job'
    for index, (j, offset) in enumerate(zip(jobs, FIRST_OFFSETS)):
        j['first_threshold'] = threshold + offset
        j['det_threshold'] = 100 + 37 * index
        j['filter_shift'] = index % 8
    for j in jobs:
        sh = shifts0 if j['half'] == 0 else shifts1
        j['shift1'], j['shift2'], j['shift3'] = sh
        j['syms'] = syms0 if j['half'] == 0 else syms1
    for m in range(3):
        with open(os.path.join(BUILD, 'case_buffer%d.hex' % m), 'w') as fh:
            fh.write(''.join('%016x\n' % w for w in words[m]))
    write_jobs(BUILD, jobs, threshold)
    write_settings(BUILD, len(jobs), contention, stall, expected)
    return jobs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--threshold', type=int, default=64)
    parser.add_argument('--no-contention', action='store_true')
    parser.add_argument('--no-stall', action='store_true')
    parser.add_argument('--long-stall', action='store_true', help='out_ready low for 3,000 cycles')
    parser.add_argument('--no-expected', action='store_true', help='job_expected held low')
    parser.add_argument('--no-run', action='store_true')
    parser.add_argument('--seed', type=int, default=11)
    parser.add_argument('--bad', action='store_true', help='compare against a model run one bin off')
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    os.makedirs(BUILD, exist_ok=True)
    stall = 2 if args.long_stall else int(not args.no_stall)
    jobs = build(args.threshold, int(not args.no_contention), stall, rng, int(not args.no_expected))
    if not args.no_run:
        subprocess.run(['bash', os.path.join(HERE, 'run_lane.sh')], check=True,
                       env=dict(os.environ, BUILD_DIR=BUILD))

    out = read_output(os.path.join(BUILD, 'case_out.txt'))
    beats, b_done, end = out['beats'], out['b_done'], out['end']
    passed = failed = 0
    if end is None or end[0] != 'end':
        print('simulation did not finish:', end)
        failed += 1
    results = [beats[i:i + 9] for i in range(0, len(beats) - len(beats) % 9, 9)]
    if len(results) != len(jobs):
        print('expected %d results, got %d' % (len(jobs), len(results)))
        failed += 1
    for index, (j, res) in enumerate(zip(jobs, results)):
        origin = j['origin'] + (1 if args.bad else 0)
        exp = M.run_job(j['syms'], j['n_id'], origin, (j['shift1'], j['shift2'], j['shift3']),
                        j['first_threshold'])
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
        settings = [unpack(SETTINGS_FIELDS, b[3]) for b in res]
        if any(s != {name: j[name] for name, _ in SETTINGS_FIELDS} for s in settings):
            print('job n_id %d origin %d: settings at the output %s, job %s' % (
                j['n_id'], j['origin'], settings[0], {name: j[name] for name, _ in SETTINGS_FIELDS}))
            ok = False
        for line in activity_errors(index, out['reads'].get(index), out['sss'].get(index)):
            print(line)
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
    if len(out['reads']) != len(jobs) or len(out['sss']) != len(jobs):
        print('activity of %d and %d jobs for %d jobs' % (len(out['reads']), len(out['sss']), len(jobs)))
        failed += 1
    if out['full_waits'] != 0:
        print('frame waits with three jobs in the lane: %s cycles' % out['full_waits'])
        failed += 1
    if out['rest'] != 477:
        print('frame at position %s after the last result, 477 expected' % out['rest'])
        failed += 1
    done = [c for c, _ in b_done]
    last_beats = [r[-1][0] for r in results]
    if len(last_beats) > 1:
        gaps = np.diff(last_beats)
        print('cycles between results:', list(gaps))
    print('b_done at', done)
    print('delay RAM reads, cycles and wait per job frame:', [out['reads'].get(i) for i in range(len(jobs))])
    print('SSS word loads per job:', [out['sss'].get(i) for i in range(len(jobs))])
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
