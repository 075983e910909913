#!/usr/bin/env python3
# ============================================================================
# power_groups.py : sign-off power by group and macro type
# ============================================================================

import argparse
import json
import math
import os
import re
import signal
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_by_unit import read_fixed, read_table, table  # noqa: E402

GROUPS = [
    ('macro', 'Macros'),
    ('sequential', 'Registers'),
    ('clock', 'Clock tree'),
    ('combinational', 'Combinational logic'),
    ('pad', 'Pads'),
]

MACRO_PINS = {
    'fakeram7_256x256': (['clk'], ['ce_in', 'we_in']),
    'fakeregfile_128x64': (['wclk', 'rclk'], ['wen_in', 'ren_in']),
    'fakeregfile_64x64': (['wclk', 'rclk'], ['wen_in', 'ren_in']),
}

STANDARD_CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')
REPEATER = re.compile(r'^(BUF|INV|CKINV|HB\d)')
CLOCK_GATE = re.compile(r'^ICG')

# The sign-off's own group figures are rounded to this, in mW
AGREEMENT_MW = 0.005


def fail(message):
    sys.exit('power_groups.py: ' + message)


def read_text(path, what):
    try:
        with open(path, encoding='utf-8') as handle:
            return handle.read()
    except OSError as error:
        fail('cannot read %s (%s): %s' % (what, path, error.strerror))


# ----------------------------------------------------------------------------
# Sign-off outputs
# ----------------------------------------------------------------------------

def read_groups(path):
    text = read_text(path, 'the power check\'s clock session log')
    if 'SCRIPT FINISHED' not in text:
        fail('%s did not finish' % path)
    groups = {}
    for group, name in re.findall(r'^GROUP (\w+) (\S+)$', text, re.M):
        groups[name] = group
    if not groups:
        fail('%s holds no GROUP line' % path)
    return groups


def read_figures(path):
    try:
        report = json.loads(read_text(path, 'the sign-off report'))
    except json.JSONDecodeError as error:
        fail('%s: %s' % (path, error))
    figures = report.get('figures', {})
    if 'power_mw' not in figures:
        fail('%s has no power_mw: the power check did not pass' % path)
    return figures


def read_cycles(path):
    text = read_text(path, 'the workload run log')
    if 'BENCH PASS' not in text:
        fail('%s does not end in BENCH PASS' % path)
    found = re.search(r'^SIGNOFF clock clk_core (\S+) (\d+)$', text, re.M)
    if not found:
        fail('%s gives no clk_core cycle count' % path)
    run = re.search(r'^run (\w+):', text, re.M)
    return run.group(1) if run else '?', float(found.group(1)), int(found.group(2))


def read_activity(path, macros):
    wanted = {}
    for instance, cell in macros.items():
        clocks, enables = MACRO_PINS[cell]
        for pin in clocks + enables:
            wanted['%s.%s' % (instance, pin)] = (instance, pin)
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        handle = open(path, encoding='utf-8')
    except OSError as error:
        fail('cannot read the activity (%s): %s' % (path, error.strerror))
    with handle:
        for line in handle:
            match = pattern.match(line.rstrip('\n'))
            if not match:
                continue
            name = match.group(1).replace('\\', '')
            if name in wanted:
                found[wanted[name]] = (float(match.group(2)), float(match.group(3)))
    missing = sorted('%s.%s' % key for key in set(wanted.values()) - set(found))
    if missing:
        fail('%s has no activity for %d macro pins, first %s' % (path, len(missing), missing[0]))
    return found


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = read_text(path, 'the final netlist')
    statement = re.compile(r'^\s*(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$', re.S)
    connection = re.compile(r'\.(\w+)\(\s*([^(){},]*?)\s*\)')
    cells, pins_of, drivers, loads = {}, {}, {}, {}
    for body in text.split(';'):
        match = statement.match(body)
        if not match or match.group(1) in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        cell, name = match.group(1), match.group(2).lstrip('\\')
        pins = {pin: net.lstrip('\\') for pin, net in connection.findall(match.group(3)) if net}
        cells[name] = cell
        pins_of[name] = pins
        for pin, net in pins.items():
            if REPEATER.match(cell) and pin == 'Y' or CLOCK_GATE.match(cell) and pin == 'GCLK':
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        fail('%s holds no instance' % path)
    return cells, pins_of, drivers, loads


