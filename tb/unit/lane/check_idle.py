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

HOLD_POS = 477

# Jobs of run_lane.py's case, by index, the cycles for which the bench holds
# each job back after the one before it is accepted, the level of
# job_expected (0 held low, 1 driven as the scheduler drives it for one
# burst) and the idle frames that follow each job frame.
#
# Job 2 is offered before job 0's frame reaches position 477, so the frame
# waits for its set-up at either level. Job 4 is offered 1,700 cycles after
# job 2. With job_expected low the frame leaves position 477 twice after
# job 2's start and then rests there, which leaves two idle frames. With
# job_expected high the frame waits for job 4 at its first pass. After the
# last job the frame passes position 0 twice and rests at position 477.
CASES = {
    'job_then_idle': dict(jobs=[0], hold=[0], expected=1, idle=[1]),
    'idle_between':  dict(jobs=[0, 2, 4], hold=[0, 700, 1700], expected=0, idle=[0, 2, 1]),
    'idle_expected': dict(jobs=[0, 2, 4], hold=[0, 700, 1700], expected=1, idle=[0, 0, 1]),
}
OTHER_LEVEL = {'idle_between': 'idle_expected', 'idle_expected': 'idle_between'}


def write_case(directory, name, rng):
    L.BUILD = directory
    jobs = L.build(64, 1, 1, rng)
    picked = [jobs[i] for i in CASES[name]['jobs']]
    L.write_jobs(directory, picked)
    L.write_settings(directory, len(picked), 1, 1, CASES[name]['expected'], CASES[name]['hold'])
    return picked


def compare(index, job, result, bad):
    """Differences of one result against the model, as lines of text."""
    errors = []
    origin = job['origin'] + (1 if bad else 0)
    want = M.run_job(job['syms'], job['n_id'], origin, (job['shift1'], job['shift2'], job['shift3']),
                     job['first_threshold'])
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
    parser.add_argument('--wrong-idle', action='store_true',
                        help='expect the idle frames of the other level of job_expected')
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

    out = L.read_output(out_file)
    errors = []
    if out['end'] is None or out['end'][0] != 'end':
        errors.append('simulation did not finish: %s' % (out['end'],))
    results = [out['beats'][i:i + 9] for i in range(0, len(out['beats']) - len(out['beats']) % 9, 9)]
    if len(results) != len(jobs):
        errors.append('%d results for %d jobs' % (len(results), len(jobs)))
    if len(out['frames']) != len(jobs):
        errors.append('%d job frames for %d jobs' % (len(out['frames']), len(jobs)))

    # Idle frames, counted in passes of frame position 0
    expected_idle = CASES[OTHER_LEVEL[args.case] if args.wrong_idle else args.case]['idle']
    frames = [number for _, number in out['frames']]
    between = [b - a - 1 for a, b in zip(frames, frames[1:])]
    after = out['passes'] - frames[-1] - 2 if frames and out['passes'] is not None else None
    idle = between + [after]
    if idle != expected_idle:
        errors.append('idle frames after each job %s, %s expected' % (idle, expected_idle))
    if out['rest'] != HOLD_POS:
        errors.append('frame at position %s at the end, %d expected' % (out['rest'], HOLD_POS))
    if out['full_waits'] != 0:
        errors.append('frame waits with three jobs in the lane: %s cycles' % out['full_waits'])

    passed = failed = 0
    for index, (job, result) in enumerate(zip(jobs, results)):
        job_errors = compare(index, job, result, args.bad)
        job_errors += L.activity_errors(index, out['reads'].get(index), out['sss'].get(index))
        errors += job_errors
        passed += not job_errors
        failed += bool(job_errors)
    failed += len(jobs) - len(results)

    for line in errors:
        print('%s: %s' % (args.case, line))
    print('%s: job frames (cycle, frame) %s, idle frames between %s and after %s' % (
        args.case, out['frames'], between, after))
    print('%s: delay RAM reads, cycles and wait per job frame %s' % (
        args.case, [out['reads'].get(i) for i in range(len(jobs))]))
    if errors and failed == 0:
        failed = 1
    print('%s: %d passed, %d failed' % (args.case, passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
