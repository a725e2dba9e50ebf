#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# LEF AND DEF READING

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r'^MACRO\s+(\S+)(.*?)^END\s+\1\s*$', text, re.S | re.M):
            size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
            kind = re.search(r'^\s*CLASS\s+([^;]+);', body, re.M)
            if size and kind:
                masters[name] = (kind.group(1).split(), float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r'^SITE\s+(\S+)(.*?)^END\s+\1\s*$', text, re.S | re.M):
            size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return masters, sites


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    if not units or not section:
        raise ValueError(f'{path} has no units or no COMPONENTS section')
    units = int(units.group(1))
    components = []
    for entry in section.group(1).split(';'):
        if not entry.strip():
            continue
        words = re.match(r'\s*- (\S+) (\S+)(.*)', entry, re.S)
        if not words:
            raise ValueError(f'unparsed component: {entry.strip()[:80]}')
        name, master, rest = words.groups()
        place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)', rest)
        if not place:
            raise ValueError(f'{name} is not placed')
        components.append((name.replace('\\', ''), master, int(place.group(1)) / units,
                           int(place.group(2)) / units, place.group(3)))
    rows = re.findall(r'^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)', text, re.M)
    return units, components, rows


def routed_segments(path):
    """Straight wire segments of the signal nets, as (layer, x1, y1, x2, y2) in microns. Vias and patches are left out."""
    text = Path(path).read_text()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S)
    if not section:
        raise ValueError(f'{path} has no NETS section')
    segments = []
    for statement in re.split(r'\+ ROUTED|\bNEW\b', section.group(1))[1:]:
        words = statement.split(None, 1)
        if len(words) < 2:
            continue
        layer = words[0]
        points = []
        for x, y in re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', words[1].split('RECT')[0].split(';')[0]):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == '*' else int(x) / units, last[1] if y == '*' else int(y) / units))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            segments.append((layer, x1, y1, x2, y2))
    return segments


def clipped_length(segment, box):
    """Length of an upright or level segment inside a box."""
    _, x1, y1, x2, y2 = segment
    if y1 == y2:
        if not box[1] <= y1 <= box[3]:
            return 0.0
        return max(0.0, min(max(x1, x2), box[2]) - max(min(x1, x2), box[0]))
    if not box[0] <= x1 <= box[2]:
        return 0.0
    return max(0.0, min(max(y1, y2), box[3]) - max(min(y1, y2), box[1]))


# GEOMETRY

def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def clip(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def union_area(boxes):
    """Area covered by a set of rectangles, by strips between their x edges."""
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def footprint(master, x, y, orientation):
    _, width, height = master
    if orientation in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (x, y, x + width, y + height)


def settings_value(path, name):
    match = re.search(rf'^set {name}\s+(\S+)', Path(path).read_text(), re.M)
    if not match:
        raise ValueError(f'{path} does not set {name}')
    return float(match.group(1))


# MEASUREMENT

def measure(args):
    masters, sites = read_lefs(args.lef)
    units, components, rows = read_def(args.def_file)
    halo = settings_value(args.settings, 'sensor_halo')

    if not rows:
        raise ValueError(f'{args.def_file} has no placement rows')
    extents = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = sites[site]
        x, y = int(x) / units, int(y) / units
        extents.append((x, y, x + (int(count_x) - 1) * int(step_x) / units + width,
                        y + (int(count_y) - 1) * int(step_y) / units + height))
    core = (min(e[0] for e in extents), min(e[1] for e in extents),
            max(e[2] for e in extents), max(e[3] for e in extents))

    sensor = [c for c in components if c[0] == args.instance]
    if not sensor:
        raise ValueError(f'{args.def_file} has no instance {args.instance}')
    _, master_name, x, y, orientation = sensor[0]
    if master_name not in masters:
        raise ValueError(f'no LEF for {master_name}')
    sensor_box = footprint(masters[master_name], x, y, orientation)

    # The keep-out stops at the core's north edge, as the floorplan draws it.
    keep_out = (sensor_box[0] - halo, sensor_box[1] - halo, sensor_box[2] + halo, min(sensor_box[3] + halo, core[3]))
    outer = clip((keep_out[0] - args.distance, keep_out[1] - args.distance,
                  keep_out[2] + args.distance, keep_out[3] + args.distance), core)

    cells = 0
    cell_area = 0.0
    blocked = [clip(keep_out, outer)]
    for name, master_name, x, y, orientation in components:
        if master_name not in masters:
            raise ValueError(f'no LEF for {master_name}')
        master = masters[master_name]
        box = footprint(master, x, y, orientation)
        kind = master[0]
        if kind[0] == 'CORE':
            if kind[1:2] in (['SPACER'], ['WELLTAP']):
                continue
            area = overlap(box, outer) - overlap(box, keep_out)
            if area > 0:
                cell_area += area
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                if (outer[0] <= centre[0] < outer[2] and outer[1] <= centre[1] < outer[3]
                        and not (keep_out[0] <= centre[0] < keep_out[2] and keep_out[1] <= centre[1] < keep_out[3])):
                    cells += 1
        elif kind[0] == 'BLOCK' and name != args.instance:
            inside = clip(box, outer)
            if inside:
                blocked.append(inside)

    band_area = (outer[2] - outer[0]) * (outer[3] - outer[1]) - union_area([box for box in blocked if box])
    if band_area <= 0:
        raise ValueError('the band around the keep-out has no free area')

    # Routed signal wire inside the band and outside the keep-out. A placed layout has none.
    wire = 0.0
    for segment in routed_segments(args.def_file):
        wire += clipped_length(segment, outer) - clipped_length(segment, keep_out)
    return {
        'wire': wire,
        'keep_out': keep_out,
        'band': outer,
        'band_area': band_area,
        'cells': cells,
        'cell_area': cell_area,
        'density': cell_area / band_area,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--settings', default='flow/settings/patina.tcl', help='the file that sets sensor_halo')
    parser.add_argument('--instance', default='u_temp_sensor')
    parser.add_argument('--distance', type=float, default=100.0, help='band width outside the keep-out, um')
    args = parser.parse_args()

    try:
        figures = measure(args)
    except (OSError, ValueError, KeyError) as error:
        print(f'FAIL  cannot measure: {type(error).__name__}: {error}')
        return 1

    keep_out = ' '.join(f'{value:.2f}' for value in figures['keep_out'])
    band = ' '.join(f'{value:.2f}' for value in figures['band'])
    print(f'keep-out (um)          {keep_out}')
    print(f'band (um)              {band}')
    print(f'free band area (um2)   {figures["band_area"]:.0f}')
    print(f'cells in band          {figures["cells"]}')
    print(f'cell area in band (um2) {figures["cell_area"]:.0f}')
    print(f'density in band        {100 * figures["density"]:.1f}%')
    print(f'signal wire in band (um) {figures["wire"]:.0f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
