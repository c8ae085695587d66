#!/usr/bin/env python3
"""Utilization of a placed layout by floorplan band, and where each unit's registers lie.

usage: region_utilization.py --platform KIT --def PLACED.def

The bands follow the macros: the south band up to the top of the 128x64 rows, the north band from the
bottom of the 256x32 row, and the correlator band between them. Cells count in the band that holds their
origin. Synthesis keeps names only on registers, so the unit table counts registers.
"""
import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from check_floorplan import Layout, lef_macros  # noqa: E402

UNITS = ("u_correlator.g_tile", "u_correlator.u_pass", "u_correlator.u_writer", "u_correlator",
         "u_stats", "u_regs", "u_bridge", "u_trim", "u_history")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    args = parser.parse_args()

    sizes, _ = lef_macros(args.platform)
    layout = Layout(args.layout, sizes)
    x0, y0, x1, y1 = layout.core()
    macros = {name: part for name, part in layout.components.items() if part[0].startswith("fake")}
    if len(macros) != 32:
        print(f"region_utilization: {len(macros)} macros found, 32 expected", file=sys.stderr)
        return 1
    missing = {part[0] for part in layout.components.values() if part[0] not in sizes}
    if missing:
        print(f"region_utilization: no size for {sorted(missing)[:5]}", file=sys.stderr)
        return 1
    south_top = max(y + height for master, _, y, _, _, height in macros.values() if master.startswith("fakeregfile"))
    north_bottom = min(y for master, _, y, _, _, _ in macros.values() if master.startswith("fakeram7"))
    bands = [("south band", y0, south_top), ("correlator band", south_top, north_bottom), ("north band", north_bottom, y1)]

    cells = collections.Counter()
    macro_area = collections.Counter()
    registers = collections.defaultdict(lambda: collections.Counter())
    for name, (master, x, y, _, width, height) in layout.components.items():
        band = next((label for label, low, high in bands if low <= y < high), bands[-1][0])
        if name in macros:
            macro_area[band] += width * height
            continue
        cells[band] += width * height
        unit = unit_of(name.replace("\\", ""))
        if unit and master.startswith(("DFF", "SDF")):
            registers[unit][band] += 1

    scale = layout.units ** 2
    width = x1 - x0
    print(f"core {layout.um(width):.2f} x {layout.um(y1 - y0):.2f} um")
    print(f"{'band':16} {'height':>7} {'area':>7} {'macros':>7} {'cells':>7} {'util':>6} {'cells/free':>10}")
    total_cells = total_macros = 0.0
    for label, low, high in bands:
        band_area = width * (high - low) / scale
        macro_um2 = macro_area[label] / scale
        cell_um2 = cells[label] / scale
        total_cells += cell_um2
        total_macros += macro_um2
        free = band_area - macro_um2
        print(f"{label:16} {layout.um(high - low):7.2f} {band_area:7.0f} {macro_um2:7.0f} {cell_um2:7.0f} "
              f"{100 * (macro_um2 + cell_um2) / band_area:5.1f}% {100 * cell_um2 / free:9.1f}%")
    core_area = width * (y1 - y0) / scale
    print(f"{'core':16} {layout.um(y1 - y0):7.2f} {core_area:7.0f} {total_macros:7.0f} {total_cells:7.0f} "
          f"{100 * (total_macros + total_cells) / core_area:5.1f}% {100 * total_cells / (core_area - total_macros):9.1f}%")
    print()
    print(f"{'registers':24} " + " ".join(f"{label:>16}" for label, _, _ in bands))
    for unit in UNITS:
        if registers[unit]:
            print(f"{unit:24} " + " ".join(f"{registers[unit][label]:16d}" for label, _, _ in bands))
    return 0


if __name__ == "__main__":
    sys.exit(main())
