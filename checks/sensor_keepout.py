#!/usr/bin/env python3
import argparse

import klayout.db as kdb

from def_text import footprint, place_rect, read_def, read_lefs
from verdict import run

ROUTING_LAYERS = ['Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4', 'Via4', 'Metal5', 'TopVia1']


def gds_layers(map_file, names):
    """Every layer/datatype that the layer map gives each name, drawing, pin and fill alike."""
    found = {name: set() for name in names}
    for line in open(map_file):
        words = line.split()
        if len(words) == 4 and words[0] in found and not line.lstrip().startswith('#'):
            found[words[0]].add((int(words[2]), int(words[3])))
    missing = [name for name, pairs in found.items() if not pairs]
    if missing:
        raise ValueError(f'{map_file} gives no GDS layer for {" ".join(missing)}')
    return found


def main(verdict):
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True, help="the top's final DEF")
    parser.add_argument('--gds', required=True, help="the top's final GDS, with fill")
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--layer-map', required=True)
    parser.add_argument('--master', default='temp_sensor')
    parser.add_argument('--halo', type=float, default=25.0, help='um kept free of cells around the sensor')
    args = parser.parse_args()

    masters, _ = read_lefs(args.lef)
    _, _, components, _ = read_def(args.def_file)
    sensors = [(name, item) for name, item in components.items() if item[0] == args.master]
    if not verdict.check(len(sensors) == 1 and sensors[0][1][1] is not None, f'one placed {args.master} ({len(sensors)})'):
        return
    sensor_name, (_, x, y, orientation) = sensors[0]
    sensor = masters[args.master]
    outline = footprint(sensor, x, y, orientation)
    verdict.note(f'{sensor_name} at ({outline[0]:.2f}, {outline[1]:.2f}) to ({outline[2]:.2f}, {outline[3]:.2f})')

    # CELLS
    # Pads and everything else count, since the halo is measured from the sensor's outline, not from the rows.
    keep = (outline[0] - args.halo, outline[1] - args.halo, outline[2] + args.halo, outline[3] + args.halo)
    intruders = []
    for name, (master, cx, cy, corient) in components.items():
        if name == sensor_name or cx is None:
            continue
        if master not in masters:
            raise ValueError(f'no LEF for {master}')
        box = footprint(masters[master], cx, cy, corient)
        if box[0] < keep[2] and box[2] > keep[0] and box[1] < keep[3] and box[3] > keep[1]:
            intruders.append(f'{name} ({master})')
    verdict.check(not intruders, f'no cell within {args.halo} um of the sensor ({len(intruders)} found'
                  + (f': {", ".join(intruders[:5])})' if intruders else ')'))

    # ROUTING OVER THE SENSOR
    # Wires may end on the sensor's own pins, so the part of each shape that lies on a pin of the same layer
    # is allowed. Vias have no such allowance.
    layout = kdb.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    top = layout.top_cell()
    sensor_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name == args.master]
    area = kdb.Region(kdb.Box(*(round(value / dbu) for value in outline)))
    pins = {}
    for _, layer, rect in sensor['pins']:
        placed = place_rect(rect, x, y, orientation, sensor['size'])
        pins.setdefault(layer, kdb.Region()).insert(kdb.Box(*(round(value / dbu) for value in placed)))

    for name, pairs in gds_layers(args.layer_map, ROUTING_LAYERS).items():
        shapes = kdb.Region()
        for number, datatype in sorted(pairs):
            index = layout.find_layer(kdb.LayerInfo(number, datatype))
            if index is None:
                continue
            shapes_iter = kdb.RecursiveShapeIterator(layout, top, index, area.bbox(), True)
            shapes_iter.unselect_cells(sensor_cells)
            shapes.insert(shapes_iter)
        over = (shapes & area) - pins.get(name, kdb.Region())
        where = ''
        if not over.is_empty():
            box = over.bbox()
            where = f', within ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})'
        verdict.check(over.is_empty(), f'{name}: nothing over the sensor beyond its own pins '
                      f'({over.count()} shapes, {over.area() * dbu * dbu:.2f} um2{where})')


if __name__ == '__main__':
    run('Sensor keep-out', main)
