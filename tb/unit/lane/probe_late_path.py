#!/usr/bin/env python3
# ============================================================================
# probe_late_path.py : noise reading of a cell-port against its path's delay
# ============================================================================
"""Prints, for one path at 20 dB SNR placed 0 to 55 bins after the cell's
origin, the noise that the lane's arithmetic reads (model/lane_model.py on
the REs of model/fft_model.py) beside the bounds of the ideal noise
(interface section 8, 1.5 dB). A late path's image at +128 bins lies next to
the noise tail (lane unit datasheet, section 7.1). Not a check: it lists a
known weakness. Run from anywhere: python3 tb/unit/lane/probe_late_path.py
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))

import gen_cases  # noqa: E402
import ssbm_model  # noqa: E402

N_ID, HYPOTHESIS, FIRST_DELAY, GAIN, FIRST_THRESHOLD = 77, 6, 20.0, 4096, 64


def main():
    run = gen_cases.Run("probe", 108)
    first = run.single(N_ID, HYPOTHESIS, FIRST_DELAY)
    origin = ssbm_model.Measurer(run.waves).first_path(first, GAIN, N_ID, 0, FIRST_THRESHOLD)
    print(f"path at bin {FIRST_DELAY} gives origin {origin}")
    print(" after origin  lane noise  ideal bounds  outside")
    for after in list(range(0, 30, 5)) + list(range(30, 56)):
        probe = gen_cases.Run("probe", 109)
        wave = probe.single(N_ID, HYPOTHESIS, float(origin + after))
        measurer = ssbm_model.Measurer(probe.waves)
        job = measurer.lane_job(wave, GAIN, N_ID, origin, FIRST_THRESHOLD)
        bounds = measurer.measure(wave, GAIN, N_ID, 0, origin).noise
        outside = "" if bounds[0] <= job["noise"] <= bounds[1] else "yes"
        print(f"{after:12d}  {job['noise']:10d}  {bounds[0]:5d} - {bounds[1]:4d}  {outside}")


if __name__ == "__main__":
    main()
