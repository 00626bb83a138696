#!/usr/bin/env python3
"""Timing model of the block against the block's own timing at the same corner."""

import argparse
import bisect
import re
import sys


# Liberty
# A group is (kind, arguments, attributes, subgroups); attributes keep the last value of a name.

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text)


def parse_group(words, at):
    kind = words[at]
    assert words[at + 1] == "(", f"Liberty: group {kind} without arguments"
    close = words.index(")", at)
    arguments = [w.strip('"') for w in words[at + 2:close] if w != ","]
    assert words[close + 1] == "{", f"Liberty: group {kind} without a body"
    at = close + 2
    attributes = {}
    groups = []
    while words[at] != "}":
        name = words[at]
        if words[at + 1] == ":":
            end = words.index(";", at)
            attributes[name] = " ".join(w.strip('"') for w in words[at + 2:end])
            at = end + 1
        elif words[at + 1] == "(":
            close = words.index(")", at)
            if words[close + 1] == "{":
                group, at = parse_group(words, at)
                groups.append(group)
            else:
                attributes[name] = [w.strip('"') for w in words[at + 2:close] if w != ","]
                at = close + 1
                if words[at] == ";":
                    at += 1
        else:
            raise ValueError(f"Liberty: cannot read '{name} {words[at + 1]}'")
    return (kind, arguments, attributes, groups), at + 1


def numbers(values):
    return [float(v) for item in values for v in item.split(",") if v.strip()]


class Table:
    def __init__(self, group, templates):
        kind, arguments, attributes, _ = group
        template = templates.get(arguments[0], {}) if arguments else {}
        self.variables = [template.get(f"variable_{n}") for n in (1, 2)]
        self.indices = []
        for n in (1, 2):
            index = attributes.get(f"index_{n}", template.get(f"index_{n}"))
            if index is not None:
                self.indices.append(numbers(index))
        rows = [numbers([row]) for row in attributes["values"]]
        self.values = rows if len(self.indices) == 2 else [numbers(attributes["values"])]
        if not self.indices:
            self.variables = []

    def lookup(self, **point):
        """Value at the named variables, linear in each and extrapolated past the ends."""
        if not self.indices:
            return self.values[0][0]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values[0], point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


pin_capacitance = {}


