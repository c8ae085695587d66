#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# Reserved tracks are counted on the installed kit's own grid (make_tracks.tcl), because the flow's kit copy
# drops them from the DEF's grid. Track k of a layer lies at die edge + offset + k * pitch across the routing
# direction, and k = 3, 7, 11, ... is reserved, as in the flow's kit script.
RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4
RESERVED_INDEX = 3

# A trunk wire below M6 is pin access when it lies wholly within 1 um of a pin of its own net (a cell pin's
# shapes or the port's shape). Vias are never counted, so a via stack up from a pin is always allowed.
TRUNK_LAYERS = ("M6", "M7")
PIN_ACCESS_UM = 1.0
PADDED_PIN_COUNT = 5
EXAMPLES = 5


class InputError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


# rectangles

def rotate(rect, orient, width, height):
    """Maps a rectangle in a master's frame to the placed frame for a DEF orientation; width and height
    are the master's size (0 for a via, whose frame is centred)."""
    x0, y0, x1, y1 = rect
    if orient in ("N", "R0"):
        box = (x0, y0, x1, y1)
    elif orient in ("S", "R180"):
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient in ("FN", "MY"):
        box = (width - x1, y0, width - x0, y1)
    elif orient in ("FS", "MX"):
        box = (x0, height - y1, x1, height - y0)
    elif orient in ("W", "R90"):
        box = (height - y1, x0, height - y0, x1)
    elif orient in ("E", "R270"):
        box = (y0, width - x1, y1, width - x0)
    elif orient in ("FW", "MXR90"):
        box = (y0, x0, y1, x1)
    elif orient in ("FE", "MYR90"):
        box = (height - y1, width - x1, height - y0, width - x0)
    else:
        raise InputError(f"unknown orientation {orient}")
    return box


def placed_size(width, height, orient):
    return (height, width) if orient in ("W", "E", "FW", "FE", "R90", "R270", "MXR90", "MYR90") else (width, height)


def inside(rect, box):
    return rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# LEF

class Technology:
    def __init__(self):
        self.units = None
        self.layers = {}
        self.routing = []
        self.vias = {}
        self.sites = {}
        self.masters = {}

    def layer_index(self, name):
        return self.routing.index(name) if name in self.routing else -1


