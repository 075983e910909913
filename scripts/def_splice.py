#!/usr/bin/env python3
# ============================================================================
# def_splice.py : copy routed nets from one DEF into another
# ============================================================================

import argparse
import re
import sys


def net_statements(path, names):
    """Statements of the named nets in the NETS section, by name"""
    found = {}
    inside = False
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if current is None and stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in names else ""
                lines = []
            if current is not None:
                lines.append(line)
                if stripped.endswith(";"):
                    if current:
                        found[current] = "".join(lines)
                    current = None
    return found


def connections(statement):
    """The net's pins, up to its first property, in any order"""
    head = statement.split("+", 1)[0]
    return sorted(part.strip() for part in head.split("(")[1:])


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def trimmed(statement, box):
    """The statement without the wire pieces that reach into box"""
    if "+ ROUTED" not in statement:
        sys.exit(f"def_splice: nothing to cut in {statement.split()[1]}")
    head, wiring = statement.split("+ ROUTED", 1)
    wiring = wiring.rstrip().rstrip(";")
    pieces = re.split(r"\n\s*NEW", wiring)
    kept = []
    for piece in pieces:
        body = piece.split("RECT")[0]
        x = y = None
        inside = False
        for raw_x, raw_y in POINT.findall(body):
            x = x if raw_x == "*" else int(raw_x)
            y = y if raw_y == "*" else int(raw_y)
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                inside = True
        if x is None:
            sys.exit(f"def_splice: unread wire piece '{piece.strip()}'")
        if not inside:
            kept.append(piece.strip())
    if not kept or len(kept) == len(pieces):
        sys.exit(f"def_splice: the cut of {statement.split()[1]} keeps {len(kept)} of {len(pieces)} pieces")
    lines = [head.rstrip(), "      + ROUTED " + kept[0]] + ["      NEW " + piece for piece in kept[1:]]
    return "\n".join(lines) + " ;\n"


SEGMENT = re.compile(r"^(M\d+)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*$")


def extended(statement, length, gate):
    """The statement with a stub that continues its longest straight run
    past the end nearer the gate"""
    head, wiring = statement.split("+ ROUTED", 1)
    wiring = wiring.rstrip().rstrip(";").rstrip()
    best = None
    for piece in re.split(r"\n\s*NEW", wiring):
        match = SEGMENT.match(piece.strip())
        if not match:
            continue
        layer, x1, y1, x2, y2 = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        run = abs(x2 - x1) + abs(y2 - y1)
        if best is None or run > best[0]:
            best = (run, layer, x1, y1, x2, y2)
    if best is None:
        sys.exit(f"def_splice: no straight run in {statement.split()[1]}")
    _, layer, x1, y1, x2, y2 = best
    if abs(x1 - gate[0]) + abs(y1 - gate[1]) < abs(x2 - gate[0]) + abs(y2 - gate[1]):
        x1, y1, x2, y2 = x2, y2, x1, y1
    step_x = (x2 > x1) - (x2 < x1)
    step_y = (y2 > y1) - (y2 < y1)
    end = (x2 + step_x * length, y2 + step_y * length)
    stub = f"NEW {layer} ( {x2} {y2} ) ( {end[0]} {end[1]} )"
    return f"{head}+ ROUTED{wiring}\n      {stub} ;\n", f"{layer} {x2},{y2} to {end[0]},{end[1]}"


def extend(args):
    """Draw a stub on each listed net"""
    stubs = {}
    with open(args.nets) as handle:
        for line in handle:
            if line.strip():
                name, values = line.split()
                length, gate_x, gate_y = (int(value) for value in values.split(","))
                stubs[name] = (length, (gate_x, gate_y))
    found = net_statements(args.target, set(stubs))
    missing = sorted(set(stubs) - set(found))
    if missing:
        sys.exit(f"def_splice: not in {args.target}: {' '.join(missing)}")
    inside = False
    current = None
    with open(args.target) as source, open(args.output, "w") as output:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            stripped = line.strip()
            if inside and current is None and stripped.startswith("- ") and stripped.split()[1] in stubs:
                current = stripped.split()[1]
            if current is None:
                output.write(line)
                continue
            if stripped.endswith(";"):
                text, where = extended(found[current], *stubs[current])
                output.write(text)
                print(f"def_splice: stub on {current}: {where}")
                current = None


