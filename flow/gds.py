import sys

import pya

# Variables from the command line (-rd NAME=VALUE).
def_file = globals()['def']
lef_files = globals()['lefs'].split()
gds_files = globals()['gds'].split()
layer_map = globals()['layer_map']
out_file = globals()['out']
black_boxes = set(globals().get('black_boxes', '').split())

# DEF WITH ITS WIRES
# Macros and cells are read as empty cells, which the kit's layouts then fill.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# A black box without a layout of its own stays an empty cell. A cell that an earlier file already filled is
# renamed, not added to, because the two SRAMs' libraries share leaf names with different contents and the
# lane's GDS holds its own copies of the kit's cells.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
for gds_file in gds_files:
    layout.read(gds_file, gds_options)

missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and not cell.is_top())
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
missing = [name for name in missing if name in used and name not in black_boxes]
if missing:
    print(f'ERROR: no layout for {len(missing)} cells: {" ".join(missing[:20])}')
    sys.exit(1)

# Cells that only the kit's libraries brought, and that the design does not use, are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out_file)
print(f'wrote {out_file}: top cell {top.name}, {len(used)} cell kinds')
