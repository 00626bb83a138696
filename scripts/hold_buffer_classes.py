#!/usr/bin/env python3
"""Classes of the hold buffers, from the tables that hold_buffer_classes.tcl writes.

hold_buffer_classes.py FOLDER [--stages DEF ...] [--tsv FILE]

FOLDER holds hold_func.tsv, hold_func_free.tsv and hold_shift.tsv. The DEF files, if given, are
the stage layouts in flow order, and each buffer is counted at the first one that holds it.
"""
import argparse
import collections
import os
import re
import statistics
import sys

MODES = ("func", "func_free", "shift")
CORNERS = ("ss", "ff")
SIGNOFF_MODES = ("func", "shift")

# A buffer is put in for the ends whose hold path through it is within this of its tightest one.
TARGET_TOLERANCE = 1.0
# The flow pads up to 5 ps after the tree and on global routes, and 2 ps in the ECO.
FLOW_MARGIN = 5.0

CLASSES = [
    ("macro", "macro inputs"),
    ("lane", "lane captures"),
    ("scan_link", "scan links (flop to SI)"),
    ("scan_in", "scan_in to first SI"),
    ("apb", "APB"),
    ("core_ports", "core_clk ports (north inputs, east outputs)"),
    ("crossing", "crossings between clocks"),
    ("reset", "reset synchronizers"),
    ("core_branches", "core_clk flop to flop, across leaves"),
    ("core_leaf", "core_clk flop to flop, one leaf"),
    ("lane_internal", "lane clock flop to flop"),
    ("other", "other"),
]
FIELDS = {
    "mode": 2,
    "parasitics": 2,
    "buffer": None,
    "end": 4,
    "slack_none": 5,
    "slack": 14,
    "through": 5,
    "worst": 5,
    "removed": 6,
    "port": 6,
    "done": 1,
}


def fail(message):
    sys.exit(f"hold_buffer_classes: {message}")


def read_table(path, mode):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    table = {
        "buffers": {},
        "ends": {},
        "slack": collections.defaultdict(dict),
        "through": collections.defaultdict(list),
        "worst": {},
        "ports": {},
        "removed": None,
    }
    done = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack" and len(fields) == FIELDS["slack_none"] and fields[4] == "none":
            table["slack"][(fields[1], fields[2])][fields[3]] = None
            continue
        expected = FIELDS.get(kind, -1)
        if expected == -1 or (expected is not None and len(fields) != expected) or done:
            fail(f"{path}:{number}: cannot parse: {line[:120]}")
        try:
            if kind == "mode":
                if fields[1] != mode:
                    fail(f"{path}: mode {fields[1]}, expected {mode}")
            elif kind == "parasitics":
                table["parasitics"] = fields[1]
            elif kind == "buffer":
                if len(fields) < 6:
                    fail(f"{path}:{number}: buffer without ends")
                table["buffers"][fields[1]] = {
                    "master": fields[2],
                    "area": float(fields[3]),
                    "driver": fields[4],
                    "ends": fields[5:],
                }
            elif kind == "end":
                table["ends"][fields[1]] = (fields[2], fields[3])
            elif kind == "slack":
                state, corner, end = fields[1:4]
                table["slack"][(state, corner)][end] = {
                    "slack": float(fields[4]),
                    "start": fields[5],
                    "start_clock": fields[6],
                    "end_clock": fields[7],
                    "arrival": float(fields[8]),
                    "required": float(fields[9]),
                    "launch": None if fields[10] == "-" else float(fields[10]),
                    "capture": None if fields[11] == "-" else float(fields[11]),
                    "launch_net": fields[12],
                    "capture_net": fields[13],
                }
            elif kind == "through":
                table["through"][fields[1]].append((fields[2], fields[3], float(fields[4])))
            elif kind == "worst":
                state, corner, slack, end = fields[1:]
                previous = table["worst"].get((state, corner))
                if previous is None or float(slack) < previous[0]:
                    table["worst"][(state, corner)] = (float(slack), end)
            elif kind == "port":
                state, corner, group, value, end = fields[1:]
                table["ports"][(state, corner, group)] = (None if value == "none" else float(value), end)
            elif kind == "removed":
                table["removed"] = [int(value) for value in fields[1:]]
            elif kind == "done":
                done = True
        except ValueError:
            fail(f"{path}:{number}: cannot parse: {line[:120]}")
    if not done:
        fail(f"{path} ends before its done line")
    if not table["buffers"]:
        fail(f"{path} lists no hold buffer")
    if table["removed"] is None or table["removed"][0] != len(table["buffers"]):
        fail(f"{path}: the removal does not match the {len(table['buffers'])} buffers")
    for state in ("with", "without"):
        for corner in CORNERS:
            missing = set(table["ends"]) - set(table["slack"][(state, corner)])
            if missing:
                fail(f"{path}: no {state} {corner} slack for {len(missing)} ends, {sorted(missing)[0]} first")
    return table


