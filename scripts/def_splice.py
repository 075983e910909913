#!/usr/bin/env python3
# ============================================================================
# def_splice.py : copy routed nets from one DEF into another
# ============================================================================

import argparse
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


def main():
    parser = argparse.ArgumentParser(description="splice routed nets into a DEF")
    parser.add_argument("target", help="DEF whose nets are replaced")
    parser.add_argument("routed", help="DEF that holds the routed nets")
    parser.add_argument("nets", help="file of net names, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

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
                output.write(routed[current])
                replaced.add(current)
                current = None

    missing = sorted(names - replaced)
    if missing:
        sys.exit(f"def_splice: not in {args.target}: {' '.join(missing)}")
    print(f"def_splice: {len(replaced)} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
