#!/usr/bin/env python3
# ============================================================================
# run_cases.py : bench cases beyond the runs of the design files
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Case and clk_core period. A five-cell case runs at both grades, a six-cell
# case, or one paced for the 1.65 GHz grade, at 606 ps only.
CASES = [
    ("mixed_pacing", 0.678),
    ("mixed_pacing", 0.606),
    ("mixed_pacing_six", 0.606),
    ("burst_gap", 0.678),
    ("burst_gap", 0.606),
    ("burst_gap_six", 0.606),
    ("workload", 0.606),
    ("level_range", 0.678),
    ("level_range", 0.606),
    ("origin_image", 0.678),
    ("origin_image", 0.606),
    ("origin_tail", 0.678),
    ("origin_tail", 0.606),
    ("origin_tail_cell9", 0.678),
    ("origin_tail_cell9", 0.606),
    ("origin_tail_cell10", 0.678),
    ("origin_tail_cell10", 0.606),
    ("origin_tail_cell11", 0.678),
    ("origin_tail_cell11", 0.606),
    ("confirm_zero", 0.678),
    ("confirm_zero", 0.606),
    ("parser_word", 0.678),
    ("parser_word", 0.606),
    ("held_walk_origin", 0.678),
    ("held_walk_origin", 0.606),
    ("walk_origin_steady", 0.678),
    ("walk_origin_steady", 0.606),
    ("walk_origin_alternate", 0.678),
    ("walk_origin_alternate", 0.606),
    ("short_bursts", 0.678),
    ("short_bursts", 0.606),
    ("short_bursts_fast", 0.606),
    ("config_first_beat", 0.678),
    ("config_first_beat", 0.606),
    ("reassign_state", 0.678),
    ("reassign_state", 0.606),
    ("reassign_hold", 0.678),
    ("reassign_hold", 0.606),
    ("search_displace", 0.678),
    ("search_displace", 0.606),
    ("reset_read", 0.678),
    ("reset_read", 0.606),
]

# Cases that also check the parser's word register against its FIFO reads
WORD_CHECKED = ("parser_word",)

# Cases whose core resets must meet the lane's SSS read issue at least once
ISSUE_CHECKED = ("reset_read",)

# Listed misses, none at present: cases that drop carrier-ports. A run of
# these passes as a miss only when it fails with at least one drop and with
# no error of another kind than the drop and what follows from it (counts,
# and beams of a moved boundary).
LISTED_MISSES = ()
MISS_KINDS = re.compile(r"walk \d+: (carrier-ports dropped|profiles computed|carrier-ports received"
                        r"|\d+ x \(received - dropped\) - computed|beam not expected|no beam in slot)")

CASE_FILES = ("wave.hex", "stim.hex", "expect.hex")
KIT_CELLS = "tb/cells/kit_cells.v"
MONITOR = "scripts/half_margin.sv"
WORD_MONITOR = "scripts/parser_word_monitor.sv"
ISSUE_MONITOR = "scripts/reset_issue_monitor.sv"
HOOK = os.environ.get("SIMULATOR_HOOK", str(ROOT / "tools" / "simulator.sh"))


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/cases_extra")
    parser.add_argument("--source", default=str(ROOT),
                        help="tree whose design.json and RTL are simulated")
    parser.add_argument("--case", action="append", metavar="NAME:PERIOD_NS",
                        help="run these cases instead of the list")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300.0,
                        help="seconds for each run")
    parser.add_argument("--margins", action="store_true",
                        help="bind the RE buffer half monitor and print the least margin")
    return parser.parse_args()


def case_list(args):
    if not args.case:
        return CASES
    cases = []
    for item in args.case:
        name, _, period = item.partition(":")
        cases.append((name, float(period)))
    return cases


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

def sources(args):
    source = pathlib.Path(args.source).resolve()
    design = json.loads((source / "design.json").read_text())
    rtl = [str(source / name) for name in design["files"]]
    bench = [str(ROOT / name) for name in [KIT_CELLS] + design["bench"]["files"] + [WORD_MONITOR, ISSUE_MONITOR]]
    if args.margins:
        bench.append(str(ROOT / MONITOR))
    return design["bench"]["top"], rtl + bench