def sinks_below(net, netlist):
    cells, pins_of, drivers, loads = netlist
    sinks, nets, seen = [], [net], set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if REPEATER.match(cells[instance]) and pin == 'A':
                nets.append(pins_of[instance].get('Y'))
            else:
                sinks.append((instance, pin))
    return sinks


def gate_of(instance, pin, netlist):
    """The clock gate that drives the pin through repeaters only and drives nothing else."""
    cells, pins_of, drivers, loads = netlist
    net = pins_of.get(instance, {}).get(pin)
    if net is None:
        fail('the netlist has no net on %s.%s' % (instance, pin))
    for _ in range(64):
        if net not in drivers:
            return None
        driver, _ = drivers[net]
        if CLOCK_GATE.match(cells[driver]):
            sinks = sinks_below(net, netlist)
            return driver if all(sink == instance for sink, _ in sinks) else None
        net = pins_of[driver].get('A')
    fail('the clock of %s.%s passes more than 64 repeaters' % (instance, pin))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def mw(watts):
    return '%.2f' % (watts * 1000.0)


def summed(rows):
    return [sum(row[index] for row in rows) for index in range(5)]


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser(description='Power by group and macro type from the sign-off power check')
    parser.add_argument('signoff', help='output folder of a sign-off run with the power check (holds power/ and activity/)')
    parser.add_argument('--limits', default='signoff/ssbm.limits.toml',
                        help='limits whose [power.macro_mw] is added to each macro (signoff/ssbm.limits.toml)')
    parser.add_argument('--netlist', help='final netlist (default: layout/final.v of the sign-off folder)')
    parser.add_argument('--rst', action='store_true', help='reStructuredText simple tables')
    args = parser.parse_args()

    folder = args.signoff
    rows = read_table(os.path.join(folder, 'power', 'instances.tsv'))
    groups = read_groups(os.path.join(folder, 'power', 'clocks.log'))
    figures = read_figures(os.path.join(folder, 'report.json'))
    run, period, cycles = read_cycles(os.path.join(folder, 'activity', 'run.log'))
    fixed = read_fixed(args.limits)

    # Groups, as the sign-off forms them
    macros = {}
    for instance, cell, *_ in rows:
        if STANDARD_CELL.search(cell):
            continue
        if cell not in MACRO_PINS:
            fail('%s is a %s, which is no known macro type' % (instance, cell))
        if cell not in fixed:
            fail('%s has no fixed power in [power.macro_mw] of %s' % (cell, args.limits))
        macros[instance] = cell
    split = {key: [] for key, _ in GROUPS}
    for instance, cell, internal, switching, leakage, total in rows:
        group = 'macro' if instance in macros else groups.get(instance, 'combinational')
        split[group].append((internal, switching, leakage, total, fixed.get(cell, 0.0) / 1000.0 if instance in macros else 0.0))
    overall = summed([row for key in split for row in split[key]])
    grand = overall[3] + overall[4]

    group_rows = []
    for key, title in GROUPS:
        if key == 'pad' and not split[key]:
            continue
        parts = summed(split[key])
        group_rows.append([title, '{:,}'.format(len(split[key])), mw(parts[0]), mw(parts[1]), mw(parts[2]), mw(parts[3]),
                           mw(parts[4]), mw(parts[3] + parts[4]), '%.1f' % (100.0 * (parts[3] + parts[4]) / grand)])
    group_rows.append(['Total', '{:,}'.format(len(rows)), mw(overall[0]), mw(overall[1]), mw(overall[2]), mw(overall[3]),
                       mw(overall[4]), mw(grand), '100.0'])
    length_ns = figures.get('workload_ns', float('nan'))
    table('Power by group, mW (run %s, %.0f ns, %s clk_core cycles at %.3f ns)'
          % (run, length_ns, '{:,}'.format(cycles), period),
          ['Group', 'Cells', 'Internal', 'Switching', 'Leakage', 'Liberty', 'Fixed', 'Total', 'Share %'],
          group_rows, args.rst)

    # Agreement with the sign-off's own figures
    compared = [('power_mw', grand)] + [('%s_power_mw' % key, sum(summed(split[key])[3:5])) for key, _ in GROUPS] + \
        [('internal_power_mw', overall[0]), ('switching_power_mw', overall[1]), ('leakage_power_mw', overall[2])]
    worst = 0.0
    for figure, watts in compared:
        if figure not in figures:
            fail('the sign-off report has no %s' % figure)
        worst = max(worst, abs(figures[figure] - watts * 1000.0))
    if not math.isfinite(worst) or worst > AGREEMENT_MW:
        fail('the groups differ from the sign-off report by %.4f mW' % worst)
    print('Sign-off report: power_mw %.2f, groups and parts agree within %.4f mW' % (figures['power_mw'], worst))
    print()

    # Macro types, gated or not
    netlist = read_netlist(args.netlist or os.path.join(folder, 'layout', 'final.v'))
    activity = read_activity(os.path.join(folder, 'activity', 'activity.tcl'), macros)
    power = {row[0]: row for row in rows}
    kinds, detail = {}, []
    for instance, cell in sorted(macros.items()):
        clocks, enables = MACRO_PINS[cell]
        gated = [pin for pin in clocks if gate_of(instance, pin, netlist)]
        state = 'gated' if len(gated) == len(clocks) else 'ungated' if not gated else 'partly gated'
        internal, switching, leakage, total = power[instance][2:6]
        kind = kinds.setdefault((cell, state), [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        kind[0] += 1
        kind[1] += internal
        kind[2] += switching
        kind[3] += leakage
        kind[4] += total
        kind[5] += fixed[cell] / 1000.0
        clock_cycles = [activity[(instance, pin)][0] * length_ns * 1e-9 / 2.0 for pin in clocks]
        enable_cycles = [activity[(instance, pin)][1] * cycles for pin in enables]
        counts = ['{:,.0f}'.format(value) for value in clock_cycles] + [''] * (2 - len(clocks))
        counts += ['{:,.0f}'.format(value) for value in enable_cycles]
        detail.append([instance, cell, state, *counts, mw(total), mw(total + fixed[cell] / 1000.0)])

    type_rows = []
    for (cell, state), kind in sorted(kinds.items()):
        type_rows.append([cell, state, kind[0], mw(kind[1]), mw(kind[2]), mw(kind[3]), mw(kind[4]), mw(kind[5]),
                          mw(kind[4] + kind[5])])
    every = [sum(kind[index] for kind in kinds.values()) for index in range(6)]
    type_rows.append(['Total', '', every[0], mw(every[1]), mw(every[2]), mw(every[3]), mw(every[4]), mw(every[5]),
                      mw(every[4] + every[5])])
    table('Macro power by type, mW',
          ['Cell', 'Clock', 'Count', 'Internal', 'Switching', 'Leakage', 'Liberty', 'Fixed', 'Total'],
          type_rows, args.rst, left=2)

    # Cycles are edges at each clock pin over two; enables are high time over the clk_core period.
    table('Macro clock and enable cycles over the run',
          ['Instance', 'Cell', 'Clock', 'clk, wclk', 'rclk', 'ce, wen', 'we, ren', 'Liberty mW', 'Total mW'],
          detail, args.rst, left=3)


if __name__ == '__main__':
    main()
