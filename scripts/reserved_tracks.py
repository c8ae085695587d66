#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from pathlib import Path

# Every fourth track of M6 and M7 on the kit's full grid is left to the chip (k = 3, 7, 11, ...), as in
# the flow's kit copy. A track is free where no pin or obstruction of the abstract comes within the
# layer's spacing of a minimum-width wire on it, the spacing being the one for the wider of the two.
RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4
RESERVED_INDEX = 3
SHOWN = 10


class InputError(Exception):
    pass


def tokens(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    text = re.sub(r"#[^\n]*", "", path.read_text(errors="replace"))
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def statement(words, start):
    end = words.index(";", start)
    return words[start:end], end + 1


def read_technology(path):
    words = tokens(path)
    layers = {}
    i = 0
    while i < len(words):
        if words[i] == "LAYER" and words[i + 2] == "TYPE":
            name = words[i + 1]
            layer = {"direction": None, "width": None, "spacing": None, "table": []}
            i += 2
            while not (words[i] == "END" and words[i + 1] == name):
                if words[i] == "DIRECTION":
                    layer["direction"] = words[i + 1]
                elif words[i] == "WIDTH" and layer["width"] is None:
                    layer["width"] = um(words[i + 1])
                elif words[i] == "SPACING" and layer["spacing"] is None:
                    layer["spacing"] = um(words[i + 1])
                elif words[i] == "SPACINGTABLE":
                    body, i = statement(words, i)
                    for row in " ".join(body).split("WIDTH")[1:]:
                        values = [um(value) for value in row.split()]
                        layer["table"].append((values[0], max(values[1:])))
                    continue
                elif words[i] == "PROPERTY":
                    _, i = statement(words, i)
                    continue
                i += 1
            layers[name] = layer
        i += 1
    return layers


def read_abstract(path):
    words = tokens(path)
    if "MACRO" not in words:
        raise InputError(f"{path}: no MACRO")
    i = words.index("MACRO") + 2
    size = None
    shapes = []
    section, owner, layer, rule_width, spacing = None, None, None, None, None
    while i < len(words) and words[i] != "LIBRARY":
        word = words[i]
        if word == "SIZE":
            size = (um(words[i + 1]), um(words[i + 3]))
        elif word == "PIN":
            section, owner = "pin", words[i + 1]
        elif word == "OBS":
            section, owner = "obstruction", "OBS"
        elif word == "LAYER" and section:
            body, i = statement(words, i)
            layer = body[1]
            rule_width = um(body[body.index("DESIGNRULEWIDTH") + 1]) if "DESIGNRULEWIDTH" in body else None
            spacing = um(body[body.index("SPACING") + 1]) if "SPACING" in body else None
            continue
        elif word in ("RECT", "POLYGON") and section and layer:
            body, i = statement(words, i)
            values = [um(value) for value in (body[3:] if body[1:2] == ["MASK"] else body[1:])]
            xs, ys = values[0::2], values[1::2]
            shapes.append({"kind": section, "owner": owner, "layer": layer, "rule_width": rule_width,
                           "spacing": spacing, "box": (min(xs), min(ys), max(xs), max(ys))})
            continue
        i += 1
    if size is None:
        raise InputError(f"{path}: no SIZE")
    return size, shapes


def read_tracks(path):
    grids = {}
    for words in (line.split() for line in Path(path).read_text().splitlines()):
        if len(words) > 2 and words[0] == "make_tracks" and words[1] in RESERVED_LAYERS:
            if words[1] in grids:
                raise InputError(f"{path}: {words[1]} has more than one track pattern")
            grids[words[1]] = dict(zip(words[2::2], (um(value) for value in words[3::2])))
    for layer in RESERVED_LAYERS:
        if layer not in grids:
            raise InputError(f"{path}: no track pattern for {layer}")
    return grids


def um(value):
    try:
        return round(float(value) * 1000)
    except ValueError:
        raise InputError(f"'{value}' is not a number") from None


def spacing_to(shape, layer):
    if shape["spacing"] is not None:
        return shape["spacing"]
    x0, y0, x1, y1 = shape["box"]
    width = max(layer["width"], shape["rule_width"] or min(x1 - x0, y1 - y0))
    found = layer["spacing"]
    for threshold, spacing in layer["table"]:
        if width >= threshold:
            found = spacing
    return found


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Checks that a block's abstract leaves the reserved M6 and M7 tracks free")
    parser.add_argument("lef", help="the block's abstract")
    parser.add_argument("--platform", default=f"{flow_home}/platforms/asap7", help="kit copy with the technology LEF")
    parser.add_argument("--tracks", default=f"{flow_home}/platforms/asap7/openRoad/make_tracks.tcl",
                        help="the installed kit's make_tracks.tcl, whose grid defines the reserved tracks")
    args = parser.parse_args()

    try:
        technology = glob.glob(f"{args.platform}/lef/*_tech_*.lef")
        if len(technology) != 1:
            raise InputError(f"no single technology LEF in {args.platform}/lef")
        layers = read_technology(technology[0])
        size, shapes = read_abstract(args.lef)
        grids = read_tracks(args.tracks)
        for name in RESERVED_LAYERS:
            if name not in layers or None in (layers[name]["direction"], layers[name]["width"], layers[name]["spacing"]):
                raise InputError(f"{technology[0]}: no direction, width or spacing for {name}")
    except (InputError, ValueError, IndexError) as error:
        print(f"reserved_tracks: error: {error}", file=sys.stderr)
        return 2

    blocked = []
    for name in RESERVED_LAYERS:
        layer = layers[name]
        across = 1 if layer["direction"] == "HORIZONTAL" else 0
        axis = "y" if across else "x"
        origin, pitch = grids[name][f"-{axis}_offset"], grids[name][f"-{axis}_pitch"]
        half = layer["width"] // 2
        centres = [origin + k * pitch for k in range(RESERVED_INDEX, (size[across] - origin - half) // pitch + 1, RESERVED_EVERY)]
        if not centres:
            print(f"reserved_tracks: error: no reserved {name} track within the block", file=sys.stderr)
            return 2
        nearby = [shape for shape in shapes if shape["layer"] == name]
        for centre in centres:
            for shape in nearby:
                reach = half + spacing_to(shape, layer)
                low, high = shape["box"][across], shape["box"][across + 2]
                if low < centre + reach and high > centre - reach:
                    blocked.append((name, centre, shape))
        print(f"{name}: {len(centres)} reserved tracks at {axis} = {centres[0] / 1000:.3f} + {pitch * RESERVED_EVERY / 1000:.3f} k um, "
              f"{len({centre for layer_name, centre, _ in blocked if layer_name == name})} blocked; "
              f"{len(nearby)} shapes on the layer")

    for name, centre, shape in blocked[:SHOWN]:
        box = " ".join(f"{value / 1000:.3f}" for value in shape["box"])
        print(f"  {name} track at {centre / 1000:.3f}: {shape['kind']} {shape['owner']} ({box})")
    print("reserved_tracks: FAIL" if blocked else "reserved_tracks: PASS")
    return 1 if blocked else 0


if __name__ == "__main__":
    sys.exit(main())
