#!/usr/bin/env python3
import argparse
import re
import sys

# DEF READING

def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / units for v in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    components = {}
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S).group(1)
    for match in re.finditer(r'- (\S+) (\S+)(.*?);', section, re.S):
        name, master, rest = match.groups()
        place = re.search(r'\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)', rest)
        if place:
            components[name.replace('\\', '')] = (master, int(place.group(2)) / units, int(place.group(3)) / units,
                                                   place.group(4), place.group(1))
        else:
            components[name.replace('\\', '')] = (master, None, None, None, 'UNPLACED')
    pins = {}
    section = re.search(r'\nPINS \d+ ;(.*?)\nEND PINS', text, re.S).group(1)
    for block in section.split('\n    - ')[1:]:
        name = block.split()[0]
        if '+ SPECIAL' in block:
            continue
        layer = re.search(r'\+ LAYER (\S+)', block)
        place = re.search(r'\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)', block)
        direction = re.search(r'\+ DIRECTION (\S+)', block)
        pins[name] = (layer.group(1) if layer else None,
                      int(place.group(2)) / units if place else None,
                      int(place.group(3)) / units if place else None,
                      direction.group(1) if direction else None)
    blockages = []
    found = re.search(r'\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES', text, re.S)
    if found:
        for match in re.finditer(r'- (LAYER \S+|PLACEMENT)[^R]*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)', found.group(1)):
            kind = match.group(1).replace('LAYER ', '')
            blockages.append((kind, [int(v) / units for v in match.groups()[1:]]))
    return die, components, pins, blockages


def read_settings(paths):
    settings = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^\s*set (\S+) (\{[^}]*\}|\S+)', text, re.M):
            settings[match.group(1)] = match.group(2).strip('{}').split()
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# CHECKS

class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def expect(self, condition, text):
        if condition:
            self.passed += 1
            print(f'PASS  {text}')
        else:
            self.failed += 1
            print(f'FAIL  {text}')

    def note(self, text):
        print(f'OPEN  {text}')


LAYER_ORDER = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']


def layer_rank(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def footprint(component, sizes):
    master, x, y, orient, _ = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ('W', 'E', 'FW', 'FE'):
        width, height = height, width
    return x, y, x + width, y + height


def common_checks(checks, components, pins, settings):
    top_signal = settings['signal_layers'][0].split('-')[-1]
    checks.expect(layer_rank(top_signal) <= layer_rank('Metal5'),
                  f'signal routing ends at {top_signal}, at or below Metal5')
    high_pins = [name for name, (layer, *_rest) in pins.items() if layer and layer_rank(layer) > layer_rank('Metal5')]
    checks.expect(not high_pins, f'no signal pin above Metal5 ({len(high_pins)} found)')

    flops = [name for name, value in components.items() if re.match(r'sg13g2_s?dfrbp', value[0])]
    plain = [name for name in flops if not components[name][0].startswith('sg13g2_sdfrbp')]
    checks.expect(flops and not plain, f'every register is a scan register ({len(flops) - len(plain)} of {len(flops)})')
    unplaced = [name for name, value in components.items() if value[4] == 'UNPLACED']
    checks.expect(not unplaced, f'every instance is placed ({len(unplaced)} unplaced)')
    return flops


def check_lane(checks, die, components, pins, settings, sizes):
    width = die[2] - die[0]
    height = die[3] - die[1]
    print(f'NOTE  lane outline {width:.1f} x {height:.1f} um')

    # MACROS
    high = [value for name, value in components.items() if name.endswith('u_bank_high.u_macro')]
    low = [value for name, value in components.items() if name.endswith('u_bank_low.u_macro')]
    checks.expect(len(high) == 1 and len(low) == 1, 'one high and one low weight bank')
    if high and low:
        checks.expect(high[0][3] == 'N' and high[0][4] == 'FIXED', f'high bank fixed in R0, pins down ({high[0][3]})')
        checks.expect(low[0][3] == 'FS' and low[0][4] == 'FIXED', f'low bank fixed in MX, pins up ({low[0][3]})')
        channel_bottom = footprint(low[0], sizes)[3]
        channel_top = footprint(high[0], sizes)[1]
        checks.expect(channel_top > channel_bottom, f'high bank above low bank, channel {channel_top - channel_bottom:.1f} um')
        cells = [footprint(value, sizes) for value in components.values()
                 if value[0].startswith('sg13g2_') and not value[0].startswith('sg13g2_fill')]
        outside = [box for box in cells if box[1] < channel_bottom - 0.01 or box[3] > channel_top + 0.01]
        checks.expect(not outside, f'standard cells only in the channel between the banks ({len(outside)} outside)')
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cells)
        density = area / (width * (channel_top - channel_bottom))
        print(f'NOTE  channel density {100 * density:.1f}% of {width:.1f} x {channel_top - channel_bottom:.1f} um')

    # PINS
    west = die[0]
    east = die[2]
    for name, (layer, x, y, direction) in sorted(pins.items()):
        base = name.split('[')[0]
        if re.match(r'(sample|weight|beam)_in_', base):
            checks.expect(x is not None and abs(x - west) < 1.0, f'input {name} on the west edge')
            partner = name.replace('_in_', '_out_', 1)
            if base.startswith('beam_in_'):
                continue
            other = pins.get(partner)
            checks.expect(other is not None and other[1] is not None and abs(other[1] - east) < 1.0
                          and abs(other[2] - y) < 0.01, f'output {partner} on the east edge at the height of {name}')
    beam_out = [name for name in pins if name.startswith('beam_out_')]
    checks.expect(all(abs(pins[name][1] - east) < 1.0 for name in beam_out), 'beam chain outputs on the east edge')

    # SCAN
    scan_ports = [name for name in pins if name.startswith('scan_in') or name.startswith('scan_out')]
    checks.expect(len(scan_ports) == 4, f'scan_in[1:0] and scan_out[1:0] present ({len(scan_ports)} pins)')


