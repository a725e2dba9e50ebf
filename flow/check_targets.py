#!/usr/bin/env python3
import argparse
import fnmatch
import math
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


def read_regions(path):
    """Boxes of each region, in microns."""
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    regions = {}
    found = re.search(r'\nREGIONS \d+ ;(.*?)\nEND REGIONS', text, re.S)
    if found:
        for match in re.finditer(r'- (\S+)(.*?);', found.group(1), re.S):
            corners = [int(v) / units for v in re.findall(r'-?\d+', ' '.join(re.findall(r'\( (\S+ \S+) \)', match.group(2))))]
            regions[match.group(1)] = [tuple(corners[i:i + 4]) for i in range(0, len(corners), 4)]
    return regions


def read_settings(paths):
    settings = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^\s*set (\S+) (\{[^}]*\}|\S+)', text, re.M):
            settings[match.group(1)] = match.group(2).strip('{}').split()
    return settings


def lef_sizes(paths):
    sizes = {}
    classes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ['CLASS'] and macro and macro not in classes:
                classes[macro] = ' '.join(words[1:]).rstrip(' ;')
            elif words[:1] == ['PIN'] and macro:
                pin = words[1]
            elif words[:1] == ['RECT'] and pin and (macro, pin) not in pins:
                values = [float(v) for v in words[1:5]]
                pins[(macro, pin)] = ((values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
            elif words[:1] == ['END'] and words[1:2] == [pin]:
                pin = None
    return sizes, classes, pins


def read_nets(path, wanted):
    """Connections of the nets that touch a pin named in wanted, as (component, pin) lists."""
    text = open(path).read()
    found = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S)
    nets = []
    if found:
        for match in re.finditer(r'\n    - (\S+)(.*?);', found.group(1), re.S):
            pairs = [(c.replace('\\', ''), p) for c, p in re.findall(r'\( (\S+) (\S+) \)', match.group(2))]
            if any(wanted(c, p) for c, p in pairs):
                nets.append(pairs)
    return nets


def pin_position(component, offset, sizes):
    master, x, y, orient, _ = component
    width, height = sizes[master]
    dx, dy = offset
    if orient == 'FS':
        dy = height - dy
    elif orient == 'S':
        dx, dy = width - dx, height - dy
    elif orient == 'FN':
        dx = width - dx
    return x + dx, y + dy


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


def check_lane(checks, die, components, pins, settings, sizes, pin_offsets, def_file):
    width = die[2] - die[0]
    height = die[3] - die[1]
    print(f'NOTE  lane outline {width:.2f} x {height:.2f} um')

    # MACROS
    banks = {}
    for index in range(4):
        found = [value for name, value in components.items()
                 if name.startswith(f'u_bank{index}.') and value[0] == 'RM_IHPSG13_2P_1024x32_c2_bm_bist']
        checks.expect(len(found) == 1, f'one weight bank u_bank{index}')
        if found:
            banks[index] = found[0]
    if len(banks) < 4:
        return
    for index in (0, 1):
        checks.expect(banks[index][3] == 'FS' and banks[index][4] == 'FIXED',
                      f'bank {index} fixed in MX at the bottom, pins up ({banks[index][3]})')
    for index in (2, 3):
        checks.expect(banks[index][3] == 'N' and banks[index][4] == 'FIXED',
                      f'bank {index} fixed in R0 at the top, pins down ({banks[index][3]})')
    boxes = {index: footprint(value, sizes) for index, value in banks.items()}
    checks.expect(boxes[0][2] <= boxes[1][0] and boxes[2][2] <= boxes[3][0], 'banks 0 and 2 west of banks 1 and 3')
    channel_bottom = max(boxes[0][3], boxes[1][3])
    channel_top = min(boxes[2][1], boxes[3][1])
    checks.expect(channel_top - channel_bottom >= 200.0, f'logic channel of {channel_top - channel_bottom:.1f} um, at least 200')
    cells = [footprint(value, sizes) for value in components.values()
             if value[0].startswith('sg13g2_') and not value[0].startswith('sg13g2_fill')]
    outside = [box for box in cells if box[1] < channel_bottom - 0.01 or box[3] > channel_top + 0.01]
    checks.expect(not outside, f'standard cells only in the channel between the banks ({len(outside)} outside)')
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cells)
    print(f'NOTE  channel density {100 * area / (width * (channel_top - channel_bottom)):.1f}% '
          f'of {width:.1f} x {channel_top - channel_bottom:.1f} um')

    # MULTIPLY-ACCUMULATE
    accumulators = sorted(value[1] for name, value in components.items()
                          if re.match(r'(acc|product)_', name) and value[0].startswith('sg13g2_sdfrbp'))
    if accumulators:
        print(f'NOTE  product and accumulator registers from {accumulators[0]:.0f} to {accumulators[-1]:.0f} um, '
              f'median {accumulators[len(accumulators) // 2]:.0f} um from the west edge')

    # CAPTURE REGISTERS
    distance_limit = float(settings['capture_distance'][0])
    bank_names = {name for name in components if re.match(r'u_bank\d\.', name)}
    nets = read_nets(def_file, lambda c, p: c in bank_names and p.startswith('A_DOUT'))
    worst = 0.0
    captured = 0
    for pairs in nets:
        source = [(c, p) for c, p in pairs if c in bank_names]
        loads = [c for c, p in pairs if c not in bank_names and c in components]
        if len(source) != 1 or len(loads) != 1 or not components[loads[0]][0].startswith('sg13g2_sdfrbp'):
            checks.expect(False, f'{source[0][0]}/{source[0][1]} drives one register alone')
            continue
        bank, pin = source[0]
        x, y = pin_position(components[bank], pin_offsets[(components[bank][0], pin)], sizes)
        box = footprint(components[loads[0]], sizes)
        gap = max(box[0] - x, x - box[2], 0.0) + max(box[1] - y, y - box[3], 0.0)
        worst = max(worst, gap)
        captured += 1
    checks.expect(captured == 128 and worst <= distance_limit,
                  f'128 read data pins each captured within {distance_limit:.0f} um ({captured} found, farthest {worst:.1f} um)')

    # PINS
    west = die[0]
    east_edge = die[2]
    for name, (layer, x, y, direction) in sorted(pins.items()):
        if name.startswith('beam_out') or name.startswith('scan_out'):
            checks.expect(x is not None and abs(x - east_edge) < 1.0, f'output {name} on the east edge')
        else:
            checks.expect(x is not None and abs(x - west) < 1.0, f'input {name} on the west edge')
    checks.expect(not [name for name in pins if re.match(r'(sample|weight)_out_|beam_in_', name)],
                  'no lane-to-lane forwarding ports')

    # SCAN
    scan_ports = [name for name in pins if name.startswith('scan_in') or name.startswith('scan_out')]
    checks.expect(len(scan_ports) == 4, f'scan_in[1:0] and scan_out[1:0] present ({len(scan_ports)} pins)')


