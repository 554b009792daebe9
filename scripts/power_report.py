#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

FLOP_RE = re.compile(r'^(SDFH|DFFHQN|DFFASRHQN)x\d+_ASAP7_75t_(R|L|SL)$')
MACRO_PINS = {
    'fakeram_256x64': [('clk', 'ce_in')],
    'fakeram_256x128': [('clk', 'ce_in')],
    'fakeregfile_128x64': [('wclk', 'wen_in'), ('rclk', 'ren_in')],
}
# Macro internal power per clock pin, from the macros' Liberty: 1.345 pJ on
# each edge of every clock pin, with no when condition.
MACRO_CLOCK_PJ_PER_EDGE = 1.345


def die(message):
    print(f'power_report: {message}', file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    """The unit that an instance belongs to, by its name."""
    top = name.split('/')[0]
    if '/u_sram_' in name and name.endswith('/u_macro'):
        return 'replay SRAMs'
    if '/u_rf_' in name and name.endswith('/u_macro'):
        return 'hold register files'
    if top in ('u_ingress', 'u_replay', 'u_tx', 'u_egress', 'u_ingress_fifo', 'u_egress_fifo',
               'u_pcie_tx_port'):
        return top
    if top in ('u_apb', 'u_counters'):
        return 'u_apb and u_counters'
    if top.startswith('spare_'):
        return 'spares'
    if (top.startswith('clkbuf_') or top.startswith('clkload') or top.startswith('macro_clock_buffer')
            or top.startswith('cts_') or 'clkbuf' in top):
        return 'clock tree'
    if top.startswith('u_rate_mux') or top.startswith('u_rate_ctrl') or top.endswith('_clk_mux'):
        return 'rate and clock control'
    if 'reset_sync' in top:
        return 'reset synchronizers'
    return 'ports, repair buffers and glue'


OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L', 'rd_out', 'rdata_out'}
INSTANCE_RE = re.compile(r'^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
PIN_RE = re.compile(r'\.(\w+)\(([^()]*)\)')


def attribute(netlist_path, rows):
    """The unit of every instance: named ones by their name, and cells that
    synthesis or repair named anew by the units of the registers and macros
    that their outputs reach."""
    text = open(netlist_path).read()
    drives = collections.defaultdict(list)   # instance -> output nets
    loads = collections.defaultdict(list)    # net -> load instances
    seen = 0
    for m in INSTANCE_RE.finditer(text):
        cell, name, body = m.group(1), m.group(2), m.group(3)
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        name = name.lstrip('\\').strip()
        seen += 1
        for pin, net in PIN_RE.findall(body):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drives[name].append(net)
            else:
                loads[net].append(name)
    if seen == 0:
        die(f'no instance read from {netlist_path}')
    named = {r[0]: unit_of(r[0]) for r in rows}
    glue = 'ports, repair buffers and glue'
    memo = {}

    def reach(name, depth=0):
        if name in memo:
            return memo[name]
        unit = named.get(name, glue)
        if unit in ('replay SRAMs', 'hold register files'):
            unit = name.split('/')[0]             # logic at a macro is its unit's
        if unit != glue or depth > 40:
            return collections.Counter({unit: 1}) if unit != glue else collections.Counter()
        memo[name] = collections.Counter()
        found = collections.Counter()
        for net in drives.get(name, []):
            for load in loads.get(net, []):
                found.update(reach(load, depth + 1))
        memo[name] = found
        return found

    units = {}
    for name, unit in named.items():
        if unit == glue:
            if not drives.get(name):
                unit = 'fill, taps and decap'
            else:
                found = reach(name)
                unit = found.most_common(1)[0][0] if found else 'ports'
        units[name] = unit
    return units


def bank_of(name):
    """The register bank of a flop: its RTL variable, without bit indices."""
    flat = name.replace('\\', '')
    flat = re.sub(r'\$_[A-Z0-9_]+_$', '', flat)   # cell suffix of the synthesis
    flat = re.sub(r'__scan$', '', flat)
    flat = re.sub(r'\[\d+\]$', '', flat)          # the bit
    return flat


def read_activity(path):
    activity = {}
    line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as f:
        for line in f:
            line = line.rstrip('\n')
            if not line:
                continue
            if line.startswith('foreach {objects setter}'):
                break                                  # the code that applies the table
            m = line_re.match(line)
            if not m:
                die(f'unread line in {path}: {line[:120]}')
            pin = m.group(1).replace('\\', '')
            activity[pin] = (float(m.group(2)), float(m.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run')
    parser.add_argument('--title', default='')
    parser.add_argument('--banks', type=int, default=40)
    parser.add_argument('--source', default='', help='the run, as the report names it')
    args = parser.parse_args()

    report_path = os.path.join(args.run, 'report.json')
    table_path = os.path.join(args.run, 'power', 'instances.tsv')
    activity_path = os.path.join(args.run, 'activity', 'activity.tcl')
    for path in (report_path, table_path, activity_path):
        if not os.path.exists(path):
            die(f'missing {path}')

    figures = json.load(open(report_path)).get('figures', {})
    keys = ['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw',
            'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw',
            'workload_ns']
    for key in keys:
        if key not in figures:
            die(f'report.json has no figure {key}')

    rows = []
    with open(table_path) as f:
        head = f.readline().rstrip('\n').split('\t')
        if head != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            die(f'unexpected head in {table_path}: {head}')
        for line in f:
            parts = line.rstrip('\n').split('\t')
            if len(parts) != 6:
                die(f'unread line in {table_path}: {line[:120]}')
            rows.append((parts[0], parts[1], *map(float, parts[2:])))

    activity = read_activity(activity_path)

    def act(pin):
        key = pin.replace('/', '.')
        if key not in activity:
            die(f'no activity for {key}')
        return activity[key]

    print(f'# Generated by scripts/power_report.py from a sign-off run\'s output; do not edit.')
    print(f'POWER REPORT {args.title}'.rstrip())
    print(f'run: {args.source or args.run}')
    print()
    print('FIGURES (mW)')
    for key in keys:
        print(f'  {key:28s} {figures[key]:10.3f}')
    total_instances = sum(r[5] for r in rows) * 1e3
    fixed = figures['power_mw'] - total_instances
    print(f'  {"instances (sum of table)":28s} {total_instances:10.3f}')
    print(f'  {"macro figure outside table":28s} {fixed:10.3f}   (the specification\'s fixed macro power, added per instance)')
    print()

    netlist_path = os.path.join(args.run, 'layout', 'final.v')
    if not os.path.exists(netlist_path):
        die(f'missing {netlist_path}')
    attributed = attribute(netlist_path, rows)
    units = collections.defaultdict(lambda: [0.0, 0])
    for name, cell, internal, switching, leakage, total in rows:
        u = units[attributed[name]]
        u[0] += total
        u[1] += 1
    print('BY UNIT (mW, instances; cells that synthesis and repair named anew go to the units whose registers they feed)')
    for unit, (power, count) in sorted(units.items(), key=lambda x: -x[1][0]):
        print(f'  {unit:32s} {power * 1e3:9.3f} {count:7d}')
    print()

    print('BY MACRO INSTANCE (mW: internal, switching, leakage, total)')
    macros = [r for r in rows if r[1] in MACRO_PINS]
    for name, cell, internal, switching, leakage, total in sorted(macros):
        print(f'  {name:28s} {cell:20s} {internal * 1e3:7.3f} {switching * 1e3:7.3f} {leakage * 1e3:7.3f} {total * 1e3:7.3f}')
    print()

    # MACRO CLOCK PINS
    # An ideal gate passes the core clock's edges in the access cycles alone
    print('MACRO CLOCK PINS (share of cycles with an access; pin power; ideal saving)')
    core_rate, _ = activity.get('clk_g4') or die('no activity for the port clk_g4')
    macro_bound = 0.0
    for name, cell, *_ in sorted(macros):
        for clock_pin, enable_pin in MACRO_PINS[cell]:
            clock_rate, _ = act(f'{name}/{clock_pin}')
            _, duty = act(f'{name}/{enable_pin}')
            pin_mw = MACRO_CLOCK_PJ_PER_EDGE * clock_rate * 1e-12 * 1e3
            ideal_mw = MACRO_CLOCK_PJ_PER_EDGE * core_rate * duty * 1e-12 * 1e3
            saving = max(0.0, pin_mw - ideal_mw)
            macro_bound += saving
            print(f'  {name}/{clock_pin:5s} enable {enable_pin:7s} share {duty:6.3f}  pin {pin_mw:6.3f} mW  saving {saving:6.3f} mW')
    print(f'  macro clock bound: {macro_bound:.3f} mW')
    print()

    # REGISTER BANKS
    flops = [r for r in rows if FLOP_RE.match(r[1])]
    idle = [r for r in flops if r[0].startswith('spare_')]
    if idle:
        clock_pin_w = sum(r[2] for r in idle) / len(idle)
        source = f'mean of {len(idle)} spare flops, whose outputs never change'
    else:
        clock_pin_w = min(r[2] for r in flops)
        source = 'least internal power of any flop'
    tree_w = units['clock tree'][0]
    sinks = len(flops) + 2 * len(macros)
    tree_share_w = tree_w / sinks
    print(f'FLOP CLOCK POWER: pin {clock_pin_w * 1e6:.3f} uW ({source}), '
          f'tree share {tree_share_w * 1e6:.3f} uW (clock tree {tree_w * 1e3:.3f} mW over {sinks} sinks)')
    banks = collections.defaultdict(lambda: {'bits': 0, 'power': 0.0, 'max_share': 0.0, 'clock': 0.0})
    for name, cell, internal, switching, leakage, total in flops:
        clock_rate, _ = act(f'{name}/CLK')
        if clock_rate <= 0:
            continue
        q_rate, _ = act(f'{name}/QN')
        share = min(1.0, q_rate / clock_rate)   # output changes per clock edge pair
        cycles = clock_rate / 2.0
        b = banks[bank_of(name)]
        b['bits'] += 1
        b['power'] += total
        b['max_share'] = max(b['max_share'], share)
        b['clock'] += (clock_pin_w + tree_share_w) * cycles / 1e9
    # A bank is used at least in the cycles where its busiest bit changes, so
    # the saving at that share is an upper bound of what a gate can save
    bound = 0.0
    listed = []
    for bank, b in banks.items():
        b['saving'] = b['clock'] * (1.0 - b['max_share'])
        bound += b['saving']
        listed.append((bank, b))
    listed.sort(key=lambda x: -x[1]['saving'])
    print(f'REGISTER BANKS ({len(listed)} banks, {len(flops)} flops; the {args.banks} with the largest bound)')
    print(f'  {"bank":56s} {"bits":>5s} {"mW":>7s} {"share":>6s} {"bound mW":>9s}')
    for bank, b in listed[:args.banks]:
        print(f'  {bank:56s} {b["bits"]:5d} {b["power"] * 1e3:7.3f} {b["max_share"]:6.3f} {b["saving"] * 1e3:9.3f}')
    print(f'  register bank bound: {bound * 1e3:.3f} mW over all {len(listed)} banks')
    wide = sum(b['saving'] for _, b in listed if b['bits'] >= 8)
    print(f'  of which banks of 8 bits or more: {wide * 1e3:.3f} mW')
    print()
    print(f'BOUND OF IDEAL GATING: {(macro_bound + bound * 1e3):.3f} mW '
          f'(macro clocks {macro_bound:.3f}, register banks and their tree {bound * 1e3:.3f}), '
          f'against {figures["power_mw"]:.3f} mW')


if __name__ == '__main__':
    main()