def stage_of(paths):
    stages = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        names = re.findall(r"^\s*-\s+(hold(?:_macro)?\d+)\s", text, re.M)
        if not names:
            fail(f"{path} holds no hold buffer")
        label = os.path.basename(os.path.dirname(os.path.abspath(path)))
        for name in names:
            stages.setdefault(name, label)
    return stages


def port_name(pin):
    return re.sub(r"\[\d+\]$", "", pin) if "/" not in pin else None


def classify(end, kind, path):
    master, pin = kind
    start = path["start"] if path else ""
    start_port = port_name(start) or ""
    start_clock = path["start_clock"] if path else "-"
    end_clock = path["end_clock"] if path else "-"
    if master.startswith("fakeram"):
        return "macro"
    if pin == "SI":
        return "scan_in" if start_port == "scan_in" else "scan_link"
    if re.match(r"rxl_(data|marker)\d", start_port):
        return "lane"
    if start_port.startswith("apb_") or master == "port" and end.startswith("apb_") or "apb_clk" in (start_clock, end_clock):
        return "apb"
    if start_port in ("tx_data", "tx_valid", "frame_strobe") or master == "port" and end.startswith("eq_"):
        return "core_ports"
    if start_clock != end_clock:
        return "crossing"
    if start_port.endswith("rst_n") or any(re.search(r"(^|\.)u_\w*rst\.stage\d", pin) for pin in (start, end)):
        return "reset"
    if end_clock == "core_clk":
        return "core_leaf" if path["launch_net"] == path["capture_net"] else "core_branches"
    if end_clock.startswith("rxl_clk"):
        return "lane_internal"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--stages", nargs="*", default=[])
    parser.add_argument("--tsv")
    options = parser.parse_args()

    tables = {mode: read_table(f"{options.folder}/hold_{mode}.tsv", mode) for mode in MODES}
    flow = tables["func_free"]
    buffers = flow["buffers"]
    ends = flow["ends"]
    for mode in MODES:
        if tables[mode]["buffers"].keys() != buffers.keys() or tables[mode]["ends"] != ends:
            fail(f"hold_{mode}.tsv lists other buffers or ends than hold_func_free.tsv")
    if len({tables[mode].get("parasitics") for mode in MODES}) != 1 or "parasitics" not in flow:
        fail("the three tables were timed on different parasitics")
    stages = stage_of(options.stages) if options.stages else {}

    def slack(mode, state, corner, end):
        path = tables[mode]["slack"][(state, corner)][end]
        return None if path is None else path["slack"]

    # Targets of each buffer, in the flow's own view first
    targets = {}
    for name in buffers:
        rows = flow["through"].get(name) or tables["shift"]["through"].get(name) or []
        if not rows:
            targets[name] = []
            continue
        tightest = min(row[2] for row in rows)
        targets[name] = sorted({end for corner, end, value in rows if value <= tightest + TARGET_TOLERANCE})

    # Each end's class, from its worst path without buffers in the flow's view
    end_class = {}
    for end, kind in ends.items():
        paths = [flow["slack"][("without", corner)][end] for corner in CORNERS]
        paths = [path for path in paths if path is not None]
        worst = min(paths, key=lambda path: path["slack"]) if paths else None
        end_class[end] = classify(end, kind, worst)

    # Padded ends are the targets and the ends beside them whose slack moves without the buffers
    padded = {end for found in targets.values() for end in found}
    for end in ends:
        for corner in CORNERS:
            with_buffers = flow["slack"][("with", corner)][end]
            without = flow["slack"][("without", corner)][end]
            if with_buffers and without and abs(with_buffers["slack"] - without["slack"]) > 0.5:
                padded.add(end)

    order = [key for key, _ in CLASSES]
    buffer_class = {}
    mixed = 0
    for name, found in targets.items():
        classes = sorted({end_class[end] for end in found}, key=order.index)
        if len(classes) > 1:
            mixed += 1
        buffer_class[name] = classes[0] if classes else "untimed"

    # Strings: a head is a hold buffer driven by something else
    heads = {name for name, buffer in buffers.items() if not re.match(r"hold(?:_macro)?\d+/", buffer["driver"])}

    scenarios = [(mode, corner) for mode in MODES for corner in CORNERS]
    summary = []
    for key, label in CLASSES + [("untimed", "no timed path through the buffer")]:
        members = [name for name, value in buffer_class.items() if value == key]
        class_ends = sorted(end for end in padded if end_class[end] == key)
        if not members and key not in ("lane", "apb"):
            continue
        row = {
            "class": key,
            "label": label,
            "ends": len(class_ends),
            "buffers": len(members),
            "bufx2": sum(1 for name in members if buffers[name]["master"].startswith("BUF")),
            "bufx4": sum(1 for name in members if buffers[name]["master"].startswith("HB")),
            "area": sum(buffers[name]["area"] for name in members),
            "strings": sum(1 for name in members if name in heads),
        }
        for stage in dict.fromkeys(stages.values()):
            row[f"stage {stage}"] = sum(1 for name in members if stages.get(name) == stage)
        for mode, corner in scenarios:
            values = [slack(mode, "without", corner, end) for end in class_ends]
            values = [value for value in values if value is not None]
            row[f"fail {mode} {corner}"] = sum(1 for value in values if value < 0)
            row[f"worst {mode} {corner}"] = min(values) if values else None
            kept = [slack(mode, "with", corner, end) for end in class_ends]
            kept = [value for value in kept if value is not None]
            row[f"kept {mode} {corner}"] = min(kept) if kept else None
        signoff_fail = set()
        flow_fail = set()
        within_margin = set()
        for end in class_ends:
            signoff = [slack(mode, "without", corner, end) for mode in SIGNOFF_MODES for corner in CORNERS]
            signoff = [value for value in signoff if value is not None]
            flow_view = [slack("func_free", "without", corner, end) for corner in CORNERS]
            if signoff and min(signoff) < 0:
                signoff_fail.add(end)
            if min(flow_view) < 0:
                flow_fail.add(end)
            elif min(flow_view) < FLOW_MARGIN:
                within_margin.add(end)
        row["fail signoff"] = len(signoff_fail)
        row["fail flow only"] = len(flow_fail - signoff_fail)
        row["within margin"] = len(within_margin)
        row["met without"] = len(class_ends) - len(flow_fail | signoff_fail) - len(within_margin)
        row["buffers for failing ends"] = sum(
            1 for name in members if any(end in signoff_fail for end in targets[name]))
        added = [slack("func_free", "with", "ff", end) - slack("func_free", "without", "ff", end) for end in class_ends]
        row["padding ff median"] = statistics.median(added) if added else None

        # Hold budget at FF without buffers, flop to flop only
        parts = collections.defaultdict(list)
        for end in class_ends:
            path = flow["slack"][("without", "ff")][end]
            if path is None or path["launch"] is None or path["capture"] is None:
                continue
            parts["skew"].append(path["capture"] - path["launch"])
            parts["skew nominal"].append(path["capture"] / 1.05 - path["launch"] / 0.95)
            parts["data"].append(path["arrival"] - path["launch"])
            parts["check"].append(path["required"] - path["capture"])
        row["flop paths"] = len(parts["skew"])
        for part in ("skew", "skew nominal", "data", "check"):
            row[f"{part} ff median"] = statistics.median(parts[part]) if parts[part] else None
        summary.append(row)

    if sum(row["buffers"] for row in summary) != len(buffers):
        fail("the classes do not add up to the buffers")
    unpadded = [end for end in ends if end not in padded
                and any((slack(mode, "without", corner, end) or 0) < 0 for mode in MODES for corner in CORNERS)]
    if unpadded:
        fail(f"{len(unpadded)} ends fail without buffers but count as not padded, {unpadded[0]} first")

    def number(value, digits=1):
        return "-" if value is None else f"{value:.{digits}f}"

    def worst_of(row, prefix, modes):
        values = [row[f"{prefix} {mode} {corner}"] for mode in modes for corner in CORNERS]
        values = [value for value in values if value is not None]
        return min(values) if values else None

    def kept(row, corner):
        values = [row[f"kept {mode} {corner}"] for mode in SIGNOFF_MODES]
        values = [value for value in values if value is not None]
        return min(values) if values else None

    def table(header, lines):
        print("\t".join(header))
        for line in lines:
            print("\t".join(str(cell) for cell in line))
        print()

    print(f"hold buffers {len(buffers)} in {len(heads)} strings, "
          f"{sum(1 for b in buffers.values() if b['master'].startswith('BUF'))} buffers and "
          f"{sum(1 for b in buffers.values() if b['master'].startswith('HB'))} delay cells, "
          f"{sum(b['area'] for b in buffers.values()):.2f} um2")
    print(f"ends: {len(ends)} reached, {len({e for t in targets.values() for e in t})} targeted, "
          f"{len(padded)} padded; {mixed} buffers target ends of two classes")
    removed = flow["removed"]
    print(f"parasitics: {flow['parasitics']}; removal: {removed[0]} buffers, cells {removed[1]} to {removed[2]}, "
          f"clock tree cells {removed[3]} to {removed[4]}")
    for mode in MODES:
        for state in ("with", "without"):
            text = ", ".join(f"{corner} {number(tables[mode]['worst'][(state, corner)][0])} ps "
                             f"({tables[mode]['worst'][(state, corner)][1]})" for corner in CORNERS)
            print(f"worst hold, {mode}, {state} buffers: {text}")
    print()

    table(["class", "ends", "buffers", "BUF", "HB", "area_um2", "strings", "kept_ss", "kept_ff",
           "without_worst", "fail_signoff", "fail_flow_only", "in_margin", "met", "buffers_failing", "padding_ff",
           "description"],
          [[row["class"], row["ends"], row["buffers"], row["bufx2"], row["bufx4"], number(row["area"], 2),
            row["strings"], number(kept(row, "ss")), number(kept(row, "ff")), number(worst_of(row, "worst", MODES)), row["fail signoff"], row["fail flow only"],
            row["within margin"], row["met without"], row["buffers for failing ends"],
            number(row["padding ff median"]), row["label"]] for row in summary])

    table(["class"] + [f"{mode}_{corner}" for mode, corner in scenarios],
          [[row["class"]] + [f"{row[f'fail {mode} {corner}']}/{number(row[f'worst {mode} {corner}'])}"
                             for mode, corner in scenarios] for row in summary])

    table(["class", "flop_paths", "skew", "skew_nominal", "data", "check"],
          [[row["class"], row["flop paths"]] + [number(row[f"{part} ff median"])
                                                 for part in ("skew", "skew nominal", "data", "check")]
           for row in summary])

    if stages:
        labels = list(dict.fromkeys(stages.values()))
        unknown = [name for name in buffers if name not in stages]
        if unknown:
            fail(f"{len(unknown)} buffers are in no stage layout, {unknown[0]} first")
        table(["class"] + labels, [[row["class"]] + [row[f"stage {label}"] for label in labels] for row in summary])

    groups = list(dict.fromkeys(key[2] for key in flow["ports"]))
    table(["port_group"] + [f"{mode}_{state}_{corner}" for mode in MODES for state in ("with", "without") for corner in CORNERS],
          [[group] + [number(tables[mode]["ports"][(state, corner, group)][0])
                      for mode in MODES for state in ("with", "without") for corner in CORNERS] for group in groups])

    if options.tsv:
        with open(options.tsv, "w") as out:
            out.write("buffer\tmaster\tclass\tstring_head\ttargets\n")
            for name in sorted(buffers, key=lambda value: int(value[4:])):
                out.write(f"{name}\t{buffers[name]['master']}\t{buffer_class[name]}\t"
                          f"{int(name in heads)}\t{' '.join(targets[name])}\n")


if __name__ == "__main__":
    main()
