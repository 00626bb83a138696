#!/usr/bin/env python3
"""Seeded fault for the footprint check: a copy of a DEF with one pin moved.

move_pin.py DEF PIN DX DY > FAULTY.DEF

Moves the placement of pin PIN by DX and DY database units. Nothing else changes.
"""
import re
import sys

path, pin, dx, dy = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
text = open(path).read()
pattern = re.compile(r"(^\s*- " + re.escape(pin) + r" .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.M | re.S)
moved, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {int(m.group(3)) + dy}{m.group(4)}",
                            text, count=1)
if count != 1:
    sys.exit(f"move_pin: pin {pin} not found in {path}")
sys.stdout.write(moved)
