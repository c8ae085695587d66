#!/usr/bin/env python3
"""Run-time copy of the ASAP7 platform with the product's yield rules applied.

usage: kit_rules.py SOURCE_PLATFORM TARGET_PLATFORM
"""
import gzip
import re
import sys
from pathlib import Path

RESERVED_EVERY = 4
RESERVED_LAYERS = ("M6", "M7")
CLOCK_LAYERS = "M6-M7"
PADDED_PIN_COUNT = 5
CHANGED = {"openRoad", "fastroute.tcl", "setRC.tcl"}


def link_platform(source, target):
    target.mkdir(parents=True, exist_ok=True)
    for entry in source.iterdir():
        if entry.name in CHANGED:
            continue
        link = target / entry.name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(entry)
    openroad = target / "openRoad"
    openroad.mkdir(exist_ok=True)
    for entry in (source / "openRoad").iterdir():
        if entry.name == "make_tracks.tcl":
            continue
        link = openroad / entry.name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(entry)


def thin_tracks(source, target):
    """Each M6 and M7 track pattern in the layer's routing direction is split into three patterns of four
    times the pitch, so that every fourth track is missing."""
    directions = {"M6": "y", "M7": "x"}
    lines = []
    for line in (source / "openRoad" / "make_tracks.tcl").read_text().splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks" or words[1] not in RESERVED_LAYERS:
            lines.append(line)
            continue
        options = dict(zip(words[2::2], words[3::2]))
        axis = directions[words[1]]
        offset, pitch = float(options[f"-{axis}_offset"]), float(options[f"-{axis}_pitch"])
        for kept in range(RESERVED_EVERY - 1):
            thinned = dict(options)
            thinned[f"-{axis}_offset"] = f"{offset + kept * pitch:.3f}"
            thinned[f"-{axis}_pitch"] = f"{pitch * RESERVED_EVERY:.3f}"
            lines.append(" ".join(["make_tracks", words[1]] + [f"{key} {value}" for key, value in thinned.items()]))
    (target / "openRoad" / "make_tracks.tcl").write_text("\n".join(lines) + "\n")


def clock_layers(source, target):
    text = (source / "fastroute.tcl").read_text()
    text = re.sub(r"set_routing_layers -clock \S+", f"set_routing_layers -clock {CLOCK_LAYERS}", text)
    (target / "fastroute.tcl").write_text(text)

    # clock wires are estimated as the mean of the two clock layers, not the platform's own figure
    text = (source / "setRC.tcl").read_text()
    layers = {name: (float(resistance), float(capacitance)) for name, resistance, capacitance in
              re.findall(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", text)}
    resistance = (layers["M6"][0] + layers["M7"][0]) / 2
    capacitance = (layers["M6"][1] + layers["M7"][1]) / 2
    text = re.sub(r"set_wire_rc -clock .*", f"set_wire_rc -clock -resistance {resistance:.5E} -capacitance {capacitance:.5E}", text)
    (target / "setRC.tcl").write_text(text)


def signal_pin_counts(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as liberty:
        text = liberty.read()
    counts = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
        body = text[start:end]
        directions = re.findall(r"\bpin\s*\(\s*\"?\w+\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body)
        counts[name] = sum(direction in ("input", "output", "inout") for direction in directions)
    return counts


def padded_cells(source, target):
    counts = {}
    for path in sorted((source / "lib" / "NLDM").glob("asap7sc7p5t_*_nldm_*.lib*")):
        counts.update(signal_pin_counts(path))
    padded = sorted(name for name, count in counts.items() if count >= PADDED_PIN_COUNT)
    (target / "padded_cells.txt").write_text("\n".join(padded) + "\n")
    return len(padded), len(counts)


def main():
    source, target = Path(sys.argv[1]).resolve(), Path(sys.argv[2])
    link_platform(source, target)
    thin_tracks(source, target)
    clock_layers(source, target)
    padded, cells = padded_cells(source, target)
    print(f"kit copy in {target}: every {RESERVED_EVERY}th track of {' and '.join(RESERVED_LAYERS)} removed, "
          f"clock trunks on {CLOCK_LAYERS}, {padded} of {cells} cells padded")


if __name__ == "__main__":
    main()
