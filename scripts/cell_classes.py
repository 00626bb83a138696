#!/usr/bin/env python3
"""Cells of a final layout by class, and where the setup repair buffers stand and why.

cell_classes.py --synth SYNTH.v --final FINAL.v --def FINAL.def --lef LEF.. [--stage NAME=DEF ..]
                [--out DIR]

Classes go by the name that each layout step gives the cells it adds, and the synthesized cells
by kind: registers (scan flops after the swap), clock gates and the rest of the logic. Cells that
layout rebuilt out of synthesized logic (remap*) count as such. Area is the LEF size of each
cell's master, fill left out.

Setup repair buffers (rebuffer*) are followed up their string to the driver that synthesis left,
and each is counted for that driver's net: its unit, the kind and drive of the driver, how many
sinks the net has at the end of its buffers, and how far they spread. The stage that put each
buffer in is the first stage database, in the order given, that holds its name. A cell's unit is
that of the first register, in name order, whose input cone holds it, as synthesis counts units.

Writes classes.txt, repair_buffers.txt and repair_nets.tsv to DIR, and prints the first two.
"""
import argparse
import collections
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
UNIT = re.compile(r"^((?:g_\w+\[\d+\]\.)?u_\w+)\.")

# Added cells, by the name that the step gives them
ADDED = [
    ("clock tree", r"(clkbuf_|macro_clock_)"),
    ("port buffers", r"(input|output)\d+$"),
    ("scan enable tree", r"scan_en_(leaf|branch)_"),
    ("slew and load repair", r"(load_slew|max_cap)\d+$"),
    ("setup repair buffers", r"rebuffer\d+$"),
    ("setup repair, split and other buffers", r"(split|wire|place|buffer)\d+$"),
    ("setup repair, rebuilt logic", r"remap\d+$"),
    ("hold buffers", r"hold(?:_macro)?\d+$"),
    ("delay cells", r"delay\d+$"),
    ("spare cells", r"spare_\d+_"),
    ("tie cells", r".*u_macro_\d+$"),
]


def read_netlist(path):
    """Cells of a netlist: name -> (master, [(pin, [nets])])."""
    text = open(path).read()
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = []
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            nets = nets.strip()
            if nets.startswith("{"):
                bits = [bit.strip() for bit in nets.strip("{}").split(",")]
            else:
                bits = [nets]
            connections.append((pin, [bit for bit in bits if bit]))
        cells[name.lstrip("\\")] = (master, connections)
    if not cells:
        sys.exit(f"cell classes: no cells in {path}")
    return cells


