# ============================================================================
# scan_shift.py : shift simulation of every scan chain in a netlist
# ============================================================================

import argparse
import hashlib
import os
import random
import re
import shutil
import signal
import subprocess
import sys

CHAINS = 80
WINDOW = 128
MATCH_MIN = 32
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KIT_FILES = ("AO", "INVBUF", "OA", "SIMPLE")

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
results = []
prefix = ""


def verdict(ok, item, detail):
    results.append((ok, item))
    print(f"{prefix}{'PASS' if ok else 'FAIL'}  {item}  {detail}", flush=True)
    return ok


def finish():
    passed = sum(ok for ok, _ in results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


def run(command, log, timeout, env=None):
    """Return an error text, or None when the command exits 0."""
    # A session of its own, so that a time-out also ends the compilers that
    # the build starts
    try:
        with open(log, "w") as out:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, env=env,
                                       start_new_session=True)
            try:
                status = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                return f"timed out after {timeout} s (log {log})"
    except OSError as error:
        return f"cannot start {command[0]}: {error}"
    if status != 0:
        return f"exit {status} (log {log})"
    return None


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

def read_chains(report, order):
    chains = {}
    with open(report) as lines:
        header = lines.readline()
        if not header.split()[:3] == ["chain", "domain", "flops"]:
            raise ValueError(f"{report}: no header line")
        for number, line in enumerate(lines, 2):
            if not line.strip():
                continue
            match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+) / (\S+)\s*$", line)
            if not match:
                raise ValueError(f"{report}:{number}: unparsed line: {line.strip()}")
            index = int(match.group(1))
            if index in chains:
                raise ValueError(f"{report}:{number}: chain {index} listed twice")
            chains[index] = {"domain": match.group(2), "length": int(match.group(3)), "members": []}
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{report}: chains {sorted(chains)[:3]}... are not 0 to {CHAINS - 1}")

    with open(order) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) not in chains:
                raise ValueError(f"{order}:{number}: unparsed line: {line.strip()}")
            chains[int(fields[0])]["members"].append(fields[2])
    return chains


# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------

def netlist_masters(netlist):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(netlist) as lines:
        for line in lines:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def write_models(platform, work, flavours):
    """Run-time copies of the kit's RVT models under each flavour's names."""
    models = os.path.join(work, "models")
    os.makedirs(models, exist_ok=True)
    stdcell = os.path.join(platform, "verilog", "stdcell")
    files = []
    for flavour in sorted(flavours):
        for kind in KIT_FILES:
            found = [name for name in os.listdir(stdcell)
                     if name.startswith(f"asap7sc7p5t_{kind}_RVT_TT") and name.endswith(".v")]
            if len(found) != 1:
                raise FileNotFoundError(f"{stdcell}: no single {kind} RVT model file")
            with open(os.path.join(stdcell, found[0])) as source:
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read())
            target = os.path.join(models, f"{kind}_{flavour}.v")
            with open(target, "w") as out:
                out.write(text)
            files.append(target)

        with open(os.path.join(root, "tb", "cells", "netlist_sequential.v")) as source:
            text = re.sub(r"_ASAP7_75t_L\b", f"_ASAP7_75t_{flavour}", source.read())
        target = os.path.join(models, f"sequential_{flavour}.v")
        with open(target, "w") as out:
            out.write(text)
        files.append(target)

    # The sequential tables stay out, since Verilator cannot read them and
    # the sequential cells have models of their own
    guards = set()
    for name in os.listdir(stdcell):
        if name.endswith(".v"):
            with open(os.path.join(stdcell, name)) as source:
                guards.update(re.findall(r"`ifdef\s+(_udp_def_\w+)", source.read()))
    return files, sorted(guards)


def model_names(files):
    names = set()
    for path in files:
        with open(path) as source:
            names.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    return names


# ----------------------------------------------------------------------------
# Broken copy for the self-test
# ----------------------------------------------------------------------------

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def si_connection(text, instance):
    found = re.search(r"\s" + re.escape(escaped(instance).strip()) + r"\s*\(", text)
    if not found:
        raise ValueError(f"instance {instance} not found in the netlist")
    start = found.start()
    end = text.index(");", start)
    match = re.search(r"\.SI\(\s*(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\)", text[start:end])
    if not match:
        raise ValueError(f"instance {instance} has no SI connection")
    return start + match.start(1), start + match.end(1), match.group(1)


