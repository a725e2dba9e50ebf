#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Supply pins become plain inout pins, so that synthesis keeps the analog pads' connections to them.
text, count = re.subn(r'pg_pin \((\w+)\) \{[^}]*\}', r'pin (\1) {\n      direction : inout;\n    }', text)
if count == 0:
    sys.exit(f"{source}: no supply pin found")
text = re.sub(r'\n\s*related_(power|ground)_pin : \w+;', '', text)
open(target, 'w').write(text)
