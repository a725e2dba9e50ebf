import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--layers", required=True, help="the kit's layer properties")
parser.add_argument("--show", nargs="+", required=True, metavar="LAYER/DATATYPE")
parser.add_argument("--size", type=int, default=900)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()
shown = set(args.show)
for layer in view.each_layer():
    layer.visible = f"{layer.source_layer}/{layer.source_datatype}" in shown
if view.cellview(0).layout().top_cell() is None:
    sys.exit(f"{args.gds}: no top cell")

# The window is in microns from the die's lower left corner.
x0, y0, x1, y1 = args.window
view.zoom_box(db.DBox(x0, y0, x1, y1))
height = round(args.size * (y1 - y0) / (x1 - x0))
view.save_image(args.png, args.size, height)
print(f"wrote {args.png} ({args.size} x {height}) of {x0:g},{y0:g} to {x1:g},{y1:g} um")
