#!/usr/bin/env python3
"""Hold buffer count of a final layout against the release's bound, with its cells.

check_counts.py DEF --max-hold N

Cells are the placed instances less fill and tap cells, macros included (release 1.1 had 90,465:
90,457 standard cells and the eight macros). Hold buffers are the cells that hold repair names
hold<N>, buffers and delay cells alike. Sign-off bounds the cells (placed_cells, without the
macros); this check prints them and bounds the hold buffers, with a PASS or MISS line, and exits
1 on a miss or on a DEF that it cannot read.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--max-hold", type=int, required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"counts: {args.def_file} has no COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        sys.exit(f"counts: {len(components)} components read, the DEF declares {section.group(1)}")
    cells = [(name, master) for name, master in components
             if not master.startswith(("FILLER", "TAPCELL"))]
    macros = sum(1 for _, master in cells if master.startswith("fakeram"))
    hold = [name for name, _ in cells if re.fullmatch(r"hold(?:_macro)?\d+", name)]
    delay = sum(1 for name, master in cells if re.fullmatch(r"hold(?:_macro)?\d+", name) and master.startswith("HB"))

    misses = 0
    print(f"cells {len(cells)}: {len(cells) - macros} standard cells and {macros} macros")
    line = f"hold buffers {len(hold)} ({delay} of them delay cells), at most {args.max_hold}"
    if len(hold) <= args.max_hold:
        print(f"PASS {line}")
    else:
        print(f"MISS {line}")
        misses += 1
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
