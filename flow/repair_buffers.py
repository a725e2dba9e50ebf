#!/usr/bin/env python3
"""Repair buffers and inverters of a lane's DEF by what placed them and where they sit."""
import argparse
import collections
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
NET = re.compile(r'^\s*-\s+(\S+)')
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
REPAIR_MASTER = re.compile(r'^sg13g2_(buf|inv|dlygate)')
BANK_MASTER = re.compile(r'^RM_IHPSG13_')
REGISTER_MASTER = re.compile(r'^sg13g2_s?df')

# Name prefixes of the repairs, from the log lines that count them
CAUSES = [
    ('input', 'input port buffer'),
    ('output', 'output port buffer'),
    ('rebuffer', 'timing-driven placement'),
    ('load_slew', 'slew and capacitance'),
    ('fanout', 'fan-out'),
    ('wire', 'long wire'),
    ('split', 'setup split'),
    ('hold', 'hold'),
]


def cause_of(name):
    for prefix, cause in CAUSES:
        if name.startswith(prefix):
            return cause
    return None


def read_def(path):
    units = None
    die = None
    components = {}
    nets = {}
    section = None
    current = None
    try:
        text = open(path)
    except OSError as error:
        sys.exit(f'repair_buffers: {error}')
    with text:
        for line in text:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [float(value) for value in re.findall(r'-?\d+', line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith('COMPONENTS'):
                section = 'components'
            elif line.startswith('NETS'):
                section = 'nets'
            elif line.startswith('END '):
                section = None
            elif section == 'components':
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y, _ = found.groups()
                    components[name] = (master, float(x), float(y))
            elif section == 'nets':
                found = NET.match(line)
                if found:
                    current = found.group(1)
                    nets[current] = []
                    wiring = False
                # Routes follow the connections, and their points look like connections.
                if current is not None and not wiring:
                    nets[current] += CONNECTION.findall(line.split('+')[0])
                if '+' in line:
                    wiring = True
    if units is None or die is None or not components or not nets:
        sys.exit(f'repair_buffers: {path} has no units, die, components or nets')
    return units, die, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--port_reach', type=float, default=30.0, help='um from the west or east edge')
    parser.add_argument('--bank_reach', type=float, default=15.0, help='um from a bank edge that faces the channel')
    args = parser.parse_args()

    units, die, components, nets = read_def(args.def_file)
    die = [value / units for value in die]
    banks = sorted((y / units, name) for name, (master, x, y) in components.items() if BANK_MASTER.match(master))
    if len(banks) != 2:
        sys.exit(f'repair_buffers: {len(banks)} banks in {args.def_file}, two expected')
    bank_height = 385.37
    channel = (banks[0][0] + bank_height, banks[1][0])

    pin_nets = collections.defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_nets[inst].append((pin, net))

    def sinks(net, driver):
        kinds = collections.Counter()
        for inst, pin in nets.get(net, []):
            if inst == driver:
                continue
            if inst == 'PIN':
                kinds['port'] += 1
            elif inst not in components:
                kinds['other'] += 1
            elif BANK_MASTER.match(components[inst][0]):
                kinds['bank'] += 1
            elif REGISTER_MASTER.match(components[inst][0]):
                kinds['register'] += 1
            else:
                kinds['logic'] += 1
        return kinds

    table = collections.defaultdict(collections.Counter)
    loads = collections.defaultdict(collections.Counter)
    masters = collections.defaultdict(collections.Counter)
    for name, (master, x, y) in components.items():
        if not REPAIR_MASTER.match(master) or name.startswith('clkbuf') or name.startswith('clkload'):
            continue
        cause = cause_of(name)
        if cause is None:
            continue
        x /= units
        y /= units
        if y < channel[0] or y > channel[1]:
            where = 'beside a bank'
        elif x < die[0] + args.port_reach or x > die[2] - args.port_reach:
            where = 'near ports'
        elif y < channel[0] + args.bank_reach or y > channel[1] - args.bank_reach:
            where = 'near banks'
        else:
            where = 'channel'
        kind = 'inverter' if 'inv' in master else 'buffer'
        table[(cause, kind)][where] += 1
        masters[(cause, kind)][master] += 1
        output = [net for pin, net in pin_nets[name] if pin in ('X', 'Y')]
        for net in output:
            load = sinks(net, name)
            loads[(cause, kind)][max(load, key=load.get) if load else 'none'] += 1

    places = ['channel', 'near ports', 'near banks', 'beside a bank']
    print(f'logic channel {channel[0]:.2f} to {channel[1]:.2f} um, ports within {args.port_reach} um of the '
          f'west and east edges, banks within {args.bank_reach} um of their channel edge')
    header = f'{"placed by":24} {"cell":9} {"count":>6} ' + ' '.join(f'{place:>13}' for place in places)
    print(header + '  most loads on')
    totals = collections.Counter()
    for (cause, kind) in sorted(table, key=lambda key: (key[1], -sum(table[key].values()))):
        row = table[(cause, kind)]
        count = sum(row.values())
        totals[kind] += count
        load = ', '.join(f'{sink} {number}' for sink, number in loads[(cause, kind)].most_common(3))
        print(f'{cause:24} {kind:9} {count:6} ' + ' '.join(f'{row[place]:13}' for place in places) + f'  {load}')
    for kind, count in sorted(totals.items()):
        print(f'total {kind}s: {count}')


if __name__ == '__main__':
    main()
