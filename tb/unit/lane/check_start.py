#!/usr/bin/env python3
# ============================================================================
# check_start.py : start latency over the frame, and no wait when full
# ============================================================================
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
sys.path.insert(0, HERE)
import run_lane as L  # noqa: E402

HOLD_POS = 477

# Latency from the offer to the start from an idle lane with every read
# granted, by N_ID, and the most after a start or a pass of the frame with
# job_expected low (lane unit datasheet, Table 9.3)
IDLE_LATENCY = {0: 246, 333: 341}
LONE_LATENCY = 515

# Offers of the second job after the first job's start (which comes an
# idle latency after its offer): every fourth cycle from 0 to 1,600 puts it
# at every phase of the frame, through the first job's own frames and into
# the rest
DELAYS = range(0, 1601, 4)

# Three jobs in the lane with their output stalled, and a fourth expected
# long after them
FULL_HOLD = [0, 0, 0, 2500]

# Copies of the lane that must fail, each made by one edit
MUTANTS = {
    'no_wait': ('  assign advance_next = !hold;', '  assign advance_next = 1\'b1;'),
    'no_expected': ('(!b_idle && !b_ready) || job_expected;', '(!b_idle && !b_ready);'),
    'wait_full': ('  assign hold         = (lead_pos == HOLD_POS) && !b_ready && (in_flight != 2\'d3) &&',
                  '  assign hold         = (lead_pos == HOLD_POS) && !b_ready &&'),
}


# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------

def sources(lane_file):
    files = [os.path.join(ROOT, 'rtl', 'ssbm_pkg.sv'),
             os.path.join(ROOT, 'tb', 'macros', 'fakeregfile_128x64.sv'),
             os.path.join(ROOT, 'tb', 'macros', 'fakeregfile_64x64.sv'),
             os.path.join(ROOT, 'rtl', 'ram_2p_128x64.sv'), os.path.join(ROOT, 'rtl', 'ram_2p_64x64.sv'),
             os.path.join(ROOT, 'tb', 'cells', 'kit_cells.v'), os.path.join(ROOT, 'rtl', 'clock_gate.sv')]
    for line in open(os.path.join(ROOT, 'rtl', 'files.f')):
        name = line.strip()
        if '/lane' in name:
            path = os.path.join(ROOT, name)
            files.append(lane_file if os.path.basename(path) == 'lane.sv' else path)
    return files + [os.path.join(HERE, 'tb_lane.sv')]


def build(directory, lane_file):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, 'build.log'), 'w') as log:
        status = subprocess.run(['verilator', '--binary', '--timing', '--assert', '-Wno-fatal', '-Wno-lint',
                                 '-Wno-style', '--build-jobs', '4', '--top-module', 'tb_lane',
                                 '-Mdir', directory] + sources(lane_file),
                                stdout=log, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(directory, 'Vtb_lane')
    return binary if status == 0 and os.path.exists(binary) else None


def mutant(directory, name):
    """A copy of rtl/lane.sv with one edit, or None if the line is gone."""
    old, new = MUTANTS[name]
    text = open(os.path.join(ROOT, 'rtl', 'lane.sv')).read()
    if text.count(old) != 1:
        return None
    os.makedirs(directory, exist_ok=True)
    path = os.path.join(directory, 'lane.sv')
    with open(path, 'w') as fh:
        fh.write(text.replace(old, new))
    return path


def run_case(binary, directory, jobs, hold, expected, stall):
    os.makedirs(directory, exist_ok=True)
    L.write_jobs(directory, jobs)
    L.write_settings(directory, len(jobs), 0, stall, expected, hold)
    out_file = os.path.join(directory, 'case_out.txt')
    if os.path.exists(out_file):
        os.remove(out_file)
    with open(os.path.join(directory, 'sim.log'), 'w') as log:
        subprocess.run([binary], cwd=directory, stdout=log, stderr=subprocess.STDOUT, timeout=300)
    return L.read_output(out_file) if os.path.exists(out_file) else None


def jobs_with(directory, n_id, count):
    os.makedirs(directory, exist_ok=True)
    L.BUILD = directory
    template = L.build(64, 0, 0, np.random.default_rng(11))[0]
    return [dict(template, n_id=n_id, hdr=index) for index in range(count)]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def finished(out):
    if out is None:
        return 'no output'
    if out['end'] is None or out['end'][0] != 'end':
        return 'did not finish (%s)' % (out['end'],)
    if out['full_waits'] is None:
        return 'no count of waits'
    return None


def sweep(binary, directory, n_id, expected):
    """Latency of the second job at each offer, and the errors."""
    errors, rows = [], []
    jobs = jobs_with(directory, n_id, 2)
    idle = IDLE_LATENCY[n_id]

    def one(delay):
        return delay, run_case(binary, os.path.join(directory, 'delay%04d' % delay), jobs,
                               [0, idle + delay], expected, 0)

    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(one, DELAYS))
    for delay, out in results:
        problem = finished(out)
        if not problem and not (set(out['starts']) >= {0, 1} and 1 in out['offers'] and 1 in out['readies']):
            problem = 'offer, set-up or start missing'
        if problem:
            errors.append('delay %d: %s' % (delay, problem))
            continue
        offer, position, moving, busy, lead = out['offers'][1]
        first_start, start, ready = out['starts'][0][0], out['starts'][1][0], out['readies'][1]
        latency = start - offer
        rows.append((delay, position, moving, latency))
        where = 'delay %d, offer at position %d%s' % (delay, position, '' if moving else ' held')
        if out['full_waits']:
            errors.append('%s: frame waited with three jobs in the lane' % where)
        if offer < first_start:
            errors.append('%s: offered before the first start' % where)

        # The frame waits at its next decision for position 477 (lead_pos at
        # 477) while the job is offered, in phase A or in set-up, and the job
        # starts four cycles after set-up or at the next position 478
        decision = offer + (HOLD_POS - lead) % 512
        if start != max(decision, ready) + 4:
            errors.append('%s: start %d cycles after the offer, %d by the rule' % (
                where, latency, max(decision, ready) + 4 - offer))
        if expected and offer >= first_start + 512 - 4 and lead != HOLD_POS:
            errors.append('%s: frame passed position 477 with a job expected' % where)
        if start - first_start < 512:
            errors.append('%s: start %d cycles after the previous one' % (where, start - first_start))

        # Bounds of the datasheet
        if not busy and not moving and position == HOLD_POS:
            if latency > idle:
                errors.append('%s: latency %d from an idle lane, at most %d' % (where, latency, idle))
        elif not expected and latency > LONE_LATENCY:
            errors.append('%s: latency %d, at most %d' % (where, latency, LONE_LATENCY))
    return rows, errors


