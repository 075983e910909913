#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py : power of the largest units and instances of a report
# ============================================================================
"""Reads the sign-off's per-instance power table (instances.tsv: instance,
cell, internal_w, switching_w, leakage_w, total_w) and prints the largest
units, summed by hierarchy prefix, and the largest instances, in mW.

A unit is the first instance below the top (u_fft, u_rebuf, ...), and inside
a lane the instance below the lane (g_lane[0].u_lane.u_ifft). Cells that
belong to no unit (the synthesized logic that lost its names, and the cells
that the layout adds at the top) are summed by kind, in parentheses.
--limits adds each macro's fixed power from the [power.macro_mw] table of
the sign-off limits, which instances.tsv does not hold."""
import argparse
import math
import re
import signal
import sys
import tomllib

COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']

# Kinds of the cells outside any unit, first match
TOP_KINDS = [
    (re.compile(r'^_\d+_$'), '(synthesized logic, unnamed)'),
    (re.compile(r'^(clkbuf|.*_early_clock_buffer$)'), '(clock tree buffers)'),
    (re.compile(r'^hold\d+$'), '(hold buffers)'),
    (re.compile(r'^(rebuffer|load_slew)\d+$'), '(repair buffers)'),
    (re.compile(r'^(input\d+|output\d+|.*_port_buffer(_\d+)?)$'), '(port buffers)'),
    (re.compile(r'^(FILLER|TAP_|PHY_EDGE)'), '(fill, tap and end cells)'),
]


def unit_of(instance):
    parts = instance.split('.')
    if len(parts) == 1:
        for pattern, kind in TOP_KINDS:
            if pattern.match(instance):
                return kind
        return '(other top-level cells)'
    path = parts[:-1]
    if re.match(r'^g_lane\[\d+\]$', path[0]):
        return '.'.join(path[:3])
    return path[0]


def read_table(path):
    try:
        handle = open(path, encoding='utf-8')
    except OSError as error:
        sys.exit('power_by_unit.py: cannot read %s: %s' % (path, error.strerror))
    rows = []
    with handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != COLUMNS:
            sys.exit('power_by_unit.py: %s: header %s, expected %s' % (path, header, COLUMNS))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(COLUMNS):
                sys.exit('power_by_unit.py: %s line %d: %d fields, expected %d'
                         % (path, number, len(fields), len(COLUMNS)))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                values = []
            if len(values) != 4 or not all(math.isfinite(value) for value in values):
                sys.exit('power_by_unit.py: %s line %d: a power that is not a number: %s'
                         % (path, number, line.strip()))
            rows.append((fields[0], fields[1], *values))
    if not rows:
        sys.exit('power_by_unit.py: %s holds no instance' % path)
    return rows


def read_fixed(path):
    try:
        with open(path, 'rb') as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit('power_by_unit.py: cannot read %s: %s' % (path, error))
    fixed = limits.get('power', {}).get('macro_mw')
    if not isinstance(fixed, dict):
        sys.exit('power_by_unit.py: %s has no [power.macro_mw] table' % path)
    return {cell: float(mw) for cell, mw in fixed.items()}


def table(title, header, rows, rst, left=1):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print(title)
    print()
    rule = '  '.join('=' * width for width in widths)

    def line(row):
        cells = []
        for i, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[i]) if i < left else text.rjust(widths[i]))
        return '  '.join(cells).rstrip()

    if rst:
        print(rule)
    print(line(header))
    print(rule if rst else '  '.join('-' * width for width in widths))
    for row in rows:
        print(line(row))
    if rst:
        print(rule)
    print()


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('instances', help='instances.tsv of the sign-off power check')
    parser.add_argument('--limits', help='sign-off limits whose [power.macro_mw] is added to each macro')
    parser.add_argument('--count', type=int, default=20, help='rows of each table (20)')
    parser.add_argument('--rst', action='store_true', help='reStructuredText simple tables')
    args = parser.parse_args()
    if args.count < 1:
        parser.error('--count must be at least 1')

    rows = read_table(args.instances)
    fixed = read_fixed(args.limits) if args.limits else {}

    units = {}
    for instance, cell, internal, switching, leakage, total in rows:
        unit = units.setdefault(unit_of(instance), [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        unit[0] += 1
        unit[1] += internal
        unit[2] += switching
        unit[3] += leakage
        unit[4] += total
        unit[5] += fixed.get(cell, 0.0) / 1000.0

    liberty = sum(row[5] for row in rows)
    added = sum(unit[5] for unit in units.values())
    overall = liberty + added
    mw = lambda watts: '%.2f' % (watts * 1000.0)

    ranked = sorted(units.items(), key=lambda item: -(item[1][4] + item[1][5]))[:args.count]
    unit_rows = [[name, '{:,}'.format(unit[0]), mw(unit[1]), mw(unit[2]), mw(unit[3]), mw(unit[4]),
                  mw(unit[5]), mw(unit[4] + unit[5]), '%.1f' % (100.0 * (unit[4] + unit[5]) / overall)]
                 for name, unit in ranked]
    table('Largest %d of %d units, mW (Liberty %.2f, fixed macro power %.2f, total %.2f)'
          % (len(ranked), len(units), liberty * 1000.0, added * 1000.0, overall * 1000.0),
          ['Unit', 'Cells', 'Internal', 'Switching', 'Leakage', 'Liberty', 'Fixed', 'Total', 'Share %'],
          unit_rows, args.rst)

    largest = sorted(rows, key=lambda row: -(row[5] + fixed.get(row[1], 0.0) / 1000.0))[:args.count]
    instance_rows = [[row[0], row[1], mw(row[2]), mw(row[3]), mw(row[4]), mw(row[5]),
                      mw(fixed.get(row[1], 0.0) / 1000.0), mw(row[5] + fixed.get(row[1], 0.0) / 1000.0)]
                     for row in largest]
    table('Largest %d of %d instances, mW' % (len(largest), len(rows)),
          ['Instance', 'Cell', 'Internal', 'Switching', 'Leakage', 'Liberty', 'Fixed', 'Total'],
          instance_rows, args.rst, left=2)


if __name__ == '__main__':
    main()
