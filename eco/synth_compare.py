#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def liberty_cells(paths):
    sequential, known = set(), set()
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    current = match.group(1)
                    known.add(current)
                elif current and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    sequential.add(current)
                elif current and "clock_gating_integrated_cell" in line:
                    sequential.add(current)
    if not known:
        sys.exit("synth_compare: no cell found in the Liberty files")
    return sequential, known


def instances(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        sys.exit(f"synth_compare: {path} holds {len(modules)} modules, expected one flat netlist")
    cells = {}
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        name = name[1:] if name.startswith("\\") else name
        if name in cells:
            sys.exit(f"synth_compare: {path} has two instances named {name}")
        cells[name] = master
    if not cells:
        sys.exit(f"synth_compare: no instance found in {path}")
    return cells


def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def family(master):
    return re.sub(r"_\d+$", "", master)


def register_name(instance):
    # Synthesis appends the flop's kind after a dollar sign, which a changed enable or reset alters.
    return instance.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base's synthesized netlist")
    parser.add_argument("fresh", help="the fresh synthesis of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the mapped cells")
    parser.add_argument("--added", nargs="*", default=[], help="registers that the fix adds (RTL names, * allowed)")
    args = parser.parse_args()

    sequential, known = liberty_cells(args.lib)
    base = instances(args.base)
    fresh = instances(args.fresh)

    def kept(cells):
        return {name: master for name, master in cells.items() if master in sequential or master not in known}

    base_kept, fresh_kept = kept(base), kept(fresh)
    missing = sorted(set(base_kept) - set(fresh_kept))
    # The fix keeps the base's cells, so a register sized otherwise only notes it. Another kind of flop fails.
    common = set(base_kept) & set(fresh_kept)
    changed = sorted(name for name in common if family(base_kept[name]) != family(fresh_kept[name]))
    resized = sorted(name for name in common
                     if base_kept[name] != fresh_kept[name] and name not in changed)
    added = sorted(set(fresh_kept) - set(base_kept))
    unexpected = [name for name in added
                  if not any(matches(register_name(name), pattern) for pattern in args.added)]
    unused = [pattern for pattern in args.added
              if not any(matches(register_name(name), pattern) for name in added)]

    print(f"base:  {len(base)} cells, {len(base_kept)} registers, clock gates and macros in {args.base}")
    print(f"fresh: {len(fresh)} cells, {len(fresh_kept)} registers, clock gates and macros in {args.fresh}")
    for name in missing:
        print(f"  missing from the fresh netlist: {name} ({base_kept[name]})")
    for name in changed:
        print(f"  other kind of cell: {name} ({base_kept[name]} in the base, {fresh_kept[name]} fresh)")
    for name in resized:
        print(f"  note: {name} is {base_kept[name]} in the base and {fresh_kept[name]} fresh")
    for name in added:
        mark = "not the fix's" if name in unexpected else "the fix's"
        print(f"  added ({mark}): {name} ({fresh_kept[name]})")
    for pattern in unused:
        print(f"  the fix's register {pattern} is not in the fresh netlist")

    if missing or changed or unexpected or unused:
        print(f"SYNTHESIS DIFFERS: {len(missing)} missing, {len(changed)} of another kind, "
              f"{len(unexpected)} added beyond the fix, {len(unused)} of the fix's registers absent")
        sys.exit(1)
    print(f"SYNTHESIS MATCHES: every register, clock gate and macro of the base keeps its name and kind of "
          f"cell ({len(resized)} sized otherwise), and the fresh netlist adds only the fix's {len(added)}")


if __name__ == "__main__":
    main()
