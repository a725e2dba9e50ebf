import re

import klayout.db as db

# Inputs: gds (in place), def_file, instance, width, height (um)
text = open(def_file).read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
match = re.search(r'- ' + re.escape(instance) + r' \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)', text)
if not match:
    raise SystemExit(f'{instance} is not placed in {def_file}')
x = int(match.group(1)) / units
y = int(match.group(2)) / units
box = db.DBox(x, y, x + float(width), y + float(height))

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

# Fill below TopMetal1 may not lie over the sensor, so every fill cell of Metal1 to Metal5 that touches its
# outline is removed; the kit's fill script knows no keep-out.
removed = 0
for inst in list(top.each_inst()):
    name = inst.cell.name
    if re.match(r'Met[1-5]_[MS]_FILL_CELL$', name) and inst.dbbox().overlaps(box):
        inst.delete()
        removed += 1
layout.write(gds)
print(f'removed {removed} fill cells over {instance} at {box}')
