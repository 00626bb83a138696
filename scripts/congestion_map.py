#!/usr/bin/env python3
"""Picture of global routing congestion over the placed cells.

congestion_map.py DEF CONGESTION_REPORT OUT.png [TITLE]

Cell density is drawn in grey (darker is fuller), macros in blue, and each gcell edge over
capacity in red, brighter with more tracks over.
"""
import re
import struct
import sys
import zlib

WIDTH = 800


def read_def(path):
    units = 1000
    die = None
    cells = []
    sizes = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    cells.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                                  match.group(5)))
    if die is None:
        sys.exit(f"congestion map: no DIEAREA in {path}")
    return die, cells


def macro_size(master):
    # The block's only macro is the 256x128 SRAM, 16.72 x 84.0 um turned as placed.
    return (16.72, 84.0) if master.startswith("fakeram") else None


def read_overflow(path):
    edges = []
    text = open(path).read()
    pattern = r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for match in re.finditer(pattern, text):
        edges.append((int(match.group(1)), *[float(value) for value in match.groups()[1:]]))
    if "violation type" in text and not edges:
        sys.exit(f"congestion map: could not read the edges of {path}")
    return edges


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
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    (die_width, die_height), cells = read_def(sys.argv[1])
    edges = read_overflow(sys.argv[2])
    scale = WIDTH / die_width
    width = WIDTH
    height = int(round(die_height * scale))

    # Cell density in 2 um bins
    bin_size = 2.0
    columns = int(die_width / bin_size) + 1
    rows = int(die_height / bin_size) + 1
    density = [0.0] * (columns * rows)
    macros = []
    for master, x, y, orientation in cells:
        size = macro_size(master)
        if size:
            macros.append((x, y, x + size[0], y + size[1]))
        elif not master.startswith(("FILLER", "TAPCELL")):
            density[int(y / bin_size) * columns + int(x / bin_size)] += 1
    peak = max(density) or 1.0

    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = height - 1 - row
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                offset = (line * width + column) * 3
                pixels[offset:offset + 3] = bytes(colour)

    for row in range(rows):
        for column in range(columns):
            value = density[row * columns + column]
            if value:
                grey = int(235 - 150 * value / peak)
                fill(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size,
                     (grey, grey, grey))
    for x0, y0, x1, y1 in macros:
        fill(x0, y0, x1, y1, (150, 175, 220))
    for tracks, x0, y0, x1, y1 in edges:
        red = min(255, 150 + 35 * tracks)
        fill(x0 - 0.6, y0 - 0.6, x1 + 0.6, y1 + 0.6, (red, 0, 0))
    fill(0, 0, die_width, 0.3, (0, 0, 0))
    fill(0, die_height - 0.3, die_width, die_height, (0, 0, 0))
    fill(0, 0, 0.3, die_height, (0, 0, 0))
    fill(die_width - 0.3, 0, die_width, die_height, (0, 0, 0))
    write_png(sys.argv[3], pixels, width, height)
    print(f"congestion map: {len(edges)} edges over capacity, {len(macros)} macros, {sys.argv[3]}")


if __name__ == "__main__":
    main()
