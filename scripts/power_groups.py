#!/usr/bin/env python3
import argparse
import csv
import gzip
import re
import sys
from pathlib import Path

MEMORY_USES = [
    ("alignment buffer", re.compile(r"^u_trim\.u_buffer\.")),
    ("reference history", re.compile(r"^u_history\.u_memory\.")),
    ("bin tables", re.compile(r"^u_correlator\.u_tables\.")),
    ("peer windows", re.compile(r"^u_stats\.g_window\[")),
]

CLOCK_PINS = {"fakeregfile_128x64": ["rclk", "wclk"], "fakeram7_256x32": ["clk"]}

# stated macro power that the sign-off power check adds to each instance, from the limits
MACRO_STATED_MW = {"fakeregfile_128x64": 2.0, "fakeram7_256x32": 1.5}


class InputError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def clock_energy(liberty, cell, pins):
    text = read_text(liberty)
    start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not start:
        raise InputError(f"{liberty} has no cell {cell}")
    energy = {}
    for pin in pins:
        match = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)" % pin, text[start.end():])
        if not match:
            raise InputError(f"{liberty}: {cell} has no pin {pin}")
        body = text[start.end() + match.end():]
        rise = re.search(r"rise_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", body)
        fall = re.search(r"fall_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", body)
        if not rise or not fall:
            raise InputError(f"{liberty}: {cell}/{pin} has no rise and fall energy")
        values = [float(v) for v in rise.group(1).split(",")] + [float(v) for v in fall.group(1).split(",")]
        if max(values) - min(values) > 1e-9:
            raise InputError(f"{liberty}: {cell}/{pin} energy depends on slew, which this report does not model")
        energy[pin] = values[0]
    return energy


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for line in read_text(path).splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path} holds no activity")
    return activity


def cell_group(name, master):
    base = master.split("_ASAP7")[0]
    if master in CLOCK_PINS:
        return None
    if re.match(r"(FILLER|DECAP|TAPCELL)", base):
        return "fill, decap and taps"
    if base.startswith("ICG"):
        return "clock gates"
    if "_delay_" in name:
        return "clock tree: balancing delay cells"
    if name in ("clock_entry", "clock_root"):
        return "clock tree: entry and root"
    if re.fullmatch(r"clock_branch_\d+", name):
        return "clock tree: branch buffers"
    if re.fullmatch(r"clock_tap_\d+", name):
        return "clock tree: tap buffers"
    if re.fullmatch(r"clock_macro_\d+", name):
        return "clock tree: macro buffers"
    if name.startswith("clkbuf_leaf"):
        return "clock tree: leaf buffers"
    if name.startswith("clkbuf"):
        return "clock tree: upper buffers below taps and gates"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(SDF|DFF|DHL|DLL|DLH)", base):
        return "registers"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="the sign-off power check's folder (instances.tsv)")
    parser.add_argument("activity", help="the sign-off activity file (activity.tcl)")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of each macro")
    parser.add_argument("--csv", help="write the groups here")
    args = parser.parse_args()

    try:
        activity = read_activity(args.activity)
        energy = {}
        for cell, pins in CLOCK_PINS.items():
            found = [lib for lib in args.liberty if cell in Path(lib).name]
            if len(found) != 1:
                raise InputError(f"give exactly one Liberty for {cell}")
            energy[cell] = clock_energy(found[0], cell, pins)

        table = Path(args.power) / "instances.tsv"
        rows = list(csv.DictReader(read_text(table).splitlines(), delimiter="\t"))
        if not rows:
            raise InputError(f"{table} has no instances")

        groups = {}
        macros = {}
        total = 0.0
        for row in rows:
            name, master = row["instance"], row["cell"]
            watts = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            total += watts[3]
            group = cell_group(name, master)
            if group is None:
                macros[name] = (master, watts)
                continue
            entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index in range(4):
                entry[index + 1] += watts[index]

        if len(macros) != 32:
            raise InputError(f"found {len(macros)} memories in {table}, not 32")

        uses = {}
        for name, (master, watts) in macros.items():
            use = next((label for label, pattern in MEMORY_USES if pattern.match(name)), None)
            if use is None:
                raise InputError(f"memory {name} belongs to no known use")
            clock = 0.0
            for pin, joules in energy[master].items():
                key = f"{name}.{pin}"
                if key not in activity:
                    raise InputError(f"no activity for {key}")
                clock += activity[key][0] * joules * 1e-12
            entry = uses.setdefault(use, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += clock
            entry[2] += watts[0] - clock + watts[1]
            entry[3] += watts[2]
            entry[4] += MACRO_STATED_MW[master] * 1e-3
            entry[5] += watts[3] + MACRO_STATED_MW[master] * 1e-3
    except InputError as error:
        print(f"power_groups: error: {error}", file=sys.stderr)
        return 2

    lines = []
    print(f"{'memories by use':34} {'count':>6} {'clock':>8} {'data':>8} {'leakage':>8} {'stated':>8} {'total mW':>9}")
    for label, _ in MEMORY_USES:
        count, clock, data, leakage, stated, watts = uses[label]
        print(f"{label:34} {count:6d} {clock*1e3:8.2f} {data*1e3:8.2f} {leakage*1e3:8.2f} {stated*1e3:8.2f} {watts*1e3:9.2f}")
        lines.append(["memory", label, count, clock, data, leakage, stated, watts])
    memory_total = sum(entry[5] for entry in uses.values())
    print(f"{'memories':34} {32:6d} {'':8} {'':8} {'':8} {'':8} {memory_total*1e3:9.2f}")
    print()
    print(f"{'cells by group':48} {'count':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
    cell_total = 0.0
    for group in sorted(groups, key=lambda key: -groups[key][4]):
        count, internal, switching, leakage, watts = groups[group]
        cell_total += watts
        print(f"{group:48} {count:6d} {internal*1e3:9.2f} {switching*1e3:9.2f} {leakage*1e3:8.3f} {watts*1e3:9.2f}")
        lines.append(["cells", group, count, internal, switching, leakage, 0.0, watts])
    print(f"{'cells':48} {sum(g[0] for g in groups.values()):6d} {'':9} {'':9} {'':8} {cell_total*1e3:9.2f}")
    print()
    block = total + sum(entry[4] for entry in uses.values())
    print(f"block: {block*1e3:.2f} mW ({total*1e3:.2f} mW of instances and "
          f"{sum(entry[4] for entry in uses.values())*1e3:.2f} mW of stated macro power)")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["kind", "group", "count", "clock_or_internal_w", "data_or_switching_w", "leakage_w",
                             "stated_w", "total_w"])
            writer.writerows(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
