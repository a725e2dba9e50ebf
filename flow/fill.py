import re
import sys
import time

import klayout.db as db

# Variables from the command line (-rd NAME=VALUE): gds (filled in place), def_file, lefs, keepout (an instance)
# and halo (um kept free of Activ and GatPoly fill around it).
start = time.time()
keepout_name = globals().get('keepout', '')
halo_um = float(globals().get('halo', 0))

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0)]  # Activ to nBuLay
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
METALS = {'Metal1': (8, 'x'), 'Metal2': (10, 'y'), 'Metal3': (30, 'x'), 'Metal4': (50, 'y'), 'Metal5': (67, 'x')}
TILE = 250.0                        # um

# Activ and GatPoly share one 5 um pattern: Activ 4.4 x 3.2 um and a GatPoly bar of 4.0 x 0.9 um, 0.45 um apart.
FRONT_PITCH = 5.0
ACTIV_BOX = (0.3, 0.3, 4.7, 3.5)
GATPOLY_BOX = (0.5, 3.95, 4.5, 4.85)
FRONT_MARGIN = 1.1                  # AFil.c and GFil.d to GFil.f
SEAL_CLEARANCE = 42.0               # from the die edge, 5.6 um inside the seal ring's metal
BOND_PAD_CLEARANCE = 10.0           # beyond the 9.07 um that keeps Activ 11.2 um from an opening (Pad.d1R)
# Metal fill of 1 um width, 0.42 um from metal and from other fill (MFil.c and M*Fil.b), in strips along the
# layer's direction and in squares where a strip does not fit.
METAL_WIDTH = 1.0
STRIP_LENGTH = 4.0
METAL_SPACE = 0.42
METAL_GREATEST = 5.0                # M*Fil.a2, the greatest width of a fill shape
# Metal2, the lowest routing layer, runs between every cell's pins, and its channels are too narrow and short
# for the grid where the cells stand packed: there the grid's leftovers are filled free-form too.
FREE_FORM = {'Metal2'}
TRANS_SPACE = 1.0                   # M*Fil.d

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
GRID = int(round(0.005 / layout.dbu))  # the kit's drawing grid, 5 nm


def to_db(value):
    return int(round(value / layout.dbu))


def box(x0, y0, x1, y1):
    return db.Box(to_db(x0), to_db(y0), to_db(x1), to_db(y1))


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for layer, rect in shapes:
        cell.shapes(layout.layer(*layer)).insert(box(*rect))
    return cell.cell_index()


