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


def inside(rect, x, y, slack=0.0):
    return rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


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

        # LINES
        # A segment takes the narrower side of the narrowest shape that holds its ends, which is never wider
        # than the metal that carries it.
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
                    nearby = [rect for rect, _ in wire_index[layer0].at(x0, y0)]
                    nearby += [rect for rect, _ in wire_index[layer0].at(x1, y1)]
                    holders = [rect for rect in nearby if inside(rect, x0, y0, 1e-3) and inside(rect, x1, y1, 1e-3)]
                    if not holders:
                        # A cell's own pin meets the rail beside it, so the row runs across both shapes.
                        first = [rect for rect in nearby if inside(rect, x0, y0, 1e-3)]
                        second = [rect for rect in nearby if inside(rect, x1, y1, 1e-3)]
                        if any(touch(a, b) for a in first for b in second):
                            holders = first + second
                    if not holders:
                        unmatched.append(f'{layer0} ({x0}, {y0})-({x1}, {y1})')
                        continue
                    width = min(min(rect[2] - rect[0], rect[3] - rect[1]) for rect in holders)
                    density = 1e3 * amps / width
                    if density > worst.get(layer0, (-1.0,))[0]:
                        worst[layer0] = (density, f'{width:.2f} um wide at ({x0:.2f}, {y0:.2f})')
                    continue

                # A via row joins a node on each metal, which can lie a little outside the cuts. Rows are summed
                # into the nearest via of their cut layer, then shared over its cuts.
                cut = cut_between.get(frozenset((layer0, layer1)))
                xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
                near = [(distance(via.um, xm, ym), id(via), via) for _, via in via_index[cut].at(xm, ym)] if cut else []
                near = [item for item in near if item[0] <= args.via_reach]
                if not near:
                    unmatched.append(f'{layer0}-{layer1} ({x0}, {y0})')
                    continue
                min(near)[2].current += amps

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
