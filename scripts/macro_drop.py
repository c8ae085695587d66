#!/usr/bin/env python3
"""Worst static drop at each macro row, from the voltages that sign-off's ir check writes."""

import argparse
import csv
import re
import sys
from pathlib import Path

ROWS = {
    "alignment buffer": r"^u_trim\.u_buffer\.",
    "reference history": r"^u_history\.u_memory\.",
    "correlation tables": r"^u_correlator\.u_tables\.",
    "peer windows": r"^u_stats\.g_window",
}
MACROS_PER_ROW = 8


def fail(message):
    print(f"macro_drop: error: {message}", file=sys.stderr)
    sys.exit(2)


def read_net(path, supply, volts):
    if not path.is_file():
        fail(f"{path} is missing")
    drops = {}
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or "Instance" not in reader.fieldnames or "Voltage" not in reader.fieldnames:
            fail(f"{path}: no Instance and Voltage columns")
        for line in reader:
            name = line["Instance"].replace("\\", "")
            if not name.endswith(".u_macro"):
                continue
            try:
                voltage = float(line["Voltage"])
            except ValueError:
                fail(f"{path}: unparsed voltage '{line['Voltage']}' at {name}")
            drop = volts - voltage if supply == "VDD" else voltage
            drops[name] = max(drops.get(name, 0.0), drop)
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    print(f"{'row':<20} {'net':<4} {'macros':>6} {'worst mV':>9} {'worst %':>8}  at")
    for supply in ("VDD", "VSS"):
        drops = read_net(args.folder / f"{supply}.voltage.csv", supply, args.volts)
        for row, pattern in ROWS.items():
            members = {name: drop for name, drop in drops.items() if re.search(pattern, name)}
            if len(members) != MACROS_PER_ROW:
                fail(f"{supply}: {len(members)} macros of the {row} row, not {MACROS_PER_ROW}")
            worst = max(members, key=members.get)
            print(f"{row:<20} {supply:<4} {len(members):>6} {1000 * members[worst]:>9.2f} "
                  f"{100 * members[worst] / args.volts:>8.3f}  {worst}")


if __name__ == "__main__":
    main()