def break_chain(netlist, target, chain, members):
    """Feed the middle flop from its predecessor's scan input, so that the
    chain is one flop short."""
    with open(netlist) as source:
        text = source.read()
    middle = len(members) // 2
    _, _, skipped_input = si_connection(text, members[middle - 1])
    begin, end, _ = si_connection(text, members[middle])
    with open(target, "w") as out:
        out.write(text[:begin] + skipped_input + text[end:])
    return f"chain {chain}: SI of {members[middle]} moved to the net on the SI of {members[middle - 1]}"


# ----------------------------------------------------------------------------
# Simulation and verdicts
# ----------------------------------------------------------------------------

def stimulus_bits(chain, cycles):
    generator = random.Random(7919 * (chain + 1))
    return [generator.getrandbits(1) for _ in range(cycles)]


def judge_chain(chain, info, stimulus, record, cycles):
    length = info["length"]
    column = CHAINS - 1 - chain
    seen = [int(line[column]) for line in record]
    parity = length & 1

    def matches(delay, inverted):
        return all(seen[t] == stimulus[t - delay] ^ inverted for t in range(delay, cycles))

    name = f"chain {chain}"
    label = f"{info['domain']} {length} flops"
    if length + MATCH_MIN <= cycles and matches(length, parity):
        return verdict(True, name, f"{label}: pattern out after exactly {length} shifts, "
                       f"{'inverted' if parity else 'true'}")

    found = [(delay, inverted) for delay in range(0, cycles - MATCH_MIN + 1) for inverted in (0, 1)
             if matches(delay, inverted)]
    if found:
        delay, inverted = found[0]
        detail = f"pattern out after {delay} shifts, {'inverted' if inverted else 'true'}"
    else:
        detail = "pattern never seen at scan_out"
    return verdict(False, name, f"{label}: {detail}; expected {length} shifts, "
                   f"{'inverted' if parity else 'true'}")