def lef_tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def read_lef(tech, path):
    tokens = lef_tokens(read_text(path))
    count = len(tokens)
    i = 0

    def statement(start):
        end = start
        while end < count and tokens[end] != ";":
            end += 1
        return tokens[start:end], end + 1

    def skip_block(start, name):
        j = start
        while j < count - 1 and not (tokens[j] == "END" and tokens[j + 1] == name):
            j += 1
        return j + 2

    def um(value):
        return float(value)

    while i < count:
        word = tokens[i]
        if word == "UNITS":
            j = i + 1
            while tokens[j] != "END":
                if tokens[j] == "DATABASE":
                    tech.units = int(float(tokens[j + 2]))
                j += 1
            i = j + 2
        elif word == "LAYER" and i + 1 < count and tokens[i + 2] != ";":
            name = tokens[i + 1]
            layer = {"type": None, "direction": None, "width": 0.0}
            j = i + 2
            while not (tokens[j] == "END" and tokens[j + 1] == name):
                if tokens[j] == "TYPE":
                    layer["type"] = tokens[j + 1]
                elif tokens[j] == "DIRECTION":
                    layer["direction"] = tokens[j + 1]
                elif tokens[j] == "WIDTH" and not layer["width"]:
                    layer["width"] = um(tokens[j + 1])
                elif tokens[j] == "PROPERTY":
                    _, j = statement(j)
                    continue
                j += 1
            tech.layers[name] = layer
            if layer["type"] == "ROUTING":
                tech.routing.append(name)
            i = j + 2
        elif word == "VIA" and i + 1 < count:
            name = tokens[i + 1]
            shapes = []
            layer = None
            j = i + 2
            while not (tokens[j] == "END" and tokens[j + 1] == name):
                if tokens[j] == "LAYER":
                    layer = tokens[j + 1]
                elif tokens[j] == "RECT" and layer:
                    shapes.append((layer, tuple(um(v) for v in tokens[j + 1:j + 5] if v != "MASK")))
                j += 1
            tech.vias[name] = shapes
            i = j + 2
        elif word == "PROPERTYDEFINITIONS":
            i = skip_block(i + 1, word)
        elif word == "VIARULE":
            i = skip_block(i + 2, tokens[i + 1])
        elif word == "NONDEFAULTRULE":
            i = skip_block(i + 2, tokens[i + 1])
        elif word == "SITE":
            name = tokens[i + 1]
            j = i + 2
            while not (tokens[j] == "END" and tokens[j + 1] == name):
                if tokens[j] == "SIZE":
                    tech.sites[name] = (um(tokens[j + 1]), um(tokens[j + 3]))
                j += 1
            i = j + 2
        elif word == "MACRO":
            name = tokens[i + 1]
            master = {"class": "", "size": (0.0, 0.0), "pins": {}}
            j = i + 2
            while not (tokens[j] == "END" and tokens[j + 1] == name):
                if tokens[j] == "CLASS":
                    words, j = statement(j + 1)
                    master["class"] = " ".join(words)
                    continue
                if tokens[j] == "SIZE":
                    master["size"] = (um(tokens[j + 1]), um(tokens[j + 3]))
                elif tokens[j] == "PIN":
                    pin_name = tokens[j + 1]
                    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                    layer = None
                    j += 2
                    while not (tokens[j] == "END" and tokens[j + 1] == pin_name):
                        if tokens[j] == "DIRECTION":
                            pin["direction"] = tokens[j + 1]
                        elif tokens[j] == "USE":
                            pin["use"] = tokens[j + 1]
                        elif tokens[j] == "LAYER":
                            layer = tokens[j + 1]
                        elif tokens[j] in ("RECT", "POLYGON") and layer:
                            words, end = statement(j + 1)
                            values = [um(v) for v in words if v not in ("MASK",) and not v.isalpha()]
                            if words and words[0] == "MASK":
                                values = values[1:]
                            xs, ys = values[0::2], values[1::2]
                            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                            j = end
                            continue
                        j += 1
                    master["pins"][pin_name] = pin
                elif tokens[j] == "OBS":
                    while tokens[j] != "END":
                        j += 1
                j += 1
            tech.masters[name] = master
            i = j + 2
        else:
            i += 1


# Liberty

def read_liberty(path, cells):
    text = read_text(path)
    pattern = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([\w\[\]]+)|\b(direction|function)\s*:\s*"?([^";\n]*)'
                         r'|\b(clock_gating_integrated_cell)\b')
    cell = None
    pin = None
    found = 0
    for match in pattern.finditer(text):
        group, name, attribute, value, gate = match.groups()
        if group == "cell":
            cell = cells.setdefault(name, {"pins": {}, "function": {}, "clock_gate": False})
            pin = None
            found += 1
        elif cell is None:
            continue
        elif group in ("pin", "bus"):
            pin = name
            cell["pins"].setdefault(pin, "")
        elif gate:
            cell["clock_gate"] = True
        elif pin is not None and attribute == "direction":
            cell["pins"][pin] = value.strip()
        elif pin is not None and attribute == "function":
            cell["function"][pin] = value.strip()
    if not found:
        raise InputError(f"{path}: no cell in the Liberty file")


def signal_pin_count(cell):
    return sum(direction in ("input", "output", "inout") for direction in cell["pins"].values())


def tree_cell(cell):
    if cell["clock_gate"]:
        return True
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = cell["function"].get(outputs[0], "").replace(" ", "").strip("()")
    return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})")


# DEF

class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.ndr_widths = {}
        self.components = {}
        self.pins = {}
        self.nets = []
        self.special_shapes = []
        self.track_statements = []


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|NONDEFAULTRULES)\s+\d+\s*;(.*?)^\s*END\s+\1\b",
                             text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def statements(body):
    for chunk in body.split(";"):
        words = chunk.split()
        if words:
            yield words


