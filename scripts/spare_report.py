#!/usr/bin/env python3
"""Lists the spare cells of a layout: cells by kind, and clusters by region of the core.

usage: spare_report.py LAYOUT.def

A cluster is the set of cells named spare_N_*, and its place is the lower-left corner of its first cell.
Regions are the nine parts of the die in thirds of its width and height. A spare is used once its output is
on a net; the others are free, and the counts of free cells follow each kind and region. Exits 1 when the
layout holds no spare or a spare name does not parse.
"""
import collections
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_([a-z]+)_(\d+)$")
COLUMNS = ("west", "middle", "east")
ROWS = ("south", "middle", "north")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = Path(sys.argv[1]).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    used = set(re.findall(r"\( (spare_\S+) (?:Y|QN) \)", nets))
    kinds = collections.Counter()
    free_kinds = collections.Counter()
    free_clusters = collections.Counter()
    masters = {}
    clusters = {}
    bad = []
    for name, master, x, y in re.findall(r"- (spare_\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        match = SPARE.match(name)
        if not match:
            bad.append(name)
            continue
        cluster, kind, _ = match.groups()
        kinds[kind] += 1
        if name not in used:
            free_kinds[kind] += 1
            free_clusters[int(cluster)] += 1
        masters[kind] = master
        point = (int(x) / units, int(y) / units)
        clusters[int(cluster)] = min(clusters.get(int(cluster), point), point)
    if bad or not clusters:
        print(f"spare report: {len(bad)} names unread, such as {bad[:3]}; {len(clusters)} clusters")
        return 1

    print(f"{len(clusters)} clusters, {sum(kinds.values())} cells, {len(used)} used, {sum(free_kinds.values())} free")
    for kind, count in sorted(kinds.items()):
        print(f"kind {kind:6} {masters[kind]:24} {count:4} free {free_kinds[kind]}")
    for number in sorted(clusters):
        taken = sorted(name for name in used if name.startswith(f"spare_{number}_"))
        if taken:
            print(f"cluster {number}: {free_clusters[number]} free, used {' '.join(taken)}")
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    regions = collections.defaultdict(list)
    for number, (x, y) in clusters.items():
        column = COLUMNS[min(2, int(3 * x / width))]
        row = ROWS[min(2, int(3 * y / height))]
        regions[row, column].append((number, x, y))
    for row in reversed(ROWS):
        for column in COLUMNS:
            entries = regions.get((row, column), [])
            if not entries:
                continue
            xs = [x for _, x, _ in entries]
            ys = [y for _, _, y in entries]
            numbers = sorted(number for number, _, _ in entries)
            free = sum(free_clusters[number] for number in numbers)
            print(f"region {row}-{column}: {len(entries)} clusters, x {min(xs):.1f} to {max(xs):.1f} um, "
                  f"y {min(ys):.1f} to {max(ys):.1f} um, clusters {numbers[0]} to {numbers[-1]}, {free} cells free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
