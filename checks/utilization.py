#!/usr/bin/env python3
import argparse
from collections import Counter

from def_text import read_def, read_lefs
from verdict import run


def cell_areas(components, masters, blocks):
    """Standard-cell area (fill, decap and taps aside) and macro area, with hardened blocks opened."""
    cells = 0.0
    macros = 0.0
    for master, count in components.items():
        if master in blocks:
            inner_cells, inner_macros = blocks[master]
            cells += count * inner_cells
            macros += count * inner_macros
            continue
        if master not in masters:
            raise ValueError(f'no LEF for {master}')
        width, height = masters[master]['size']
        area = width * height
        words = masters[master]['class'].split()
        if words[0] == 'CORE' and words[1:2] not in (['SPACER'], ['WELLTAP']):
            cells += count * area
        elif words[0] == 'BLOCK':
            macros += count * area
    return cells, macros


def main(verdict):
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True, help="the top's final DEF")
    parser.add_argument('--block', action='append', default=[], help='MASTER=DEF of a hardened block')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--target', type=float, help='percent, judged once the RTL is frozen')
    parser.add_argument('--tolerance', type=float, default=1.0, help='points either side of the target')
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    blocks = {}
    for item in args.block:
        master, path = item.split('=', 1)
        blocks[master] = cell_areas(Counter(item[0] for item in read_def(path)[2].values()), masters, {})
        verdict.note(f'{master}: {blocks[master][0]:.0f} um2 of standard cells, {blocks[master][1]:.0f} um2 of macros')

    units, die, placed, rows = read_def(args.def_file)
    components = Counter(item[0] for item in placed.values())
    if not verdict.check(rows, f'{len(rows)} placement rows in the top'):
        return
    extents = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = sites[site]
        x, y = int(x) / units, int(y) / units
        extents.append((x, y, x + (int(count_x) - 1) * int(step_x) / units + width,
                        y + (int(count_y) - 1) * int(step_y) / units + height))
    core = (min(e[0] for e in extents), min(e[1] for e in extents), max(e[2] for e in extents), max(e[3] for e in extents))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cells, macros = cell_areas(components, masters, blocks)
    utilization = 100.0 * (cells + macros) / core_area
    summary = (f'utilization {utilization:.2f}% = ({cells:.0f} um2 of standard cells + {macros:.0f} um2 of SRAMs and '
               f'sensor) / {core_area:.0f} um2 of core ({core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um)')
    if args.target is None:
        verdict.check(True, f'{summary}, reported only until the RTL is frozen')
    else:
        verdict.check(abs(utilization - args.target) <= args.tolerance,
                      f'{summary}, target {args.target} +- {args.tolerance} points')

    width = die[2] - die[0]
    height = die[3] - die[1]
    verdict.note(f'die {width:.0f} x {height:.0f} um, aspect {max(width, height) / min(width, height):.3f}:1')


if __name__ == '__main__':
    run('Utilization', main)