def read_model(path, cell_name):
    with open(path) as file:
        library, _ = parse_group(liberty_tokens(file.read()), 0)
    templates = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == "lu_table_template":
            templates[arguments[0]] = dict(attributes)
    cell = next(g for g in library[3] if g[0] == "cell" and g[1][0] == cell_name)
    pins = []
    for group in cell[3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins += [g for g in group[3] if g[0] == "pin"]
    arcs = {}
    for kind, arguments, attributes, groups in pins:
        # A timer adds an output pin's own capacitance, the block's wire to the pin, to the load
        # that the top puts on it before it reads the tables, so the lookup does the same.
        capacitance = float(dict(attributes).get("capacitance", 0.0))
        pin_capacitance[arguments[0]] = capacitance
        for timing in (g for g in groups if g[0] == "timing"):
            related = timing[2].get("related_pin")
            timing_type = timing[2].get("timing_type", "combinational")
            tables = {g[0]: Table(g, templates) for g in timing[3]}
            # Early delays stand in the groups with an sdf_cond, as the library's header says.
            early = "sdf_cond" in timing[2]
            arcs.setdefault(arguments[0], []).append((related, timing_type, early, tables))
    return arcs


# Block timing, as written by scripts/model_paths.tcl

def read_block(path):
    rows = []
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            group, port, clock, check, edge, value, load = line.split()
            rows.append({"group": group, "port": port, "clock": clock, "check": check, "edge": edge,
                         "value": None if value == "-" else float(value),
                         "load": None if load == "-" else float(load)})
    return rows


def arc_kind(check):
    """The model's timing type of a row's check, and whether it is the early group."""
    if check in ("setup", "hold"):
        return f"{check}_rising", False
    if check in ("tree_min", "tree_max"):
        return f"{check[5:]}_clock_tree_path", False
    return "rising_edge", check.startswith("early")


def model_value(arcs, row):
    """The model's figure for one row of the block's timing, or a reason why there is none."""
    kind, early = arc_kind(row["check"])
    related = None if kind.endswith("clock_tree_path") else row["clock"]
    found = [tables for arc_related, arc_type, is_early, tables in arcs.get(row["port"], [])
             if arc_related == related and arc_type == kind and is_early == early]
    if not found:
        return None, f"no {'early ' if early else ''}{kind} arc" + (f" to {related}" if related else "")
    if kind in ("setup_rising", "hold_rising"):
        table = found[0].get(f"{row['edge']}_constraint")
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    else:
        table = found[0].get(f"cell_{row['edge']}")
        load = row["load"]
        if load is not None:
            load += pin_capacitance.get(row["port"], 0.0)
        point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
    if table is None:
        return None, f"{kind} arc without its {row['edge']} table"
    return table.lookup(**point), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("block")
    parser.add_argument("--cell", default="belukha_ec")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--input-tolerance", type=float, required=True)
    parser.add_argument("--output-tolerance", type=float, required=True)
    parser.add_argument("--show", type=int, default=3)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    arcs = read_model(args.model, args.cell)
    rows = read_block(args.block)
    # The derated arcs are only shown; the model's delays compare with the nominal ones.
    compared = [row for row in rows if row["check"] not in ("late", "early", "none")]
    misses = []

    # Arcs of the model that the block does not have
    timed = {(row["port"], row["clock"]) + arc_kind(row["check"]) for row in compared}
    for row in rows:
        if row["check"] == "none":
            timed.add((row["port"], None, None, None))
    for port in sorted({row["port"] for row in rows if row["group"] != "clocks"}):
        for related, kind, early, _ in arcs.get(port, []):
            if kind in ("setup_rising", "hold_rising", "rising_edge") and (port, related, kind, early) not in timed:
                misses.append(f"{port}: the model has a{'n early' if early else ''} {kind} arc to {related} "
                              "that the block does not")

    # Derates on the clock-to-output arcs
    nominal = {(row["port"], row["check"].split("_")[0], row["edge"]): row["value"]
               for row in rows if row["check"].endswith("_nominal")}
    ratios = {}
    for row in rows:
        key = (row["port"], row["check"], row["edge"])
        if row["check"] in ("late", "early") and key in nominal and nominal[key] > 0:
            ratios.setdefault(row["check"], []).append(row["value"] / nominal[key])
    lines = []
    summary = {}
    for row in compared:
        value, reason = model_value(arcs, row)
        tolerance = args.input_tolerance if row["load"] is None else args.output_tolerance
        key = (row["group"], row["check"])
        entry = summary.setdefault(key, {"count": 0, "worst": 0.0, "port": "", "shown": 0})
        entry["count"] += 1
        if value is None:
            misses.append(f"{row['group']}: {row['port']} {row['check']} {row['edge']}: {reason}")
            continue
        difference = value - row["value"]
        if entry["port"] == "" or abs(difference) > abs(entry["worst"]):
            entry["worst"] = difference
            entry["port"] = f"{row['port']} {row['edge']}"
        line = (f"{row['group']:<8} {row['port']:<16} {row['clock']:<9} {row['check']:<14} {row['edge']:<5}"
                f" {row['value']:9.2f} {value:9.2f} {difference:7.2f}")
        if abs(difference) > tolerance:
            misses.append(f"{row['group']}: {row['port']} {row['check']} {row['edge']}: model {value:.2f} ps, "
                          f"block {row['value']:.2f} ps")
            lines.append(line + "  MISS")
        elif entry["shown"] < args.show:
            entry["shown"] += 1
            lines.append(line)

    head = [f"model {args.model}", f"block {args.block}", f"corner {args.corner}",
            f"tolerance {args.input_tolerance} ps on checks and clock trees, "
            f"{args.output_tolerance} ps on clock-to-output arcs"]
    head += [f"derated over nominal, {side} outputs: {min(values):.4f} to {max(values):.4f}"
             for side, values in sorted(ratios.items())]
    table = [f"{'group':<8} {'check':<14} {'arcs':>5} {'worst_ps':>9}  port"]
    table += [f"{group:<8} {check:<14} {entry['count']:5d} {entry['worst']:9.2f}  {entry['port']}"
              for (group, check), entry in sorted(summary.items())]
    detail = [f"{'group':<8} {'port':<16} {'clock':<9} {'check':<14} {'edge':<5} "
              f"{'block_ps':>9} {'model_ps':>9} {'diff':>7}"] + lines
    tail = [f"MISS {miss}" for miss in misses]
    tail.append(f"model {args.corner}: {len(compared)} arcs, {len(misses)} misses")
    with open(args.report, "w") as report:
        report.write("\n\n".join("\n".join(part) for part in (head, table, detail, tail)) + "\n")
    print("\n\n".join("\n".join(part) for part in (head, table, tail)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
