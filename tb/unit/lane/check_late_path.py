#!/usr/bin/env python3
# ============================================================================
# check_late_path.py : lane noise reading of late paths against ideal bounds
# ============================================================================
import argparse
import math
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import gen_cases  # noqa: E402
import make_case  # noqa: E402
import run_lane  # noqa: E402
import ssbm_model  # noqa: E402

N_ID, HYPOTHESIS, GAIN, FIRST_THRESHOLD = 77, 6, 4096, 64
ORIGIN = 15
SNR_DB = 20.0
DISTANCES = (5, 30, 45, 55)
FIRST_SEED = 200
SIMULATORS = ('two_state', 'four_state')
DB_PER_UNIT = 10 * math.log10(2) / 16


# ----------------------------------------------------------------------------
# Cell-ports
# ----------------------------------------------------------------------------

def cell_ports(draws):
    # One seed per draw, shared by the distances, so that every distance
    # sees the same noise and path phase and only the delay differs.
    ports = []
    for draw in range(draws):
        for distance in DISTANCES:
            port = dict(index=len(ports), draw=draw, distance=distance)
            try:
                run = gen_cases.Run('late_path', FIRST_SEED + draw)
                wave = run.wave([run.cell(N_ID, HYPOTHESIS, (float(ORIGIN + distance),))],
                                snr_db=SNR_DB)
                measurer = ssbm_model.Measurer(run.waves)
                port['symbols'], port['shifts'] = measurer.elements(wave, GAIN)
                port['bounds'] = measurer.measure(wave, GAIN, N_ID, 0, ORIGIN).noise
            except Exception as error:
                print(f'cell-port {port["index"]}: no stimulus ({error})')
            ports.append(port)
    return ports


def write_case(directory, pair):
    os.makedirs(directory, exist_ok=True)
    words = [[0] * 128 for _ in range(3)]
    jobs = []
    for half, port in enumerate(pair):
        half_words = make_case.buffer_words(port['symbols'], half)
        for m in range(3):
            for w in range(128):
                words[m][w] |= half_words[m][w]
        shift1, shift2, shift3 = port['shifts']
        jobs.append(dict(half=half, hdr=port['index'], cell_index=0, n_id=N_ID, origin=ORIGIN,
                         shift1=shift1, shift2=shift2, shift3=shift3))

    for m in range(3):
        with open(os.path.join(directory, f'case_buffer{m}.hex'), 'w') as fh:
            fh.write(''.join(f'{w:016x}\n' for w in words[m]))
    run_lane.write_jobs(directory, jobs, FIRST_THRESHOLD)
    run_lane.write_settings(directory, len(jobs), 1, 1, 1)


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def noise_readings(path):
    """Noise by hdr from one testbench output, empty unless the run ended."""
    if not os.path.exists(path):
        return {}
    beats, end = [], None
    with open(path) as fh:
        for line in fh:
            fields = line.split()
            if fields and fields[0] == 'beat':
                beats.append((int(fields[2]), int(fields[3], 16)))
            elif fields and fields[0] in ('end', 'timeout'):
                end = fields[0]
    if end != 'end' or len(beats) % 9:
        return {}
    readings = {}
    for start in range(0, len(beats), 9):
        result = beats[start:start + 9]
        if [last for last, _ in result] != [0] * 8 + [1]:
            return {}
        head = run_lane.unpack(run_lane.RESULT_FIELDS, result[0][1])
        readings[head['hdr']] = head['noise']
    return readings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--draws', type=int, default=6)
    parser.add_argument('--build', default=os.path.join(ROOT, 'build', 'lane_late_path'))
    args = parser.parse_args()

    ports = cell_ports(args.draws)
    runnable = [p for p in ports if 'bounds' in p]
    pairs = [runnable[i:i + 2] for i in range(0, len(runnable), 2)]
    case_dirs = [os.path.join(args.build, f'case{n:02d}') for n in range(len(pairs))]
    for directory, pair in zip(case_dirs, pairs):
        write_case(directory, pair)

    # Simulation
    try:
        subprocess.run(['bash', os.path.join(HERE, 'run_late_path.sh'),
                        os.path.join(args.build, 'verilator')] + case_dirs,
                       timeout=900, check=True)
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        print(f'simulation incomplete: {error}')
    readings = {sim: {} for sim in SIMULATORS}
    for directory in case_dirs:
        for sim in SIMULATORS:
            readings[sim].update(noise_readings(os.path.join(directory, sim, 'case_out.txt')))

    # Noise against the ideal bounds
    print('bins after  draw  two-state  four-state  ideal bounds  outside by')
    verdicts = {}
    for port in ports:
        values = [readings[sim].get(port['index']) for sim in SIMULATORS]
        low, high = port.get('bounds', (None, None))
        if None in values or low is None:
            print(f'{port["distance"]:10d}  {port["draw"]:4d}  no result')
            verdicts.setdefault(port['distance'], []).append(None)
            continue
        excess = max(max(0, v - high, low - v) for v in values) * DB_PER_UNIT
        shown = f'{excess:.2f} dB' if excess else '-'
        print(f'{port["distance"]:10d}  {port["draw"]:4d}  {values[0]:9d}  {values[1]:10d}'
              f'  {low:5d} - {high:4d}  {shown}')
        verdicts.setdefault(port['distance'], []).append(excess)

    # Verdict by distance
    passed = failed = 0
    for distance in DISTANCES:
        excesses = verdicts.get(distance, [])
        missing = sum(e is None for e in excesses)
        outside = [e for e in excesses if e]
        ok = len(excesses) == args.draws and not missing and not outside
        worst = f', worst {max(outside):.2f} dB' if outside else ''
        print(f'path {distance} bins after the origin: {len(outside)} of {args.draws} cell-ports'
              f' outside, {missing} without a result{worst}: {"pass" if ok else "FAIL"}')
        passed += ok
        failed += not ok
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
