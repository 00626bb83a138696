#!/usr/bin/env python3
"""Power of a final layout by group and by unit, from sign-off's power report.

power_breakdown.py --instances INSTANCES.tsv --final FINAL.v --macro-mw MW [--out FILE]

INSTANCES.tsv is the table of internal, switching and leakage power of each cell that sign-off's
power check writes (power/instances.tsv in its folder), at TT on the workload run's activity.
Each macro adds MW on top of its model's power, as the specification's [power] table states, so
the total equals sign-off's power_mw. Groups: the clock tree (its buffers and the clock gates),
registers, the macros, and the rest of the cells, split by the step that put them in. Units are
those of cell_classes.py: a cell belongs to the first register, in name order, whose input cone
holds it; the clock tree goes by the unit of the registers it feeds most. Also counts the
registers behind a clock gate, found by walking each register's clock pin up the tree.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_classes  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--macro-mw", type=float, required=True)
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    power = {}
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power breakdown: unexpected header in {args.instances}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power breakdown: {args.instances}:{number}: {len(fields)} fields")
            try:
                values = [float(value) * 1000.0 for value in fields[2:6]]
            except ValueError:
                sys.exit(f"power breakdown: {args.instances}:{number}: not a number")
            power[fields[0]] = (fields[1], values)
    if not power:
        sys.exit(f"power breakdown: no cells in {args.instances}")

    final = cell_classes.read_netlist(args.final)
    missing = [name for name in final if name not in power]
    if missing:
        sys.exit(f"power breakdown: {len(missing)} netlist cells have no power, such as {missing[0]}")

    # Connectivity and units, as cell_classes counts them
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in final.items():
        for pin, nets in pins:
            for net in nets:
                if pin in cell_classes.OUTPUT_PINS or pin == "rd_out":
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def is_register(name):
        return final[name][0].startswith(("SDF", "DFF", "ASYNC"))

    def pin_nets(name, wanted):
        return [net for pin, nets in final[name][1] if pin == wanted for net in nets]

    unit_of = {}
    for name in sorted(final):
        if is_register(name) or final[name][0].startswith("fakeram"):
            match = cell_classes.UNIT.match(name)
            unit = match.group(1) if match else "top"
            unit_of[name] = unit
            stack = [net for pin, nets in final[name][1]
                     if pin not in cell_classes.OUTPUT_PINS and pin not in ("CLK", "clk", "rd_out")
                     for net in nets]
            while stack:
                source = driver.get(stack.pop())
                if not source:
                    continue
                cell = source[0]
                if cell in unit_of or is_register(cell) or final[cell][0].startswith("fakeram"):
                    continue
                unit_of[cell] = unit
                stack.extend(net for pin, nets in final[cell][1]
                             if pin not in cell_classes.OUTPUT_PINS for net in nets)

    # Clock network: from every register and macro clock pin up to the port
    clock_cells = set()
    clock_sinks = collections.defaultdict(collections.Counter)
    gated = 0
    registers = 0
    gates_used = set()
    for name in final:
        if not (is_register(name) or final[name][0].startswith("fakeram")):
            continue
        nets = pin_nets(name, "CLK") or pin_nets(name, "clk")
        if not nets:
            continue
        if is_register(name):
            registers += 1
        behind_gate = False
        net = nets[0]
        steps = 0
        while net in driver and steps < 64:
            cell = driver[net][0]
            master = final[cell][0]
            if master.startswith("ICG"):
                behind_gate = True
                gates_used.add(cell)
                clock_cells.add(cell)
                clock_sinks[cell][unit_of.get(name, "top")] += 1
                net = pin_nets(cell, "CLK")[0]
            elif master.startswith(("BUF", "INV", "CKINV")) or cell.startswith(("clkbuf_", "macro_clock_")):
                clock_cells.add(cell)
                clock_sinks[cell][unit_of.get(name, "top")] += 1
                net = pin_nets(cell, "A")[0]
            else:
                break
            steps += 1
        if behind_gate and is_register(name):
            gated += 1
    for cell, units in clock_sinks.items():
        if cell not in unit_of or cell.startswith(("clkbuf_", "macro_clock_")):
            unit_of[cell] = units.most_common(1)[0][0]

    def group(name, master):
        if master.startswith("fakeram"):
            return "macros"
        if name in clock_cells:
            return "clock tree and gates"
        if is_register(name):
            return "registers"
        for label, pattern in cell_classes.ADDED:
            if re.match(pattern, name):
                return "combinational: " + label
        return "combinational: logic"

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.Counter())
    for name, (master, values) in power.items():
        if name not in final:
            if any(values):
                sys.exit(f"power breakdown: {name} ({master}) draws power but is not in the netlist")
            continue
        label = group(name, master)
        internal, switching, leakage, total = values
        if label == "macros":
            total += args.macro_mw
            internal += args.macro_mw
        row = groups[label]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
        kind = "clock" if label == "clock tree and gates" else "registers" if label == "registers" \
            else "macros" if label == "macros" else "logic"
        units[unit_of.get(name, "top")][kind] += total
        units[unit_of.get(name, "top")]["total"] += total

    order = ["clock tree and gates", "registers", "combinational: logic"] + \
        ["combinational: " + label for label, _ in cell_classes.ADDED] + ["macros"]
    total = sum(row[4] for row in groups.values())
    lines = [f"{'group':<44}{'cells':>7}{'internal':>10}{'switching':>10}{'leakage':>9}{'total':>9}{'share':>7}",
             f"{'':<44}{'':>7}{'(mW)':>10}{'(mW)':>10}{'(mW)':>9}{'(mW)':>9}{'':>7}"]
    for label in order:
        if label in groups:
            cells, internal, switching, leakage, value = groups[label]
            lines.append(f"{label:<44}{cells:>7}{internal:>10.2f}{switching:>10.2f}{leakage:>9.2f}"
                         f"{value:>9.2f}{100.0 * value / total:>6.1f}%")
    sums = [sum(row[i] for row in groups.values()) for i in range(5)]
    lines.append(f"{'total':<44}{sums[0]:>7}{sums[1]:>10.2f}{sums[2]:>10.2f}{sums[3]:>9.2f}{sums[4]:>9.2f}")
    lines.append(f"(macros: each macro's model power plus {args.macro_mw:g} mW, counted as internal)")
    lines.append("")
    lines.append(f"registers behind a clock gate: {gated} of {registers} "
                 f"({100.0 * gated / max(registers, 1):.1f}%), through {len(gates_used)} gates")
    lines.append("")
    lines.append(f"{'unit':<24}{'clock':>8}{'registers':>10}{'logic':>8}{'macros':>8}{'total':>8}{'share':>7}")
    for unit, row in sorted(units.items(), key=lambda item: -item[1]["total"]):
        lines.append(f"{unit:<24}{row['clock']:>8.2f}{row['registers']:>10.2f}{row['logic']:>8.2f}"
                     f"{row['macros']:>8.2f}{row['total']:>8.2f}{100.0 * row['total'] / total:>6.1f}%")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text + "\n")


if __name__ == "__main__":
    main()
