#!/usr/bin/env python3
import json
import sys

design = json.load(open(sys.argv[1]))
key = sys.argv[2] if len(sys.argv) > 2 else "files"
value = design.get(key) or []
print(value if isinstance(value, str) else " ".join(value))
