#!/usr/bin/env python3
# ============================================================================
# check_views.py : read every hand-off view back, fail on any
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "capture")
GRADES = ("ssbm", "ssbm_fast")
CORE_PERIODS = {"ssbm": "678", "ssbm_fast": "606"}
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_LAYERS = {"M9"}
SESSION_SECONDS = 900

here = os.path.dirname(os.path.abspath(__file__))


def views_list():
    views = [("netlist", "ssbm.v", None), ("gds", "ssbm.gds", None), ("lef", "ssbm.lef", None)]
    views += [("sdc", f"{grade}_{mode}.sdc", mode) for grade in GRADES for mode in MODES]
    views += [("liberty", f"ssbm_{corner}.lib", corner) for corner in CORNERS]
    views += [("liberty", f"ssbm_capture_{corner}.lib", corner) for corner in CORNERS]
    views += [("spef", f"ssbm_{corner}.spef", corner) for corner in CORNERS]
    views += [("chains", "ssbm_scan_chains.rpt", None), ("order", "ssbm_scan_order.txt", None)]
    return views


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------


def session(args, kind, path, corner, log_name):
    """Run one reading of check_views.tcl and return its VIEW lines and any problem."""
    tool = args.openroad if kind == "lef" else args.sta
    if not tool or not shutil.which(tool):
        return {}, [f"no timer to run ({tool or 'unset'})"]
    env = dict(os.environ)
    env.update(VIEW_STEP=kind, VIEW_FILE=path, VIEW_CORNER=corner or "slow",
               NETLIST_FILE=os.path.join(args.views, "ssbm.v"),
               PLATFORM_DIR=args.platform, TECH_LEF=args.tech_lef)
    command = [tool, "-no_splash", "-no_init", "-exit", os.path.join(here, "check_views.tcl")]
    try:
        run = subprocess.run(command, env=env, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=SESSION_SECONDS)
        text, code = run.stdout, run.returncode
    except subprocess.TimeoutExpired as expired:
        text, code = (expired.stdout or b"").decode(errors="replace"), "time-out"
    with open(os.path.join(args.logs, log_name), "w") as log:
        log.write(text)

    problems = []
    lines = text.splitlines()
    begin = next((index for index, line in enumerate(lines) if line == "VIEW begin"), None)
    if code != 0:
        problems.append(f"exit {code}")
    if begin is None or "VIEW ok" not in lines:
        problems.append("reading did not end")
    results = {}
    for line in lines[begin or 0:]:
        if line.startswith("VIEW "):
            words = line.split()
            results.setdefault(words[1], []).append(" ".join(words[2:]))
        elif re.search(r"\b(Error|ERROR)\b", line):
            problems.append(line.strip())
    if kind == "sdc":
        read_end = next((index for index, line in enumerate(lines) if line == "VIEW read"), len(lines))
        problems += [line.strip() for line in lines[begin or 0:read_end] if re.search(r"\bWarning\b", line)]
    elif kind in ("liberty", "lef", "spef"):
        problems += [line.strip() for line in lines[begin or 0:] if re.search(r"\b(Warning|WARNING)\b", line)]
    return results, problems


def number(results, key):
    try:
        return int(results[key][0])
    except (KeyError, IndexError, ValueError):
        return None


def check_gds(path):
    try:
        import klayout.db as db
    except ImportError:
        return ["no klayout module in this Python"]
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        return [f"stream reader: {error}"]
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["ssbm"]:
        return [f"top cells {tops}, not ssbm alone"]
    top = layout.cell("ssbm")
    if top.bbox().empty() or not any(not top.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes()):
        return ["top cell ssbm is empty"]
    return []


SCAN_CHAINS = 80


def check_chains(views, name):
    """The chain table and the flop order agree, chain by chain."""
    table = {}
    with open(os.path.join(views, "ssbm_scan_chains.rpt")) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("chain"):
        return ["no chain table header"]
    for line in lines[1:]:
        fields = line.split()
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            return [f"unparsed chain line: {line[:60]}"]
        table[int(fields[0])] = int(fields[2])
    if sorted(table) != list(range(SCAN_CHAINS)):
        return [f"{len(table)} chains, not {SCAN_CHAINS}"]
    if name == "ssbm_scan_chains.rpt":
        return []
    counts = {}
    with open(os.path.join(views, name)) as order:
        for line in order:
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                return [f"unparsed order line: {line.strip()[:60]}"]
            counts[int(fields[0])] = counts.get(int(fields[0]), 0) + 1
    if counts != table:
        return ["flop order disagrees with the chain table"]
    return []


def check(args, kind, name, corner, ports):
    path = os.path.join(args.views, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return ["missing or empty"], None
    if kind == "gds":
        return check_gds(path), None
    if kind in ("chains", "order"):
        try:
            return check_chains(args.views, name), None
        except OSError as error:
            return [str(error)], None

    results, problems = session(args, kind, path, corner, name + ".log")
    if kind == "netlist":
        if not number(results, "ports") or not number(results, "instances"):
            problems.append("no ports or instances after link_design")
        return problems, number(results, "ports")
    if kind in ("liberty", "lef") and ports is not None and number(results, "pins") != ports:
        problems.append(f"{number(results, 'pins')} pins against {ports} ports of the netlist")
    if kind == "lef":
        layers = {layer for entry in results.get("signal_layers", []) for layer in entry.split(",")}
        if not layers or not layers <= SIGNAL_LAYERS:
            problems.append(f"signal pins on {sorted(layers)}")
        supplies = dict(entry.split(" ", 1) for entry in results.get("supply", []))
        if sorted(supplies) != ["VDD", "VSS"] or any(set(value.split(",")) != SUPPLY_LAYERS for value in supplies.values()):
            problems.append(f"supply pins {supplies}")
    if kind == "sdc" and number(results, "clocks") != 3:
        problems.append(f"{number(results, 'clocks')} clocks")
    if kind == "sdc":
        grade = name.rsplit("_", 1)[0]
        period = results.get("core_period", ["none"])[0]
        if period != CORE_PERIODS[grade]:
            problems.append(f"clk_core period {period} ps, the grade's is {CORE_PERIODS[grade]}")
    if kind == "spef" and number(results, "unannotated_loaded") != 0:
        problems.append(f"{number(results, 'unannotated_loaded')} loaded nets without parasitics")
    return problems, None


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sta", default=shutil.which("sta"))
    parser.add_argument("--openroad", default=shutil.which("openroad"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    args.tech_lef = os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")
    os.makedirs(args.logs, exist_ok=True)

    views = views_list()
    outcome = {}
    netlist_problems, ports = check(args, "netlist", "ssbm.v", None, None)
    outcome["ssbm.v"] = netlist_problems
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        futures = {name: pool.submit(check, args, kind, name, corner, ports)
                   for kind, name, corner in views if kind != "netlist"}
        for name, future in futures.items():
            outcome[name] = future.result()[0]

    print(f"{'View':<9} {'File':<24} {'Bytes':>12}  Read back")
    failed = 0
    for kind, name, _ in views:
        path = os.path.join(args.views, name)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        problems = outcome[name]
        failed += bool(problems)
        state = "ok" if not problems else "FAIL " + "; ".join(problems[:3])
        print(f"{kind:<9} {name:<24} {size:>12,}  {state}")
    print(f"views: {len(views) - failed} read back, {failed} failed (logs in {args.logs})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
