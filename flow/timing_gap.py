#!/usr/bin/env python3
"""Worst slack of each path group in the flow's final reports against sign-off's, setup and hold at both corners."""
import argparse
import os
import re
import sys

GROUP = re.compile(r'^Path Group:\s+(.+?)\s*$')
SLACK = re.compile(r'^\s*(-?\d+(?:\.\d+)?)\s+slack\s+\((MET|VIOLATED)\)')


def worst_by_group(path):
    if not os.path.isfile(path):
        sys.exit(f'timing_gap: {path} is missing')
    worst = {}
    group = None
    with open(path) as report:
        for line in report:
            found = GROUP.match(line)
            if found:
                group = found.group(1)
                continue
            found = SLACK.match(line)
            if found:
                if group is None:
                    sys.exit(f'timing_gap: a slack without a path group in {path}')
                value = float(found.group(1))
                worst[group] = min(value, worst.get(group, value))
                group = None
    if not worst:
        sys.exit(f'timing_gap: no path in {path}')
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--flow', required=True, help="the level's reports folder of the flow")
    parser.add_argument('--signoff', required=True, help="the level's whole sign-off run")
    parser.add_argument('--mode', default='func')
    parser.add_argument('--tolerance', type=float, default=0.030)
    args = parser.parse_args()

    signoff_timing = os.path.join(args.signoff, 'timing', args.mode)
    checks = [
        ('setup', 'slow', '7_finish_setup.txt', 'slow_1p08V_125C', 'setup.rpt'),
        ('setup', 'fast', '7_finish_setup_fast.txt', 'fast_1p32V_m40C', 'setup.rpt'),
        ('hold', 'slow', '7_finish_hold_slow.txt', 'slow_1p08V_125C', 'hold.rpt'),
        ('hold', 'fast', '7_finish_hold.txt', 'fast_1p32V_m40C', 'hold.rpt'),
    ]
    print(f'{"check":6}  {"corner":6}  {"group":16}  {"sign-off":>10}  {"flow":>10}  {"flow - sign-off":>15}')
    outside = 0
    for check, corner, flow_name, signoff_corner, signoff_name in checks:
        flow = worst_by_group(os.path.join(args.flow, flow_name))
        signoff = worst_by_group(os.path.join(signoff_timing, signoff_corner, signoff_name))
        for group in sorted(set(flow) | set(signoff)):
            if group not in flow or group not in signoff:
                where = 'the flow' if group not in flow else 'sign-off'
                print(f'{check:6}  {corner:6}  {group:16}  group missing in {where}')
                outside += 1
                continue
            gap = flow[group] - signoff[group]
            mark = '' if abs(gap) <= args.tolerance else '  over tolerance'
            outside += bool(mark)
            print(f'{check:6}  {corner:6}  {group:16}  {signoff[group]:+10.3f}  {flow[group]:+10.3f}  {gap:+15.3f}{mark}')
    print(f'{outside} groups outside {args.tolerance * 1000:.0f} ps')
    return 1 if outside else 0


if __name__ == '__main__':
    sys.exit(main())