def read_def(path, tech):
    text = read_text(path)
    design = Design()
    header = text.split("COMPONENTS", 1)[0]
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", header)
    if not match:
        raise InputError(f"{path}: no UNITS statement")
    design.units = int(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", header)
    if not match:
        raise InputError(f"{path}: no rectangular DIEAREA")
    design.die = tuple(int(v) for v in match.groups())
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)", header, re.M):
        design.rows.append((match.group(1), int(match.group(2)), int(match.group(3))))
    for match in re.finditer(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", header, re.M):
        for layer in match.group(5).split():
            design.track_statements.append((match.group(1), int(match.group(2)), int(match.group(3)),
                                            int(match.group(4)), layer))

    sections = def_sections(text)
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            raise InputError(f"{path}: no {name} section")

    # vias of the design
    for words in statements(sections.get("VIAS", "")):
        if words[0] != "-":
            continue
        name = words[1]
        shapes = []
        options = {}
        i = 2
        while i < len(words):
            if words[i] == "+" and words[i + 1] == "RECT":
                layer = words[i + 2]
                j = i + 3
                if words[j] == "+":
                    j += 3
                values = [int(v) for v in words[j:j + 8] if v not in "()"][:4]
                shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3]))))
                i = j + 8
            elif words[i] == "+" and words[i + 1] == "POLYGON":
                layer = words[i + 2]
                j = i + 3
                values = []
                while j < len(words) and words[j] != "+":
                    if words[j] not in "()":
                        values.append(int(words[j]))
                    j += 1
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                i = j
            elif words[i] == "+":
                j = i + 2
                while j < len(words) and words[j] != "+":
                    j += 1
                options[words[i + 1]] = words[i + 2:j]
                i = j
            else:
                i += 1
        if "VIARULE" in options:
            shapes = generated_via(options)
        design.vias[name] = shapes

    # non-default wire widths
    for words in statements(sections.get("NONDEFAULTRULES", "")):
        if words[0] != "-":
            continue
        rule = words[1]
        for i, word in enumerate(words):
            if word == "LAYER" and i + 3 < len(words) and words[i + 2] == "WIDTH":
                design.ndr_widths[(rule, words[i + 1])] = int(words[i + 3])

    # components
    for words in statements(sections["COMPONENTS"]):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[i + 2]), int(words[i + 3]), words[i + 5])
        design.components[name] = (master, place)

    # pins
    for words in statements(sections.get("PINS", "")):
        if words[0] != "-":
            continue
        name = words[1]
        layer, rect, place = None, None, None
        for i, word in enumerate(words):
            if word == "LAYER" and rect is None:
                layer = words[i + 1]
                values = [int(v) for v in words[i + 2:i + 10] if v not in "()"][:4]
                rect = tuple(values)
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[i + 2]), int(words[i + 3]), words[i + 5])
        shape = None
        if layer and rect and place:
            box = rotate(rect, place[2], 0, 0)
            shape = (layer, (box[0] + place[0], box[1] + place[1], box[2] + place[0], box[3] + place[1]))
        design.pins[name] = shape

    # nets
    for words in statements(sections["NETS"]):
        if words[0] != "-":
            continue
        design.nets.append(parse_net(words, design, tech))

    # special nets, for the power straps on reserved tracks
    for words in statements(sections.get("SPECIALNETS", "")):
        if words[0] != "-":
            continue
        design.special_shapes.extend((words[1], layer, rect) for layer, rect, _ in special_shapes(words, design, tech))
    return design


