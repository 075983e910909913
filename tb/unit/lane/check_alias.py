#!/usr/bin/env python3
# ============================================================================
# check_alias.py : first path ahead of a late path, alias guard
# ============================================================================
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import gen_cases  # noqa: E402
import lane_consts  # noqa: E402
import ssbm_model  # noqa: E402

N_ID, HYPOTHESIS, GAIN, FIRST_THRESHOLD = 713, 2, 4096, 64
LATE_PATHS = (50.0, 55.0, 58.0, 60.0, 62.0, 63.0)
GAPS = (40, 45, 50, 55, 60)
SEEDS = (300, 301, 302)
SNR_DB = 20.0
EARLY_DB = -3.0

# A path's own sidelobes can pass the first-path test a few bins ahead of it
TOLERANCE = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--no-guard', action='store_true', help='model without the alias guard')
    args = parser.parse_args()
    if args.no_guard:
        lane_consts.GUARDED = 0

    missed = total = 0
    for late in LATE_PATHS:
        for gap in GAPS:
            for seed in SEEDS:
                run = gen_cases.Run('alias', seed)
                wave = run.wave([run.cell(N_ID, HYPOTHESIS, (late - gap, late), (EARLY_DB, 0.0))],
                                snr_db=SNR_DB)
                job = ssbm_model.Measurer(run.waves).lane_job(wave, GAIN, N_ID, 0, FIRST_THRESHOLD)
                first = job['first_bin'] if job['first_valid'] else None
                total += 1
                if first is None or abs(first - (late - gap)) > TOLERANCE:
                    missed += 1
                    print(f'late path {late:.1f}, early path {late - gap:.1f}, seed {seed}: first path {first}')

    print(f'{total - missed} of {total} early paths found: {"pass" if not missed else "FAIL"}')
    return 1 if missed else 0


if __name__ == '__main__':
    sys.exit(main())
