#!/usr/bin/env python3
"""Count the DRC windows that sign-off drew over several drc runs of one layout."""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb

# Windows are nominally 10 um. The reports show the columns and rows rounded up
# and spread evenly over the die, so the real pitch is slightly under 10 um.
WINDOW_UM = 10.0

# ASAP7 via layers V1 to V9 (datatype 0). Cells bring no shapes on them, so
# their extent is the window plus its halo and not the cells that poke into it.
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85, 95}
DIE_LAYER = (235, 0)

# Vias are kept when they touch the window grown by about 0.6 um; one that
# only grazes that halo can stick out a little further.
PLACE_TOLERANCE_UM = 1.0

NOTE_PATTERN = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class RunError(Exception):
    pass


def find_run(folder):
    folder = os.path.abspath(folder)
    if not os.path.isdir(folder):
        raise RunError(f"{folder}: no such folder")
    if os.path.isdir(os.path.join(folder, "drc")):
        drc_dir = os.path.join(folder, "drc")
        report = os.path.join(folder, "report.json")
    else:
        drc_dir = folder
        report = os.path.join(os.path.dirname(folder), "report.json")
    if not os.path.isfile(report):
        raise RunError(f"{folder}: no report.json beside the drc folder")
    return drc_dir, report


def read_drc_check(report):
    try:
        with open(report) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise RunError(f"{report}: unreadable ({error})")
    check = data.get("checks", {}).get("drc")
    if not check:
        raise RunError(f"{report}: the drc check did not run")
    drawn = total = None
    for note in check.get("notes", []):
        match = NOTE_PATTERN.search(note)
        if match:
            drawn, total = int(match.group(1)), int(match.group(2))
    if drawn is None:
        raise RunError(f"{report}: no note on the windows drawn")
    # The layout is known by the DEF that the GDS is streamed from. A GDS streamed again carries
    # new dates and so a new checksum, while the DEF stays the same.
    inputs = data.get("inputs", {})
    streams = [path for path in inputs if path.endswith(".gds")]
    if len(streams) != 1:
        raise RunError(f"{report}: names {len(streams)} GDS files among its inputs, so the layout is unknown")
    source = streams[0][:-len(".gds")] + ".def"
    if source in inputs:
        layout = {source: inputs[source]}
    else:
        layout = {streams[0]: inputs[streams[0]]}
    return data.get("verdict"), check, drawn, total, layout


def window_number(path):
    return int(re.search(r"window(\d+)\.", os.path.basename(path)).group(1))


def check_finished(drc_dir):
    logs = sorted(glob.glob(os.path.join(drc_dir, "window*.log")), key=window_number)
    gds_files = {window_number(p) for p in glob.glob(os.path.join(drc_dir, "window*.gds"))}
    numbers = [window_number(p) for p in logs]
    if not logs:
        raise RunError(f"{drc_dir}: no window logs")
    if set(numbers) != gds_files:
        odd = sorted(set(numbers) ^ gds_files)
        raise RunError(f"{drc_dir}: windows {odd} have a GDS or a log but not both")

    # finish line and marker database
    for log, number in zip(logs, numbers):
        with open(log, errors="replace") as handle:
            if "DECK FINISHED" not in handle.read():
                raise RunError(f"{log}: the deck did not finish")
        lyrdb = os.path.join(drc_dir, f"window{number}.lyrdb")
        if not os.path.isfile(lyrdb):
            raise RunError(f"{lyrdb}: missing")
        with open(lyrdb, "rb") as handle:
            handle.seek(max(0, os.path.getsize(lyrdb) - 64))
            if b"</report-database>" not in handle.read():
                raise RunError(f"{lyrdb}: cut short")
    return numbers


