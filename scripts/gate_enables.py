#!/usr/bin/env python3
"""Enable rate of each clock gate on the workload, from sign-off's activity file: the share of time its
ENA pin is high, and its gated clock's edges against those of its clock pin.

usage: scripts/gate_enables.py ACTIVITY_TCL [--require NAME ...]
Exits 1 when a required gate, or a pin of a listed gate, is missing, or a line cannot be read.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("activity")
parser.add_argument("--require", action="append", default=[])
args = parser.parse_args()

line_pattern = re.compile(r'^set "::so::activity\((?P<pin>[^)]+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
pins = {}
with open(args.activity) as activity:
    for number, line in enumerate(activity, 1):
        # the file ends with the loop that applies the figures; every figure line must parse
        if not line.startswith('set "::so::activity('):
            continue
        match = line_pattern.match(line.strip())
        if not match:
            sys.exit(f"gate_enables: error: {args.activity}:{number}: unparsed line")
        name = re.sub(r"\\(.)", r"\1", match["pin"])
        pins[name] = (float(match["rate"]), float(match["duty"]))
if not pins:
    sys.exit(f"gate_enables: error: {args.activity}: no activity figures")

gates = sorted({pin.rsplit(".", 1)[0] for pin in pins if re.search(r"\.u_icg\.ENA$", pin)})
failed = False
print(f"{'clock gate':64s} {'ENA high':>9s} {'GCLK/CLK':>9s}")
for gate in gates:
    try:
        clock_rate, _ = pins[f"{gate}.CLK"]
        gated_rate, _ = pins[f"{gate}.GCLK"]
        _, enable_duty = pins[f"{gate}.ENA"]
    except KeyError as missing:
        print(f"gate_enables: error: {gate} has no activity on {missing}")
        failed = True
        continue
    ratio = gated_rate / clock_rate if clock_rate else 0.0
    print(f"{gate:64s} {100 * enable_duty:8.3f}% {100 * ratio:8.3f}%")
for name in args.require:
    if not any(gate.endswith(name) or f".{name}." in f"{gate}." for gate in gates):
        print(f"gate_enables: error: no clock gate {name} in {args.activity}")
        failed = True
sys.exit(1 if failed else 0)