def def_components(path):
    """Placed cells of a DEF: name -> (master, x, y), in database units, and the units."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"cell classes: {path} has no units or components")
    cells = {}
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1), re.M):
        cells[name.replace("\\", "")] = (master, int(x), int(y))
    if not cells:
        sys.exit(f"cell classes: no placed cells in {path}")
    return cells, int(units.group(1))


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", nargs="*", default=[], help="NAME=DEF, in flow order")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    synthesized = read_netlist(args.synth)
    final = read_netlist(args.final)
    placed, dbu = def_components(args.def_file)
    sizes = lef_sizes(args.lef)
    stages = []
    for item in args.stage:
        name, path = item.split("=", 1)
        stages.append((name, set(def_components(path)[0])))

    missing = [name for name, (master, _, _) in placed.items()
               if master not in sizes and not master.startswith("FILLER")]
    if missing:
        sys.exit(f"cell classes: no LEF size for {len(missing)} cells, such as {missing[0]}")
    not_placed = [name for name in final if name not in placed]
    if not_placed:
        sys.exit(f"cell classes: {len(not_placed)} netlist cells are not in the DEF, "
                 f"such as {not_placed[0]}")

    # Connectivity of the final netlist
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in final.items():
        for pin, nets in pins:
            for net in nets:
                if pin in OUTPUT_PINS or pin == "rd_out":
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    inputs_of = {name: [net for pin, nets in pins if pin not in OUTPUT_PINS and pin != "rd_out"
                        for net in nets] for name, (master, pins) in final.items()}
    output_of = {name: [net for pin, nets in pins if pin in OUTPUT_PINS for net in nets]
                 for name, (master, pins) in final.items()}

    def is_register(name):
        master = final[name][0]
        return master.startswith(("SDF", "DFF", "ASYNC"))

    # Units: registers and macros by name, other cells by the first register whose cone holds them
    unit_of = {}
    for name in sorted(final):
        if is_register(name) or final[name][0].startswith("fakeram"):
            match = UNIT.match(name)
            unit = match.group(1) if match else "top"
            unit_of[name] = unit
            stack = list(inputs_of[name])
            while stack:
                net = stack.pop()
                source = driver.get(net)
                if not source:
                    continue
                cell = source[0]
                if cell in unit_of or is_register(cell) or final[cell][0].startswith("fakeram"):
                    continue
                unit_of[cell] = unit
                stack.extend(inputs_of[cell])

    def unit(name):
        if name in unit_of:
            return unit_of[name]
        match = UNIT.match(name)
        return match.group(1) if match else "top"

    # Classes of every placed cell but fill
    def cell_class(name, master):
        if master.startswith("TAPCELL"):
            return "tap cells"
        if master.startswith("fakeram"):
            return "macros"
        if name in synthesized:
            if master.startswith("ICG"):
                return "clock gates (synthesis)"
            if is_register(name):
                return "registers (scan flops)"
            if master.startswith("TIE"):
                return "tie cells"
            return "synthesized logic"
        if master.startswith("TIE") and not re.match(r"spare_\d+_", name):
            return "tie cells"
        for label, pattern in ADDED:
            if re.match(pattern, name):
                return label
        return "other added cells"

    order = ["synthesized logic", "registers (scan flops)", "clock gates (synthesis)",
             "setup repair, rebuilt logic", "scan enable tree", "clock tree", "hold buffers",
             "delay cells", "setup repair buffers", "setup repair, split and other buffers",
             "slew and load repair", "port buffers", "spare cells", "tie cells", "tap cells",
             "other added cells",
             "macros"]
    counts = collections.Counter()
    areas = collections.Counter()
    for name, (master, x, y) in placed.items():
        if master.startswith("FILLER"):
            continue
        label = cell_class(name, master)
        counts[label] += 1
        areas[label] += sizes[master]

    lines = [f"{'class':<40}{'cells':>8}{'area_um2':>11}"]
    for label in order:
        if counts[label] or label in order[:10]:
            lines.append(f"{label:<40}{counts[label]:>8}{areas[label]:>11.1f}")
    standard = [label for label in order if label != "macros"]
    lines.append(f"{'standard cells':<40}{sum(counts[l] for l in standard):>8}"
                 f"{sum(areas[l] for l in standard):>11.1f}")
    lines.append(f"{'standard cells less taps':<40}"
                 f"{sum(counts[l] for l in standard if l != 'tap cells'):>8}"
                 f"{sum(areas[l] for l in standard if l != 'tap cells'):>11.1f}")
    lines.append(f"{'with the macros':<40}{sum(counts.values()):>8}{sum(areas.values()):>11.1f}")
    classes = "\n".join(lines)

    # Setup repair buffers, followed up to the driver that synthesis left
    added = {name for name in final if name not in synthesized}

    def root(name):
        seen = 0
        while name in added and seen < 256:
            nets = inputs_of[name]
            source = driver.get(nets[0]) if nets else None
            if not source:
                return None, nets[0] if nets else None
            if source[0] not in added:
                return source[0], nets[0]
            name = source[0]
            seen += 1
        return None, None

    def sinks(net, depth=0):
        found = []
        for cell, pin in loads.get(net, []):
            if cell in added and not cell.startswith("clkbuf_") and depth < 256 and output_of[cell]:
                for out in output_of[cell]:
                    found.extend(sinks(out, depth + 1))
            else:
                found.append((cell, pin))
        return found

    buffers = sorted(name for name in final if re.match(r"rebuffer\d+$", name))
    by_stage = collections.Counter()
    by_net = collections.defaultdict(list)
    for name in buffers:
        stage = next((label for label, names in stages if name in names), "not in a stage")
        by_stage[stage] += 1
        driver_cell, net = root(name)
        by_net[(driver_cell or "port", net)].append((name, stage))

    rows = []
    for (driver_cell, net), items in by_net.items():
        ends = sinks(net) if net else []
        xs = [placed[cell][1] for cell, _ in ends if cell in placed]
        ys = [placed[cell][2] for cell, _ in ends if cell in placed]
        if driver_cell != "port" and driver_cell in placed:
            xs.append(placed[driver_cell][1])
            ys.append(placed[driver_cell][2])
        span = ((max(xs) - min(xs)) + (max(ys) - min(ys))) / dbu if xs else 0.0
        master = final[driver_cell][0] if driver_cell in final else "port"
        if driver_cell == "port":
            kind = "input port"
        elif master.startswith("fakeram"):
            kind = "macro output"
        elif is_register(driver_cell):
            kind = "register"
        elif master.startswith("ICG"):
            kind = "clock gate"
        else:
            kind = "logic"
        drive = re.search(r"x(\d+(?:p\d+)?f?)_", master)
        sink_units = collections.Counter(unit(cell) for cell, _ in ends)
        rows.append({
            "net": net, "driver": driver_cell, "master": master, "kind": kind,
            "drive": drive.group(1) if drive else "-",
            "unit": unit(driver_cell) if driver_cell != "port" else "top",
            "sink_unit": sink_units.most_common(1)[0][0] if sink_units else "-",
            "sinks": len(ends), "span_um": span, "buffers": len(items),
            "stages": collections.Counter(stage for _, stage in items),
        })

    def bucket_sinks(count):
        for bound in (1, 4, 16, 64, 256):
            if count <= bound:
                return f"<= {bound}"
        return "> 256"

    def bucket_span(span):
        for bound in (10, 25, 50, 100, 200):
            if span <= bound:
                return f"<= {bound} um"
        return "> 200 um"

    def table(title, key, keys=None):
        groups = collections.defaultdict(lambda: [0, 0])
        for row in rows:
            groups[key(row)][0] += 1
            groups[key(row)][1] += row["buffers"]
        out = [f"{title:<32}{'nets':>8}{'buffers':>9}{'share':>8}"]
        for name in keys or sorted(groups, key=lambda k: -groups[k][1]):
            if name in groups:
                nets, count = groups[name]
                out.append(f"{name:<32}{nets:>8}{count:>9}{100.0 * count / len(buffers):>7.1f}%")
        return "\n".join(out)

    lines = [f"setup repair buffers: {len(buffers)} on {len(rows)} nets", "",
             f"{'stage that put them in':<32}{'buffers':>9}"]
    for label, _ in stages + [("not in a stage", None)]:
        if by_stage[label]:
            lines.append(f"{label:<32}{by_stage[label]:>9}")
    masters = collections.Counter(final[name][0] for name in buffers)
    lines += ["", f"{'master':<32}{'buffers':>9}"]
    lines += [f"{master:<32}{count:>9}" for master, count in masters.most_common(8)]
    lines += ["", table("unit of the driver", lambda row: row["unit"]), "",
              table("unit of most sinks", lambda row: row["sink_unit"]), "",
              table("driver kind", lambda row: row["kind"]), "",
              table("driver drive strength", lambda row: row["drive"]), "",
              table("sinks of the net", lambda row: bucket_sinks(row["sinks"]),
                    ["<= 1", "<= 4", "<= 16", "<= 64", "<= 256", "> 256"]), "",
              table("span of driver and sinks", lambda row: bucket_span(row["span_um"]),
                    ["<= 10 um", "<= 25 um", "<= 50 um", "<= 100 um", "<= 200 um", "> 200 um"]), ""]
    lines.append(f"{'nets with most buffers':<44}{'buffers':>8}{'sinks':>7}{'span_um':>9}  driver")
    for row in sorted(rows, key=lambda row: -row["buffers"])[:25]:
        lines.append(f"{row['net'][:44]:<44}{row['buffers']:>8}{row['sinks']:>7}{row['span_um']:>9.1f}"
                     f"  {row['driver']} ({row['master']})")
    repair = "\n".join(lines)

    print(classes)
    print()
    print(repair)
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "classes.txt"), "w") as out:
            out.write(classes + "\n")
        with open(os.path.join(args.out, "repair_buffers.txt"), "w") as out:
            out.write(repair + "\n")
        with open(os.path.join(args.out, "repair_nets.tsv"), "w") as out:
            out.write("net\tdriver\tmaster\tkind\tunit\tsink_unit\tsinks\tspan_um\tbuffers\tstages\n")
            for row in sorted(rows, key=lambda row: -row["buffers"]):
                stages_text = ",".join(f"{k}:{v}" for k, v in sorted(row["stages"].items()))
                out.write(f"{row['net']}\t{row['driver']}\t{row['master']}\t{row['kind']}\t{row['unit']}\t"
                          f"{row['sink_unit']}\t{row['sinks']}\t{row['span_um']:.1f}\t{row['buffers']}\t"
                          f"{stages_text}\n")


if __name__ == "__main__":
    main()