def check_lane_x4(checks, die, components, pins, settings, sizes, pin_offsets, def_file):
    width = die[2] - die[0]
    height = die[3] - die[1]
    print(f'NOTE  lane outline {width:.2f} x {height:.2f} um')

    # MACROS
    banks = {}
    for index, pattern in enumerate(settings['bank_instances']):
        found = [value for name, value in components.items()
                 if fnmatch.fnmatchcase(name, pattern) and value[0] == 'RM_IHPSG13_2P_1024x32_c2_bm_bist']
        checks.expect(len(found) == 1, f'one weight bank {index} matching {pattern} ({len(found)} found)')
        if len(found) == 1:
            banks[index] = found[0]
    all_banks = [name for name, value in components.items() if value[0] == 'RM_IHPSG13_2P_1024x32_c2_bm_bist']
    checks.expect(len(all_banks) == 2, f'two weight banks in the lane ({len(all_banks)})')
    if len(banks) < 2:
        return
    checks.expect(banks[0][3] == 'FS' and banks[0][4] == 'FIXED', f'bank 0 fixed in MX at the bottom, pins up ({banks[0][3]})')
    checks.expect(banks[1][3] == 'N' and banks[1][4] == 'FIXED', f'bank 1 fixed in R0 at the top, pins down ({banks[1][3]})')
    boxes = {index: footprint(value, sizes) for index, value in banks.items()}
    channel_bottom = boxes[0][3]
    channel_top = boxes[1][1]
    checks.expect(channel_top - channel_bottom >= 200.0, f'logic channel of {channel_top - channel_bottom:.1f} um, at least 200')
    cells = [footprint(value, sizes) for value in components.values()
             if value[0].startswith('sg13g2_') and not value[0].startswith('sg13g2_fill')]
    outside = [box for box in cells if box[1] < channel_bottom - 0.01 or box[3] > channel_top + 0.01]
    checks.expect(not outside, f'standard cells only in the channel between the banks ({len(outside)} outside)')
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cells)
    print(f'NOTE  channel density {100 * area / (width * (channel_top - channel_bottom)):.1f}% '
          f'of {width:.1f} x {channel_top - channel_bottom:.1f} um')

    # CAPTURE REGISTERS
    distance_limit = float(settings['capture_distance'][0])
    bank_names = {name for name, value in components.items() if value[0] == 'RM_IHPSG13_2P_1024x32_c2_bm_bist'}
    nets = read_nets(def_file, lambda c, p: c in bank_names and p.startswith('A_DOUT'))
    worst = 0.0
    captured = 0
    for pairs in nets:
        source = [(c, p) for c, p in pairs if c in bank_names]
        loads = [c for c, p in pairs if c not in bank_names and c in components]
        if len(source) != 1 or len(loads) != 1 or not components[loads[0]][0].startswith('sg13g2_sdfrbp'):
            checks.expect(False, f'{source[0][0]}/{source[0][1]} drives one register alone')
            continue
        bank, pin = source[0]
        x, y = pin_position(components[bank], pin_offsets[(components[bank][0], pin)], sizes)
        box = footprint(components[loads[0]], sizes)
        gap = max(box[0] - x, x - box[2], 0.0) + max(box[1] - y, y - box[3], 0.0)
        worst = max(worst, gap)
        captured += 1
    checks.expect(captured == 64 and worst <= distance_limit,
                  f'64 read data pins each captured within {distance_limit:.0f} um ({captured} found, farthest {worst:.1f} um)')

    # PINS
    # Inputs on the west edge and outputs on the east edge. Two lanes abut in a row, so each forwarded bus output
    # sits at the height of its input, and each beam input at the height of its beam output.
    for name, (layer, x, y, direction) in sorted(pins.items()):
        if direction == 'OUTPUT':
            checks.expect(x is not None and abs(x - die[2]) < 1.0, f'output {name} on the east edge')
        else:
            checks.expect(x is not None and abs(x - die[0]) < 1.0, f'input {name} on the west edge')
    pairs = [(name, name.replace('_in_', '_out_', 1)) for name in pins if re.match(r'(sample|weight)_in_', name)]
    pairs += [(name.replace('_out_', '_in_', 1), name) for name in pins if name.startswith('beam_out_')]
    checks.expect(any(name.startswith('sample_in_') for name, _ in pairs)
                  and any(name.startswith('weight_in_') for name, _ in pairs)
                  and any(name.startswith('beam_in_') for name, _ in pairs),
                  'sample, weight and beam ports present')
    level = [f'{a}/{b}' for a, b in pairs
             if a not in pins or b not in pins or pins[a][2] is None or pins[b][2] is None or abs(pins[a][2] - pins[b][2]) > 0.001]
    checks.expect(not level, f'{len(pairs) - len(level)} of {len(pairs)} lane-to-lane pairs at one height'
                  + (f' (first apart: {level[0]})' if level else ''))
    layers = {layer for layer, *_rest in pins.values()}
    checks.expect(layers == {settings['pin_layer'][0]}, f'signal pins on {settings["pin_layer"][0]} ({", ".join(sorted(str(v) for v in layers))})')

    # SCAN
    scan_ports = [name for name in pins if name.startswith('scan_in') or name.startswith('scan_out')]
    checks.expect(len(scan_ports) == 4, f'scan_in[1:0] and scan_out[1:0] present ({len(scan_ports)} pins)')


