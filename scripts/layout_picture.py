#!/usr/bin/env python3
"""Picture of a routed layout for the README.

layout_picture.py DEF OUT.png

Macros are blue, placed cells grey (darker where denser), and the signal routing of M2 to M7
is laid over both in orange, stronger where more wire runs through a spot. Power stripes and
fillers are left out, so the macro row, the channels between the macros and the south band
can be told apart at 800 pixels.
"""
import re
import struct
import sys
import zlib

WIDTH = 800
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
MACRO_SIZE = {"fakeram_256x128": (16.72, 84.0)}


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    units = 1000
    die = None
    cells = []
    wires = []
    section = None
    layer = None
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
            elif section == "NETS":
                match = re.search(r"(?:ROUTED|NEW) (M\d)", line)
                if not match:
                    continue
                layer = match.group(1)
                if layer not in SIGNAL_LAYERS:
                    continue
                points = point.findall(line)
                if len(points) < 2:
                    continue
                x0, y0 = int(points[0][0]), int(points[0][1])
                for x, y in points[1:]:
                    x1 = x0 if x == "*" else int(x)
                    y1 = y0 if y == "*" else int(y)
                    wires.append((x0 / units, y0 / units, x1 / units, y1 / units))
                    x0, y0 = x1, y1
    if die is None:
        sys.exit(f"layout picture: no DIEAREA in {sys.argv[1]}")
    if not wires:
        sys.exit(f"layout picture: no signal routing in {sys.argv[1]}")

    scale = WIDTH / die[0]
    width = WIDTH
    height = int(round(die[1] * scale))
    size = width * height

    # Cell count and wire length per pixel
    cell_density = [0.0] * size
    wire_density = [0.0] * size
    macros = []
    for master, x, y in cells:
        if master in MACRO_SIZE:
            macros.append((x, y, x + MACRO_SIZE[master][0], y + MACRO_SIZE[master][1]))
        elif not master.startswith(("FILLER", "TAPCELL")):
            column = min(width - 1, int(x * scale))
            row = min(height - 1, int(y * scale))
            cell_density[row * width + column] += 1
    for x0, y0, x1, y1 in wires:
        steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) * scale))
        length = (abs(x1 - x0) + abs(y1 - y0)) / steps
        for step in range(steps + 1):
            fraction = step / steps
            column = min(width - 1, int((x0 + (x1 - x0) * fraction) * scale))
            row = min(height - 1, int((y0 + (y1 - y0) * fraction) * scale))
            wire_density[row * width + column] += length

    # Cells are smoothed over 5 x 5 pixels, and both scales end at the 98th percentile.
    smooth = [0.0] * size
    for row in range(height):
        for column in range(width):
            total = 0.0
            for near_row in range(max(0, row - 2), min(height, row + 3)):
                base = near_row * width
                for near_column in range(max(0, column - 2), min(width, column + 3)):
                    total += cell_density[base + near_column]
            smooth[row * width + column] = total

    def top(values):
        ordered = sorted(value for value in values if value > 0)
        return ordered[int(0.98 * (len(ordered) - 1))] if ordered else 1.0

    cell_top = top(smooth)
    wire_top = top(wire_density)

    inside_macro = bytearray(size)
    for x0, y0, x1, y1 in macros:
        for row in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
            for column in range(int(x0 * scale), min(width, int(x1 * scale) + 1)):
                inside_macro[row * width + column] = 1

    pixels = bytearray(size * 3)
    for row in range(height):
        for column in range(width):
            index = row * width + column
            if inside_macro[index]:
                red, green, blue = 110.0, 140.0, 205.0
            else:
                grey = 250.0 - 130.0 * min(1.0, smooth[index] / cell_top)
                red = green = blue = grey
            alpha = 0.75 * min(1.0, wire_density[index] / wire_top)
            red = red * (1 - alpha) + 235 * alpha
            green = green * (1 - alpha) + 120 * alpha
            blue = blue * (1 - alpha) + 20 * alpha
            # Colours in steps of 12 keep the file small.
            offset = ((height - 1 - row) * width + column) * 3
            pixels[offset:offset + 3] = bytes(min(255, 12 * round(value / 12)) for value in (red, green, blue))
    for column in range(width):
        for row in (0, height - 1):
            offset = (row * width + column) * 3
            pixels[offset:offset + 3] = b"\x00\x00\x00"
    for row in range(height):
        for column in (0, width - 1):
            offset = (row * width + column) * 3
            pixels[offset:offset + 3] = b"\x00\x00\x00"
    write_png(sys.argv[2], pixels, width, height)
    print(f"layout picture: {len(cells)} components, {len(macros)} macros, {len(wires)} wire segments")


if __name__ == "__main__":
    main()
