#!/usr/bin/env python3
"""Slack of the east row's D pins before and after the release 1.2 ECO, from sign-off's timing facts.

usage: eco12_endpoints.py BEFORE_OUT AFTER_OUT
BEFORE_OUT and AFTER_OUT are output folders of the sign-off command (1.1's run and the ECO's run).
"""
import re
import sys

SAMPLES = 24
SAMPLE_BITS = 8
ENDPOINT = re.compile(r"^u_output_row\.eq_data\[(\d+)\]\$_SDFF_PP0_/D$")


def read_slacks(out_dir, corner, delay):
    """Worst slack (ps) of each east row D pin, and of the whole corner, in mode func."""
    path = f"{out_dir}/timing/func/{corner}/sta.tsv"
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        sys.exit(f"eco12_endpoints: {error}")
    pins = {}
    worst = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        if len(fields) < 6:
            sys.exit(f"eco12_endpoints: {path}:{number}: unreadable slack line")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            sys.exit(f"eco12_endpoints: {path}:{number}: unreadable slack '{fields[4]}'")
        worst = slack if worst is None else min(worst, slack)
        match = ENDPOINT.match(fields[5])
        if match:
            bit = int(match.group(1))
            pins[bit] = min(pins.get(bit, slack), slack)
    missing = [bit for bit in range(SAMPLES * SAMPLE_BITS) if bit not in pins]
    if missing:
        sys.exit(f"eco12_endpoints: {path}: no {delay} slack for {len(missing)} east row D pins "
                 f"(eq_data[{missing[0]}] first)")
    return pins, worst


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    runs = {}
    for label, out_dir in (("before", sys.argv[1]), ("after", sys.argv[2])):
        runs[label] = {
            "setup": read_slacks(out_dir, "SS", "max"),
            "hold": read_slacks(out_dir, "FF", "min"),
        }

    print("East row D pins, mode func: worst setup slack at SS and hold slack at FF (ps)")
    print(f"{'bit':>4} {'setup before':>13} {'setup after':>12} {'hold before':>12} {'hold after':>11}")
    for position in range(SAMPLE_BITS):
        bits = [sample * SAMPLE_BITS + position for sample in range(SAMPLES)]
        row = [min(runs[label][check][0][bit] for bit in bits)
               for check in ("setup", "hold") for label in ("before", "after")]
        print(f"{position:>4} {row[0]:>13.1f} {row[1]:>12.1f} {row[2]:>12.1f} {row[3]:>11.1f}")
    row = [min(runs[label][check][0].values()) for check in ("setup", "hold")
           for label in ("before", "after")]
    print(f"{'all':>4} {row[0]:>13.1f} {row[1]:>12.1f} {row[2]:>12.1f} {row[3]:>11.1f}")
    row = [runs[label][check][1] for check in ("setup", "hold") for label in ("before", "after")]
    print(f"{'block':>5} {row[0]:>12.1f} {row[1]:>12.1f} {row[2]:>12.1f} {row[3]:>11.1f}")


if __name__ == "__main__":
    main()
