"""Write the copy of a lane's abstract that the chip tops place and route with.

The abstract gives each input pin's gate area on the layer where the lane's own wiring first reaches a gate
(ANTENNAGATEAREA value LAYER name). The layout tool's antenna check and repair then count the gate only from
that layer up, while sign-off's antenna check counts it on every layer of the top's wire, so a long wire
below that layer passed in the flow and failed at sign-off. The copy drops the layer, so that the top's
repair sees the gate on every layer, as sign-off does. Nothing else changes. An abstract of the placed lane,
which the early flow reads, has no antenna values and is copied as it is.

Usage: lef_gate_area.py ABSTRACT COPY
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r'^(\s*ANTENNAGATEAREA\s+[0-9.eE+-]+)\s+LAYER\s+\S+\s*;', re.M)
areas = re.findall(r'^\s*ANTENNAGATEAREA\b', text, re.M)
if not re.search(r'^MACRO\s', text, re.M):
    sys.exit(f'{source} holds no macro')
copy, changed = pattern.subn(r'\1 ;', text)
left = [line for line in copy.splitlines() if re.match(r'\s*ANTENNAGATEAREA\b', line) and 'LAYER' in line]
if left:
    sys.exit(f'{source}: a gate area kept its layer: {left[0].strip()}')
open(target, 'w').write(copy)
print(f'{target}: {len(areas)} gate areas, {changed} without their layer')
