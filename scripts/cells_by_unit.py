#!/usr/bin/env python3
"""Cells of two synthesized netlists by unit: each register in the unit of its name, and each
combinational cell in the unit of the nearest register that it drives (cells that reach only ports count
as ports). Units are the first DEPTH levels of the instance names, with indices folded.

usage: scripts/cells_by_unit.py BEFORE.v AFTER.v [DEPTH]
"""
import collections
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\]\.]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_cells(path):
    cells = {}
    for master, name, body in INSTANCE.findall(open(path).read()):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[name.lstrip("\\")] = (master, dict(PIN.findall(body)))
    if not cells:
        sys.exit(f"cells_by_unit: error: {path}: no cells")
    return cells


def unit(name, depth):
    parts = name.split(".")
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[: min(depth, len(parts) - 1)]) or "(top)")


def count(path, depth):
    cells = read_cells(path)
    loads = collections.defaultdict(list)
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append(name)
    logic = collections.Counter()
    registers = collections.Counter()
    for name, (master, pins) in cells.items():
        if SEQUENTIAL.match(master):
            registers[unit(name, depth)] += 1
            continue

        # nearest register downstream, breadth first
        seen = {name}
        front = [name]
        found = None
        while front and found is None:
            following = []
            for cell in front:
                for pin, net in cells[cell][1].items():
                    if pin not in OUTPUTS:
                        continue
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if SEQUENTIAL.match(cells[load][0]):
                            found = load
                            break
                        following.append(load)
                    if found:
                        break
                if found:
                    break
            front = following
        logic[unit(found, depth) if found else "(ports)"] += 1
    return logic, registers


if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)
depth = int(sys.argv[3]) if len(sys.argv) == 4 else 2
before, before_registers = count(sys.argv[1], depth)
after, after_registers = count(sys.argv[2], depth)
units = set(before) | set(after) | set(before_registers) | set(after_registers)
print(f"{'unit':44s} {'logic before':>12s} {'after':>7s} {'change':>7s} {'registers before':>16s} {'after':>7s}")
for name in sorted(units, key=lambda key: (-abs(after[key] - before[key]), key)):
    print(f"{name:44s} {before[name]:12d} {after[name]:7d} {after[name] - before[name]:+7d} "
          f"{before_registers[name]:16d} {after_registers[name]:7d}")
total_before, total_after = sum(before.values()), sum(after.values())
print(f"{'total':44s} {total_before:12d} {total_after:7d} {total_after - total_before:+7d} "
      f"{sum(before_registers.values()):16d} {sum(after_registers.values()):7d}")