def full_lane(binary, directory):
    """Four jobs with the output stalled: no frame wait with three in the lane."""
    out = run_case(binary, directory, jobs_with(directory, 0, len(FULL_HOLD)), FULL_HOLD, 1, 2)
    problem = finished(out)
    if problem:
        return [problem]
    errors = []
    if max((count for _, count in out['starts'].values()), default=0) < 2:
        errors.append('never three jobs in the lane')
    if out['full_waits']:
        errors.append('frame waited %d cycles with three jobs in the lane' % out['full_waits'])
    if len(out['beats']) != 9 * len(FULL_HOLD):
        errors.append('%d beats for %d jobs' % (len(out['beats']), len(FULL_HOLD)))
    return errors


def check(binary, directory, verbose, only=None):
    """Verdicts by name: a list of errors each, empty for a pass."""
    verdicts = {}
    for expected in (0, 1):
        for n_id in sorted(IDLE_LATENCY):
            name = 'latency, N_ID %d, job_expected %s' % (n_id, 'high' if expected else 'low')
            if only and name != only:
                continue
            rows, errors = sweep(binary, os.path.join(directory, 'nid%d_expected%d' % (n_id, expected)),
                                 n_id, expected)
            latencies = [r[3] for r in rows]
            if latencies:
                print('%s: %d offers, latency %d to %d, frame positions %d of 512' % (
                    name, len(rows), min(latencies), max(latencies), len({r[1] for r in rows})))
            if verbose:
                for delay, position, moving, latency in rows:
                    print('  delay %4d  position %3d %s  latency %d' % (
                        delay, position, 'moving' if moving else 'held', latency))
            verdicts[name] = errors
    name = 'no wait with three jobs in the lane'
    if not only or name == only:
        verdicts[name] = full_lane(binary, os.path.join(directory, 'full'))
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', default=os.path.join(ROOT, 'build', 'lane_start'))
    parser.add_argument('--verbose', action='store_true', help='print the latency of every offer')
    args = parser.parse_args()
    top = os.path.abspath(args.build)

    passed = failed = 0
    binary = build(os.path.join(top, 'lane'), os.path.join(ROOT, 'rtl', 'lane.sv'))
    if binary is None:
        print('lane: build failed, see %s' % os.path.join(top, 'lane', 'build.log'))
        failed += 1
    else:
        for name, errors in check(binary, os.path.join(top, 'lane'), args.verbose).items():
            for line in errors[:5]:
                print('  %s: %s' % (name, line))
            print('%-48s %s' % (name, 'FAIL (%d)' % len(errors) if errors else 'pass'))
            passed += not errors
            failed += bool(errors)

    # Each copy must fail the check that its edit breaks, for that reason
    for name, target, reason in (('no_wait', 'latency, N_ID 333, job_expected low', 'at most 515'),
                                 ('no_expected', 'latency, N_ID 0, job_expected high', 'with a job expected'),
                                 ('wait_full', 'no wait with three jobs in the lane', 'three jobs')):
        directory = os.path.join(top, name)
        lane_file = mutant(directory, name)
        binary = build(directory, lane_file) if lane_file else None
        if binary is None:
            print('copy %s: no copy or build failed' % name)
            failed += 1
            continue
        errors = check(binary, directory, False, target)[target]
        for line in errors[:3]:
            print('  copy %s, %s: %s' % (name, target, line))
        ok = any(reason in line for line in errors)
        print('%-48s %s' % ('copy %s fails %s' % (name, target.split(',')[0]),
                            'as expected' if ok else 'WRONG, no failure for %s' % reason))
        passed += ok
        failed += not ok
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