def check_outline(checks, die, settings):
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    checks.expect(aspect <= 1.2, f'die {width:.2f} x {height:.2f} um, aspect {aspect:.3f} within 1.2')
    core = [float(v) for v in settings['core']]
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    checks.expect(min(margins) >= 332.0, f'core margin at least 332 um on each side ({min(margins):.2f})')
    return core


def check_utilization(checks, components, settings, sizes, classes, blocks, core, lane_master):
    cells = 0.0
    macros = 0.0
    for name, value in components.items():
        master = value[0]
        if master in blocks:
            cells += blocks[master][0]
            macros += blocks[master][1]
            continue
        kind = classes.get(master, '').split()
        area = sizes[master][0] * sizes[master][1] if master in sizes else 0.0
        if kind[:1] == ['CORE'] and kind[1:2] not in (['SPACER'], ['WELLTAP']):
            cells += area
        elif kind[:1] == ['BLOCK']:
            macros += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cells + macros) / core_area
    target = float(settings['utilization_target'][0])
    if blocks:
        checks.expect(abs(utilization - target) <= 1.0,
                      f'utilization {utilization:.2f}% ({cells:.0f} um2 of cells, {macros:.0f} um2 of macros) within a point of {target:.0f}%')
    else:
        checks.expect(False, f'utilization needs the lane placement (--block {lane_master}=DEF)')


