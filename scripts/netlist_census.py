#!/usr/bin/env python3
# ============================================================================
# netlist_census.py : cells by type and unit, flop inverters, enable muxes
# ============================================================================

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = ("rd_out", "rdata_out")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*,?\s*$")


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def is_macro(cell):
    return cell.startswith("fake")


def is_output(cell, pin):
    if is_macro(cell):
        return pin.startswith(MACRO_OUTPUTS)
    return pin in OUTPUT_PINS


def unit_of(name):
    name = name.lstrip("\\")
    parts = name.split(".")
    if parts[0].startswith("g_lane"):
        return ".".join(parts[:3]) if len(parts) > 3 else ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "(top)"


def bits(text):
    # A connection is one net, a constant, or a concatenation of nets
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text.strip("{}").split(",") if part.strip()]
    return [text] if text else []


def read_netlist(path):
    cells = {}
    ports = set()
    current = None
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if stripped.startswith(("input", "output")):
                for word in re.split(r"[\s,;]+", stripped)[1:]:
                    if word and not word.startswith("["):
                        ports.add(word)
                continue
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
                    current = (match.group(2), match.group(1), {})
                    # A netlist may open the first connection on the same line
                    stripped = match.group(3).strip()
                    if not stripped:
                        continue
                else:
                    continue
            if stripped.startswith(");"):
                cells[current[0]] = (current[1], current[2])
                current = None
                continue
            for piece in re.findall(r"\.[A-Za-z_][A-Za-z0-9_]*\s*\([^()]*\)", stripped):
                match = CONNECTION.search(piece)
                if match:
                    current[2][match.group(1)] = bits(match.group(2))
            if stripped.endswith(");"):
                cells[current[0]] = (current[1], current[2])
                current = None
            continue
    return cells, ports


def port_base(net):
    return net.lstrip("\\").split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", type=int, default=60, help="cell types listed")
    args = parser.parse_args()

    cells, ports = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"error: no cell read from {args.netlist}")

    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if is_output(cell, pin):
                    driver[net] = (name, cell, pin)
                else:
                    loads[net].append((name, cell, pin))

    # Units: a register or macro by its own name, other cells by the first
    # register or macro that their output reaches
    unit = {}
    for name, (cell, _) in cells.items():
        if is_flop(cell) or is_macro(cell) or "." in name:
            unit[name] = unit_of(name)
    frontier = [name for name in unit]
    reverse = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            if is_output(cell, pin):
                continue
            for net in nets:
                if net in driver:
                    reverse[name].append(driver[net][0])
    while frontier:
        following = []
        for name in frontier:
            for source in reverse[name]:
                if source not in unit:
                    unit[source] = unit[name]
                    following.append(source)
        frontier = following

    by_type = collections.Counter(cell for cell, _ in cells.values())
    by_unit = collections.Counter(unit.get(name, "(unattributed)") for name in cells)

    flop_inverters = collections.Counter()
    for name, (cell, pins) in cells.items():
        if not cell.startswith("INV"):
            continue
        source = driver.get((pins.get("A") or [""])[0])
        if source is None or not is_flop(source[1]):
            continue
        out = (pins.get("Y") or [""])[0]
        kinds = set()
        for _, load_cell, load_pin in loads.get(out, []):
            if is_flop(load_cell) and load_pin in ("D", "SI"):
                kinds.add("flop")
            elif is_macro(load_cell):
                kinds.add("macro")
            else:
                kinds.add("logic")
        if port_base(out) in ports:
            kinds.add("port")
        label = "+".join(sorted(kinds)) if kinds else "unloaded"
        flop_inverters[label] += 1

    # A register holds its value through a multiplexer when the gate on its
    # data pin reads the register's own output, directly or through one
    # inverter
    inverted = {}
    for name, (cell, pins) in cells.items():
        if cell.startswith("INV"):
            inverted[(pins.get("A") or [""])[0]] = (pins.get("Y") or [""])[0]
    enable_flops = 0
    for name, (cell, pins) in cells.items():
        if not is_flop(cell):
            continue
        own = set(pins.get("QN", []) + pins.get("Q", []))
        own |= {inverted[net] for net in list(own) if net in inverted}
        source = driver.get((pins.get("D") or [""])[0])
        if source is None:
            continue
        feeding = {net for pin, nets in cells[source[0]][1].items()
                   if not is_output(source[1], pin) for net in nets}
        if own & feeding:
            enable_flops += 1
    flops = sum(1 for cell, _ in cells.values() if is_flop(cell))
    gates = by_type.get("ICGx1_ASAP7_75t_L", 0) + by_type.get("ICGx2_ASAP7_75t_L", 0)

    print(f"netlist {args.netlist}")
    print(f"cells {len(cells)}")
    print(f"flops {flops}")
    print(f"enable_mux_flops {enable_flops}")
    print(f"clock_gates {gates}")
    print(f"flop_inverters {sum(flop_inverters.values())}")
    for label, count in flop_inverters.most_common():
        print(f"  flop_inverters_to {label:<24} {count}")
    print("cells by unit")
    for name, count in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"  {name:<40} {count}")
    print(f"cells by type (first {args.top})")
    for name, count in by_type.most_common(args.top):
        print(f"  {name:<28} {count}")


if __name__ == "__main__":
    main()
