import re
import sys

import klayout.db as db

# Variables from the command line (-rd NAME=VALUE): gds (marked in place), def_file, lefs, instance.
NO_FILL = [(8, 23), (10, 23), (30, 23), (50, 23), (67, 23)]  # Metal1 to Metal5
MARGIN = 1.0

text = open(def_file).read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
placed = re.search(r'^\s*- ' + re.escape(instance) + r' (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)',
                   text, re.M)
if not placed:
    sys.exit(f'{instance} is not placed in {def_file}')
master, x, y, orientation = placed.groups()
size = None
for lef in lefs.split():
    found = re.search(r'^MACRO\s+' + re.escape(master) + r'\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;',
                      open(lef).read(), re.S | re.M)
    if found:
        size = (float(found.group(1)), float(found.group(2)))
if size is None:
    sys.exit(f'no LEF gives the size of {master}')
width, height = size if orientation in ('N', 'S', 'FN', 'FS') else size[::-1]

# Metal1 to Metal5 fill may not lie over the sensor. The kit's fill leaves out every area drawn on a layer's
# nofill datatype, so the outline is marked there before the fill runs. Sign-off draws the sensor's metal
# obstructions over its whole outline, and fill must keep 0.42 um from them (M4Fil.c, M5Fil.c), so the mark
# reaches 1 um beyond the outline.
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
x, y = int(x) / units, int(y) / units
outline = db.DBox(x - MARGIN, y - MARGIN, x + width + MARGIN, y + height + MARGIN)
for layer in NO_FILL:
    top.shapes(layout.layer(*layer)).insert(outline)
layout.write(gds)
print(f'marked {instance} ({master}) at {outline} on {len(NO_FILL)} nofill layers')
