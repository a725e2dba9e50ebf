import argparse
import sys
import time

import klayout.db as db

# BASE LAYERS
# Every datatype of these layer numbers is compared, drawing, fill and blockage alike. A fix in metal leaves
# them all as they were.
BASE_LAYERS = {
    1: "Activ", 3: "BiWind", 5: "GatPoly", 6: "Cont", 7: "nSD", 13: "BasPoly", 14: "pSD", 15: "NLDB",
    28: "SalBlock", 31: "NWell", 32: "nBuLay", 33: "EmWind", 35: "DeepCo", 40: "Substrate",
    44: "ThickGateOx", 45: "PLDB", 46: "PWell", 55: "EmPoly", 70: "Varicap", 111: "EXTBlock",
    112: "NLDD", 113: "PLDD", 114: "NExt", 115: "PExt", 116: "NExtHV", 117: "PExtHV", 128: "PolyRes",
    131: "nBuLayCut", 257: "isoNWell",
}

# A digital die always has these, so an empty one means the file or the layer numbers are wrong.
REQUIRED = [(1, 0), (5, 0), (6, 0), (14, 0), (31, 0)]


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        sys.exit(f"base_layers: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"base_layers: {path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def base_layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in BASE_LAYERS:
            found[(info.layer, info.datatype)] = index
    return found


def flat_xor(before, before_top, before_index, after, after_top, after_index, threads):
    # Tiles of flat shapes on several threads, since the tops hold millions of Activ and GatPoly fill shapes.
    processor = db.TilingProcessor()
    processor.input("a", before_top.begin_shapes_rec(before_index) if before_index is not None else db.Region())
    processor.input("b", after_top.begin_shapes_rec(after_index) if after_index is not None else db.Region())
    difference = db.Region()
    processor.output("o", difference)
    processor.tile_size(250, 250)
    processor.dbu = before.dbu
    processor.threads = threads
    processor.queue("_output(o, a ^ b)")
    processor.execute("base layer XOR")
    first = before_top.begin_shapes_rec(before_index) if before_index is not None else None
    second = after_top.begin_shapes_rec(after_index) if after_index is not None else None
    return difference, count(first), count(second)


def count(iterator):
    if iterator is None:
        return 0
    total = 0
    while not iterator.at_end():
        total += 1
        iterator.next()
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the base")
    parser.add_argument("after", help="GDS of the fix")
    parser.add_argument("--markers", help="write the differences to this GDS")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    before, before_top = load(args.before)
    after, after_top = load(args.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit(f"base_layers: database units differ ({before.dbu} and {after.dbu} um)")

    before_layers = base_layers(before)
    after_layers = base_layers(after)
    keys = sorted(set(before_layers) | set(after_layers))

    missing = [key for key in REQUIRED if key not in before_layers or key not in after_layers]
    for layer, datatype in missing:
        print(f"FAIL  {BASE_LAYERS[layer]} {layer}/{datatype}: not in both files")

    markers = db.Layout() if args.markers else None
    if markers:
        markers.dbu = before.dbu
        marker_top = markers.create_cell("base_layer_xor")

    failed = len(missing)
    for key in keys:
        start = time.time()
        difference, first, second = flat_xor(before, before_top, before_layers.get(key),
                                             after, after_top, after_layers.get(key), args.threads)
        name = f"{BASE_LAYERS[key[0]]} {key[0]}/{key[1]}"
        shapes = f"{first} and {second} shapes"
        if difference.is_empty():
            print(f"PASS  {name}: {shapes}, XOR empty ({time.time() - start:.1f} s)")
            continue
        failed += 1
        box = difference.bbox().to_dtype(before.dbu)
        print(f"FAIL  {name}: {shapes}, XOR has {difference.count()} polygons "
              f"of {difference.area() * before.dbu ** 2:.3f} um2 within {box}")
        if markers:
            marker_top.shapes(markers.layer(key[0], key[1])).insert(difference)

    if markers:
        markers.write(args.markers)
    if failed:
        print(f"BASE LAYERS DIFFER: {failed} of {len(keys)} layers in {args.after} against {args.before}")
        sys.exit(1)
    print(f"BASE LAYERS EQUAL: {len(keys)} layers of {args.after} match {args.before}")


if __name__ == "__main__":
    main()