def read_window(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = kdb.DBox()
    vias = kdb.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == DIE_LAYER:
            for shape in top.shapes(index).each():
                die += shape.dbbox()
        elif info.layer in VIA_LAYERS and info.datatype == 0:
            for shape in top.shapes(index).each():
                vias += shape.dbbox()
    if die.empty():
        raise RunError(f"{path}: no die boundary on layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    return die, vias


class Grid:
    def __init__(self, die):
        self.die = die
        self.columns = math.ceil(round(die.width() / WINDOW_UM, 6))
        self.rows = math.ceil(round(die.height() / WINDOW_UM, 6))
        self.pitch_x = die.width() / self.columns
        self.pitch_y = die.height() / self.rows

    @property
    def count(self):
        return self.columns * self.rows

    def box(self, column, row):
        left = self.die.left + column * self.pitch_x
        bottom = self.die.bottom + row * self.pitch_y
        return kdb.DBox(left, bottom, left + self.pitch_x, bottom + self.pitch_y)

    def place(self, vias):
        found = []
        for column in range(self.columns):
            for row in range(self.rows):
                grown = self.box(column, row).enlarged(PLACE_TOLERANCE_UM, PLACE_TOLERANCE_UM)
                if grown.contains(vias.p1) and grown.contains(vias.p2):
                    found.append((column, row))
        return found


def format_box(box):
    return f"({box.left:.3f}, {box.bottom:.3f}) - ({box.right:.3f}, {box.top:.3f})"


def scan_folder(folder):
    drc_dir, report = find_run(folder)
    verdict, check, drawn, total, layout = read_drc_check(report)
    numbers = check_finished(drc_dir)
    if len(numbers) != drawn:
        raise RunError(f"{drc_dir}: {len(numbers)} window logs, but the report's note says {drawn}")

    # place each window
    grid = None
    placed = {}
    for number in numbers:
        path = os.path.join(drc_dir, f"window{number}.gds")
        die, vias = read_window(path)
        if grid is None:
            grid = Grid(die)
            if grid.count != total:
                raise RunError(f"{drc_dir}: a {die.width():.3f} x {die.height():.3f} um die gives "
                               f"{grid.columns} x {grid.rows} windows, but the report's note says {total}")
        elif die != grid.die:
            raise RunError(f"{path}: die {format_box(die)} differs from {format_box(grid.die)}")
        if vias.empty():
            raise RunError(f"{path}: no vias, so the window cannot be placed")
        cells = grid.place(vias)
        if len(cells) != 1:
            raise RunError(f"{path}: vias over {format_box(vias)} fit {len(cells)} grid windows, so the window cannot be placed")
        if cells[0] in placed.values():
            raise RunError(f"{path}: lands on grid window {cells[0]} a second time")
        placed[number] = cells[0]

    return {
        "folder": os.path.abspath(folder),
        "report": report,
        "verdict": verdict,
        "check": check,
        "drawn": drawn,
        "total": total,
        "layout": layout,
        "grid": grid,
        "placed": placed,
    }


def print_folder(run):
    grid = run["grid"]
    check = run["check"]
    print(f"== {run['folder']}")
    print(f"verdict {run['verdict']}, drc {check.get('status')}")
    for path, digest in sorted(run["layout"].items()):
        print(f"  layout {path} sha256 {digest[:16]}")
    for item in check.get("items", []):
        print(f"  {item.get('status', '?'):5s} {item.get('name')}: {item.get('text', '')}")
    for name, figure in sorted(check.get("figures", {}).items()):
        print(f"  figure {name} = {figure.get('value')}")
    print(f"windows drawn: {len(run['placed'])} of {run['total']} "
          f"(grid {grid.columns} x {grid.rows}, pitch {grid.pitch_x:.4f} x {grid.pitch_y:.4f} um)")
    print("  file       column row  box um")
    for number, (column, row) in sorted(run["placed"].items()):
        print(f"  window{number:<4d} {column:6d} {row:3d}  {format_box(grid.box(column, row))}")
    print()


def print_map(grid, drawn):
    print("map, top row first ('#' drawn, '.' never drawn):")
    for row in reversed(range(grid.rows)):
        line = "".join("#" if (column, row) in drawn else "." for column in range(grid.columns))
        print(f"  {row:3d} {line}")
    print()


def cells_per_window(def_path, grid):
    """Placed standard cells (fillers and taps aside) whose origin lies in each window."""
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = None
    counts = {}
    inside = False
    try:
        handle = open(def_path)
    except OSError as error:
        raise RunError(f"{def_path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = component.match(line)
                if not match:
                    continue
                master = match.group(2)
                if master.startswith(("FILLER", "TAPCELL")) or not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")):
                    continue
                if units is None:
                    raise RunError(f"{def_path}: components before the units")
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                column = min(int((x - grid.die.left) / grid.pitch_x), grid.columns - 1)
                row = min(int((y - grid.die.bottom) / grid.pitch_y), grid.rows - 1)
                counts[(column, row)] = counts.get((column, row), 0) + 1
    if not counts:
        raise RunError(f"{def_path}: no placed standard cells found")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="a run's --out folder, or its drc folder")
    parser.add_argument("--goal", type=float, default=90.0, help="coverage to aim for, in percent (default 90)")
    parser.add_argument("--json", help="also write the union and the windows never drawn to this file")
    parser.add_argument("--def", dest="def_file",
                        help="the layout's DEF, to count apart the windows that hold no standard cell")
    args = parser.parse_args()

    runs = []
    failed = []
    for folder in args.folders:
        try:
            runs.append(scan_folder(folder))
        except RunError as error:
            failed.append(str(error))
    for run in runs:
        print_folder(run)

    if failed:
        for message in failed:
            print(f"error: {message}", file=sys.stderr)
        print(f"union: not computed, {len(failed)} of {len(args.folders)} folders failed")
        return 1

    # every folder must be a run of the same layout
    grid = runs[0]["grid"]
    for run in runs[1:]:
        if run["layout"] != runs[0]["layout"]:
            print(f"error: {run['folder']} checked another layout than {runs[0]['folder']}", file=sys.stderr)
            print("union: not computed, the folders are of different layouts")
            return 1
        if run["grid"].die != grid.die or run["total"] != runs[0]["total"]:
            print(f"error: {run['folder']} is of another die than {runs[0]['folder']}", file=sys.stderr)
            print("union: not computed, the folders disagree on the die")
            return 1

    drawn = set()
    for run in runs:
        drawn.update(run["placed"].values())
    never = sorted((column, row) for column in range(grid.columns) for row in range(grid.rows)
                   if (column, row) not in drawn)
    percent = 100.0 * len(drawn) / grid.count

    needed = math.ceil(round(args.goal * grid.count / 100.0, 6))
    print(f"union: {len(drawn)} of {grid.count} windows ({percent:.1f}%) over {len(runs)} runs")
    if len(drawn) >= needed:
        print(f"goal {args.goal:g}% ({needed} windows) is met")
    else:
        print(f"goal {args.goal:g}% needs {needed} windows, {needed - len(drawn)} more")
    for index, run in enumerate(runs):
        others = set()
        for other in runs[:index] + runs[index + 1:]:
            others.update(other["placed"].values())
        fresh = len(set(run["placed"].values()) - others)
        print(f"  {run['folder']}: {len(run['placed'])} drawn, {fresh} drawn by no other run")
    print()
    print_map(grid, drawn)
    if args.def_file:
        try:
            counts = cells_per_window(args.def_file, grid)
        except RunError as error:
            print(f"error: {error}", file=sys.stderr)
            print("windows with cells: not computed")
            return 1
        with_cells = {cell for cell, count in counts.items() if count > 0}
        drawn_with = len(with_cells & drawn)
        print(f"windows with standard cells: {len(with_cells)}, drawn {drawn_with} "
              f"({100.0 * drawn_with / len(with_cells):.1f}%)")
        empty = grid.count - len(with_cells)
        print(f"windows without a standard cell (over the macros or empty): {empty}, "
              f"drawn {len(drawn) - drawn_with}")
    print(f"never drawn: {len(never)}")
    print("  column row  box um")
    for column, row in never:
        print(f"  {column:6d} {row:3d}  {format_box(grid.box(column, row))}")

    if args.json:
        record = {
            "layout": runs[0]["layout"],
            "die_um": [grid.die.left, grid.die.bottom, grid.die.right, grid.die.top],
            "grid": [grid.columns, grid.rows],
            "runs": [{"folder": run["folder"],
                      "windows": {f"window{number}": list(cell) for number, cell in sorted(run["placed"].items())}}
                     for run in runs],
            "union": len(drawn),
            "total": grid.count,
            "percent": round(percent, 2),
            "goal_windows": needed,
            "never_drawn": [{"column": column, "row": row,
                             "box_um": [round(value, 4) for value in
                                        (grid.box(column, row).left, grid.box(column, row).bottom,
                                         grid.box(column, row).right, grid.box(column, row).top)]}
                            for column, row in never],
        }
        with open(args.json, "w") as handle:
            json.dump(record, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