def check_pads(checks, die, components, settings, sizes):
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
    seal = 42.0
    bonds = [footprint(value, sizes) for name, value in components.items() if value[0].startswith('bondpad')]
    clearance = min((min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3]) for box in bonds), default=0.0)
    checks.expect(len(bonds) == 64 and clearance >= seal - 0.01,
                  f'64 bond pads at least {seal:.0f} um inside the die edge, clear of the seal ring ({len(bonds)}, {clearance:.2f} um)')


def check_history(checks, components, sizes, channel_low, channel_high, channel_name):
    banks = [value for name, value in components.items() if value[0] == 'RM_IHPSG13_1P_512x32_c2_bm_bist']
    checks.expect(len(banks) == 2 and all(value[3] in ('W', 'FE') and value[4] == 'FIXED' for value in banks),
                  'history banks fixed with their pins facing east')
    if len(banks) == 2 and channel_low is not None:
        boxes = sorted(footprint(value, sizes) for value in banks)
        boxes.sort(key=lambda box: box[1])
        middle = (channel_low + channel_high) / 2
        checks.expect(boxes[0][3] <= middle <= boxes[1][1] and middle - boxes[0][3] < 60.0 and boxes[1][1] - middle < 60.0,
                      f'history banks one below and one above the channel between the {channel_name}')
        return boxes
    return None


def check_sensor(checks, die, components, blockages, settings, sizes, core):
    sensor = components.get('u_temp_sensor')
    checks.expect(sensor is not None and sensor[4] == 'FIXED', 'sensor fixed')
    if not sensor:
        return None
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
    return keep


def check_top(checks, die, components, placed, pins, blockages, regions, settings, sizes, classes, blocks):
    core = check_outline(checks, die, settings)

    # UTILIZATION
    check_utilization(checks, placed, settings, sizes, classes, blocks, core, 'bf_lane')

    # PADS AND BOND PADS
    check_pads(checks, die, components, settings, sizes)

    # LANES
    lanes = {name: value for name, value in components.items() if value[0] == 'bf_lane'}
    checks.expect(sorted(lanes) == ['u_lane0', 'u_lane1'], f'two lanes u_lane0 and u_lane1 ({", ".join(sorted(lanes))})')
    checks.expect(all(value[3] == 'N' and value[4] == 'FIXED' for value in lanes.values()), 'lanes fixed in R0')
    channel_low = channel_high = None
    if sorted(lanes) == ['u_lane0', 'u_lane1']:
        south = footprint(lanes['u_lane0'], sizes)
        north = footprint(lanes['u_lane1'], sizes)
        checks.expect(abs(south[0] - north[0]) < 0.01, 'lane west edges lined up')
        channel_low, channel_high = south[3], north[1]
        channel = channel_high - channel_low
        checks.expect(abs(channel - float(settings['lane_channel'][0])) < 4.0,
                      f'lane 0 south of lane 1 with a {channel:.2f} um channel')

    # HISTORY BANKS
    banks = check_history(checks, components, sizes, channel_low, channel_high, 'lanes')

    # SENSOR AND KEEP-OUT
    keep = check_sensor(checks, die, components, blockages, settings, sizes, core)

    # UNIT REGIONS
    lanes_box = None
    if sorted(lanes) == ['u_lane0', 'u_lane1']:
        lanes_box = (south[0], south[1], north[2], north[3])
    check_regions(checks, components, regions, settings, sizes, banks, lanes_box, keep, core)


