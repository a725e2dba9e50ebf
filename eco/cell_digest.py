#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_cells(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end or end.start() < start.end():
        sys.exit(f"cell_digest: {path} has no COMPONENTS section")
    declared = int(start.group(1))

    cells = []
    for statement in text[start.end():end.start()].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"cell_digest: {path}: cannot read component '{statement.strip()[:80]}'")
        name, master = words[1], words[2]
        place = PLACEMENT.search(statement)
        if place:
            status, x, y, orientation = place.groups()
            cells.append(f"{name} {master} {status} {x} {y} {orientation}")
        elif "UNPLACED" in words:
            cells.append(f"{name} {master} UNPLACED")
        else:
            sys.exit(f"cell_digest: {path}: cannot read the place of {name}")
    if len(cells) != declared:
        sys.exit(f"cell_digest: {path} declares {declared} components and holds {len(cells)}")
    cells.sort()
    return cells


def digest(cells):
    return hashlib.sha256("".join(line + "\n" for line in cells).encode()).hexdigest()


def read_expected(path):
    expected = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or not re.fullmatch(r"[0-9a-f]{64}", words[1]) or not words[2].isdigit():
                sys.exit(f"cell_digest: {path}:{number}: cannot read '{line.strip()}'")
            expected[words[0]] = (words[1], int(words[2]))
    return expected


def first_differences(cells, listing_path, count=10):
    with open(listing_path) as handle:
        reference = [line.rstrip("\n") for line in handle if not line.startswith("sha256 ")]
    ours, theirs = set(cells), set(reference)
    lines = [f"  only in the reference: {line}" for line in sorted(theirs - ours)[:count]]
    lines += [f"  only in this DEF:      {line}" for line in sorted(ours - theirs)[:count]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--out", help="write the sorted listing and its hash")
    parser.add_argument("--expect", help="file of committed digests to compare against")
    parser.add_argument("--reference", help="listing of the base, to name the cells that differ")
    args = parser.parse_args()

    cells = read_cells(args.def_file)
    value = digest(cells)
    if args.out:
        with open(args.out, "w") as handle:
            handle.writelines(line + "\n" for line in cells)
            handle.write(f"sha256 {value} cells {len(cells)}\n")
    print(f"{args.level} {value} {len(cells)}")

    if args.expect:
        expected = read_expected(args.expect)
        if args.level not in expected:
            sys.exit(f"cell_digest: {args.expect} holds no digest of {args.level}")
        want, want_count = expected[args.level]
        if (value, len(cells)) != (want, want_count):
            print(f"CELL DIGEST DIFFERS: {args.def_file} gives {value} over {len(cells)} cells, "
                  f"the committed base has {want} over {want_count}")
            if args.reference:
                print("\n".join(first_differences(cells, args.reference)))
            print("The rebuilt base is not the one that the fix was written for, so the fix stops here.")
            sys.exit(1)
        print(f"CELL DIGEST EQUAL: {args.level} matches the committed base")


if __name__ == "__main__":
    main()