def check(arguments, netlist, work):
    try:
        chains = read_chains(arguments.chain_report, arguments.chain_order)
    except (OSError, ValueError) as error:
        return verdict(False, "chain report", str(error))
    total = sum(info["length"] for info in chains.values())
    listed = [info for info in chains.values() if len(info["members"]) != info["length"]]
    if not verdict(not listed, "chain report", f"{CHAINS} chains, {total} flops, "
                   f"longest {max(info['length'] for info in chains.values())}, "
                   f"order file {'agrees' if not listed else 'disagrees'}"):
        return False

    try:
        masters = netlist_masters(netlist)
        flavours = {CELL_SUFFIX.search(name).group(1) for name in masters if CELL_SUFFIX.search(name)}
        model_files, guards = write_models(arguments.platform, work, flavours)
    except (OSError, ValueError) as error:
        return verdict(False, "cell models", str(error))
    macro_files = sorted(os.path.join(root, "tb", "macros", name)
                         for name in os.listdir(os.path.join(root, "tb", "macros")) if name.endswith(".sv"))
    missing = sorted(set(masters) - model_names(model_files + macro_files))
    scan_flops = sum(count for name, count in masters.items() if name.startswith("SDFH"))
    if not verdict(not missing, "cell models", f"{len(masters)} masters in {sum(masters.values())} "
                   f"instances, flavours {' '.join(sorted(flavours))}"
                   + (f", no model for {' '.join(missing)}" if missing else "")):
        return False
    if not verdict(scan_flops == total, "scan flops", f"{scan_flops} in the netlist, {total} in the chains"):
        return False

    # Build, reused while its inputs stay the same
    testbench = os.path.join(root, "tb", "scan", "tb_scan_shift.sv")
    sources = model_files + macro_files + [netlist, testbench]
    digest = hashlib.sha1()
    for path in sources:
        with open(path, "rb") as source:
            digest.update(source.read())
    binary_dir = os.path.join(work, "obj")
    stamp = os.path.join(binary_dir, "inputs.sha1")
    binary = os.path.join(binary_dir, "tb_scan_shift")
    reused = os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest()
    if not reused:
        shutil.rmtree(binary_dir, ignore_errors=True)
        command = [arguments.verilator, "--binary", "--timing", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
                   "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.threads),
                   "-Mdir", binary_dir, "-o", "tb_scan_shift", "--top-module", "tb_scan_shift"]
        command += [f"+define+{guard}" for guard in guards] + sources
        error = run(command, os.path.join(work, "build.log"), arguments.build_timeout)
        if error:
            return verdict(False, "build", error)
        with open(stamp, "w") as out:
            out.write(digest.hexdigest())
    verdict(True, "build", f"{os.path.relpath(binary, root)}{' (inputs unchanged, reused)' if reused else ''}")

    # Flush
    longest = max(info["length"] for info in chains.values())
    cycles = longest + WINDOW
    patterns = {chain: stimulus_bits(chain, cycles) for chain in chains}
    stimulus_file = os.path.join(work, "stimulus.txt")
    record_file = os.path.join(work, "record.txt")
    with open(stimulus_file, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    if os.path.exists(record_file):
        os.remove(record_file)
    error = run([binary, f"+stimulus={stimulus_file}", f"+record={record_file}", f"+cycles={cycles}",
                 "+verilator+rand+reset+2", "+verilator+seed+11"],
                os.path.join(work, "run.log"), arguments.run_timeout)
    if error:
        return verdict(False, "shift run", error)
    try:
        with open(record_file) as source:
            record = [line.strip() for line in source]
    except OSError as error:
        return verdict(False, "shift run", f"no record: {error}")
    bad = [number for number, line in enumerate(record, 1) if not re.fullmatch(r"[01]{80}", line)]
    if len(record) != cycles or bad:
        return verdict(False, "shift run", f"{len(record)} of {cycles} cycles recorded"
                       + (f", unparsed line {bad[0]}" if bad else ""))
    verdict(True, "shift run", f"{cycles} shifts of clk_shift at 10 ns, test_mode and scan_en high")

    for chain in range(CHAINS):
        judge_chain(chain, chains[chain], patterns[chain], record, cycles)
    return all(ok for ok, _ in results)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def pick_netlist(arguments, work):
    """The routed netlist, else one written from the placed DEF."""
    if os.path.exists(arguments.routed_netlist):
        return arguments.routed_netlist, "routed"
    if not os.path.exists(arguments.placed_def):
        raise FileNotFoundError(f"neither {arguments.routed_netlist} nor {arguments.placed_def} exists")
    netlist = os.path.join(work, "ssbm_placed.v")
    environment = dict(os.environ, PLATFORM_DIR=arguments.platform, DEF_FILE=arguments.placed_def,
                       VERILOG_FILE=netlist)
    error = run([arguments.openroad, "-no_init", "-no_splash", "-exit",
                 os.path.join(root, "scripts", "def_netlist.tcl")],
                os.path.join(work, "def_netlist.log"), arguments.build_timeout, environment)
    if error or not os.path.exists(netlist):
        raise RuntimeError(f"netlist from {arguments.placed_def}: {error or 'not written'}")
    return netlist, "placed"


def main():
    global prefix
    parser = argparse.ArgumentParser(description="Scan shift simulation of the layout's last netlist.")
    parser.add_argument("--routed-netlist", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--chain-report", required=True)
    parser.add_argument("--chain-order", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    parser.add_argument("--break-chain", type=int, help="a copy with this chain broken, which must fail")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    try:
        netlist, stage = pick_netlist(arguments, work)
    except (OSError, RuntimeError) as error:
        verdict(False, "netlist", str(error))
        return finish()

    if arguments.break_chain is not None:
        try:
            chains = read_chains(arguments.chain_report, arguments.chain_order)
            broken = os.path.join(work, "ssbm_broken.v")
            change = break_chain(netlist, broken, arguments.break_chain,
                                 chains[arguments.break_chain]["members"])
        except (OSError, ValueError, KeyError) as error:
            verdict(False, "broken copy", str(error))
            return finish()
        print(f"Broken copy of the {stage} netlist, {change}")
        prefix = "bad input  "
        verdict(True, "netlist", f"{os.path.relpath(broken, root)} ({stage}, chain {arguments.break_chain} broken)")
        check(arguments, broken, work)
        prefix = ""
        inner = results[:]
        results.clear()
        failed = [item for ok, item in inner if not ok]
        chains_judged = sum(item.startswith("chain ") and item != "chain report" for _, item in inner)
        verdict(failed == [f"chain {arguments.break_chain}"] and chains_judged == CHAINS, "selftest",
                f"the broken copy fails {', '.join(failed) or 'nothing'}, expected chain {arguments.break_chain} "
                f"alone ({chains_judged} chains judged)")
        return finish()

    verdict(True, "netlist", f"{os.path.relpath(netlist, root)} ({stage})")
    check(arguments, netlist, work)
    return finish()


if __name__ == "__main__":
    sys.exit(main())
