#!/usr/bin/env python3
import argparse
import time

import klayout.db as kdb

from verdict import run


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def flat_content(layout, cell, index, store):
    if index is None:
        return kdb.Region(), set()
    polygons = kdb.Region(cell.begin_shapes_rec(index), store)
    labels = set()
    texts = cell.begin_shapes_rec(index)
    texts.shape_flags = kdb.Shapes.STexts
    while not texts.at_end():
        text = texts.shape().text.transformed(texts.trans())
        labels.add((text.string, text.x, text.y))
        texts.next()
    return polygons, labels


def main(verdict):
    parser = argparse.ArgumentParser()
    parser.add_argument('--chip', required=True, help="the chip's final GDS")
    parser.add_argument('--lane', required=True, help="the lane's final GDS")
    parser.add_argument('--instances', nargs='+', default=['u_lane0', 'u_lane1'])
    parser.add_argument('--threads', type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    chip = kdb.Layout()
    chip.read(args.chip)
    lane = kdb.Layout()
    lane.read(args.lane)
    if not verdict.check(len(lane.top_cells()) == 1, f'{args.lane}: one top cell ({len(lane.top_cells())})'):
        return
    lane_top = lane.top_cell()
    if not verdict.check(chip.dbu == lane.dbu, f'database unit {chip.dbu} um in the chip, {lane.dbu} um in the lane'):
        return

    # LANE INSTANCES
    # The DEF reader keeps each instance's name as GDS property 1. An instance whose cell was renamed by a name
    # collision is still found by that name.
    top = chip.top_cell()
    placed = []
    for instance in top.each_inst():
        name = instance.property(1)
        if instance.cell.name == lane_top.name or name in args.instances:
            count = instance.na * instance.nb if instance.is_regular_array() else 1
            placed.extend([(name, instance.cell)] * count)
    names = sorted(str(name) for name, _ in placed)
    if not verdict.check(names == sorted(args.instances),
                         f'{top.name}: {len(args.instances)} placements of {lane_top.name} '
                         f'({len(placed)} found: {" ".join(names) or "none"})'):
        return
    cells = {cell.cell_index(): cell for _, cell in placed}
    verdict.check(chip.cell(lane_top.name) is not None, f'{top.name}: cell {lane_top.name} present')

    # LAYER BY LAYER
    # Both sides are compared flat, after merging, so a sub-cell that changed on merging shows as a difference
    # even where the hierarchy looks the same. Labels are compared as strings at their positions.
    chip_layers = layer_indexes(chip)
    lane_layers = layer_indexes(lane)
    layers = sorted(set(chip_layers) | set(lane_layers))
    store = kdb.DeepShapeStore()
    store.threads = args.threads
    for cell in cells.values():
        cell_name = cell.name
        compared = differences = 0
        shapes_chip = shapes_lane = 0
        for layer in layers:
            key = f'{layer[0]}/{layer[1]}'
            lane_polygons, lane_labels = flat_content(lane, lane_top, lane_layers.get(layer), store)
            chip_polygons, chip_labels = flat_content(chip, cell, chip_layers.get(layer), store)
            lane_empty = lane_polygons.is_empty() and not lane_labels
            chip_empty = chip_polygons.is_empty() and not chip_labels
            if layer not in chip_layers and not lane_empty:
                verdict.fail(f'{cell_name}: layer {key} of the lane is missing from the chip')
                differences += 1
                continue
            if layer not in lane_layers and not chip_empty:
                verdict.fail(f'{cell_name}: layer {key} in the chip is missing from the lane')
                differences += 1
                continue
            compared += 1
            shapes_lane += lane_polygons.count() + len(lane_labels)
            shapes_chip += chip_polygons.count() + len(chip_labels)
            xor = lane_polygons.merged() ^ chip_polygons.merged()
            if not xor.is_empty():
                box = xor.bbox().to_dtype(chip.dbu)
                verdict.fail(f'{cell_name}: {key} differs in {xor.count()} places, first around '
                             f'({box.center().x:.3f}, {box.center().y:.3f}), {xor.area() * chip.dbu ** 2:.4f} um2')
                differences += 1
            if lane_labels != chip_labels:
                verdict.fail(f'{cell_name}: {key} labels differ ({len(lane_labels ^ chip_labels)} not on both sides)')
                differences += 1
        verdict.note(f'{cell_name}: {compared} layers compared, {shapes_chip} shapes in the chip, '
                     f'{shapes_lane} in the lane, flat')
        verdict.check(differences == 0, f'{cell_name} in {args.chip} equals {lane_top.name} in {args.lane} '
                      f'({differences} differences)')
    verdict.note(f'{time.time() - start:.0f} s')


if __name__ == '__main__':
    run('lane GDS in the chip', main)
