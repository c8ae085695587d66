#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py --config flow/config.mk --platform KIT --def PLACED.def [--gp-def GLOBAL.def]

Exits 1 and lists every miss when a target is not met.
"""
import argparse
import collections
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 2.0
ASPECT_LIMIT = 1.2
MACRO_HALO_UM = 1.0
PIN_CHANNEL_UM = 2.0
RESERVED_EVERY = 4
EDGES = {
    "west": [r"in_data\[\d+\]", "in_update"],
    "east": [r"out_data\[\d+\]"],
    "south": [r"obs_data\[\d+\]", "obs_valid", "core_clk", "core_rst_n", r"scan_\w+(\[\d+\])?"],
    "north": [r"peer_\w+(\[\d+\])?", r"reg_\w+(\[\d+\])?"],
}
EDGE_LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}
BUFFERS = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB)\w*_ASAP7")
FIRST_STAGE = re.compile(r"\.stage\\?\[0\\?\]")


def settings(config):
    found = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            found[match[1]] = match[2]
    return found


def lef_macros(platform):
    sizes, pins = {}, collections.defaultdict(dict)
    for path in sorted((Path(platform) / "lef").glob("*.lef")):
        name = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "DIRECTION" and name and pin:
                pins[name][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, pins


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match[1].split(";") if part.strip()]


class Layout:
    def __init__(self, path, sizes):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        self.die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
                     re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.tracks = collections.defaultdict(list)
        for axis, origin, count, step, layer in re.findall(r"^TRACKS ([XY]) (\S+) DO (\d+) STEP (\d+) LAYER (\w+)", text, re.M):
            if (int(origin), int(count), int(step)) not in self.tracks[layer, axis]:
                self.tracks[layer, axis].append((int(origin), int(count), int(step)))
        self.components = {}
        for statement in statements(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if match:
                name, master, x, y, orient = match.groups()
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                self.components[name] = (master, int(x), int(y), orient,
                                         round(width * self.units), round(height * self.units))
        self.pins = {}
        self.supply_pins = {}
        for statement in statements(text, "PINS"):
            match = re.match(r"- (\S+) .*?\+ LAYER (\w+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if match and re.search(r"USE (POWER|GROUND)", statement):
                self.supply_pins[match[1]] = match[2]
            elif match:
                self.pins[match[1]] = (match[2], int(match[3]), int(match[4]))
        self.blockages = [(layer, *map(int, box)) for layer, *box in
                          re.findall(r"- LAYER (\w+) RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)]
        self.nets = {}
        for statement in statements(text, "NETS"):
            match = re.match(r"- (\S+)(.*)", statement)
            if match:
                self.nets[match[1]] = re.findall(r"\( (\S+) (\S+) \)", match[2])
        self.stripes = collections.defaultdict(list)
        for statement in statements(text, "SPECIALNETS"):
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
                self.stripes[layer].append((int(width), x0, y0, x1, y1))

    def core(self):
        heights = {y for _, y, _, _ in self.rows}
        row_height = min(b - a for a, b in zip(sorted(heights), sorted(heights)[1:]))
        return (min(x for x, _, _, _ in self.rows), min(y for _, y, _, _ in self.rows),
                max(x + count * step for x, _, count, step in self.rows), max(heights) + row_height)

    def um(self, value):
        return value / self.units


def check_utilization(layout, sizes, target, misses):
    x0, y0, x1, y1 = layout.core()
    core_area = (x1 - x0) * (y1 - y0) / layout.units ** 2
    used = sum(width * height for width, height in (sizes.get(master, (0, 0)) for master, *_ in layout.components.values()))
    utilization = 100.0 * used / core_area
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    print(f"utilization {utilization:.1f}% of {core_area:.0f} um2 (target {target:g}%), "
          f"die {layout.um(width):.2f} x {layout.um(height):.2f} um")
    if max(width, height) > ASPECT_LIMIT * min(width, height):
        misses.append(f"the die is {layout.um(width):.2f} x {layout.um(height):.2f} um, beyond {ASPECT_LIMIT:g}:1")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        misses.append(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE:g} points of {target:g}%")


def macros_of(layout, pins):
    return {name: part for name, part in layout.components.items()
            if part[0] in pins and any(p.startswith(("rdata", "rd_out")) for p in pins[part[0]])}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(layout, pins, misses):
    macros = macros_of(layout, pins)
    halo = MACRO_HALO_UM * layout.units
    reach = PIN_CHANNEL_UM * layout.units
    boxes = {name: (x, y, x + w, y + h) for name, (_, x, y, _, w, h) in macros.items()}
    for name, (master, x, y, orient, width, height) in sorted(macros.items()):
        if orient not in ("N", "FN"):
            misses.append(f"macro {name} is {orient}, not upright (R0 or MY)")
            continue
        # R0 has its pins on the west edge, MY on the east edge
        edge = x if orient == "N" else x + width
        facing = (edge - reach, y, edge, y + height) if orient == "N" else (edge, y, edge + reach, y + height)
        core = layout.core()
        if facing[0] < core[0] or facing[2] > core[2]:
            misses.append(f"macro {name} has its pins against the core edge")
        for other, box in boxes.items():
            if other != name and overlaps(facing, box):
                misses.append(f"macro {name} has its pins against macro {other}")
    inside = 0
    for name, (master, x, y, orient, width, height) in layout.components.items():
        if name in macros or not width:
            continue
        box = (x, y, x + width, y + height)
        for macro, (mx0, my0, mx1, my1) in boxes.items():
            if overlaps(box, (mx0 - halo, my0 - halo, mx1 + halo, my1 + halo)):
                inside += 1
                if inside <= 5:
                    misses.append(f"cell {name} lies within {MACRO_HALO_UM:g} um of macro {macro}")
    print(f"macros: {len(macros)} checked")


def reserved_tracks(layout, layer, axis):
    patterns = layout.tracks.get((layer, axis), [])
    if len(patterns) != RESERVED_EVERY - 1 or len({step for _, _, step in patterns}) != 1:
        return None, patterns
    origins = sorted(origin for origin, _, _ in patterns)
    step = patterns[0][2]
    pitch = origins[1] - origins[0]
    if step != RESERVED_EVERY * pitch or origins != [origins[0] + k * pitch for k in range(RESERVED_EVERY - 1)]:
        return None, patterns
    # a track whose wire would leave the die is no track
    high = (layout.die[3] if axis == "Y" else layout.die[2]) - pitch // 4
    return set(range(origins[0] + (RESERVED_EVERY - 1) * pitch, high + 1, step)), patterns


def check_keepouts(layout, padded, misses):
    for layer, axis in (("M6", "Y"), ("M7", "X")):
        reserved, patterns = reserved_tracks(layout, layer, axis)
        if reserved is None:
            misses.append(f"{layer} tracks {patterns} do not leave every {RESERVED_EVERY}th track out")
            continue
        blocked = set()
        for blockage_layer, x0, y0, x1, y1 in layout.blockages:
            if blockage_layer == layer:
                spans = (x1 - x0 >= layout.die[2] - layout.die[0]) if axis == "Y" else (y1 - y0 >= layout.die[3] - layout.die[1])
                if spans:
                    blocked.add((y0 + y1) // 2 if axis == "Y" else (x0 + x1) // 2)
        unblocked = sorted(reserved - blocked)
        if unblocked:
            misses.append(f"{len(unblocked)} reserved {layer} tracks have no blockage across the die, the first at {layout.um(unblocked[0]):.3f} um")
        on_reserved = 0
        for width, *points in layout.stripes[layer]:
            centre = int(points[1]) if axis == "Y" else int(points[0])
            if any(abs(centre - track) * 2 < width + 64 for track in reserved):
                on_reserved += 1
        if on_reserved:
            misses.append(f"{on_reserved} {layer} power stripes lie on or beside a reserved track")
        print(f"{layer}: {len(reserved)} reserved tracks, {len(blocked & reserved)} blocked, {len(layout.stripes[layer])} stripes")

    # one free site each side of a padded cell
    rows = collections.defaultdict(list)
    for name, (master, x, y, orient, width, height) in layout.components.items():
        if width:
            rows[y].append((x, x + width, name, master))
    site = min(step for _, _, _, step in layout.rows)
    crowded = 0
    for cells in rows.values():
        cells.sort()
        for (left, right) in zip(cells, cells[1:]):
            gap = right[0] - left[1]
            if gap < site and (left[3] in padded or right[3] in padded):
                crowded += 1
                if crowded <= 5:
                    misses.append(f"padding: {left[2]} and {right[2]} are {layout.um(gap):.3f} um apart")
    print(f"padding: {crowded} padded cells without a free site beside them")


def check_pins(layout, misses):
    x0, y0, x1, y1 = layout.die
    for name, (layer, x, y) in sorted(layout.pins.items()):
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get) if min(distances.values()) <= layout.units else None
        wanted = [side for side, patterns in EDGES.items() if any(re.fullmatch(p, name) for p in patterns)]
        if not wanted:
            misses.append(f"pin {name} has no edge in the floorplan")
        elif edge not in wanted:
            misses.append(f"pin {name} is on the {edge or 'inside'} edge, not {wanted[0]}")
        elif layer != EDGE_LAYERS[edge]:
            misses.append(f"pin {name} is on {layer}, not {EDGE_LAYERS[edge]}")
    if "core_clk" in layout.pins:
        offset = abs(layout.pins["core_clk"][1] - (x0 + x1) / 2)
        if offset > 0.01 * (x1 - x0):
            misses.append(f"core_clk is {layout.um(offset):.1f} um from the middle of the south edge")
    for name, layer in sorted(layout.supply_pins.items()):
        if layer != "M7":
            misses.append(f"supply pin {name} is on {layer}, not on the M7 straps")
    print(f"pins: {len(layout.pins)} signal and {len(layout.supply_pins)} supply pins checked")


def check_chains(layout, pins, count, reg_chains, misses):
    loads = collections.defaultdict(list)
    driver = {}
    for net, terms in layout.nets.items():
        for instance, pin in terms:
            if instance == "PIN":
                continue
            master = layout.components.get(instance, ("",))[0]
            if pins.get(master, {}).get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    net_of = {(instance, pin): net for net, terms in layout.nets.items() for instance, pin in terms}
    ports = {pin: net for net, terms in layout.nets.items() for instance, pin in terms if instance == "PIN"}

    def through_buffers(net):
        """The scan inputs and output ports that a net reaches through buffers and inverters."""
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in layout.nets.get(current, []):
                master = layout.components.get(instance, ("",))[0]
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif BUFFERS.match(master) and pins[master].get(pin) == "INPUT":
                    output = next(p for p, d in pins[master].items() if d == "OUTPUT")
                    if (instance, output) in net_of:
                        todo.append(net_of[instance, output])
        return found

    def clock_root(net):
        for _ in range(32):
            for instance, pin in layout.nets.get(net, []):
                if instance == "PIN":
                    return pin
            if net not in driver:
                return None
            instance, _ = driver[net]
            master = layout.components[instance][0]
            net = net_of.get((instance, "CLK" if master.startswith("ICG") else "A"))
        return None

    scan_flops = {name for name, part in layout.components.items() if part[0].startswith("SDF")}
    plain = [name for name, part in layout.components.items() if re.match(r"DFF|DHL|DLL", part[0])]
    if plain:
        misses.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    on_chains = set()
    domains = collections.Counter()
    for index in range(count):
        start = ports.get(f"scan_in[{index}]")
        reached = through_buffers(start) if start else []
        chain = []
        while len(reached) == 1 and reached[0][0] != "PIN":
            flop = reached[0][0]
            if flop in chain:
                break
            chain.append(flop)
            reached = through_buffers(net_of.get((flop, "QN")))
        end = reached[0][1] if len(reached) == 1 and reached[0][0] == "PIN" else None
        if end != f"scan_out[{index}]":
            last = chain[-1] if chain else f"scan_in[{index}]"
            net = net_of.get((last, "QN")) if chain else start
            misses.append(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]: it stops after "
                          f"{len(chain)} flops at {last}, whose net {net} reaches {layout.nets.get(net, [])[:6]}")
            continue
        roots = {clock_root(net_of.get((flop, "CLK"))) for flop in chain}
        if len(roots) != 1:
            misses.append(f"chain {index} crosses clock domains: {sorted(map(str, roots))}")
        if chain and FIRST_STAGE.search(chain[-1]):
            misses.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        domains[next(iter(roots))] += 1
        on_chains.update(chain)
    left = scan_flops - on_chains
    if left:
        misses.append(f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}")
    if domains["reg_clk"] != reg_chains or domains["core_clk"] != count - reg_chains:
        misses.append(f"chains by clock {dict(domains)}, wanted {count - reg_chains} on core_clk and {reg_chains} on reg_clk")
    print(f"scan: {sum(domains.values())} chains {dict(domains)}, {len(on_chains)} of {len(scan_flops)} scan flops")


def check_settings(config, platform, misses):
    if config.get("MAX_ROUTING_LAYER") != "M7":
        misses.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not M7")
    if config.get("MIN_CLK_ROUTING_LAYER") != "M6":
        misses.append(f"MIN_CLK_ROUTING_LAYER is {config.get('MIN_CLK_ROUTING_LAYER')}, not M6")
    fastroute = (Path(platform) / "fastroute.tcl").read_text()
    if "set_routing_layers -clock M6-M7" not in fastroute:
        misses.append("the kit copy does not route clocks on M6-M7")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--gp-def")
    arguments = parser.parse_args()

    config = settings(arguments.config)
    sizes, pins = lef_macros(arguments.platform)
    padded = set((Path(arguments.platform) / "padded_cells.txt").read_text().split())
    layout = Layout(arguments.layout, sizes)
    misses = []

    check_utilization(Layout(arguments.gp_def, sizes) if arguments.gp_def else layout, sizes,
                      float(config["CORE_UTILIZATION_TARGET"]), misses)
    check_macros(layout, pins, misses)
    check_keepouts(layout, padded, misses)
    check_pins(layout, misses)
    check_chains(layout, pins, int(config["SCAN_CHAINS"]), int(config["SCAN_CHAINS_REG_CLK"]), misses)
    check_settings(config, arguments.platform, misses)

    for miss in misses:
        print(f"MISS {miss}")
    print("floorplan check: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
