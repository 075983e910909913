#!/usr/bin/env python3
# ============================================================================
# backend_miss.py : back-end unit checks with their listed misses
# ============================================================================

import pathlib
import re
import sys

# Benches that must pass
PASSING = ("tb_beam_pairs", "tb_backend_slots")

# Benches that expect the 32-bit saturating profile bin of release 1.3. Each
# must still fail, and only on lines of the listed kind.
MISSES = {
    "tb_bin_scaler": re.compile(r"^FAIL scaled ([0-9a-f]{8}) expected ([0-9a-f]{8})$"),
    "tb_profile_pairs": re.compile(r"^FAIL readout at cycle \d+: got [0-9a-f]{64} expected [0-9a-f]{64}$"),
    "tb_report": re.compile(r"^FAIL walk \d+ beat \d+: [0-9a-f]{16} expected [0-9a-f]{16}$"),
}

# Each bench's closing line, which counts the lines above
SUMMARIES = {
    "tb_bin_scaler": re.compile(r"^FAIL bin scaler: (\d+) errors$"),
    "tb_profile_pairs": re.compile(r"^FAIL profile pairs: (\d+) errors, 0 returns missing$"),
    "tb_report": re.compile(r"^FAIL report: (\d+) errors$"),
}

# The new format differs from the old bin only at 2^25 units and above
FORMAT_LIMIT = 1 << 25


def read(build, test):
    path = build / f"{test}.log"
    if not path.is_file():
        return None, f"{test}: no log at {path}"
    return path.read_text(errors="replace").splitlines(), None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: backend_miss.py BUILD_DIR")
    build = pathlib.Path(sys.argv[1])
    problems = []

    for test in PASSING:
        lines, error = read(build, test)
        if error:
            problems.append(error)
            continue
        passes = [line for line in lines if line.startswith("PASS")]
        failures = [line for line in lines if re.search(r"FAIL|Assertion failed|%Error", line)]
        if len(passes) != 1 or failures:
            problems.append(f"{test}: expected one PASS line and no failure, got {len(passes)} and {len(failures)}")
        else:
            print(f"PASS {test}: {passes[0]}")

    for test, pattern in MISSES.items():
        lines, error = read(build, test)
        if error:
            problems.append(error)
            continue
        failures = [line for line in lines if re.search(r"FAIL|Assertion failed|%Error", line)]
        if not failures:
            problems.append(f"{test}: passes, so its listed miss is gone; take it off the list")
            continue
        summary = [line for line in failures if SUMMARIES[test].match(line)]
        failures = [line for line in failures if not SUMMARIES[test].match(line)]
        if len(summary) != 1 or int(SUMMARIES[test].match(summary[0]).group(1)) != len(failures):
            problems.append(f"{test}: closing line missing or not counting {len(failures)} failures")
            continue
        other = [line for line in failures if not pattern.match(line)]
        if other:
            problems.append(f"{test}: {len(other)} failure lines of another kind, first: {other[0]}")
            continue
        if test == "tb_bin_scaler":
            low = [line for line in failures if int(pattern.match(line).group(2), 16) < FORMAT_LIMIT]
            if low:
                problems.append(f"{test}: {len(low)} bins below 2^25 units differ, first: {low[0]}")
                continue
        print(f"MISS {test}: {len(failures)} lines of the listed kind (expects the 32-bit saturating bin)")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print("PASS unit-backend-miss: two benches pass, three fail only as listed")


if __name__ == "__main__":
    main()
