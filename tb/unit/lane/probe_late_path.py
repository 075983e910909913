#!/usr/bin/env python3
# ============================================================================
# probe_late_path.py : noise reading of a cell-port against its path's delay
# ============================================================================
"""Prints, for one path at 20 and 25 dB SNR placed 0 to 55 bins after the
cell's origin, the noise that the lane's arithmetic reads (model/lane_model.py
on the REs of model/fft_model.py) beside the bounds of the ideal noise
(interface section 8, 1.5 dB). With --floor it prints instead the floor of
rsrp - noise for one noiseless path (lane unit datasheet, Table 11.1).
A probe, not a check: it never fails. Run from anywhere:
python3 tb/unit/lane/probe_late_path.py [--floor]
"""
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import gen_cases  # noqa: E402
import lane_model  # noqa: E402
import make_case  # noqa: E402
import ssbm_model  # noqa: E402

N_ID, HYPOTHESIS, FIRST_DELAY, GAIN, FIRST_THRESHOLD = 77, 6, 20.0, 4096, 64
DB_PER_UNIT = 3.0103 / 16


def late_paths():
    run = gen_cases.Run("probe", 108)
    first = run.single(N_ID, HYPOTHESIS, FIRST_DELAY)
    origin = ssbm_model.Measurer(run.waves).first_path(first, GAIN, N_ID, 0, FIRST_THRESHOLD)
    print(f"path at bin {FIRST_DELAY} gives origin {origin}")
    print(" after origin  SNR 20 dB  ideal bounds  outside  SNR 25 dB  ideal bounds  outside")
    for after in list(range(0, 30, 5)) + list(range(30, 56)):
        line = f"{after:12d}"
        for snr in (20.0, 25.0):
            probe = gen_cases.Run("probe", 109)
            wave = probe.wave([probe.cell(N_ID, HYPOTHESIS, (float(origin + after),))], snr_db=snr)
            measurer = ssbm_model.Measurer(probe.waves)
            job = measurer.lane_job(wave, GAIN, N_ID, origin, FIRST_THRESHOLD)
            low, high = measurer.measure(wave, GAIN, N_ID, 0, origin).noise
            outside = "" if low <= job["noise"] <= high else "yes"
            line += f"  {job['noise']:9d}  {low:5d} - {high:4d}  {outside:7s}"
        print(line.rstrip())


def floor():
    # Worst of four v and three path phases, REs at an rms of 32 LSB
    print(" profile bin  floor of rsrp - noise (dB)")
    for place in (0, 8, 16, 24, 32, 48, 60):
        worst = None
        for v in range(4):
            for trial in range(3):
                rng = np.random.default_rng(100 * place + 10 * v + trial)
                n_id = 4 * (37 + trial) + v
                gain = 32 * np.exp(1j * rng.uniform(0, 2 * np.pi))
                symbols, shifts = make_case.received([(n_id, 3, [(place - 8.0, gain)])], 0.0, rng)
                job = lane_model.run_job(symbols, n_id, 0, shifts, FIRST_THRESHOLD)
                margin = (job["rsrp"] - job["noise"]) * DB_PER_UNIT
                worst = margin if worst is None else min(worst, margin)
        print(f"{place:12d}  {worst:5.1f}")


if __name__ == "__main__":
    floor() if "--floor" in sys.argv[1:] else late_paths()