def inside(box, rects):
    return any(box[0] >= rect[0] - 0.01 and box[1] >= rect[1] - 0.01 and box[2] <= rect[2] + 0.01
               and box[3] <= rect[3] + 0.01 for rect in rects)


def unit_boxes(components, sizes, prefixes):
    return [footprint(value, sizes) for name, value in components.items()
            if value[1] is not None and any(name.startswith(prefix + '.') for prefix in prefixes)]


def check_regions(checks, components, regions, settings, sizes, banks, lanes_box, keep, core):
    # The weight generator's region lies in the west column south of history bank 0, away from the sensor, and
    # holds every cell named for the unit.
    generator = regions.get('weight_gen', [])
    checks.expect(bool(generator), 'a region weight_gen for the weight generator')
    if generator and banks and lanes_box:
        checks.expect(all(rect[2] <= lanes_box[0] and rect[1] < banks[0][1] for rect in generator)
                      and min(rect[1] for rect in generator) <= core[1] + 0.01,
                      'weight generator region in the south of the west column, west of the lanes')
        if keep:
            distance = min(keep[1] - rect[3] for rect in generator)
            checks.expect(distance > 500.0, f'weight generator region {distance:.0f} um south of the sensor keep-out')
        cells = unit_boxes(components, sizes, settings['generator_units'])
        outside = [cell for cell in cells if not inside(cell, generator)]
        checks.expect(cells and not outside, f'{len(cells) - len(outside)} of {len(cells)} named weight generator cells in its region')

    # The SPI target and the register file lie under the SPI pads, within the pads' span.
    pads = [footprint(components[name], sizes) for name in settings['spi_pads'] if name in components]
    host = regions.get('host', [])
    checks.expect(len(pads) == len(settings['spi_pads']) and bool(host), 'SPI pads placed and a region host for their units')
    if pads and host:
        span = (min(box[0] for box in pads), max(box[2] for box in pads))
        checks.expect(all(rect[0] >= span[0] - 0.5 and rect[2] <= span[1] + 0.5 and rect[3] >= core[3] - 0.01 for rect in host),
                      f'host region under the SPI pads, from {span[0]:.0f} to {span[1]:.0f} um, at the north core edge')
        cells = unit_boxes(components, sizes, settings['host_units'])
        outside = [cell for cell in cells if not inside(cell, host)]
        checks.expect(cells and not outside, f'{len(cells) - len(outside)} of {len(cells)} named SPI and register cells '
                      'in their region under the SPI pads')


