#!/usr/bin/env python3
"""Seeded fault for the count check: a copy of a DEF with N more hold buffers.

more_hold_buffers.py DEF N > FAULTY.DEF

Adds N components named hold9000000 and up, each a BUFx2 at the origin, and corrects the
component count. Nothing else changes.
"""
import re
import sys

path, count = sys.argv[1], int(sys.argv[2])
text = open(path).read()
match = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
if not match:
    sys.exit(f"more_hold_buffers: {path} has no COMPONENTS section")
total = int(match.group(1)) + count
added = "".join(f"    - hold{9000000 + index} BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n" for index in range(count))
end = text.index("END COMPONENTS")
sys.stdout.write(text[:match.start()] + f"COMPONENTS {total} ;\n" + text[match.end():end] + added + text[end:])
