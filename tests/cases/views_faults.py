#!/usr/bin/env python3
"""Faults for the view checks: rxl_data2[7] moved by a track, tx_valid's setup 20 ps tighter."""

import re
import sys

lef_in, lib_in, lef_out, lib_out = sys.argv[1:5]

# rxl_data2[7] one M4 track (48 nm) south along the west edge
with open(lef_in) as file:
    lines = file.read().split("\n")
inside = False
moved = 0
for number, line in enumerate(lines):
    if line.strip() == "PIN rxl_data2[7]":
        inside = True
    elif line.strip() == "END rxl_data2[7]":
        inside = False
    elif inside and line.strip().startswith("RECT"):
        x1, y1, x2, y2 = (float(value) for value in line.split()[1:5])
        lines[number] = f"        RECT  {x1:g} {y1 - 0.048:g} {x2:g} {y2 - 0.048:g} ;"
        moved += 1
if moved != 1:
    sys.exit(f"views_faults: rxl_data2[7] has {moved} rectangles in {lef_in}, not one")
with open(lef_out, "w") as file:
    file.write("\n".join(lines))

# The first entry of tx_valid's rising setup constraint, 20 ps more
with open(lib_in) as file:
    lines = file.read().split("\n")
state = "pin"
for number, line in enumerate(lines):
    if state == "pin" and line.strip() == 'pin("tx_valid") {':
        state = "setup"
    elif state == "setup" and "timing_type : setup_rising;" in line:
        state = "table"
    elif state == "table" and line.strip().startswith("rise_constraint("):
        state = "values"
    elif state == "values" and "values(" in line:
        first = re.search(r'values\("(-?[\d.]+)', line)
        value = float(first.group(1)) + 20.0
        lines[number] = line[:first.start(1)] + f"{value:g}" + line[first.end(1):]
        state = "done"
        break
if state != "done":
    sys.exit(f"views_faults: no rising setup constraint of tx_valid in {lib_in}")
with open(lib_out, "w") as file:
    file.write("\n".join(lines))