def check_top_x4(checks, die, components, placed, pins, blockages, regions, settings, sizes, classes, pin_offsets, blocks,
                 def_file):
    core = check_outline(checks, die, settings)

    # UTILIZATION
    check_utilization(checks, placed, settings, sizes, classes, blocks, core, 'bf_lane_x4')

    # PADS AND BOND PADS
    check_pads(checks, die, components, settings, sizes)

    # LANES
    # Two rows of two lanes: u_lane0 west of u_lane1, and u_lane2 west of u_lane3 in the row above. Each output
    # of a west lane faces the input of the east lane that it feeds, at the same height across the seam.
    names = [f'u_lane{index}' for index in range(4)]
    lanes = {name: value for name, value in components.items() if value[0] == 'bf_lane_x4'}
    checks.expect(sorted(lanes) == names, f'four lanes u_lane0 to u_lane3 ({", ".join(sorted(lanes))})')
    checks.expect(all(value[3] == 'N' and value[4] == 'FIXED' for value in lanes.values()), 'lanes fixed in R0')
    channel_low = channel_high = lanes_box = None
    if sorted(lanes) == names:
        box = {name: footprint(lanes[name], sizes) for name in names}
        seam = float(settings['lane_seam'][0])
        for west, east in (('u_lane0', 'u_lane1'), ('u_lane2', 'u_lane3')):
            gap = box[east][0] - box[west][2]
            checks.expect(abs(box[west][1] - box[east][1]) < 0.01 and abs(gap - seam) < 0.5,
                          f'{west} west of {east} in one row, {gap:.2f} um apart')
        checks.expect(abs(box['u_lane0'][0] - box['u_lane2'][0]) < 0.01, 'west lane edges lined up')
        channel_low, channel_high = box['u_lane0'][3], box['u_lane2'][1]
        channel = channel_high - channel_low
        checks.expect(abs(channel - float(settings['lane_channel'][0])) < 4.0,
                      f'row of u_lane0 south of the row of u_lane2 with a {channel:.2f} um channel')
        lanes_box = (box['u_lane0'][0], box['u_lane0'][1], box['u_lane3'][2], box['u_lane3'][3])

        # Nets from a west lane's pin to the east lane's pin beside it.
        pairs = {(west, east) for west, east in (('u_lane0', 'u_lane1'), ('u_lane2', 'u_lane3'))}
        nets = read_nets(def_file, lambda c, p: c in lanes)
        level = 0
        apart = []
        for connections in nets:
            for west, east in pairs:
                west_pins = [p for c, p in connections if c == west and (p.startswith('sample_out') or p.startswith('weight_out')
                                                                        or p.startswith('beam_out'))]
                east_pins = [p for c, p in connections if c == east and (p.startswith('sample_in') or p.startswith('weight_in')
                                                                        or p.startswith('beam_in'))]
                if len(west_pins) == 1 and len(east_pins) == 1:
                    west_y = pin_position(lanes[west], pin_offsets[('bf_lane_x4', west_pins[0])], sizes)[1]
                    east_y = pin_position(lanes[east], pin_offsets[('bf_lane_x4', east_pins[0])], sizes)[1]
                    if abs(west_y - east_y) < 0.001:
                        level += 1
                    else:
                        apart.append(f'{west}/{west_pins[0]}')
        checks.expect(level > 0 and not apart, f'{level} west-to-east lane nets straight across the seam'
                      + (f', {len(apart)} not (first: {apart[0]})' if apart else ''))

    # HISTORY BANKS
    banks = check_history(checks, components, sizes, channel_low, channel_high, 'rows')

    # SENSOR AND KEEP-OUT
    keep = check_sensor(checks, die, components, blockages, settings, sizes, core)

    # UNIT REGIONS
    check_regions(checks, components, regions, settings, sizes, banks, lanes_box, keep, core)
    column = core[0] + float(settings['input_column'][0])
    cells = unit_boxes(components, sizes, settings['input_units'])
    outside = [cell for cell in cells if cell[2] > column + 0.01]
    checks.expect(cells and not outside, f'{len(cells) - len(outside)} of {len(cells)} named input port cells '
                  f'within {float(settings["input_column"][0]):.0f} um of the west core edge')
    if lanes_box:
        cells = unit_boxes(components, sizes, ['u_output_port'])
        outside = [cell for cell in cells if cell[0] < lanes_box[2] - 0.01]
        checks.expect(cells and not outside, f'{len(cells) - len(outside)} of {len(cells)} named output port cells '
                      'in the east column')