def build(args, build_dir):
    top, files = sources(args)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", str(args.threads),
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", top, "-Mdir", str(build_dir / "obj"),
               "-o", "sim"] + files
    log = build_dir / "build.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    simulator = build_dir / "obj" / "sim"
    if status != 0 or not simulator.exists():
        return None, f"build failed (exit {status}), see {log}"
    return simulator, ""


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_limited(command, run_dir, output, env, timeout):
    """Exit status of the command, or None after the time-out with its whole group ended."""
    process = subprocess.Popen(command, cwd=run_dir, stdout=output, stderr=subprocess.STDOUT,
                               env=env, start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None


def least_margin(lines):
    margins = [int(line.split(":")[1].split()[0]) for line in lines
               if line.startswith("HALF margin carrier-port")]
    return min(margins) if margins else None


def run_case(simulator, run_dir, name, period, four_state, args):
    missing = [f for f in CASE_FILES if not (ROOT / "tests" / "cases" / name / f).is_file()]
    if missing:
        return False, f"case files missing: {', '.join(missing)}", 0.0

    # The four-state simulator writes its own log through the hook
    plusargs = [f"+test={name}", f"+period_ns={period}"]
    if name in WORD_CHECKED:
        plusargs.append("+parser_word_check")
    if name in ISSUE_CHECKED:
        plusargs.append("+reset_issue_check")
    env = dict(os.environ, SIMULATOR_THREADS="1")
    log = run_dir.parent / f"{name}_{period:.3f}{'_four_state' if four_state else ''}.log"
    log.unlink(missing_ok=True)
    start = time.monotonic()
    if four_state:
        top, files = sources(args)
        command = ["bash", "-c", 'source "$0" && simulate_four_state "$@"', HOOK, top,
                   str(log), "--"] + files + plusargs
        status = run_limited(command, run_dir, subprocess.DEVNULL, env, args.timeout)
    else:
        command = [str(simulator), "+verilator+seed+1"] + plusargs
        with open(log, "w") as handle:
            status = run_limited(command, run_dir, handle, env, args.timeout)
    seconds = time.monotonic() - start

    if status is None:
        return False, f"no verdict after {args.timeout:g} s, see {log}", seconds
    if not log.is_file():
        return False, f"no log {log}, exit status {status}", seconds
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if "%Error" in line or line.startswith("ERROR:")]
    fails = [line for line in verdicts if line.startswith("BENCH FAIL")]
    margin = least_margin(lines) if args.margins else None
    note = f", least half margin {margin} cycles" if margin is not None else ""

    if status != 0:
        return False, f"exit status {status}, see {log}", seconds
    if name in LISTED_MISSES:
        return listed_miss(lines, fails, log, seconds)
    if fails:
        return False, fails[0] + note, seconds
    if errors:
        return False, f"{errors[0]}, see {log}", seconds
    if "BENCH PASS" not in verdicts:
        return False, f"no BENCH PASS line, see {log}", seconds
    if name in ISSUE_CHECKED:
        return issue_check(lines, log, note, seconds)
    return True, "BENCH PASS" + note, seconds


def issue_check(lines, log, note, seconds):
    counts = [re.match(r"RESET issues: (\d+) core resets, (\d+) while feeding, (\d+) with an SSS read issued",
                       line) for line in lines if line.startswith("RESET issues:")]
    if len(counts) != 1 or counts[0] is None:
        return False, f"no single count of core resets at read issues, see {log}", seconds
    resets, feeding, sss = (int(value) for value in counts[0].groups())
    if sss == 0:
        return False, f"no core reset met an SSS read issue ({resets} resets, {feeding} while feeding), see {log}", seconds
    return True, f"BENCH PASS, {sss} of {resets} core resets at an SSS read issue" + note, seconds


def listed_miss(lines, fails, log, seconds):
    reported = [line for line in lines if line.startswith("ERROR")]
    drops = [line for line in reported if "carrier-ports dropped" in line]
    other = [line for line in reported if not MISS_KINDS.search(line)]
    if not fails:
        return False, f"listed miss passes, so take it off the list, see {log}", seconds
    if not drops:
        return False, f"listed miss fails without a drop: {fails[0]}", seconds
    if other:
        return False, f"listed miss fails on another kind: {other[0]}", seconds
    return True, f"MISS as listed, {len(drops)} walks with drops, {len(reported)} errors", seconds


def main():
    args = parse_args()
    build_dir = pathlib.Path(args.build).resolve()
    run_dir = build_dir / "run"
    (run_dir / "tests").mkdir(parents=True, exist_ok=True)
    link = run_dir / "tests" / "cases"
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to(ROOT / "tests" / "cases")

    cases = case_list(args)
    simulator, reason = build(args, build_dir)
    if simulator is None:
        print(f"FAIL build: {reason}")
        print(f"cases-extra: 0 passed, {2 * len(cases)} failed")
        return 1

    runs = [(name, period, four_state) for name, period in cases for four_state in (False, True)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = [pool.submit(run_case, simulator, run_dir, name, period, four_state, args)
                for name, period, four_state in runs]
        results = [job.result() for job in jobs]

    passed = 0
    for (name, period, four_state), (ok, message, seconds) in zip(runs, results):
        passed += ok
        kind = "four-state" if four_state else "two-state"
        print(f"{'PASS' if ok else 'FAIL'}  {name:18s} {period * 1000:.0f} ps  {kind:10s}"
              f"  {seconds:5.1f} s  {message}")
    print(f"cases-extra: {passed} passed, {len(runs) - passed} failed")
    return 0 if passed == len(runs) and runs else 1


if __name__ == "__main__":
    sys.exit(main())
