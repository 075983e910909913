# ============================================================================
# vt_share.py : threshold flavour counts and utilization of the layout
# ============================================================================

import argparse
import os
import re
import sys

SLVT_SHARE_MAX = 0.35
START_UTIL = 0.66
UTIL_TOLERANCE = 0.01
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

results = []
prefix = ""


def verdict(ok, item, detail):
    results.append((ok, item))
    print(f"{prefix}{'PASS' if ok else 'FAIL'}  {item}  {detail}", flush=True)
    return ok


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def lef_sizes(platform):
    sizes = {}
    lef_dir = os.path.join(platform, "lef")
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(lef_dir, name)) as lines:
            for line in lines:
                fields = line.split()
                if fields[:1] in (["MACRO"], ["SITE"]) and len(fields) > 1:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro and len(fields) >= 4 and fields[2] == "BY":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[:1] == ["END"] and macro and fields[1:2] == [macro]:
                    macro = None
    return sizes


def netlist_masters(netlist):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    with open(netlist) as lines:
        for line in lines:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        raise ValueError(f"{netlist}: no cell instances found")
    return counts


def read_def(path, sizes):
    """Masters and their counts, the rows' bounding box and the units."""
    counts = {}
    units = None
    core = None
    expected = None
    section = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                if units is None or fields[2] not in sizes or len(fields) < 13:
                    raise ValueError(f"{path}: unparsed line: {line.strip()}")
                x, y = float(fields[3]), float(fields[4])
                columns, rows = int(fields[7]), int(fields[9])
                step_x, step_y = float(fields[11]), float(fields[12])
                site_width, site_height = (size * units for size in sizes[fields[2]])
                width = (columns - 1) * step_x + site_width
                height = (rows - 1) * step_y + site_height
                box = (x, y, x + width, y + height)
                core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                                 max(core[2], box[2]), max(core[3], box[3]))
            elif fields[0] == "COMPONENTS":
                section = "components"
                expected = int(fields[1])
            elif fields[:2] == ["END", "COMPONENTS"]:
                break
            elif section == "components" and fields[0] == "-":
                counts[fields[2]] = counts.get(fields[2], 0) + 1
    if units is None or core is None or expected is None:
        raise ValueError(f"{path}: units, rows or components missing")
    if sum(counts.values()) != expected:
        raise ValueError(f"{path}: {sum(counts.values())} components read, {expected} declared")
    return counts, core, units


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def vt_share(counts, source):
    flavours = {"SL": 0, "L": 0, "R": 0}
    macros = 0
    physical = 0
    unknown = []
    for master, count in counts.items():
        match = FLAVOUR.search(master)
        if PHYSICAL.match(master):
            physical += count
        elif match:
            flavours[match.group(1)] += count
        elif master.startswith(("fakeram", "fakeregfile")):
            macros += count
        else:
            unknown.append(master)
    if unknown:
        return verdict(False, "slvt_share", f"{source}: masters of no known flavour: {' '.join(sorted(unknown))}")
    cells = sum(flavours.values())
    share = flavours["SL"] / cells if cells else 1.0
    listing = ", ".join(f"{NAMES[key]} {flavours[key]}" for key in ("SL", "L", "R"))
    return verdict(cells > 0 and share <= SLVT_SHARE_MAX, "slvt_share",
                   f"{100 * share:.1f}% of {cells} cells, limit {100 * SLVT_SHARE_MAX:.0f}% "
                   f"({listing}; {macros} macros, {physical} taps and fill left out; {source})")


def utilization(path, sizes):
    counts, core, units = read_def(path, sizes)
    area = 0.0
    missing = [master for master in counts if master not in sizes]
    if missing:
        raise ValueError(f"{path}: no LEF size for {' '.join(sorted(missing)[:5])}")
    for master, count in counts.items():
        if not PHYSICAL.match(master):
            width, height = sizes[master]
            area += count * width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / (units * units)
    return area / core_area, area, core_area


def main():
    global prefix
    parser = argparse.ArgumentParser(description="Threshold flavour share and utilization of the layout.")
    parser.add_argument("--netlist", help="final netlist, read before the routed DEF")
    parser.add_argument("--routed-def", help="routed or final DEF")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--final-def", nargs="+", required=True, help="candidates, the first present is read")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--selftest", help="folder for a generated netlist with too many SLVT cells")
    arguments = parser.parse_args()

    if arguments.selftest:
        os.makedirs(arguments.selftest, exist_ok=True)
        bad = os.path.join(arguments.selftest, "slvt_heavy.v")
        with open(bad, "w") as out:
            out.write("module slvt_heavy (input a, output y);\n  wire [9:0] n;\n")
            for index in range(10):
                flavour = "SL" if index < 4 else "L"
                source = "a" if index == 0 else f"n[{index - 1}]"
                out.write(f"  BUFx2_ASAP7_75t_{flavour} u_buffer_{index} (.A({source}), .Y(n[{index}]));\n")
            out.write("  assign y = n[9];\nendmodule\n")
        prefix = "bad input  "
        try:
            vt_share(netlist_masters(bad), bad)
        except (OSError, ValueError) as error:
            verdict(False, "slvt_share", str(error))
        prefix = ""
        inner = results[:]
        results.clear()
        verdict(inner == [(False, "slvt_share")], "selftest",
                f"4 SLVT of 10 cells in {bad} {'fails' if not inner[0][0] else 'passes'} the share limit")
    else:
        # Vt share from the final netlist, else from the routed DEF
        try:
            if arguments.netlist and os.path.exists(arguments.netlist):
                vt_share(netlist_masters(arguments.netlist), arguments.netlist)
            elif arguments.routed_def and os.path.exists(arguments.routed_def):
                vt_share(read_def(arguments.routed_def, lef_sizes(arguments.platform))[0], arguments.routed_def)
            else:
                verdict(False, "slvt_share", "neither the final netlist nor the routed DEF exists")
        except (OSError, ValueError) as error:
            verdict(False, "slvt_share", str(error))

        try:
            sizes = lef_sizes(arguments.platform)
        except OSError as error:
            sizes = {}
            verdict(False, "lef sizes", str(error))
        try:
            util, area, core_area = utilization(arguments.floorplan_def, sizes)
            verdict(abs(util - START_UTIL) <= UTIL_TOLERANCE, "start_utilization",
                    f"{100 * util:.2f}% ({area:.0f} of {core_area:.0f} um2), target {100 * START_UTIL:.0f}% "
                    f"+- {100 * UTIL_TOLERANCE:.0f}% ({arguments.floorplan_def})")
        except (OSError, ValueError) as error:
            verdict(False, "start_utilization", str(error))

        # Final utilization is reported, with no limit of its own
        final = next((path for path in arguments.final_def if os.path.exists(path)), None)
        try:
            if final is None:
                raise ValueError(f"none of {' '.join(arguments.final_def)} exists")
            util, area, core_area = utilization(final, sizes)
            verdict(True, "final_utilization", f"{100 * util:.2f}% ({area:.0f} of {core_area:.0f} um2, {final})")
        except (OSError, ValueError) as error:
            verdict(False, "final_utilization", str(error))

    passed = sum(ok for ok, _ in results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if results and passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
