#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
args = parser.parse_args()

# PLACEMENTS
placed = re.compile(r"\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
units = 1000
where = {}
with open(args.def_file) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = placed.match(line)
        if match:
            where[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)


def named(pattern):
    return sorted((name, xy) for name, xy in where.items() if re.search(pattern, name))


def apart(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# SYNCHRONIZER STAGES
# Distances are x plus y between cell origins, in um.
for sync in ("u_rst_sync_core", "u_rst_sync_in"):
    stages = named(rf"^{sync}\.stage[12]_q")
    if len(stages) != 2:
        raise SystemExit(f"{sync}: {len(stages)} stage registers in {args.def_file}, expected 2")
    (first, first_xy), (second, second_xy) = stages
    print(f"{sync}: stage 1 at {first_xy[0]:.2f}, {first_xy[1]:.2f}, stage 2 at {second_xy[0]:.2f}, "
          f"{second_xy[1]:.2f}, {apart(first_xy, second_xy):.1f} um apart")

# IN_CLK RESET TO THE INPUT PORT
port_registers = [xy for name, xy in named(r"^u_input_port\.") if re.search(r"_q(\[\d+\])?\$", name)]
if not port_registers:
    raise SystemExit(f"no input port register in {args.def_file}")
(_, stage2_xy) = named(r"^u_rst_sync_in\.stage2_q")[0]
print(f"u_rst_sync_in stage 2 to the nearest input port register: "
      f"{min(apart(stage2_xy, xy) for xy in port_registers):.1f} um")