def generated_via(options):
    cut_x, cut_y = (int(v) for v in options["CUTSIZE"])
    bottom, _, top = options["LAYERS"]
    space_x, space_y = (int(v) for v in options.get("CUTSPACING", ["0", "0"]))
    enc = [int(v) for v in options.get("ENCLOSURE", ["0"] * 4)]
    rows, cols = (int(v) for v in options.get("ROWCOL", ["1", "1"]))
    origin = [int(v) for v in options.get("ORIGIN", ["0", "0"])]
    offset = [int(v) for v in options.get("OFFSET", ["0"] * 4)]
    width = cols * cut_x + (cols - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for layer, ex, ey, ox, oy in ((bottom, enc[0], enc[1], offset[0], offset[1]),
                                  (top, enc[2], enc[3], offset[2], offset[3])):
        x0 = origin[0] + ox - width // 2 - ex
        y0 = origin[1] + oy - height // 2 - ey
        shapes.append((layer, (x0, y0, x0 + width + 2 * ex, y0 + height + 2 * ey)))
    return shapes


def via_shapes(name, design, tech):
    if name in design.vias:
        return design.vias[name]
    if name in tech.vias:
        scale = design.units
        return [(layer, tuple(int(round(v * scale)) for v in rect)) for layer, rect in tech.vias[name]]
    raise InputError(f"via {name} is defined neither in the DEF nor in the LEF")


def via_layers(shapes, tech):
    indices = sorted({tech.layer_index(layer) for layer, _ in shapes if tech.layer_index(layer) >= 0})
    return [tech.routing[index] for index in indices]


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def walk_wiring(words, start, design, tech, width_of):
    # yields (kind, layer, rect) up to the next '+', kind being 'wire' or 'via'
    i = start
    layer = None
    point = None
    extension = None
    count = len(words)
    while i < count:
        word = words[i]
        if word == "+":
            return
        if word == "NEW":
            layer = None
            point = None
            i += 1
            continue
        if layer is None:
            layer = word
            point = None
            i += 1
            while i < count and words[i] in ("TAPER", "TAPERRULE", "STYLE"):
                i += 1 if words[i] == "TAPER" else 2
            continue
        if word == "MASK":
            i += 2
            continue
        if word == "(":
            end = words.index(")", i)
            values = words[i + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            width = width_of(layer)
            ext = int(values[2]) if len(values) > 2 else width // 2
            if point is not None:
                x0, x1 = sorted((point[0], x))
                y0, y1 = sorted((point[1], y))
                half = width // 2
                if y0 == y1:
                    rect = (x0 - (extension if point[0] <= x else ext), y0 - half,
                            x1 + (ext if point[0] <= x else extension), y1 + half)
                else:
                    rect = (x0 - half, y0 - (extension if point[1] <= y else ext),
                            x1 + half, y1 + (ext if point[1] <= y else extension))
                yield "wire", layer, rect
            point = (x, y)
            extension = ext
            i = end + 1
            continue
        if word == "RECT":
            values = [int(v) for v in words[i + 2:i + 6]]
            yield "wire", layer, (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])
            i += 7
            continue
        if word == "VIRTUAL":
            end = words.index(")", i)
            values = words[i + 2:end]
            point = (point[0] if values[0] == "*" else int(values[0]), point[1] if values[1] == "*" else int(values[1]))
            i = end + 1
            continue
        shapes = via_shapes(word, design, tech)
        orient = "N"
        if i + 1 < count and words[i + 1] in ORIENTS:
            orient = words[i + 1]
            i += 1
        for via_layer, rect in shapes:
            box = rotate(rect, orient, 0, 0) if orient != "N" else rect
            yield "via", via_layer, (box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1])
        layers = via_layers(shapes, tech)
        if layers:
            layer = layers[-1] if layer == layers[0] else layers[0]
            extension = width_of(layer) // 2
        i += 1


def parse_net(words, design, tech):
    net = {"name": words[1], "terms": [], "use": "SIGNAL", "shapes": []}
    i = 2
    count = len(words)
    while i < count and words[i] == "(":
        end = words.index(")", i)
        net["terms"].append((words[i + 1], words[i + 2]))
        i = end + 1
    rule = None
    wiring = []
    while i < count:
        if words[i] != "+":
            i += 1
            continue
        keyword = words[i + 1] if i + 1 < count else ""
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring.append(i + 2)
        elif keyword == "USE":
            net["use"] = words[i + 2]
        elif keyword == "NONDEFAULTRULE":
            rule = words[i + 2]
        i += 2
    scale = design.units

    def width_of(layer):
        if rule and (rule, layer) in design.ndr_widths:
            return design.ndr_widths[(rule, layer)]
        if layer not in tech.layers:
            raise InputError(f"net {net['name']}: layer {layer} is not in the technology LEF")
        return int(round(tech.layers[layer]["width"] * scale))

    for start in wiring:
        net["shapes"].extend(walk_wiring(words, start, design, tech, width_of))
    return net


WIRING_OPTIONS = ("SHAPE", "MASK", "STYLE")


