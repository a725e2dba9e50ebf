#!/usr/bin/env python3
import argparse
import re
import sys


def read_def(path):
    """The DEF's lines, its sections by name and the NETS entries by net name."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    name = None
    for index, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|VIAS|REGIONS|GROUPS|NONDEFAULTRULES)\s+\d+\s*;", line)
        if match:
            name = match.group(1)
            start = index
        elif name and line.strip() == f"END {name}":
            sections[name] = (start, index)
            name = None
    if "NETS" not in sections:
        sys.exit(f"splice: {path} has no NETS section")
    start, end = sections["NETS"]
    nets = {}
    order = []
    entry = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match:
            entry = match.group(1)
            if entry in nets:
                sys.exit(f"splice: net {entry} is listed twice in {path}")
            nets[entry] = [line]
            order.append(entry)
        elif entry is None:
            sys.exit(f"splice: unparsed line in the NETS section of {path}: {line}")
        else:
            nets[entry].append(line)
    return lines, sections, nets, order


def section(lines, sections, name):
    if name not in sections:
        return []
    start, end = sections[name]
    return lines[start:end + 1]


def pins(entry):
    text = " ".join(entry)
    text = text.split("+", 1)[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def routed(entry):
    return any(re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", line) for line in entry)


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--connected", required=True, help="the base with the fix's connection changes")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF with the fix's nets routed")
    parser.add_argument("--nets", required=True, help="the fix's net list")
    parser.add_argument("--diode", default="sg13g2_antennanp", help="the antenna diode's master")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        fix_nets = [line.strip() for line in handle if line.strip()]
    base_lines, base_sections, base_nets, _ = read_def(args.base)
    lines, sections, nets, order = read_def(args.connected)
    _, _, routed_nets, _ = read_def(args.routed)
    errors = []
    masters = {}
    for line in section(lines, sections, "COMPONENTS"):
        match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
        if match:
            masters[match.group(1)] = match.group(2)

    # BASE LAYERS
    # Cells, pins and supplies are written from the same database, so they must match the base line for line.
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES"):
        if section(base_lines, base_sections, name) != section(lines, sections, name):
            errors.append(f"the {name} section differs from the base")

    # SPLICE
    missing = [net for net in fix_nets if net not in routed_nets or net not in nets]
    if missing:
        errors.append(f"fix nets missing from a DEF: {' '.join(missing)}")
    for net in fix_nets:
        if net in routed_nets and net in nets:
            if {(cell, pin) for cell, pin in pins(routed_nets[net]) - pins(nets[net])
                    if masters.get(cell) != args.diode}:
                errors.append(f"net {net} gained pins other than diodes in the routing session")
            nets[net] = routed_nets[net]
    unrouted = [net for net in fix_nets if net in nets and len(pins(nets[net])) > 1 and not routed(nets[net])]
    if unrouted:
        errors.append(f"fix nets left without wiring: {' '.join(unrouted)}")

    # CHANGED NETS
    # Every net that differs from the base, in pins or in wiring, must be on the fix's list, and the reverse.
    differ = {net for net in order if base_nets.get(net) != nets[net]}
    gone = {net for net in base_nets if net not in nets}
    if differ | gone != set(fix_nets):
        extra = sorted((differ | gone) - set(fix_nets))
        unchanged = sorted(set(fix_nets) - (differ | gone))
        errors.append("rerouted nets differ from the fix's list: "
                      f"changed but not listed {extra[:20]} ({len(extra)}), listed but unchanged {unchanged}")

    # DIODES
    diodes = sorted({plain(cell) for net in fix_nets if net in nets for cell, _ in pins(nets[net])
                     if masters.get(cell) == args.diode})

    start, end = sections["NETS"]
    body = [line for net in order for line in nets[net]]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + lines[end:]))

    print(f"rerouted nets ({len(fix_nets)}):")
    for net in fix_nets:
        print(f"  {plain(net)}")
    print(f"diodes added to fix nets: {' '.join(diodes) if diodes else 'none'}")
    if errors:
        for error in errors:
            print(f"ERROR: {error}")
        sys.exit(1)
    print(f"spliced {len(fix_nets)} nets into {args.out}, every other net as in the base")


if __name__ == "__main__":
    main()