def trim(args):
    """Cut the end of each named net's wire inside its box"""
    boxes = {}
    with open(args.nets) as handle:
        for line in handle:
            if line.strip():
                name, box = line.split()
                boxes[name] = [int(value) for value in box.split(",")]
    found = net_statements(args.target, set(boxes))
    missing = sorted(set(boxes) - set(found))
    if missing:
        sys.exit(f"def_splice: not in {args.target}: {' '.join(missing)}")
    inside = False
    current = None
    with open(args.target) as source, open(args.output, "w") as output:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            stripped = line.strip()
            if inside and current is None and stripped.startswith("- ") and stripped.split()[1] in boxes:
                current = stripped.split()[1]
            if current is None:
                output.write(line)
                continue
            if stripped.endswith(";"):
                output.write(trimmed(found[current], boxes[current]))
                current = None
    print(f"def_splice: {len(boxes)} wires cut in {args.output}")


def main():
    parser = argparse.ArgumentParser(description="splice routed nets into a DEF, or cut wires")
    parser.add_argument("--trim", metavar="BOXES",
                        help="cut each listed net's wire pieces inside its box (a line: name x0,y0,x1,y1); "
                        "then the files are TARGET OUTPUT")
    parser.add_argument("files", nargs="+", help="TARGET ROUTED NETS OUTPUT")
    parser.add_argument("--extend", metavar="STUBS",
                        help="draw a stub on each listed net (a line: name length,gate_x,gate_y in DEF units); "
                        "then the files are TARGET OUTPUT")
    args = parser.parse_args()
    if args.extend:
        if len(args.files) != 2:
            sys.exit("def_splice: --extend takes TARGET OUTPUT")
        args.target, args.output = args.files
        args.nets = args.extend
        extend(args)
        return
    if args.trim:
        if len(args.files) != 2:
            sys.exit("def_splice: --trim takes TARGET OUTPUT")
        args.target, args.output = args.files
        args.nets = args.trim
        trim(args)
        return
    if len(args.files) != 4:
        sys.exit("def_splice: TARGET ROUTED NETS OUTPUT")
    args.target, args.routed, args.nets, args.output = args.files

    with open(args.nets) as handle:
        names = {line.strip() for line in handle if line.strip()}
    if not names:
        sys.exit("def_splice: no nets named")

    routed = net_statements(args.routed, names)
    missing = sorted(names - set(routed))
    if missing:
        sys.exit(f"def_splice: not in {args.routed}: {' '.join(missing)}")
    for name, statement in routed.items():
        if "+ ROUTED" not in statement:
            sys.exit(f"def_splice: {name} is not routed in {args.routed}")

    replaced = set()
    inside = False
    current = None
    with open(args.target) as source, open(args.output, "w") as output:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            stripped = line.strip()
            if inside and current is None and stripped.startswith("- "):
                name = stripped.split()[1]
                if name in names:
                    current = name
                    lines = []
            if current is None:
                output.write(line)
                continue
            lines.append(line)
            if stripped.endswith(";"):
                old = "".join(lines)
                if connections(old) != connections(routed[current]):
                    sys.exit(f"def_splice: pins of {current} differ between the two files")
                # The target's own lines (pins and net properties) stay, and
                # the routed file's wiring, whole, takes the place of any
                # piece that the target kept
                head = old.split("+ ROUTED")[0].rstrip().rstrip(";").rstrip()
                wiring = routed[current][routed[current].index("+ ROUTED"):].rstrip()
                output.write(f"{head}\n      {wiring}\n")
                replaced.add(current)
                current = None

    missing = sorted(names - replaced)
    if missing:
        sys.exit(f"def_splice: not in {args.target}: {' '.join(missing)}")
    print(f"def_splice: {len(replaced)} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
