# ============================================================================
# reset_x.py : four-state reset simulation of the RTL and netlist
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

OUTPUT_ITEMS = ("rpt_tvalid", "rpt_tlast", "scan_out", "rpt_tdata", "no_traffic")
PROBE_ITEM = "output_stage"
KIT_FILES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
results = []
prefix = ""


def verdict(ok, item, detail):
    results.append((ok, item))
    print(f"{prefix}{'PASS' if ok else 'FAIL'}  {item}  {detail}", flush=True)
    return ok


def rtl_files(listing, base):
    with open(listing) as lines:
        names = [line.strip() for line in lines if line.strip() and not re.match(r"\s*(#|//)", line)]
    return [os.path.join(base, name) for name in names]


def kit_models(platform, work):
    """Run-time copies of the kit's RVT models under the LVT names that the
    netlist uses."""
    stdcell = os.path.join(platform, "verilog", "stdcell")
    models = os.path.join(work, "models")
    os.makedirs(models, exist_ok=True)
    files = []
    for kind in KIT_FILES:
        found = [name for name in os.listdir(stdcell)
                 if name.startswith(f"asap7sc7p5t_{kind}_RVT_TT") and name.endswith(".v")]
        if len(found) != 1:
            raise FileNotFoundError(f"{stdcell}: no single {kind} RVT model file")
        with open(os.path.join(stdcell, found[0])) as source:
            text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", source.read())
        target = os.path.join(models, f"{kind}_L.v")
        with open(target, "w") as out:
            out.write(text)
        files.append(target)
    return files


def simulate(arguments, kind, label, files, defines, work):
    log = os.path.join(work, f"{label}.log")
    command = (f". {arguments.hook} && simulate_reset_x {kind} {log} {arguments.timeout} "
               + " ".join(defines) + " -- " + " ".join(files))
    try:
        status = subprocess.run(["bash", "-c", command], cwd=root, timeout=arguments.timeout + 60).returncode
    except subprocess.TimeoutExpired:
        return verdict(False, f"{label} run", f"timed out after {arguments.timeout} s")
    if status == 124 or status == 137:
        return verdict(False, f"{label} run", f"timed out after {arguments.timeout} s (log {log})")

    found = {}
    ended = False
    window = None
    try:
        with open(log) as lines:
            for line in lines:
                if not line.startswith("CHECK "):
                    continue
                text = line[6:].strip()
                match = re.match(r"^(\w+) (ok|bad) (.*)$", text)
                if text == "end":
                    ended = True
                elif text.startswith("window "):
                    window = text
                elif match:
                    found[match.group(1)] = (match.group(2) == "ok", match.group(3))
                else:
                    return verdict(False, f"{label} run", f"unparsed line: {line.strip()}")
    except OSError as error:
        return verdict(False, f"{label} run", f"no log: {error}")
    if status != 0 or not ended:
        return verdict(False, f"{label} run", f"exit {status}, {'ended' if ended else 'no end line'} (log {log})")
    verdict(True, f"{label} run", window or "no window line")

    expected = OUTPUT_ITEMS + ((PROBE_ITEM,) if "OUTPUT_STAGE_PROBES" in defines else ())
    for item in expected:
        if item not in found:
            verdict(False, f"{label} {item}", "no result in the log")
        else:
            verdict(found[item][0], f"{label} {item}", found[item][1])
    return True


def check(arguments, work, rtl_base, netlist):
    common = [os.path.join(root, "tb", "macros", name)
              for name in sorted(os.listdir(os.path.join(root, "tb", "macros"))) if name.endswith(".sv")]
    testbench = os.path.join(root, "tb", "reset", "tb_reset_x.sv")

    try:
        sources = rtl_files(os.path.join(rtl_base, "rtl", "files.f"), rtl_base)
    except OSError as error:
        return verdict(False, "rtl run", f"no file list: {error}")
    cells = os.path.join(root, "tb", "cells", "kit_cells.v")
    simulate(arguments, "rtl", "rtl", [cells] + common + sources + [testbench], ["OUTPUT_STAGE_PROBES"], work)

    if netlist is None:
        return
    if not os.path.exists(netlist):
        verdict(False, "netlist run", f"{netlist} does not exist")
        return
    try:
        models = kit_models(arguments.platform, work)
    except OSError as error:
        verdict(False, "netlist run", str(error))
        return
    simulate(arguments, "netlist", "netlist", models + common + [netlist, testbench], [], work)


def main():
    global prefix
    parser = argparse.ArgumentParser(description="Four-state reset simulation from an unknown start.")
    parser.add_argument("--hook", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--bad-patch", help="run a patched copy of the RTL, which must fail")
    parser.add_argument("--bad-item", default=PROBE_ITEM)
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    arguments.hook = os.path.abspath(arguments.hook)
    if not os.path.exists(arguments.hook):
        verdict(False, "hook", f"{arguments.hook} does not exist")
    elif arguments.bad_patch is None:
        check(arguments, work, root, os.path.abspath(arguments.netlist))
    else:
        # Patched copy in the work folder, never in rtl/
        copy = os.path.join(work, "patched")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(os.path.join(root, "rtl"), os.path.join(copy, "rtl"))
        patch = subprocess.run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(arguments.bad_patch)],
                               capture_output=True, text=True)
        if patch.returncode != 0:
            verdict(False, "bad input", f"patch failed: {patch.stdout.strip()} {patch.stderr.strip()}")
        else:
            prefix = "bad input  "
            check(arguments, work, copy, None)
            prefix = ""
            inner = dict((item, ok) for ok, item in results)
            failed = [item for item, ok in inner.items() if not ok]
            results.clear()
            verdict(inner.get("rtl run", False) and failed == [f"rtl {arguments.bad_item}"], "selftest",
                    f"{os.path.basename(arguments.bad_patch)} fails {', '.join(failed) or 'nothing'}, "
                    f"expected rtl {arguments.bad_item} alone")

    passed = sum(ok for ok, _ in results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if results and passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
