import re
from pathlib import Path


def read_lefs(paths):
    """Each macro's class, size and pin rectangles, and each site's size, in um."""
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r'^MACRO\s+(\S+)(.*?)^END\s+\1\s*$', text, re.S | re.M):
            size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
            kind = re.search(r'^\s*CLASS\s+([^;]+);', body, re.M)
            if not (size and kind):
                continue
            pins = []
            for pin, pin_body in re.findall(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$', body, re.S | re.M):
                layer = None
                for line in pin_body.splitlines():
                    words = line.replace(';', ' ').split()
                    if words[:1] == ['LAYER']:
                        layer = words[1]
                    elif words[:1] == ['RECT'] and layer:
                        pins.append((pin, layer, tuple(float(value) for value in words[1:5])))
            masters[name] = {'class': ' '.join(kind.group(1).split()),
                             'size': (float(size.group(1)), float(size.group(2))), 'pins': pins}
        for name, body in re.findall(r'^SITE\s+(\S+)(.*?)^END\s+\1\s*$', text, re.S | re.M):
            size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return masters, sites


def read_def(path):
    """Units, die, components as name: (master, x, y, orientation) in um, and the ROW lines."""
    text = Path(path).read_text()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = tuple(int(value) / units for value in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups())
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    if not section:
        raise ValueError(f'{path} has no COMPONENTS section')
    components = {}
    for name, master, rest in re.findall(r'^\s*- (\S+) (\S+)([^;]*);', section.group(1), re.M):
        place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)', rest)
        position = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else (None, None, None)
        components[name.replace('\\', '')] = (master, *position)
    rows = re.findall(r'^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)', text, re.M)
    return units, die, components, rows


def place_rect(rect, x, y, orientation, size):
    """A rectangle of a macro, in um, moved to where the macro is placed."""
    width, height = size
    x0, y0, x1, y1 = rect
    if orientation == 'N':
        return (x + x0, y + y0, x + x1, y + y1)
    if orientation == 'S':
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    if orientation == 'FN':
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orientation == 'FS':
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orientation == 'W':
        return (x + height - y1, y + x0, x + height - y0, y + x1)
    if orientation == 'E':
        return (x + y0, y + width - x1, x + y1, y + width - x0)
    raise ValueError(f'orientation {orientation} is not handled')


def footprint(master, x, y, orientation):
    width, height = master['size']
    if orientation in ('W', 'E', 'FW', 'FE'):
        width, height = height, width
    return (x, y, x + width, y + height)
