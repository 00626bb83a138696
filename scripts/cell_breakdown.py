#!/usr/bin/env python3
"""Where the cells that layout added come from.

cell_breakdown.py SYNTH_NETLIST FINAL_NETLIST

Cells are counted by the name that each layout step gives its new cells, and hold buffers also by
the register pin at the end of their string: SI for the scan chains, which only mode shift uses,
and D or another input for mode func. Fillers and taps are left out.
"""
import collections
import re
import sys

STEPS = [
    ("clock tree buffers", r"clkbuf_"),
    ("macro clock buffers", r"macro_clock_"),
    ("port buffers", r"(input|output)\d+$"),
    ("scan enable tree", r"scan_en_(leaf|branch)_"),
    ("slew and load repair", r"(load_slew|max_cap)\d+$"),
    ("setup repair, buffers", r"(rebuffer|split|wire|place|buffer)\d+$"),
    ("setup repair, rebuilt logic", r"remap\d+$"),
    ("macro pin tie cells", r"g_hist\[\d+\]\.u_hist\.u_sram\.u_macro_\d+$"),
    ("hold repair", r"hold(?:_macro)?\d+$"),
]
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def read(path):
    text = open(path).read()
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        cells[name.lstrip("\\")] = (master, re.findall(r"\.(\w+)\(([^()]*)\)", pins))
    if not cells:
        sys.exit(f"cell breakdown: no cells in {path}")
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    synthesized = read(sys.argv[1])
    final = read(sys.argv[2])

    # Nets: driver and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in final.items():
        for pin, net in pins:
            net = net.strip()
            if pin in OUTPUTS:
                driver.setdefault(net, name)
            else:
                loads[net].append((name, pin))
    output_net = {}
    for net, name in driver.items():
        output_net.setdefault(name, net)

    def end_pins(name, depth=0):
        found = set()
        for load, pin in loads.get(output_net.get(name), []):
            if re.match(r"hold(?:_macro)?\d+$", load) and depth < 64:
                found |= end_pins(load, depth + 1)
            else:
                found.add(pin)
        return found

    counts = collections.Counter()
    hold_ends = collections.Counter()
    for name in final:
        if name in synthesized:
            continue
        step = next((label for label, pattern in STEPS if re.match(pattern, name)), "other new cells")
        counts[step] += 1
        if step == "hold repair":
            fed = driver.get(next((net.strip() for pin, net in final[name][1] if pin == "A"), ""))
            if fed and re.match(r"hold(?:_macro)?\d+$", fed):
                continue
            ends = end_pins(name)
            hold_ends["SI" if ends == {"SI"} else "other" if "SI" not in ends else "SI and other"] += 1
    removed = sum(1 for name in synthesized if name not in final)

    print(f"{'cells':<34}{'count':>8}")
    print(f"{'after synthesis':<34}{len(synthesized):>8}")
    print(f"{'removed or renamed by layout':<34}{-removed:>8}")
    for label, _ in STEPS + [("other new cells", None)]:
        print(f"{'  ' + label:<34}{counts[label]:>8}")
    print(f"{'final':<34}{len(final):>8}")
    hold_total = counts["hold repair"]
    strings = sum(hold_ends.values())
    print()
    print(f"hold buffers {hold_total} in {strings} strings: {hold_ends['SI']} end on SI only (shift),"
          f" {hold_ends['other']} on functional inputs (func), {hold_ends['SI and other']} on both")


if __name__ == "__main__":
    main()
