#!/usr/bin/env python3
"""Footprint of a layout, as the top sees it: outline, core, pins, pin order and supply straps.

footprint.py write DEF [--out FILE]       the footprint of a final DEF
footprint.py compare REFERENCE DEF        MISS lines for every difference; exit 1 on any

The footprint holds the die and the core (the rows' extent), every pin with its direction, use
and absolute shapes, the order of the signal pins along each edge, each supply strap of the
special nets on M5 to M7 (the straps that the top's grid meets, M7 being the supply pins), and a
digest of the whole special wiring, rails and vias included. Positions are in database units.
"""
import argparse
import hashlib
import re
import sys

STRAP_LAYERS = ("M5", "M6", "M7")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"footprint: no {name} section")
    return match.group(1)


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def footprint(path):
    text = open(path).read()
    lines = []
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit(f"footprint: {path} has no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    lines.append(f"die {x0} {y0} {x1} {y1}")
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        sys.exit(f"footprint: {path} has no rows")
    sites = sorted({site for site, *_ in rows})
    xs = [int(x) for _, x, *_ in rows]
    ys = [int(y) for _, _, y, *_ in rows]
    ends = [int(x) + int(count) * int(step) for _, x, _, _, count, _, step, _ in rows]
    lines.append(f"rows {len(rows)} site {' '.join(sites)} from {min(xs)} {min(ys)} to {max(ends)} {max(ys)}")

    pins = []
    for block in re.findall(r"^\s*- (.*?);", section(text, "PINS"), re.M | re.S):
        words = block.split()
        name = words[0]
        direction = re.search(r"\+ DIRECTION (\S+)", block)
        use = re.search(r"\+ USE (\S+)", block)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not placed:
            sys.exit(f"footprint: pin {name} is not placed")
        origin = (int(placed.group(1)), int(placed.group(2)))
        shapes = []
        for layer, ax, ay, bx, by in re.findall(
                r"\+ LAYER (\S+)(?: \+ \S+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            corners = [orient(int(x), int(y), placed.group(3)) for x, y in ((ax, ay), (bx, by))]
            px = sorted(origin[0] + x for x, _ in corners)
            py = sorted(origin[1] + y for _, y in corners)
            shapes.append(f"{layer} {px[0]} {py[0]} {px[1]} {py[1]}")
        if not shapes:
            sys.exit(f"footprint: pin {name} has no shapes")
        pins.append((name, direction.group(1) if direction else "-", use.group(1) if use else "SIGNAL",
                     sorted(shapes), origin))
    for name, direction, use, shapes, _ in sorted(pins):
        lines.append(f"pin {name} {direction} {use} " + " ; ".join(shapes))

    # Signal pins by edge, in order along it: west and east from south to north, north and south
    # from west to east
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, direction, use, shapes, (x, y) in pins:
        if use in ("POWER", "GROUND"):
            continue
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distance, key=distance.get)
        edges[edge].append((y if edge in ("west", "east") else x, name))
    for edge in ("west", "north", "east", "south"):
        lines.append(f"order {edge} " + " ".join(name for _, name in sorted(edges[edge])))

    special = section(text, "SPECIALNETS")
    straps = []
    for net, body in re.findall(r"^\s*- (\S+)(.*?);", special, re.M | re.S):
        for layer, width, shape, points in re.findall(
                r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (\S+) ((?:\( [-\d* ]+ \) ?)+)", body):
            if layer in STRAP_LAYERS and shape == "STRIPE":
                straps.append(f"strap {net} {layer} {width} {' '.join(points.split())}")
    if not straps:
        sys.exit(f"footprint: {path} has no supply straps on {', '.join(STRAP_LAYERS)}")
    lines.extend(sorted(straps))
    digest = hashlib.sha256(" ".join(special.split()).encode()).hexdigest()
    lines.append(f"special wiring sha256 {digest}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    write = sub.add_parser("write")
    write.add_argument("def_file")
    write.add_argument("--out")
    compare = sub.add_parser("compare")
    compare.add_argument("reference")
    compare.add_argument("def_file")
    args = parser.parse_args()

    if args.command == "write":
        text = "\n".join(footprint(args.def_file)) + "\n"
        if args.out:
            with open(args.out, "w") as out:
                out.write(text)
        else:
            sys.stdout.write(text)
        return

    reference = [line for line in open(args.reference).read().splitlines() if line and not line.startswith("#")]
    if not reference:
        sys.exit(f"footprint: {args.reference} is empty")
    layout = footprint(args.def_file)
    kinds = {}
    for line in reference + layout:
        kinds.setdefault(line.split()[0], 0)
    misses = 0
    for kind in kinds:
        old = [line for line in reference if line.split()[0] == kind]
        new = [line for line in layout if line.split()[0] == kind]
        if old == new:
            print(f"PASS {kind}: {len(new)} lines equal")
            continue
        gone = [line for line in old if line not in new]
        added = [line for line in new if line not in old]
        for line in gone[:5]:
            print(f"MISS {kind}: reference has {line[:160]}")
        for line in added[:5]:
            print(f"MISS {kind}: layout has {line[:160]}")
        if not gone and not added:
            print(f"MISS {kind}: same lines in another order")
        misses += 1
    print(f"footprint: {misses} of {len(kinds)} kinds differ from the reference")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
