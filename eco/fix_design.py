#!/usr/bin/env python3
import argparse
import json

# The patched copy holds rtl/ and tb/ only, so the specification, model and test data stay the tree's own.
COPIED = ("rtl/", "tb/")


def moved(path, root):
    if path == "tb" or path.startswith(COPIED):
        return f"{root}/{path}"
    return path


parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("root", help="folder of the patched copy, from the project's root")
args = parser.parse_args()

design = json.load(open(args.design))
design["files"] = [moved(path, args.root) for path in design["files"]]
bench = design.get("bench")
if bench:
    bench["files"] = [moved(path, args.root) for path in bench["files"]]
    bench["inc"] = [moved(path, args.root) for path in bench.get("inc", [])]
print(json.dumps(design, indent=2))
