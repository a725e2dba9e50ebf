#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import layout_db
from verdict import run

BUCKET = 20.0  # um


def density_limits(tech_lef):
    text = Path(tech_lef).read_text()
    limits = {}
    for name, body in re.findall(r'^LAYER\s+(\S+)(.*?)^END\s+\1', text, re.S | re.M):
        found = re.search(r'^\s*DCCURRENTDENSITY\s+AVERAGE\s+(\S+)\s*;', body, re.M)
        if found:
            limits[name] = float(found.group(1))
    if not limits:
        raise ValueError(f'no DCCURRENTDENSITY in {tech_lef}')
    return limits


class Index:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, rect, item):
        for ix in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for iy in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                self.cells[(ix, iy)].append((rect, item))

    def at(self, x, y):
        return self.cells.get((int(x // BUCKET), int(y // BUCKET)), [])

    def along(self, x0, y0, x1, y1):
        found = {}
        for ix in range(int(min(x0, x1) // BUCKET), int(max(x0, x1) // BUCKET) + 1):
            for iy in range(int(min(y0, y1) // BUCKET), int(max(y0, y1) // BUCKET) + 1):
                for rect, _ in self.cells.get((ix, iy), []):
                    found[rect] = rect
        return list(found)


def inside(rect, x, y, slack=0.0):
    return rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def span(rect, x0, y0, x1, y1, slack=1e-3):
    """The part of the segment from (x0, y0) to (x1, y1) inside rect, as parameters from 0 to 1, or None."""
    low, high = 0.0, 1.0
    for start, step, lower, upper in ((x0, x1 - x0, rect[0] - slack, rect[2] + slack),
                                      (y0, y1 - y0, rect[1] - slack, rect[3] + slack)):
        if step == 0:
            if not lower <= start <= upper:
                return None
            continue
        first, second = (lower - start) / step, (upper - start) / step
        low, high = max(low, min(first, second)), min(high, max(first, second))
    return (low, high) if low <= high else None


def carried_width(rects, x0, y0, x1, y1):
    """The narrowest width along a segment that shapes of one layer carry end to end, or None where they leave a
    gap. At each point the widest shape there counts, and a shape's width is its narrower side."""
    spans = []
    for rect in rects:
        part = span(rect, x0, y0, x1, y1)
        if part:
            spans.append((part, min(rect[2] - rect[0], rect[3] - rect[1])))
    if not spans:
        return None
    cuts = sorted({0.0, 1.0} | {value for part, _ in spans for value in part})
    width = None
    for low, high in zip(cuts, cuts[1:] or cuts):
        middle = (low + high) / 2
        here = [size for part, size in spans if part[0] <= middle <= part[1]]
        if not here:
            return None
        width = max(here) if width is None else min(width, max(here))
    return width


def distance(rect, x, y):
    dx = max(rect[0] - x, 0.0, x - rect[2])
    dy = max(rect[1] - y, 0.0, y - rect[3])
    return (dx * dx + dy * dy) ** 0.5


def main(verdict):
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='the technology LEF first')
    parser.add_argument('--ir', required=True, help="a sign-off run's ir folder")
    parser.add_argument('--rails', nargs='+', default=['VDD', 'VSS'])
    parser.add_argument('--via-reach', type=float, default=2.0, help='um from a via to the nodes it joins')
    args = parser.parse_args()

    limits = density_limits(args.lef[0])
    block = layout_db.load(args.def_file, args.lef)
    dbu = block.getDbUnitsPerMicron()
    tech = block.getTech()
    cut_between = {}
    for layer in tech.getLayers():
        if layer.getType() == 'CUT' and layer.getLowerLayer() and layer.getUpperLayer():
            pair = frozenset((layer.getLowerLayer().getName(), layer.getUpperLayer().getName()))
            cut_between[pair] = layer.getName()

    for rail in args.rails:
        net = block.findNet(rail)
        if not verdict.check(net is not None, f'{rail}: net in the layout'):
            continue
        wires, vias = layout_db.net_objects(net)
        wire_index = defaultdict(Index)
        for layer, rect in wires:
            wire_index[layer].add(tuple(v / dbu for v in rect), None)
        via_index = defaultdict(Index)
        for via in vias:
            via.um = tuple(v / dbu for v in via.bbox)
            via.current = 0.0
            reach = tuple(v + d for v, d in zip(via.um, (-args.via_reach, -args.via_reach, args.via_reach, args.via_reach)))
            via_index[via.cut_layer].add(reach, via)
            # The grid's solution also runs segments through the metal of a via stack, between its cuts.
            for name, rect, is_cut in via.shapes:
                if not is_cut:
                    wire_index[name].add(tuple(v / dbu for v in rect), None)

        # LINES
        # A segment must be carried end to end by shapes of its layer, where it can cross from a pad cell's pin
        # to the next or from a pin onto a rail. Its width is the narrowest along it, so never wider than the metal.
        worst = {}
        unmatched = []
        rows = 0
        with open(Path(args.ir) / f'{rail}.current.csv') as handle:
            reader = csv.reader(handle)
            header = next(reader)
            if len(header) != 7 or 'Current' not in header[6]:
                raise ValueError(f'unexpected header in {rail}.current.csv: {header}')
            for layer0, x0, y0, layer1, x1, y1, current in reader:
                rows += 1
                x0, y0, x1, y1, amps = float(x0), float(y0), float(x1), float(y1), abs(float(current))
                if layer0 == layer1:
                    width = carried_width(wire_index[layer0].along(x0, y0, x1, y1), x0, y0, x1, y1)
                    if width is None:
                        unmatched.append(f'{layer0} ({x0}, {y0})-({x1}, {y1})')
                        continue
                    density = 1e3 * amps / width
                    if density > worst.get(layer0, (-1.0,))[0]:
                        worst[layer0] = (density, f'{width:.2f} um wide at ({x0:.2f}, {y0:.2f})')
                    continue

                # A via row joins a node on each metal. One node lies at the cuts, and the other can be the
                # grid's node on a strap that covers them, a few um away. Rows are summed into the nearest via of
                # their cut layer that reaches both nodes, then shared over its cuts.
                cut = cut_between.get(frozenset((layer0, layer1)))
                ends = ((layer0, x0, y0), (layer1, x1, y1))
                near = {}
                for _, x, y in ends if cut else ():
                    for _, via in via_index[cut].at(x, y):
                        near[id(via)] = via
                best = None
                for via in near.values():
                    gaps = [distance(via.um, x, y) for _, x, y in ends]
                    if min(gaps) > args.via_reach:
                        continue
                    if all(gap <= args.via_reach or any(inside(rect, x, y, 1e-3) and touch(rect, via.um)
                                                        for rect, _ in wire_index[layer].at(x, y))
                           for gap, (layer, x, y) in zip(gaps, ends)):
                        if best is None or min(gaps) < best[0]:
                            best = (min(gaps), via)
                if best is None:
                    unmatched.append(f'{layer0}-{layer1} ({x0}, {y0})-({x1}, {y1})')
                    continue
                best[1].current += amps

        if not verdict.check(rows > 0, f'{rail}: {rows} segments and vias in the solution'):
            continue
        verdict.check(not unmatched, f'{rail}: every segment lies on a shape of the layout ({len(unmatched)} do not'
                      + (f', first {unmatched[0]})' if unmatched else ')'))

        # CUTS
        for via in vias:
            if via.current > 0:
                density = 1e3 * via.current / via.cuts
                if density > worst.get(via.cut_layer, (-1.0,))[0]:
                    worst[via.cut_layer] = (density, f'{via.cuts} cuts at ({(via.um[0] + via.um[2]) / 2:.2f}, '
                                                     f'{(via.um[1] + via.um[3]) / 2:.2f})')

        for layer in sorted(worst, key=lambda name: tech.findLayer(name).getNumber()):
            density, where = worst[layer]
            unit = 'mA per cut' if tech.findLayer(layer).getType() == 'CUT' else 'mA/um'
            if layer not in limits:
                verdict.fail(f'{rail} {layer}: no DCCURRENTDENSITY in the technology LEF')
                continue
            verdict.check(density <= limits[layer], f'{rail} {layer}: {density:.4f} {unit}, {where} '
                          f'(at most {limits[layer]})')


if __name__ == '__main__':
    run('DC current density', main)
