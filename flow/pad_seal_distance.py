import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--limit", type=float, default=25.0, help="the kit's recommended distance (Pad.dR), in um")
parser.add_argument("--reach", type=float, default=60.0, help="the largest distance measured, in um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
if top is None:
    sys.exit(f"{args.gds}: no top cell")


def region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"{args.gds}: no layer {layer}/{datatype}")
    found = db.Region(top.begin_shapes_rec(index))
    found.merge()
    return found


# LAYERS
# As the kit's rules take them: a pad opening is Passiv inside dfpad, and the seal ring is Activ inside EdgeSeal.
openings = region(9, 0) & region(41, 0)
seal = region(39, 0)
seal_activ = db.Region(top.begin_shapes_rec_touching(layout.find_layer(1, 0), seal.bbox())) & seal
if openings.is_empty() or seal_activ.is_empty():
    sys.exit(f"{args.gds}: {openings.count()} pad openings and {seal_activ.count()} seal ring Activ shapes")

# DISTANCES
die = seal.bbox()
scale = layout.dbu
sides = {}
for polygon in openings.each():
    box = polygon.bbox()
    gaps = {"west": box.left - die.left, "east": die.right - box.right,
            "south": box.bottom - die.bottom, "north": die.top - box.top}
    side = min(gaps, key=gaps.get)
    pairs = db.Region(polygon).separation_check(seal_activ, round(args.reach / scale))
    distance = min((pair.distance() * scale for pair in pairs.each()), default=None)
    if distance is None:
        sys.exit(f"{args.gds}: the opening at {box.center().x * scale:.2f}, {box.center().y * scale:.2f} um "
                 f"is more than {args.reach} um from the seal ring")
    sides.setdefault(side, []).append((distance, box.center()))

print(f"{args.gds}: {openings.count()} pad openings, seal ring from {die.left * scale:.2f}, "
      f"{die.bottom * scale:.2f} to {die.right * scale:.2f}, {die.top * scale:.2f} um")
under = 0
for side in ("west", "east", "north", "south"):
    found = sorted(sides.get(side, []), key=lambda entry: entry[0])
    if not found:
        continue
    distance, centre = found[0]
    below = sum(1 for entry in found if entry[0] < args.limit)
    under += below
    print(f"{side:5s} {len(found):3d} openings, narrowest {distance:.2f} um at {centre.x * scale:.2f}, "
          f"{centre.y * scale:.2f}, {below} under {args.limit:g} um")
narrowest = min(entry[0] for found in sides.values() for entry in found)
print(f"{'FAIL' if under else 'PASS'}  narrowest pad opening to seal ring Activ {narrowest:.2f} um, "
      f"{under} under {args.limit:g} um")
sys.exit(1 if under else 0)