def special_shapes(words, design, tech):
    i = 2
    count = len(words)
    while i < count:
        if words[i] != "+":
            i += 1
            continue
        keyword = words[i + 1] if i + 1 < count else ""
        if keyword in ("RECT", "POLYGON"):
            layer = words[i + 2]
            j = i + 3
            if words[j] == "+" and words[j + 1] == "MASK":
                j += 3
            values = []
            while j < count and words[j] != "+":
                if words[j] not in "()":
                    values.append(int(words[j]))
                j += 1
            xs, ys = values[0::2], values[1::2]
            yield layer, (min(xs), min(ys), max(xs), max(ys)), "rect"
            i = j
            continue
        if keyword not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            i += 2
            continue
        j = i + 2 + (1 if keyword == "SHIELD" else 0)
        layer, width, point = None, 0, None
        while j < count:
            word = words[j]
            if word == "+":
                if j + 1 < count and words[j + 1] in WIRING_OPTIONS:
                    j += 3
                    continue
                break
            if word == "NEW":
                layer, point = None, None
                j += 1
            elif layer is None:
                layer, width = word, int(words[j + 1])
                j += 2
            elif word == "(":
                end = words.index(")", j)
                values = words[j + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    half = width // 2
                    x0, x1 = sorted((point[0], x))
                    y0, y1 = sorted((point[1], y))
                    if y0 == y1:
                        yield layer, (x0, y0 - half, x1, y1 + half), "wire"
                    else:
                        yield layer, (x0 - half, y0, x1 + half, y1), "wire"
                point = (x, y)
                j = end + 1
            elif word == "MASK":
                j += 2
            else:
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if j + 7 < count and words[j + 1] == "DO":
                    columns, rows, step_x, step_y = (int(words[j + k]) for k in (2, 4, 6, 7))
                for via_layer, rect in via_shapes(word, design, tech):
                    yield via_layer, (rect[0] + point[0], rect[1] + point[1],
                                      rect[2] + point[0] + (columns - 1) * step_x,
                                      rect[3] + point[1] + (rows - 1) * step_y), "via"
                j += 8 if columns > 1 or rows > 1 or (j + 1 < count and words[j + 1] == "DO") else 1
        i = j


# reserved tracks

def kit_tracks(path, tech, design):
    grids = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks" or words[1] not in RESERVED_LAYERS:
            continue
        options = dict(zip(words[2::2], words[3::2]))
        direction = tech.layers[words[1]]["direction"]
        axis = "y" if direction == "HORIZONTAL" else "x"
        if words[1] in grids:
            raise InputError(f"{path}: {words[1]} has more than one track pattern, so its track index is ambiguous")
        scale = design.units
        offset = int(round(float(options[f"-{axis}_offset"]) * scale))
        pitch = int(round(float(options[f"-{axis}_pitch"]) * scale))
        low, high = (design.die[1], design.die[3]) if axis == "y" else (design.die[0], design.die[2])
        width = int(round(tech.layers[words[1]]["width"] * scale))
        count = (high - low - offset) // pitch + 1
        grids[words[1]] = {"axis": axis, "origin": low + offset, "pitch": pitch, "count": count, "half": width // 2}
    for layer in RESERVED_LAYERS:
        if layer not in grids:
            raise InputError(f"{path}: no track pattern for {layer}")
    return grids


def reserved_hits(layer, rect, grids):
    """Reserved track indices whose wire footprint (centre +- half the layer width) overlaps the rectangle."""
    grid = grids.get(layer)
    if grid is None:
        return []
    low, high = (rect[1], rect[3]) if grid["axis"] == "y" else (rect[0], rect[2])
    first = (low - grid["half"] - grid["origin"]) // grid["pitch"] + 1
    last = -((grid["origin"] - high - grid["half"]) // grid["pitch"]) - 1
    first = max(first, 0)
    last = min(last, grid["count"] - 1)
    return [k for k in range(first, last + 1) if k % RESERVED_EVERY == RESERVED_INDEX]


def track_grid_notes(design, grids):
    notes = []
    for axis, start, count, step, layer in design.track_statements:
        grid = grids.get(layer)
        if grid is None or axis.lower() != grid["axis"]:
            continue
        for n in range(count):
            position = start + n * step
            offset = position - grid["origin"]
            if offset % grid["pitch"] == 0 and (offset // grid["pitch"]) % RESERVED_EVERY == RESERVED_INDEX:
                notes.append(f"note: the DEF's {layer} track pattern from {start} (step {step}) includes reserved track "
                             f"{offset // grid['pitch']}")
                break
    return notes


# clock trunks

# A net is part of the tree when one of its loads is a buffer, an inverter or a clock gate; the others are leaves.
def trace_clock(root, design, cells, nets_by_term):
    trunk, leaf = [], []
    start = nets_by_term.get(("PIN", root))
    if start is None:
        raise InputError(f"clock port {root} is not connected to a net in the DEF")
    queue = [start]
    seen = set()
    while queue:
        net = queue.pop()
        if net["name"] in seen:
            continue
        seen.add(net["name"])
        followed = []
        for instance, pin in net["terms"]:
            if instance == "PIN":
                continue
            master = design.components[instance][0]
            cell = cells.get(master)
            if cell is None or not tree_cell(cell) or cell["pins"].get(pin) != "input":
                continue
            if cell["clock_gate"] and pin not in clock_pins(cell):
                continue
            for output, direction in cell["pins"].items():
                if direction == "output" and (instance, output) in nets_by_term:
                    followed.append(nets_by_term[(instance, output)])
        if followed:
            trunk.append(net)
            queue.extend(followed)
        else:
            leaf.append(net)
    return trunk, leaf


def clock_pins(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    named = [pin for pin in inputs if "CLK" in pin.upper() or pin.upper() in ("CK", "CP", "GATE_CLK")]
    return named or inputs


def pin_boxes(net, design, tech):
    scale = design.units
    boxes = []
    for instance, pin in net["terms"]:
        if instance == "PIN":
            shape = design.pins.get(pin)
            if shape:
                boxes.append(shape[1])
            continue
        master_name, place = design.components[instance]
        master = tech.masters.get(master_name)
        if master is None:
            raise InputError(f"{instance}: master {master_name} is not in the LEF files")
        if place is None:
            raise InputError(f"{instance}: not placed")
        shapes = master["pins"].get(pin, {}).get("shapes", [])
        if not shapes:
            continue
        width, height = (int(round(v * scale)) for v in master["size"])
        xs0, ys0, xs1, ys1 = [], [], [], []
        for _, rect in shapes:
            box = rotate(tuple(int(round(v * scale)) for v in rect), place[2], width, height)
            xs0.append(box[0]); ys0.append(box[1]); xs1.append(box[2]); ys1.append(box[3])
        boxes.append((place[0] + min(xs0), place[1] + min(ys0), place[0] + max(xs1), place[1] + max(ys1)))
    return boxes


# padding

def padding_violations(design, tech, cells):
    spacers = {name for name, master in tech.masters.items() if master["class"].startswith("CORE SPACER")}
    padded = {name for name, cell in cells.items() if signal_pin_count(cell) >= PADDED_PIN_COUNT}
    sites = {site for site, _, _ in design.rows}
    if not sites:
        raise InputError("the DEF has no ROW statements")
    site_width = min(int(round(tech.sites[site][0] * design.units)) for site in sites if site in tech.sites)
    row_height = min(int(round(tech.sites[site][1] * design.units)) for site in sites if site in tech.sites)
    row_origin = min(y for _, _, y in design.rows)

    by_row = defaultdict(list)
    for name, (master_name, place) in design.components.items():
        if master_name in spacers:
            continue
        master = tech.masters.get(master_name)
        if master is None:
            raise InputError(f"{name}: master {master_name} is not in the LEF files")
        if place is None:
            raise InputError(f"{name}: not placed")
        width, height = placed_size(*(int(round(v * design.units)) for v in master["size"]), place[2])
        x0, y0 = place[0], place[1]
        first = (y0 - row_origin) // row_height
        last = (y0 + height - 1 - row_origin) // row_height
        for row in range(first, last + 1):
            by_row[row].append((x0, x0 + width, name, master_name in padded))

    broken = {}
    for row, entries in by_row.items():
        entries.sort()
        reach = None
        for index, (x0, x1, name, is_padded) in enumerate(entries):
            if is_padded:
                if reach is not None and reach[0] > x0 - site_width:
                    broken.setdefault(name, reach[1])
                if index + 1 < len(entries) and entries[index + 1][0] < x1 + site_width:
                    broken.setdefault(name, entries[index + 1][2])
            if reach is None or x1 > reach[0]:
                reach = (x1, name)
    return broken, len([1 for master, _ in design.components.values() if master in padded])


def default_inputs(platform):
    platform = Path(platform)
    lefs = sorted(glob.glob(str(platform / "lef" / "*.lef")))
    tech = [path for path in lefs if "_tech_" in Path(path).name]
    libs = sorted(glob.glob(str(platform / "lib" / "NLDM" / "asap7sc7p5t_*_SS_*.lib*")))
    return tech + [path for path in lefs if path not in tech], libs


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Product rule counts of a routed block")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", f"{flow_home}/platforms/asap7"),
                        help="kit copy that gives the LEF and Liberty files unless --lef and --liberty are given")
    parser.add_argument("--lef", action="append", help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--liberty", action="append", help="Liberty files (one corner is enough)")
    parser.add_argument("--tracks", default=f"{flow_home}/platforms/asap7/openRoad/make_tracks.tcl",
                        help="the installed kit's make_tracks.tcl, whose grid defines the reserved tracks")
    parser.add_argument("--clock", action="append", help="clock port (default core_clk and reg_clk)")
    parser.add_argument("--all", action="store_true", help="every place of a nonzero count, not the first five")
    args = parser.parse_args()

    try:
        lefs, libs = default_inputs(args.platform)
        lefs = args.lef or lefs
        libs = args.liberty or libs
        if not lefs or not libs:
            raise InputError(f"no LEF or Liberty files under {args.platform}")
        tech = Technology()
        for path in lefs:
            read_lef(tech, path)
        for layer in RESERVED_LAYERS + TRUNK_LAYERS:
            if layer not in tech.layers:
                raise InputError(f"layer {layer} is not in the technology LEF")
        cells = {}
        for path in libs:
            read_liberty(path, cells)
        design = read_def(args.def_file, tech)
        grids = kit_tracks(args.tracks, tech, design)
        notes = track_grid_notes(design, grids)

        # reserved tracks
        on_tracks = []
        for net in design.nets:
            if net["use"] in ("POWER", "GROUND"):
                continue
            for kind, layer, rect in net["shapes"]:
                hits = reserved_hits(layer, rect, grids)
                if hits:
                    on_tracks.append((net["name"], kind, layer, rect, hits[0]))
        straps = [(name, layer, rect, hits[0]) for name, layer, rect in design.special_shapes
                  for hits in [reserved_hits(layer, rect, grids)] if hits]

        # clock trunks
        nets_by_term = {}
        for net in design.nets:
            for term in net["terms"]:
                nets_by_term[term] = net
        allowance = int(round(PIN_ACCESS_UM * design.units))
        trunk_low = []
        trunk_count = 0
        for root in args.clock or ["core_clk", "reg_clk"]:
            trunk, _ = trace_clock(root, design, cells, nets_by_term)
            trunk_count += len(trunk)
            for net in trunk:
                boxes = [grow(box, allowance) for box in pin_boxes(net, design, tech)]
                for kind, layer, rect in net["shapes"]:
                    if kind != "wire" or layer in TRUNK_LAYERS or tech.layer_index(layer) > tech.layer_index(TRUNK_LAYERS[0]):
                        continue
                    if any(inside(rect, box) for box in boxes):
                        continue
                    trunk_low.append((net["name"], layer, rect))

        # padding
        broken, padded_count = padding_violations(design, tech, cells)
    except InputError as error:
        print(f"rules_report: error: {error}", file=sys.stderr)
        return 2
    except (KeyError, IndexError, ValueError) as error:
        print(f"rules_report: error: {args.def_file} could not be read ({type(error).__name__}: {error})", file=sys.stderr)
        return 2

    scale = design.units
    shown = None if args.all else EXAMPLES

    def um(rect):
        return "(" + " ".join(f"{v / scale:.3f}" for v in rect) + ")"

    for note in notes:
        print(note)
    print(f"design {Path(args.def_file).name}: {len(design.components)} components, {len(design.nets)} nets, "
          f"{trunk_count} clock tree nets, {padded_count} padded cells")
    for name, kind, layer, rect, track in on_tracks[:shown]:
        print(f"  reserved track: net {name} {kind} on {layer} {um(rect)} track {track}")
    for name, layer, rect in trunk_low[:shown]:
        print(f"  clock trunk: net {name} wire on {layer} {um(rect)}")
    for name, neighbour in sorted(broken.items())[:shown]:
        print(f"  padding: {name} ({design.components[name][0]}) next to {neighbour}")
    for name, layer, rect, track in straps[:shown]:
        print(f"  strap on reserved track: net {name} on {layer} {um(rect)} track {track}")
    print(f"RULE reserved_track_wires {len(on_tracks)}")
    print(f"RULE clock_trunk_below_m6 {len(trunk_low)}")
    print(f"RULE padding_violations {len(broken)}")
    print(f"INFO reserved_track_straps {len(straps)}")
    failed = bool(on_tracks or trunk_low or broken)
    print("rules_report: FAIL" if failed else "rules_report: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
