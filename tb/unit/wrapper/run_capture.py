#!/usr/bin/env python3
# ============================================================================
# run_capture.py : macro clock pulses of the netlist in capture mode
# ============================================================================
import argparse
import hashlib
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_shift as S

LINE = re.compile(r"^CAPTURE (\S+) (\S+) gated=([01]) pulses=(\d+) edges=(\d+) enabled=(\d+) missed=(\d+) "
                  r"unenabled=(\d+) doubled=(\d+) shift_pulses=(\d+) shift_edges=(\d+)$")
ROOT_LINE = re.compile(r"^CAPTURE root rounds=(\d+) capture_pulses=(\d+) windows_without_two_pulses=(\d+)$")
PINS = 23
FIELDS = ("pulses", "edges", "enabled", "missed", "unenabled", "doubled", "shift_pulses", "shift_edges")

# The read gate of this register file is held open in the copy that must fail
BAD_GATE = "u_fft.u_stage1.g_ram128.u_ram.g_gated.u_rgate.u_gate"
BAD_PIN = ("u_fft.u_stage1.g_ram128.u_ram.u_macro", "rclk")


def open_gate(netlist, target, instance):
    with open(netlist) as source:
        text = source.read()
    pattern = re.compile(r"(\\" + re.escape(instance) + r"\s*\([^;]*?\.ENA\()[^)]*(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b1\g<2>", text, count=1)
    if count != 1:
        raise ValueError(f"{netlist}: no ENA pin on {instance}")
    with open(target, "w") as out:
        out.write(text)


def build(arguments, netlist, work):
    masters = S.netlist_masters(netlist)
    flavours = {S.CELL_SUFFIX.search(name).group(1) for name in masters if S.CELL_SUFFIX.search(name)}
    model_files, guards = S.write_models(arguments.platform, work, flavours)
    macro_dir = os.path.join(ROOT, "tb", "macros")
    macro_files = sorted(os.path.join(macro_dir, name) for name in os.listdir(macro_dir) if name.endswith(".sv"))
    missing = sorted(set(masters) - S.model_names(model_files + macro_files))
    if missing:
        raise RuntimeError("no model for " + " ".join(missing))
    sources = model_files + macro_files + [netlist, os.path.join(HERE, "tb_capture.sv")]

    # Reused while its inputs stay the same, since the build takes minutes
    digest = hashlib.sha1()
    for path in sources:
        with open(path, "rb") as source:
            digest.update(source.read())
    binary_dir = os.path.join(work, "obj")
    binary = os.path.join(binary_dir, "tb_capture")
    stamp = os.path.join(binary_dir, "inputs.sha1")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        return binary
    command = [arguments.verilator, "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.threads),
               "-Mdir", binary_dir, "-o", "tb_capture", "--top-module", "tb_capture"]
    command += [f"+define+{guard}" for guard in guards]
    command += sources
    error = S.run(command, os.path.join(work, "build.log"), arguments.build_timeout)
    if error:
        raise RuntimeError("build " + error)
    with open(stamp, "w") as out:
        out.write(digest.hexdigest())
    return binary


def simulate(arguments, binary, work):
    """Counts of each pin over every seed, and the problems met."""
    totals = {}
    problems = []
    for seed in range(1, arguments.seeds + 1):
        log = os.path.join(work, f"seed{seed}.log")
        error = S.run([binary, f"+rounds={arguments.rounds}", "+verilator+rand+reset+2",
                       f"+verilator+seed+{seed}"], log, arguments.run_timeout)
        if error:
            problems.append(f"seed {seed}: {error}")
            continue
        pins = 0
        root = None
        with open(log) as lines:
            for line in lines:
                match = LINE.match(line.strip())
                if match:
                    pins += 1
                    key = (match.group(1), match.group(2))
                    entry = totals.setdefault(key, dict(gated=int(match.group(3)), **{f: 0 for f in FIELDS}))
                    for index, field in enumerate(FIELDS):
                        entry[field] += int(match.group(4 + index))
                elif line.startswith("CAPTURE root"):
                    root = ROOT_LINE.match(line.strip())
        if pins != PINS or root is None:
            problems.append(f"seed {seed}: {pins} pin lines of {PINS}, root line {'found' if root else 'missing'}")
        elif int(root.group(3)) != 0:
            problems.append(f"seed {seed}: {root.group(3)} capture windows without two pulses at the root")
    return totals, problems


def judge(totals):
    """Failed pins, and a table line for each pin."""
    failed = []
    lines = []
    for (instance, pin), entry in sorted(totals.items()):
        if entry["gated"]:
            # A pin must be seen both enabled and idle to show its gate
            ok = (entry["missed"] == 0 and entry["unenabled"] == 0 and entry["doubled"] == 0
                  and 0 < entry["enabled"] < entry["pulses"])
        else:
            ok = entry["edges"] == entry["pulses"] > 0 and entry["doubled"] == 0
        if not ok:
            failed.append((instance, pin))
        lines.append("%-58s %-4s %5s %7d %7d %7d %6d %9d %7d %7d  %s" % (
            instance, pin, "yes" if entry["gated"] else "no", entry["pulses"], entry["edges"], entry["enabled"],
            entry["missed"], entry["unenabled"], entry["shift_pulses"], entry["shift_edges"],
            "pass" if ok else "FAIL"))
    return failed, lines


def main():
    parser = argparse.ArgumentParser(description="Macro clock pulses of a netlist in capture mode.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "synth", "ssbm.v"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "capture"))
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seeds", type=int, default=256)
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--build-timeout", type=int, default=2400)
    parser.add_argument("--run-timeout", type=int, default=600)
    parser.add_argument("--bad", action="store_true", help="a copy with one read gate held open, which must fail")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.abspath(arguments.netlist)
    try:
        if arguments.bad:
            copy = os.path.join(work, "ssbm_open_gate.v")
            open_gate(netlist, copy, BAD_GATE)
            netlist = copy
        binary = build(arguments, netlist, work)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL capture pulses: {error}")
        return 1

    totals, problems = simulate(arguments, binary, work)
    failed, lines = judge(totals)
    print("%-58s %-4s %5s %7s %7s %7s %6s %9s %7s %7s  %s" % (
        "instance", "pin", "gated", "pulses", "edges", "enabled", "missed", "unenabled", "shift", "s_edges",
        "verdict"))
    print("\n".join(lines))
    for problem in problems:
        print(f"problem: {problem}")
    if len(totals) != PINS:
        problems.append(f"{len(totals)} pins of {PINS}")

    print(f"netlist {netlist}, {arguments.seeds} seeds of {arguments.rounds} captures")
    if arguments.bad:
        ok = failed == [BAD_PIN] and not problems
        print(f"{'PASS' if ok else 'FAIL'} capture pulses, bad input: failed pins "
              f"{', '.join(' '.join(pin) for pin in failed) or 'none'}, expected {' '.join(BAD_PIN)} alone")
        return 0 if ok else 1
    if failed or problems:
        print(f"FAIL capture pulses: {len(failed)} pins failed, {len(problems)} problems")
        return 1
    print("PASS capture pulses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
