#!/usr/bin/env python3
import argparse
import csv
import re
from pathlib import Path

from verdict import run


def supply_volts(ir_dir, rail):
    text = (ir_dir / f'{rail}.log').read_text()
    found = re.search(r'Supply voltage\s*:\s*(\S+)\s*V', text)
    if not found:
        raise ValueError(f'no supply voltage in {ir_dir / rail}.log')
    return float(found.group(1))


def pin_voltages(ir_dir, rail):
    path = ir_dir / f'{rail}.voltage.csv'
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ValueError(f'{path} has no rows')
    return [(row['Instance'].replace('\\', ''), float(row['Voltage'])) for row in rows]


def drop(volts, supply):
    return supply - volts if supply > 0 else volts


def block_instances(def_file, master):
    text = Path(def_file).read_text()
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    if not section:
        raise ValueError(f'{def_file} has no COMPONENTS section')
    return [name.replace('\\', '') for name in re.findall(rf'^\s*- (\S+) {master}\b', section.group(1), re.M)]


def main(verdict):
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True, help="the top's sign-off output folder")
    parser.add_argument('--block', required=True, help="the hardened block's sign-off output folder")
    parser.add_argument('--top-def', required=True)
    parser.add_argument('--master', default='bf_lane')
    parser.add_argument('--rails', nargs='+', default=['VDD', 'VSS'])
    parser.add_argument('--limit-pct', type=float, default=3.0)
    args = parser.parse_args()

    top_ir = Path(args.top) / 'ir'
    block_ir = Path(args.block) / 'ir'
    instances = block_instances(args.top_def, args.master)
    if not verdict.check(instances, f'{len(instances)} instances of {args.master} in the top'):
        return

    # The percentage is of the core supply, the highest rail, at both levels.
    supplies = {(level, rail): supply_volts(folder, rail)
                for level, folder in (('top', top_ir), ('block', block_ir)) for rail in args.rails}
    nominal = max(supplies.values())
    if not verdict.check(nominal > 0 and all(supplies[('top', rail)] == supplies[('block', rail)] for rail in args.rails),
                         f'both levels solved at the same rail voltages, supply {nominal:.3f} V'):
        return

    # The top gives one voltage per instance pin. For a block that node collects the current of all its pin
    # shapes, so it is at least as far from the supply as the worst of them. The block's own drop is its worst
    # pin of any cell, solved with its supply pins held ideal.
    for rail in args.rails:
        supply = supplies[('top', rail)]
        block_rows = pin_voltages(block_ir, rail)
        block_drop, block_worst = max((drop(volts, supply), name) for name, volts in block_rows)
        top_rows = pin_voltages(top_ir, rail)
        for instance in instances:
            found = [drop(volts, supply) for name, volts in top_rows if name == instance]
            if not found:
                verdict.fail(f'{rail} {instance}: no pin voltage in the top solution')
                continue
            top_drop = max(found)
            total = top_drop + block_drop
            percent = 100.0 * total / nominal
            verdict.check(percent <= args.limit_pct,
                          f'{rail} {instance}: {1e3 * top_drop:.2f} mV to the pins + {1e3 * block_drop:.2f} mV inside '
                          f'(at {block_worst}) = {1e3 * total:.2f} mV, {percent:.3f}% (at most {args.limit_pct}%)')


if __name__ == '__main__':
    run('IR drop over both levels', main)
