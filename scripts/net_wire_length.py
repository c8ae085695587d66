#!/usr/bin/env python3
"""Wire length by routing layer of some nets of a routed DEF, from the centre lines of their segments.

usage: net_wire_length.py LAYOUT.def NET_LIST [LAYOUT.def ...]

NET_LIST has a net name first on each line, as the metal-only ECO's eco_nets.txt. Each layout gets one line
per layer with the summed length in microns, and a line with its vias. Exit 1 when a listed net is in no
layout.
"""

import collections
import re
import sys

if len(sys.argv) < 3:
    sys.exit(__doc__)
wanted = {line.split()[0] for line in open(sys.argv[2]) if line.strip()}
found = set()
for path in [sys.argv[1]] + sys.argv[3:]:
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    lengths = collections.Counter()
    vias = 0
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        if name not in wanted:
            continue
        found.add(name)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            layer = statement.split()[0]
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement)
            x, y = None, None
            coordinates = []
            for px, py in points:
                x = int(px) if px != "*" else x
                y = int(py) if py != "*" else y
                coordinates.append((x, y))
            for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
                lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
            if re.search(r"\)\s+VIA\w*", statement) or re.search(r"\bVIA\d\d\b", statement):
                vias += 1
    print(path)
    for layer in sorted(lengths):
        print(f"  {layer} {lengths[layer]:.1f} um")
    print(f"  vias {vias}")
missing = sorted(wanted - found)
if missing:
    print(f"net_wire_length: error: not in any layout: {' '.join(missing[:5])}")
sys.exit(1 if missing else 0)
