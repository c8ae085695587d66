#!/usr/bin/env python3
"""Splices the wiring of the changed nets, routed in the scratch session, into the connected layout.

usage: flow/eco_metal_splice.py CONNECTED_DEF ROUTED_DEF NET_LIST OUTPUT_DEF

Every other line of the connected layout is copied unchanged. Exit 1 when a changed net is missing from
either layout or, with two pins or more, has no wire in the routed one, or when a routed wire reaches M5 or above.
"""

import re
import sys

connected_path, routed_path, list_path, output_path = sys.argv[1:5]
changed = []
single_pin = set()
for line in open(list_path):
    if line.strip():
        name, pins = line.split()[:2]
        changed.append(name)
        if int(pins) < 2:
            single_pin.add(name)


def net_entries(path):
    """the NETS section's entries by net name, each as its lines"""
    entries = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.lstrip().startswith("- "):
            current = line.split()[1].replace("\\", "")
            entries[current] = []
        entries[current].append(line)
    return entries


routed = net_entries(routed_path)
errors = []
for name in changed:
    if name not in routed:
        errors.append(f"{name} is not in the routed layout")
        continue
    text = "".join(routed[name])
    if "ROUTED" not in text and name not in single_pin:
        errors.append(f"{name} has no wire in the routed layout")
    for layer in re.findall(r"\b(M[5-9]|VIA[4-9]\d)\b", text):
        errors.append(f"{name} has wire on {layer}")
        break

# copy the connected layout, with the changed nets' entries taken from the routed one
written = set()
with open(output_path, "w") as output:
    inside = False
    skipping = False
    for line in open(connected_path):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if inside and line.lstrip().startswith("- "):
            name = line.split()[1].replace("\\", "")
            skipping = name in changed
            if skipping:
                output.writelines(routed.get(name, []))
                written.add(name)
        if not skipping:
            output.write(line)
        if skipping and line.rstrip().endswith(";"):
            skipping = False

for name in changed:
    if name not in written:
        errors.append(f"{name} is not in the connected layout")
for error in errors:
    print(f"eco_metal_splice: error: {error}")
print(f"eco_metal_splice: {len(written)} nets spliced")
sys.exit(1 if errors else 0)
