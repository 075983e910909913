#!/usr/bin/env python3
# ============================================================================
# check_idle.py : lane jobs around idle frames against the bit-level model
# ============================================================================
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))
import numpy as np
import lane_model as M
import run_lane as L

FRAME = 512

# Jobs of run_lane.py's case, by index, the cycles for which the bench holds
# each job back after the one before it is accepted, and the idle frames
# that must follow each job frame
CASES = {
    'job_then_idle': dict(jobs=[0], hold=[0], idle=[1]),
    'idle_between':  dict(jobs=[0, 2, 4], hold=[0, 700, 1700], idle=[1, 2, 1]),
}


def write_case(directory, name, rng):
    L.BUILD = directory
    jobs = L.build(64, 1, 1, rng)
    picked = [jobs[i] for i in CASES[name]['jobs']]
    with open(os.path.join(directory, 'case_jobs.hex'), 'w') as fh:
        fh.write(''.join('%016x\n' % L.pack(L.JOB_FIELDS, j) for j in picked))
    with open(os.path.join(directory, 'case_settings.hex'), 'w') as fh:
        fh.write('%016x\n%016x\n%016x\n%016x\n' % (len(picked), 64, 1, 1))
    with open(os.path.join(directory, 'case_hold.hex'), 'w') as fh:
        fh.write(''.join('%016x\n' % h for h in CASES[name]['hold']))
    return picked


def read_output(directory):
    out = dict(beats=[], frames=[], reads={}, sss={}, end=None)
    for line in open(os.path.join(directory, 'case_out.txt')):
        f = line.split()
        if f[0] == 'beat':
            out['beats'].append((int(f[1]), int(f[2]), int(f[3], 16)))
        elif f[0] == 'frame':
            out['frames'].append(int(f[1]))
        elif f[0] == 'reads':
            out['reads'][int(f[1])] = [int(x) for x in f[2:5]]
        elif f[0] == 'sss_loads':
            out['sss'][int(f[1])] = int(f[2])
        elif f[0] in ('end', 'timeout'):
            out['end'] = (f[0], int(f[1]))
    return out


def compare(index, job, result, bad):
    """Differences of one result against the model, as lines of text."""
    errors = []
    origin = job['origin'] + (1 if bad else 0)
    want = M.run_job(job['syms'], job['n_id'], origin, (job['shift1'], job['shift2'], job['shift3']), 64)
    head = L.unpack(L.RESULT_FIELDS, result[0][2])
    fields = dict(hdr=job['hdr'], cell_index=job['cell_index'], n_id=job['n_id'], origin=origin,
                  hyp=want['hyp'], metric=want['metric'], rsrp=want['rsrp'], noise=want['noise'],
                  bin_exp=want['bin_exp'], first_valid=want['first_valid'],
                  first_bin=want['first_bin'], delay_est=want['delay_est'])
    for key, value in fields.items():
        if head[key] != value:
            errors.append('job %d: %s rtl %d model %d' % (index, key, head[key], value))
    if (result[0][2] >> 86) != 0:
        errors.append('job %d: upper bits of beat 0 not zero' % index)
    bins = []
    for beat in result[1:]:
        bins += [(beat[2] >> (16 * k)) & 0xffff for k in range(8)]
    if bins != want['bins']:
        diffs = [n for n in range(64) if bins[n] != want['bins'][n]]
        errors.append('job %d: %d bins differ, first %d rtl %d model %d' % (
            index, len(diffs), diffs[0], bins[diffs[0]], want['bins'][diffs[0]]))
    if [beat[1] for beat in result] != [0] * 8 + [1]:
        errors.append('job %d: out_last pattern %s' % (index, [beat[1] for beat in result]))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('case', choices=sorted(CASES))
    parser.add_argument('--build', required=True, help='folder of the case files and the output')
    parser.add_argument('--sim', required=True, help='simulator binary of the bench')
    parser.add_argument('--bad', action='store_true', help='compare against a model run one bin off')
    args = parser.parse_args()

    directory = os.path.abspath(args.build)
    os.makedirs(directory, exist_ok=True)
    jobs = write_case(directory, args.case, np.random.default_rng(11))
    out_file = os.path.join(directory, 'case_out.txt')
    if os.path.exists(out_file):
        os.remove(out_file)
    run = subprocess.run([os.path.abspath(args.sim)], cwd=directory, capture_output=True, text=True)
    with open(os.path.join(directory, 'sim.log'), 'w') as fh:
        fh.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(out_file):
        print('%s: simulation failed (status %d), see %s' % (args.case, run.returncode,
                                                            os.path.join(directory, 'sim.log')))
        print('0 passed, 1 failed')
        return 1

    out = read_output(directory)
    errors = []
    if out['end'] is None or out['end'][0] != 'end':
        errors.append('simulation did not finish: %s' % (out['end'],))
    results = [out['beats'][i:i + 9] for i in range(0, len(out['beats']) - len(out['beats']) % 9, 9)]
    if len(results) != len(jobs):
        errors.append('%d results for %d jobs' % (len(results), len(jobs)))
    if len(out['frames']) != len(jobs):
        errors.append('%d job frames for %d jobs' % (len(out['frames']), len(jobs)))

    # Idle frames: a job frame starts every 512 cycles at most, so the frames
    # between two job frames and after the last one are counted from the
    # cycles of their first samples
    frames = out['frames']
    between = [(b - a) // FRAME - 1 for a, b in zip(frames, frames[1:])]
    after = (out['end'][1] - frames[-1]) // FRAME - 1 if frames and out['end'] else 0
    idle = between + [after]
    if idle[:-1] != CASES[args.case]['idle'][:-1] or after < CASES[args.case]['idle'][-1]:
        errors.append('idle frames after each job %s, %s expected (or more after the last)' % (
            idle, CASES[args.case]['idle']))

    passed = failed = 0
    for index, (job, result) in enumerate(zip(jobs, results)):
        job_errors = compare(index, job, result, args.bad)
        if out['reads'].get(index) != L.FRAME_READS:
            job_errors.append('job %d: delay RAM reads of stages 1 to 3 %s, schedule %s' % (
                index, out['reads'].get(index, 'missing'), L.FRAME_READS))
        if out['sss'].get(index) != L.SSS_LOADS:
            job_errors.append('job %d: SSS word loads %s, schedule %d' % (
                index, out['sss'].get(index, 'missing'), L.SSS_LOADS))
        errors += job_errors
        passed += not job_errors
        failed += bool(job_errors)
    failed += len(jobs) - len(results)

    for line in errors:
        print('%s: %s' % (args.case, line))
    print('%s: job frames at cycles %s, idle frames between %s and after %d' % (
        args.case, frames, between, after))
    if errors and failed == 0:
        failed = 1
    print('%s: %d passed, %d failed' % (args.case, passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
