#!/usr/bin/env python3
"""Total capacitance of each net in two SPEF files of one layout, net by net."""
import argparse
import re
import statistics
import sys

UNIT = re.compile(r'^\*C_UNIT\s+(\S+)\s+(\S+)')
SCALE = {'FF': 1e-3, 'PF': 1.0, 'NF': 1e3}


def net_caps(path):
    names = {}
    caps = {}
    factor = None
    in_map = False
    try:
        spef = open(path)
    except OSError as error:
        sys.exit(f'spef_compare: {error}')
    with spef:
        for line in spef:
            found = UNIT.match(line)
            if found:
                factor = float(found.group(1)) * SCALE[found.group(2).upper()]
                continue
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith('*'):
                    names[fields[0]] = fields[1].replace('\\', '')
                    continue
                if fields:
                    in_map = False
            if line.startswith('*D_NET'):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f'spef_compare: cannot read {line.strip()} in {path}')
                caps[names.get(fields[1], fields[1].replace('\\', ''))] = float(fields[2])
    if factor is None:
        sys.exit(f'spef_compare: {path} has no C_UNIT line')
    if not caps:
        sys.exit(f'spef_compare: {path} has no net')
    return {name: cap * factor for name, cap in caps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('first', help='SPEF, usually the flow\'s')
    parser.add_argument('second', help='SPEF, usually sign-off\'s')
    parser.add_argument('--worst', type=int, default=10, help='nets listed with the largest difference')
    parser.add_argument('--floor', type=float, default=1e-4, help='nets below this capacitance (pF) in both are left out')
    args = parser.parse_args()

    first = net_caps(args.first)
    second = net_caps(args.second)
    common = sorted(name for name in set(first) & set(second)
                    if max(first[name], second[name]) >= args.floor)
    print(f'nets: {len(first)} in the first, {len(second)} in the second, {len(common)} in both above {args.floor} pF')
    for label, names in (('only in the first', set(first) - set(second)), ('only in the second', set(second) - set(first))):
        if names:
            total = sum((first if label.endswith('first') else second)[name] for name in names)
            print(f'{label}: {len(names)} nets, {total:.3f} pF, e.g. {", ".join(sorted(names)[:5])}')
    if not common:
        sys.exit('spef_compare: no net in both files')

    total_first = sum(first[name] for name in common)
    total_second = sum(second[name] for name in common)
    ratios = [first[name] / second[name] for name in common if second[name] > 0]
    print(f'total on common nets: {total_first:.3f} pF against {total_second:.3f} pF, '
          f'{100 * (total_first / total_second - 1):+.2f}%')
    print(f'net ratio: median {100 * (statistics.median(ratios) - 1):+.2f}%, '
          f'10th percentile {100 * (statistics.quantiles(ratios, n=10)[0] - 1):+.2f}%, '
          f'90th percentile {100 * (statistics.quantiles(ratios, n=10)[-1] - 1):+.2f}%')
    same = sum(abs(ratio - 1) < 0.001 for ratio in ratios)
    print(f'nets within 0.1%: {same} of {len(ratios)}')
    print(f'{"net":40}  {"first fF":>10}  {"second fF":>10}')
    for name in sorted(common, key=lambda one: -abs(first[one] - second[one]))[:args.worst]:
        print(f'{name:40}  {1000 * first[name]:10.2f}  {1000 * second[name]:10.2f}')


if __name__ == '__main__':
    main()