def free_form(part):
    """The fill that the grid leaves out: every place in the part, less a half space all round, that holds a
    square of the least width, cut by a grid of the greatest width with the space between (MFil.a2). Places
    that would stand closer than the space to each other, or be narrower than the width, are taken out until
    none is left."""
    width, space, half = to_db(METAL_WIDTH), to_db(METAL_SPACE), to_db(METAL_SPACE / 2)
    shapes = part.sized(-half)
    if shapes.is_empty():
        return shapes
    bounds = shapes.bbox()
    greatest, pitch = to_db(METAL_GREATEST), to_db(METAL_GREATEST + METAL_SPACE)
    cells = db.Region()
    for x in range(bounds.left // pitch * pitch, bounds.right, pitch):
        for y in range(bounds.bottom // pitch * pitch, bounds.top, pitch):
            cells.insert(db.Box(x, y, x + greatest, y + greatest))
    shapes &= cells
    for _ in range(4):
        shapes = shapes.sized(-width // 2).sized(width // 2).merged()
        faults = shapes.space_check(space) + shapes.width_check(width)
        if faults.is_empty():
            return shapes
        # Boxes with their edges on the manufacturing grid, since a fault's edges end wherever the two shapes'
        # projections meet, so that the fill stays on the grid and upright.
        boxes = db.Region()
        for pair in faults.each():
            near = pair.bbox().enlarged(space, space)
            boxes.insert(db.Box(near.left // GRID * GRID, near.bottom // GRID * GRID,
                                -(-near.right // GRID) * GRID, -(-near.top // GRID) * GRID))
        shapes -= boxes
    sys.exit(f'free-form fill keeps {faults.count()} width or space faults after four rounds')


def fill_in_tiles(area, passes, clearance=None, free_layer=None):
    """Fill each tile of the area with the first pattern, and what is left with the next. Each polygon takes
    its own grid origin, so a narrow channel between wires is filled wherever its width allows. The clearance
    is a half space wide, since each pattern's box holds its shapes a half space in from its edges. With a
    free layer, what the patterns leave is filled free-form on it. Shapes stay a half space inside their
    tile, so that fill of two tiles keeps the space."""
    step = to_db(TILE)
    bounds = area.bbox()
    for x in range(bounds.left // step * step, bounds.right, step):
        for y in range(bounds.bottom // step * step, bounds.top, step):
            tile = db.Box(x, y, x + step, y + step)
            part = area & db.Region(tile)
            if clearance and not part.is_empty():
                part -= clearance(part.bbox().enlarged(to_db(1.0), to_db(1.0)))
            for cell, pitch_box in passes:
                if part.is_empty():
                    break
                left = db.Region()
                top.fill_region(part, cell, pitch_box, None, left)
                part = left
            if free_layer is not None and not part.is_empty():
                top.shapes(free_layer).insert(free_form(part))


def flat(layer_number, datatypes=None, within=None):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layer_number and (datatypes is None or info.datatype in datatypes):
            shapes = top.begin_shapes_rec(index) if within is None else top.begin_shapes_rec_overlapping(index, within)
            region.insert(shapes)
    return region


# CELL OUTLINES
sizes = {}
ring_masters = set()
blocks = set()
bond_masters = set()
for lef in lefs.split():
    for name, body in re.findall(r'^MACRO\s+(\S+)(.*?)^END\s+\1\s*$', open(lef).read(), re.S | re.M):
        size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        kind = re.search(r'^\s*CLASS\s+(\S+)', body, re.M)
        if kind and kind.group(1) in ('PAD', 'ENDCAP'):
            ring_masters.add(name)
        if kind and kind.group(1) == 'BLOCK':
            blocks.add(name)
        if kind and kind.group(1) == 'COVER':
            bond_masters.add(name)

text = open(def_file).read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
if not section:
    sys.exit(f'{def_file} has no COMPONENTS section')
die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, re.M)
if not die:
    sys.exit(f'{def_file} has no rectangular DIEAREA')
die = [int(value) / units for value in die.groups()]
cells = db.Region()
ring = db.Region()
macros = db.Region()
bond_pads = db.Region()
keepout = None
for name, master, x, y, orientation in re.findall(
        r'^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', section.group(1), re.M):
    if master not in sizes:
        sys.exit(f'no LEF size for {master} ({name})')
    width, height = sizes[master]
    if orientation in ('W', 'E', 'FW', 'FE'):
        width, height = height, width
    x, y = int(x) / units, int(y) / units
    outline = box(x, y, x + width, y + height)
    cells.insert(outline)
    if master in ring_masters:
        ring.insert(outline)
    if master in blocks:
        macros.insert(outline)
    if master in bond_masters:
        bond_pads.insert(outline)
    if name == keepout_name:
        keepout = outline
if keepout_name and keepout is None:
    sys.exit(f'{keepout_name} is not placed in {def_file}')

# The I/O cells abut in a closed ring, and our metal fill stays inside it.
inside = ring.merged().holes()
if inside.is_empty():
    sys.exit('the I/O cells do not close a ring')

# ACTIV AND GATPOLY
# Sign-off allows no device layer over a cell, so this fill keeps clear of every cell outline, of front-end
# shapes drawn in the top cell, and of the sensor with its halo.
blocked = cells.merged()
for layer in FRONT_END:
    index = layout.find_layer(*layer)
    if index is not None:
        blocked += db.Region(top.shapes(index))
# The seal ring's corners reach further in than its sides, so its own front-end shapes are taken from the
# strips between the die edge and the I/O cells.
ring_outline = (ring.merged() + inside).bbox()
die_box = box(*die)
strips = [db.Box(die_box.left, die_box.bottom, die_box.right, ring_outline.bottom),
          db.Box(die_box.left, ring_outline.top, die_box.right, die_box.top),
          db.Box(die_box.left, die_box.bottom, ring_outline.left, die_box.top),
          db.Box(ring_outline.right, die_box.bottom, die_box.right, die_box.top)]
for layer in FRONT_END:
    index = layout.find_layer(*layer)
    if index is not None:
        for strip in strips:
            blocked += db.Region(top.begin_shapes_rec_overlapping(index, strip)) & db.Region(strip)
blocked = blocked.sized(to_db(FRONT_MARGIN))
if keepout:
    blocked.insert(keepout.enlarged(to_db(halo_um), to_db(halo_um)))
# The band between the seal ring and the I/O cells takes Activ and GatPoly fill too, since the chip's Activ
# density is close to its minimum. It keeps clear of the seal ring and of the bond pads, where the wires land.
band = db.Region(box(die[0] + SEAL_CLEARANCE, die[1] + SEAL_CLEARANCE, die[2] - SEAL_CLEARANCE, die[3] - SEAL_CLEARANCE))
band -= ring.merged() + inside
band -= bond_pads.sized(to_db(BOND_PAD_CLEARANCE))
front_area = (inside + band) - blocked
front_cell = fill_cell('FEOL_FILL', [(ACTIV_FILL, ACTIV_BOX), (GATPOLY_FILL, GATPOLY_BOX)])
fill_in_tiles(front_area, [(front_cell, box(0, 0, FRONT_PITCH, FRONT_PITCH))])
activ = db.Region(top.begin_shapes_rec(layout.layer(*ACTIV_FILL))).area() * layout.dbu ** 2
gatpoly = db.Region(top.begin_shapes_rec(layout.layer(*GATPOLY_FILL))).area() * layout.dbu ** 2
print(f'Activ fill {activ:.0f} um2 and GatPoly fill {gatpoly:.0f} um2 in {front_area.area() * layout.dbu ** 2:.0f} um2')
if activ == 0:
    sys.exit('no Activ fill was placed')

# METAL1 TO METAL5
# The kit's fill places its squares on one grid for the whole die, so it misses most of the narrow channels
# that routing leaves between wires in the standard-cell area. This pass fills them, outside the macros.
# Every datatype of a layer counts as metal, so the nofill marks over the sensor keep it clear too.
# The clearances are a half space short of the rules, since each pattern holds its shapes a half space in
# from its box; the grid leaves the rest of the channels to the free-form pass.
open_area = inside - macros.merged().sized(to_db(METAL_SPACE / 2))
trans = flat(TRANS[0], [TRANS[1]]).sized(to_db(TRANS_SPACE - METAL_SPACE / 2)) + flat(NO_METAL_FILL[0], [NO_METAL_FILL[1]])
pitch = METAL_WIDTH + METAL_SPACE
for name, (number, direction) in METALS.items():
    layer = (number, 22)
    long_side = STRIP_LENGTH + METAL_SPACE
    if direction == 'x':
        strip = (METAL_SPACE / 2, METAL_SPACE / 2, METAL_SPACE / 2 + STRIP_LENGTH, METAL_SPACE / 2 + METAL_WIDTH)
        strip_box = box(0, 0, long_side, pitch)
    else:
        strip = (METAL_SPACE / 2, METAL_SPACE / 2, METAL_SPACE / 2 + METAL_WIDTH, METAL_SPACE / 2 + STRIP_LENGTH)
        strip_box = box(0, 0, pitch, long_side)
    strip_cell = fill_cell(f'{name.upper()}_FILL_STRIP', [(layer, strip)])
    square_cell = fill_cell(f'{name.upper()}_FILL_SQUARE',
                            [(layer, (METAL_SPACE / 2, METAL_SPACE / 2, pitch - METAL_SPACE / 2, pitch - METAL_SPACE / 2))])
    before = flat(number, [22]).area()
    fill_in_tiles(open_area, [(strip_cell, strip_box), (square_cell, box(0, 0, pitch, pitch))],
                  lambda near: flat(number, within=near).sized(to_db(METAL_SPACE / 2)) + trans,
                  layout.layer(*layer) if name in FREE_FORM else None)
    added = (flat(number, [22]).area() - before) * layout.dbu ** 2
    print(f'{name} fill added {added:.0f} um2')

layout.write(gds)
print(f'fill done in {time.time() - start:.0f} s')
