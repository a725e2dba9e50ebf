#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--hold", nargs="+", required=True, help="registers to hold at 0 (RTL names, * allowed)")
args = parser.parse_args()


def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


with open(args.netlist) as handle:
    text = handle.read()

# Each held flop's instance gives way to a constant on its output net, so that what it fed reads 0.
INSTANCE = re.compile(r"^  (\w+) \\(\S+)\s+\((.*?)\n  \);\n", re.M | re.S)
held, found = [], set()


def replace(match):
    master, name, pins = match.groups()
    rtl_name = name.split("$", 1)[0]
    patterns = [pattern for pattern in args.hold if matches(rtl_name, pattern)]
    if not patterns:
        return match.group(0)
    found.update(patterns)
    outputs = re.findall(r"\.(Q|Q_N)\((.*?)\)", pins)
    if [pin for pin, _ in outputs] != ["Q"]:
        sys.exit(f"hold_registers: {name} ({master}) has outputs {outputs}, expected Q alone")
    held.append(name)
    return f"  assign {outputs[0][1].strip()} = 1'b0;\n"


text = INSTANCE.sub(replace, text)
missing = [pattern for pattern in args.hold if pattern not in found]
if missing:
    sys.exit(f"hold_registers: no register of {args.netlist} matches {' '.join(missing)}")
with open(args.out, "w") as handle:
    handle.write(text)
print(f"held at 0 in {args.out}: {' '.join(held)}")
