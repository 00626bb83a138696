#!/usr/bin/env python3
"""Abstract LEF of the block against the final DEF: pins, size and obstructions."""

import argparse
import re
import sys


def tokens(path, stop=None):
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0]
            yield from re.findall(r'"[^"]*"|[()]|[^\s()]+', line)
            if stop and line.strip() == stop:
                return


# DEF
# Pins are turned into absolute rectangles in database units, each as (layer, x1, y1, x2, y2).

def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def place(shape, origin, orientation):
    layer, x1, y1, x2, y2 = shape
    corners = [orient(x, y, orientation) for x, y in ((x1, y1), (x2, y2))]
    xs = sorted(origin[0] + x for x, _ in corners)
    ys = sorted(origin[1] + y for _, y in corners)
    return (layer, xs[0], ys[0], xs[1], ys[1])


def read_def(path):
    words = list(tokens(path, stop="END PINS"))
    design = {"pins": {}}
    at = 0
    while at < len(words):
        word = words[at]
        if word == "UNITS" and words[at + 1] == "DISTANCE":
            design["dbu"] = int(words[at + 3])
        elif word == "DIEAREA":
            numbers = [int(value) for value in words[at + 1:at + 11] if re.fullmatch(r"-?\d+", value)]
            design["die"] = tuple(numbers[:4])
        elif word == "PINS" and words[at - 1] != "END":
            at = read_def_pins(words, at + 3, design["pins"])
            continue
        at += 1
    return design