def check_spares(checks, def_file, components, settings, sizes, classes, chain_file):
    prefix = settings['spare_prefix'][0]
    words = settings['spare_cells']
    contents = {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}
    reach = float(settings['spare_reach'][0])
    share = float(settings['spare_area_share'][0])
    pattern = re.compile(rf'{re.escape(prefix)}_c(\d+)_([a-z0-9]+)_(\d+)$')
    clusters = {}
    for name, value in components.items():
        found = pattern.match(name)
        if found:
            clusters.setdefault(found.group(1), {})[(found.group(2), int(found.group(3)))] = (name, value)
    checks.expect(bool(clusters), f'spare clusters named {prefix}_cNN_KIND_I present ({len(clusters)})')
    if not clusters:
        return
    missing = sorted(set(range(max(int(label) for label in clusters) + 1)) - {int(label) for label in clusters})
    checks.expect(not missing, f'clusters numbered without a gap from c00 ({len(missing)} missing'
                  + (f', first c{missing[0]:02d})' if missing else ')'))

    # CONTENTS
    incomplete = []
    for label, cells in sorted(clusters.items()):
        expected = {(kind, index): master for kind, (master, count) in contents.items() for index in range(count)}
        if {key: value[1][0] for key, value in cells.items()} != expected or any(value[1][1] is None for value in cells.values()):
            incomplete.append(label)
    checks.expect(not incomplete, f'{len(clusters) - len(incomplete)} of {len(clusters)} spare clusters complete and placed'
                  + (f' (first short: c{incomplete[0]})' if incomplete else ''))

    # AREA
    own_area = 0.0
    spare_area = 0.0
    for name, value in components.items():
        kind = classes.get(value[0], '').split()
        if value[0] not in sizes or kind[:1] != ['CORE'] or kind[1:2] in (['SPACER'], ['WELLTAP']):
            continue
        area = sizes[value[0]][0] * sizes[value[0]][1]
        if pattern.match(name):
            spare_area += area
        else:
            own_area += area
    print(f'NOTE  spares take {spare_area:.0f} um2, {100 * spare_area / own_area:.2f}% of {own_area:.0f} um2 of the level\'s '
          f'other standard cells')
    checks.expect(spare_area >= 0.9 * share * own_area, f'spare area at least {90 * share:.2f}% of the other standard cells')

    # REACH
    # Each cluster's centre is the middle of its cells, and every register of the level's own logic lies within
    # the reach of one of them.
    centres = []
    for label, cells in sorted(clusters.items()):
        points = [(box[0] + box[2]) / 2 for box in (footprint(value, sizes) for _name, value in cells.values() if value[1] is not None)]
        heights = [(box[1] + box[3]) / 2 for box in (footprint(value, sizes) for _name, value in cells.values() if value[1] is not None)]
        if points:
            centres.append((sum(points) / len(points), sum(heights) / len(heights)))
    registers = [(name, footprint(value, sizes)) for name, value in components.items()
                 if re.match(r'sg13g2_s?dfrbp', value[0]) and value[1] is not None and not pattern.match(name)]
    worst = 0.0
    worst_name = ''
    for name, box in registers:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if distance > worst:
            worst, worst_name = distance, name
    checks.expect(registers and worst <= reach, f'{len(registers)} registers each within {reach:.0f} um of a spare cluster '
                  f'(farthest {worst:.1f} um, {worst_name})')

    # TIES AND CHAINS
    # Gate and register inputs are on the cluster's own tie nets, outputs drive nothing, and the registers take
    # only the clock from outside the cluster.
    spare_names = {value[0] for cells in clusters.values() for value in cells.values()}
    nets = read_nets(def_file, lambda c, p: c in spare_names)
    wrong = []
    for pairs in nets:
        labels = {pattern.match(c).group(1) for c, p in pairs if c in spare_names}
        kinds = {pattern.match(c).group(2) for c, p in pairs if c in spare_names}
        ties = [(c, p) for c, p in pairs if c in spare_names and pattern.match(c).group(2) in ('tiehi', 'tielo')]
        clock = [(c, p) for c, p in pairs if c in spare_names and p == 'CLK']
        others = [(c, p) for c, p in pairs if c not in spare_names]
        if clock:
            # clk ahead of every clock gate: the port in a lane, the clk pad's output in a top
            if len(clock) + len(others) != len(pairs) or not {('PIN', 'clk'), ('u_pad_clk', 'p2c')} & set(pairs):
                wrong.append(f'{clock[0][0]}/CLK not on clk')
        elif len(labels) != 1 or len(ties) != 1 or others:
            wrong.append(' '.join(f'{c}/{p}' for c, p in pairs[:3]))
    tied = {(c, p) for pairs in nets for c, p in pairs}
    inputs = {'reg': ['CLK', 'D', 'RESET_B', 'SCD', 'SCE']}
    for label, cells in clusters.items():
        for (kind, index), (name, value) in cells.items():
            if kind == 'reg':
                for pin in inputs['reg']:
                    if (name, pin) not in tied:
                        wrong.append(f'{name}/{pin} open')
                if (name, 'Q') in tied:
                    wrong.append(f'{name}/Q connected')
    checks.expect(not wrong, f'spare inputs on their cluster\'s ties and spare registers clocked by clk alone'
                  + (f' ({len(wrong)} wrong, first: {wrong[0]})' if wrong else ''))
    on_chain = []
    chain_count = 0
    chain_registers = 0
    for line in open(chain_file):
        words = line.split()
        if words[:1] == ['register'] and pattern.match(words[1]):
            on_chain.append(words[1])
        elif words[:1] == ['register']:
            chain_registers += 1
        elif words[:1] == ['chain']:
            chain_count += 1
    print(f'NOTE  {chain_count} scan chains in {chain_file} with {chain_registers} registers of this level')
    checks.expect(chain_count > 0 and not on_chain, f'no spare register on a scan chain ({len(on_chain)} found)')
    scan_inputs = [(c, p) for pairs in nets for c, p in pairs if c in spare_names and p == 'SCD'
                   and any(o not in spare_names for o, _ in pairs)]
    checks.expect(not scan_inputs, f'no spare scan data input driven from outside its cluster ({len(scan_inputs)} found)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('level', choices=['bf_lane', 'bf_lane_x4', 'patina', 'patina_x4'])
    parser.add_argument('def_file')
    parser.add_argument('--settings', nargs='+', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--block', action='append', default=[], help='MASTER=DEF of a placed hardened block')
    parser.add_argument('--chains', required=True, help='the scan chain file that the scan stage wrote')
    parser.add_argument('--placement', help="the top's placed DEF, which the utilization target is set at")
    args = parser.parse_args()

    die, components, pins, blockages = read_def(args.def_file)
    settings = read_settings(args.settings)
    sizes, classes, pin_offsets = lef_sizes(args.lef)
    blocks = {}
    for item in args.block:
        master, path = item.split('=', 1)
        inner = read_def(path)[1]
        block_cells = 0.0
        block_macros = 0.0
        for value in inner.values():
            kind = classes.get(value[0], '').split()
            area = sizes[value[0]][0] * sizes[value[0]][1] if value[0] in sizes else 0.0
            if kind[:1] == ['CORE'] and kind[1:2] not in (['SPACER'], ['WELLTAP']):
                block_cells += area
            elif kind[:1] == ['BLOCK']:
                block_macros += area
        blocks[master] = (block_cells, block_macros)
        print(f'NOTE  {master}: {block_cells:.0f} um2 of standard cells, {block_macros:.0f} um2 of macros')
    # The utilization target is set at placement, before the scan stage adds its buffers and the spares.
    placed = read_def(args.placement)[1] if args.placement else components
    checks = Checks()
    common_checks(checks, components, pins, settings)
    if args.level == 'bf_lane':
        check_lane(checks, die, components, pins, settings, sizes, pin_offsets, args.def_file)
    elif args.level == 'bf_lane_x4':
        check_lane_x4(checks, die, components, pins, settings, sizes, pin_offsets, args.def_file)
    elif args.level == 'patina_x4':
        check_top_x4(checks, die, components, placed, pins, blockages, read_regions(args.def_file), settings, sizes, classes,
                     pin_offsets, blocks, args.def_file)
    else:
        check_top(checks, die, components, placed, pins, blockages, read_regions(args.def_file), settings, sizes, classes,
                  blocks)
    check_spares(checks, args.def_file, components, settings, sizes, classes, args.chains)
    print(f'{checks.passed} passed, {checks.failed} failed')
    return 1 if checks.failed else 0


if __name__ == '__main__':
    sys.exit(main())
