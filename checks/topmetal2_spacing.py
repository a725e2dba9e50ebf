#!/usr/bin/env python3
import argparse

import klayout.db as kdb

from verdict import run


def main(verdict):
    parser = argparse.ArgumentParser()
    parser.add_argument('gds')
    parser.add_argument('--layer', default='134/0', help='TopMetal2 drawing, layer/datatype')
    parser.add_argument('--space', type=float, default=5.0, help='um between lines')
    parser.add_argument('--width', type=float, default=5.0, help='um, a line wider than this is wide')
    parser.add_argument('--run', type=float, default=50.0, help='um of parallel run above which the rule holds')
    parser.add_argument('--may-be-empty', action='store_true', help='a level with no TopMetal2 passes')
    args = parser.parse_args()

    number, datatype = (int(value) for value in args.layer.split('/'))
    options = kdb.LoadLayoutOptions()
    options.layer_map.map(kdb.LayerInfo(number, datatype), 0)
    options.create_other_layers = False
    layout = kdb.Layout()
    layout.read(args.gds, options)
    dbu = layout.dbu
    top = layout.top_cell()
    layer = layout.find_layer(kdb.LayerInfo(number, datatype))

    lines = kdb.Region()
    if layer is not None:
        lines = kdb.Region(top.begin_shapes_rec(layer))
    lines.merge()
    if lines.is_empty():
        verdict.check(args.may_be_empty, f'{top.name}: no TopMetal2 shapes on {args.layer}')
        return

    # WIDE PARTS
    # Shrinking by half the width and growing back keeps only what is wider than the width, ring corners and
    # the wide end of a tapered strap included.
    half = round(args.width / 2 / dbu)
    wide = lines.sized(-half, -half, 2).sized(half, half, 2) & lines
    verdict.note(f'{top.name}: {lines.count()} TopMetal2 polygons, {wide.count()} with parts wider than {args.width} um')

    # SPACING
    # Each pair must face each other over more than the run length, so the projection floor is one grid step
    # above it. Shielding is off, because a wide line's own outline would otherwise hide it, and two wide lines
    # side by side would never be compared.
    markers = lines.separation_check(wide, round(args.space / dbu), False, kdb.Metrics.Projection, None,
                                     round(args.run / dbu) + 1, None, False)
    closest = None
    for pair in markers.each():
        gap = pair.distance() * dbu
        if closest is None or gap < closest[0]:
            box = pair.bbox()
            closest = (gap, box.center().x * dbu, box.center().y * dbu)
    where = f', closest {closest[0]:.2f} um at ({closest[1]:.1f}, {closest[2]:.1f})' if closest else ''
    verdict.check(markers.is_empty(), f'{top.name}: TopMetal2 lines at least {args.space} um from a line wider than '
                  f'{args.width} um over a run above {args.run} um ({markers.count()} violations{where})')


if __name__ == '__main__':
    run('TopMetal2 wide-line spacing', main)