def check_top(checks, die, components, pins, blockages, settings, sizes):
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    checks.expect(aspect <= 1.2, f'die {width:.0f} x {height:.0f} um, aspect {aspect:.3f} within 1.2')
    core = [float(v) for v in settings['core']]
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    checks.expect(min(margins) >= 300.0, f'core margin at least 300 um on each side ({min(margins):.1f})')

    # PADS AND BOND PADS
    edges = {'IO_WEST': 'west', 'IO_EAST': 'east', 'IO_NORTH': 'north', 'IO_SOUTH': 'south'}
    for key, edge in edges.items():
        names = settings.get(f'pads({key})') or []
        for name in names:
            value = components.get(name)
            if value is None or value[1] is None:
                checks.expect(False, f'pad {name} placed')
                continue
            box = footprint(value, sizes)
            near = {'west': box[0] - die[0], 'east': die[2] - box[2], 'south': box[1] - die[1], 'north': die[3] - box[3]}
            checks.expect(min(near, key=near.get) == edge, f'pad {name} on the {edge} edge')
    pad_count = sum(1 for value in components.values() if value[0].startswith('sg13g2_IOPad'))
    checks.expect(pad_count == 64, f'64 pads ({pad_count})')
    bonds = [footprint(value, sizes) for name, value in components.items() if value[0].startswith('bondpad')]
    checks.expect(len(bonds) == 64 and all(box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
                                           for box in bonds), f'64 bond pads inside the die ({len(bonds)})')

    # MACROS
    lanes = sorted((name, value) for name, value in components.items() if value[0] == 'bf_lane')
    checks.expect(len(lanes) == 4, f'four lanes ({len(lanes)})')
    checks.expect(all(value[3] == 'N' and value[4] == 'FIXED' for _, value in lanes), 'lanes fixed in R0')
    if len(lanes) == 4:
        position = {name: value for name, value in lanes}
        row0 = [position.get('u_lane0'), position.get('u_lane1')]
        row1 = [position.get('u_lane2'), position.get('u_lane3')]
        if None not in row0 + row1:
            checks.expect(row0[0][1] < row0[1][1] and row1[0][1] < row1[1][1], 'lane 0 west of lane 1, lane 2 west of lane 3')
            checks.expect(abs(row0[0][2] - row0[1][2]) < 0.01 and abs(row1[0][2] - row1[1][2]) < 0.01, 'lanes of a row at one height')
            checks.expect(row1[0][2] > row0[0][2], 'row of lanes 2 and 3 above the row of lanes 0 and 1')
    banks = [value for name, value in components.items() if value[0] == 'RM_IHPSG13_1P_512x32_c2_bm_bist']
    checks.expect(len(banks) == 2 and all(value[3] in ('W', 'FE') and value[4] == 'FIXED' for value in banks),
                  'history banks fixed with their pins facing east')

    # SENSOR AND KEEP-OUT
    sensor = components.get('u_temp_sensor')
    checks.expect(sensor is not None and sensor[4] == 'FIXED', 'sensor fixed')
    if sensor:
        box = footprint(sensor, sizes)
        checks.expect(die[3] - box[3] < 350.0, f'sensor at the north core edge ({die[3] - box[3]:.0f} um from the die edge)')
        checks.expect(box[2] < (die[0] + die[2]) / 2, 'sensor in the west half')
        east_pads = [footprint(components[name], sizes)[0] for name in settings.get('pads(IO_EAST)', []) if name in components]
        if east_pads:
            clearance = min(east_pads) - box[2]
            checks.expect(clearance > 1000.0, f'sensor {clearance:.0f} um from the east pads')
        halo = float(settings['sensor_halo'][0])
        keep = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        placement = [rect for kind, rect in blockages if kind == 'PLACEMENT']
        checks.expect(any(rect[0] <= keep[0] + 0.01 and rect[1] <= keep[1] + 0.01 and rect[2] >= min(keep[2], core[2]) - 0.01
                          and rect[3] >= min(keep[3], core[3]) - 0.01 for rect in placement),
                      f'placement blockage covers the sensor and its {halo:.0f} um keep-out')
        intruders = []
        for name, value in components.items():
            if value[1] is None or not value[0].startswith('sg13g2_') or value[0].startswith('sg13g2_IOPad'):
                continue
            cell = footprint(value, sizes)
            if cell[0] < keep[2] and cell[2] > keep[0] and cell[1] < keep[3] and cell[3] > keep[1]:
                intruders.append(name)
        checks.expect(not intruders, f'no cell within {halo:.0f} um of the sensor ({len(intruders)} found)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('level', choices=['bf_lane', 'patina'])
    parser.add_argument('def_file')
    parser.add_argument('--settings', nargs='+', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    args = parser.parse_args()

    die, components, pins, blockages = read_def(args.def_file)
    settings = read_settings(args.settings)
    sizes = lef_sizes(args.lef)
    checks = Checks()
    flops = common_checks(checks, components, pins, settings)
    if args.level == 'bf_lane':
        check_lane(checks, die, components, pins, settings, sizes)
    else:
        check_top(checks, die, components, pins, blockages, settings, sizes)
    checks.note(f'scan chains are not stitched yet, so chain count and length are not judged ({len(flops)} scan registers)')
    print(f'{checks.passed} passed, {checks.failed} failed')
    return 1 if checks.failed else 0


if __name__ == '__main__':
    sys.exit(main())