def read_def_pins(words, at, pins):
    while words[at] != "END":
        assert words[at] == "-", f"DEF pins: '{words[at]}' where a pin should start"
        name = words[at + 1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        pending = []
        at += 2
        while words[at] != ";":
            word = words[at]
            if word == "+" and words[at + 1] == "DIRECTION":
                pin["direction"] = words[at + 2]
            elif word == "+" and words[at + 1] == "USE":
                pin["use"] = words[at + 2]
            elif word == "+" and words[at + 1] == "LAYER":
                start = words.index("(", at)
                box = [int(value) for value in words[start:start + 8] if value not in "()"]
                pending.append((words[at + 2], *box))
            elif word == "+" and words[at + 1] in ("PLACED", "FIXED", "COVER"):
                origin = (int(words[at + 3]), int(words[at + 4]))
                pin["shapes"] += [place(shape, origin, words[at + 6]) for shape in pending]
                pending = []
            at += 1
        if pending:
            raise ValueError(f"DEF pin {name} has shapes without a placement")
        pins[name] = pin
        at += 1
    return at


# LEF

def read_lef(path, macro_name):
    words = list(tokens(path))
    lef = {"pins": {}, "obstructions": [], "origin": (0.0, 0.0)}
    at = 0
    while at < len(words):
        if words[at] == "DATABASE" and words[at + 1] == "MICRONS":
            lef["dbu"] = int(words[at + 2])
        if words[at] == "MACRO" and words[at + 1] == macro_name:
            break
        at += 1
    else:
        raise ValueError(f"LEF has no macro {macro_name}")
    at += 2
    while not (words[at] == "END" and words[at + 1] == macro_name):
        word = words[at]
        if word == "SIZE":
            lef["size"] = (float(words[at + 1]), float(words[at + 3]))
        elif word == "ORIGIN":
            lef["origin"] = (float(words[at + 1]), float(words[at + 2]))
        elif word == "CLASS":
            lef["class"] = words[at + 1]
        elif word == "PIN":
            name = words[at + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            at += 2
            while not (words[at] == "END" and words[at + 1] == name):
                if words[at] == "DIRECTION":
                    pin["direction"] = words[at + 1]
                elif words[at] == "USE":
                    pin["use"] = words[at + 1]
                elif words[at] == "PORT":
                    at, shapes = read_lef_shapes(words, at + 1)
                    pin["shapes"] += shapes
                    continue
                at += 1
            lef["pins"][name] = pin
            at += 2
            continue
        elif word == "OBS":
            at, lef["obstructions"] = read_lef_shapes(words, at + 1)
            continue
        at += 1
    return lef


def read_lef_shapes(words, at):
    shapes = []
    layer = None
    while words[at] != "END":
        if words[at] == "LAYER":
            layer = words[at + 1]
        elif words[at] == "RECT":
            values = words[at + 1:at + 5]
            if values[0] == "MASK":
                values = words[at + 3:at + 7]
            shapes.append((layer, *map(float, values)))
        elif words[at] in ("POLYGON", "PATH", "VIA"):
            raise ValueError(f"LEF {words[at]} shapes are not read by this check")
        at += 1
    return at + 1, shapes


# Geometry

def covered_area(rects, box):
    """Area of box covered by the union of rects, on a grid of their edges."""
    bx1, by1, bx2, by2 = box
    clipped = [(max(x1, bx1), max(y1, by1), min(x2, bx2), min(y2, by2)) for x1, y1, x2, y2 in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({bx1, bx2, *(r[0] for r in clipped), *(r[2] for r in clipped)})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        height = 0
        top = by1
        for low, high in spans:
            if high > top:
                height += high - max(low, top)
                top = high
        area += (right - left) * height
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--macro", default="belukha_ec")
    parser.add_argument("--routed", nargs="+", required=True)
    parser.add_argument("--free", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    lef = read_lef(args.lef, args.macro)
    dbu = design["dbu"]
    misses = []
    notes = []

    def to_dbu(value):
        return round(value * dbu)

    # Size
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    width, height = lef["size"]
    if (to_dbu(width), to_dbu(height)) != (die_x2 - die_x1, die_y2 - die_y1):
        misses.append(f"size: LEF {width} x {height} um, DEF die "
                      f"{(die_x2 - die_x1) / dbu} x {(die_y2 - die_y1) / dbu} um")
    if lef.get("class") != "BLOCK":
        misses.append(f"size: macro class {lef.get('class')}, not BLOCK")

    # LEF shapes in DEF units, with the macro's lower left on the die's
    origin_x = die_x1 - to_dbu(lef["origin"][0])
    origin_y = die_y1 - to_dbu(lef["origin"][1])

    def lef_rect(shape):
        layer, x1, y1, x2, y2 = shape
        return (layer, origin_x + to_dbu(x1), origin_y + to_dbu(y1),
                origin_x + to_dbu(x2), origin_y + to_dbu(y2))

    # Pins
    missing = sorted(set(design["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(design["pins"]))
    for name in missing:
        misses.append(f"pins: {name} is in the DEF but not in the LEF")
    for name in extra:
        misses.append(f"pins: {name} is in the LEF but not in the DEF")
    layers_used = {}
    for name in sorted(set(design["pins"]) & set(lef["pins"])):
        def_pin = design["pins"][name]
        lef_pin = lef["pins"][name]
        if def_pin["direction"] != lef_pin["direction"]:
            misses.append(f"pins: {name} is {lef_pin['direction']} in the LEF, "
                          f"{def_pin['direction']} in the DEF")
        if def_pin["use"] != lef_pin["use"]:
            misses.append(f"pins: {name} has use {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
        def_shapes = sorted(def_pin["shapes"])
        lef_shapes = sorted(lef_rect(shape) for shape in lef_pin["shapes"])
        if def_shapes != lef_shapes:
            only_def = [s for s in def_shapes if s not in lef_shapes]
            only_lef = [s for s in lef_shapes if s not in def_shapes]
            misses.append(f"pins: {name} shapes differ, DEF {only_def[:2]}, LEF {only_lef[:2]}")
        for layer, *_ in def_shapes:
            layers_used.setdefault(layer, 0)
            layers_used[layer] += 1

    # Obstructions
    # The routed layers must be blocked over the whole die, and the top's layers left free of
    # both obstructions and pins.
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    obstructions = [lef_rect(shape) for shape in lef["obstructions"]]
    for layer in args.routed:
        rects = [shape[1:] for shape in obstructions if shape[0] == layer]
        area = covered_area(rects, die)
        if area != die_area:
            misses.append(f"obstructions: {layer} covers {100.0 * area / die_area:.3f}% of the die")
    pin_shapes = [(name, lef_rect(shape)) for name, pin in lef["pins"].items() for shape in pin["shapes"]]
    for layer in args.free:
        blocked = [shape for shape in obstructions if shape[0] == layer]
        pinned = sorted({name for name, shape in pin_shapes if shape[0] == layer})
        if blocked:
            misses.append(f"obstructions: {layer} is blocked by {len(blocked)} rectangles")
        if pinned:
            misses.append(f"pins: {', '.join(pinned[:3])} on {layer}, which is left to the top")

    # Pins under their own layer's obstruction
    # Counted, not missed: the signal pins sit on the die's edge, where most routers reach a pin
    # through the obstruction, but a strict one refuses them.
    under = {}
    for name, shape in pin_shapes:
        if any(o[0] == shape[0] and overlaps(o[1:], shape[1:]) for o in obstructions):
            under.setdefault(shape[0], set()).add(name)
    for layer in sorted(under):
        notes.append(f"pins under the {layer} obstruction: {len(under[layer])}")
    edge = [name for name, shape in pin_shapes if lef["pins"][name]["use"] == "SIGNAL"
            and not (shape[1] <= die[0] or shape[3] >= die[2] or shape[2] <= die[1] or shape[4] >= die[3])]
    if edge:
        misses.append(f"pins: {', '.join(sorted(set(edge))[:3])} not on the die's edge")

    with open(args.report, "w") as report:
        report.write(f"LEF {args.lef}\nDEF {args.def_file}\n")
        report.write(f"pins {len(lef['pins'])} in the LEF, {len(design['pins'])} in the DEF, shapes by layer "
                     + ", ".join(f"{layer} {count}" for layer, count in sorted(layers_used.items())) + "\n")
        report.write(f"size {width} x {height} um\n")
        report.write("obstructions " + ", ".join(sorted({shape[0] for shape in obstructions})) + "\n")
        for note in notes:
            report.write(f"note {note}\n")
        for miss in misses:
            report.write(f"MISS {miss}\n")
        report.write(f"abstract: {len(misses)} misses\n")
    with open(args.report) as report:
        sys.stdout.write(report.read())
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
