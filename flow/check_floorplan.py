#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan, scan, port register and spare cell targets.

usage: check_floorplan.py --config flow/config.mk --platform KIT --def PLACED.def --gp-def GLOBAL.def [--pending FILE]

Exits 1 and lists every miss when a target is not met. A utilization miss whose key (floorplan_utilization)
the pending list holds is printed as PENDING and does not fail the check.
"""
import argparse
import collections
import math
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 2.0
UTILIZATION_KEY = "floorplan_utilization"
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
REGISTERS = re.compile(r"^(DFF|SDF)")
PORT_BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
PORT_EXCLUDED = re.compile(r"(core_clk|reg_clk|core_rst_n|reg_rst_n|scan_\w+)(\[\d+\])?")
PORT_REGISTERS = 571
PORT_REACH_UM = 12.0
SPARE = re.compile(r"spare_(?:(\d+)_([a-z]+)_\d+$)?")
SPARE_KINDS = {
    "inv": ("INVx2_ASAP7_75t_R", 8),
    "nand": ("NAND2x1_ASAP7_75t_R", 6),
    "nor": ("NOR2x1_ASAP7_75t_R", 2),
    "aoi": ("AO22x1_ASAP7_75t_R", 2),
    "xor": ("XOR2x1_ASAP7_75t_R", 1),
    "dff": ("DFFHQNx1_ASAP7_75t_R", 1),
    "sdff": ("SDFHx1_ASAP7_75t_R", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", 1),
    "tielo": ("TIELOx1_ASAP7_75t_R", 5),
}
SPARE_TIE_LOADS = 8
SPARE_AREA_SHARE = 2.0
SPARE_BIN_UM = 20.0
SPARE_MIN_REGISTERS = 40
SPARE_REGISTERS_PER_CLUSTER = 400
ECO_COUNTERS = ("u_regs.dropped_count", "u_regs.timeout_count")
ECO_REACH_UM = 40.0
ECO_DEMAND = {"inv": 70, "nand": 44, "nor": 8, "aoi": 17, "tiehi": 4, "tielo": 5}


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
        if not re.search(r"UNITS DISTANCE MICRONS \d+", text) or not statements(text, "COMPONENTS"):
            raise ValueError(f"{path} holds no placed design")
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
        self.directions = {}
        for statement in statements(text, "PINS"):
            match = re.match(r"- (\S+) .*?\+ LAYER (\w+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if match and re.search(r"USE (POWER|GROUND)", statement):
                self.supply_pins[match[1]] = match[2]
            elif match:
                self.pins[match[1]] = (match[2], int(match[3]), int(match[4]))
                direction = re.search(r"\+ DIRECTION (\w+)", statement)
                self.directions[match[1]] = direction[1] if direction else None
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

    def centre(self, name):
        _, x, y, _, width, height = self.components[name]
        return x + width / 2, y + height / 2


def area(names, layout, sizes):
    return sum(width * height for width, height in (sizes.get(layout.components[name][0], (0, 0)) for name in names))


def check_utilization(layout, sizes, target, misses):
    x0, y0, x1, y1 = layout.core()
    core_area = (x1 - x0) * (y1 - y0) / layout.units ** 2
    spares = {name for name in layout.components if SPARE.match(name)}
    used = area(layout.components.keys() - spares, layout, sizes)
    utilization = 100.0 * used / core_area
    with_spares = 100.0 * (used + area(spares, layout, sizes)) / core_area
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    print(f"utilization {utilization:.1f}% of {core_area:.0f} um2 without the spares (target {target:g}%), "
          f"{with_spares:.1f}% with them, die {layout.um(width):.2f} x {layout.um(height):.2f} um")
    if max(width, height) > ASPECT_LIMIT * min(width, height):
        misses.append(f"the die is {layout.um(width):.2f} x {layout.um(height):.2f} um, beyond {ASPECT_LIMIT:g}:1")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        misses.append(f"{UTILIZATION_KEY}: utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE:g} points "
                      f"of {target:g}%")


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


def connections(layout, pins):
    driver, net_of = {}, {}
    for net, terms in layout.nets.items():
        for instance, pin in terms:
            net_of[instance, pin] = net
            master = layout.components.get(instance, ("",))[0]
            if pins.get(master, {}).get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
    return driver, net_of


def check_chains(layout, pins, driver, net_of, count, reg_chains, misses):
    ports = {pin: net for (instance, pin), net in net_of.items() if instance == "PIN"}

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

    # a spare flop stays out of scan only while its data input is still on its cluster's tie cell
    def unused_spare(name):
        net = net_of.get((name, "D"))
        return bool(SPARE.match(name)) and net in driver and layout.components[driver[net][0]][0].startswith("TIELO")

    scan_flops = {name for name, part in layout.components.items() if part[0].startswith("SDF") and not unused_spare(name)}
    plain = [name for name, part in layout.components.items() if re.match(r"DFF|DHL|DLL", part[0]) and not unused_spare(name)]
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


def report(misses, found, limit=5):
    misses += found[:limit]
    if len(found) > limit:
        misses.append(f"{len(found) - limit} more like the above")


def input_registers(layout, pins, net_of, net):
    found, todo, seen = set(), [(net, 0)], set()
    while todo:
        current, gates = todo.pop()
        if (current, gates) in seen:
            continue
        seen.add((current, gates))
        for instance, pin in layout.nets.get(current, []):
            master = layout.components.get(instance, ("",))[0]
            if instance == "PIN" or pins.get(master, {}).get(pin) != "INPUT":
                continue
            if REGISTERS.match(master):
                if pin == "D":
                    found.add(instance)
                continue
            passed = gates + (not PORT_BUFFERS.match(master))
            if passed > 1:
                continue
            for output, direction in pins[master].items():
                if direction == "OUTPUT" and (instance, output) in net_of:
                    todo.append((net_of[instance, output], passed))
    return found


def output_register(layout, pins, driver, net_of, net):
    for _ in range(16):
        if net not in driver:
            return None
        instance, _ = driver[net]
        master = layout.components[instance][0]
        if REGISTERS.match(master):
            return instance
        if not PORT_BUFFERS.match(master):
            return None
        net = next((net_of.get((instance, pin)) for pin, direction in pins[master].items() if direction == "INPUT"), None)
    return None


def check_port_registers(layout, pins, driver, net_of, misses):
    distances = {}
    for port, (_, x, y) in sorted(layout.pins.items()):
        if PORT_EXCLUDED.fullmatch(port):
            continue
        net = net_of.get(("PIN", port))
        if layout.directions[port] == "INPUT":
            registers = input_registers(layout, pins, net_of, net)
        elif layout.directions[port] == "OUTPUT":
            registers = {output_register(layout, pins, driver, net_of, net)} - {None}
        else:
            misses.append(f"pin {port} has no direction")
            continue
        if len(registers) != 1:
            misses.append(f"pin {port} reaches {len(registers)} registers, not exactly one: {sorted(registers)[:4]}")
            continue
        register = registers.pop()
        if not layout.components[register][4]:
            misses.append(f"port register {register} has no size in the LEF")
            continue
        cx, cy = layout.centre(register)
        distances[register, port] = layout.um(abs(cx - x) + abs(cy - y))
    if len(distances) != PORT_REGISTERS:
        misses.append(f"{len(distances)} port registers found, not {PORT_REGISTERS}")
    far = sorted(((distance, register, port) for (register, port), distance in distances.items()), reverse=True)
    report(misses, [f"port register {register} stands {distance:.1f} um from pin {port}, beyond {PORT_REACH_UM:g} um"
                    for distance, register, port in far if distance > PORT_REACH_UM])
    distance, register, _ = far[0] if far else (0.0, None, None)
    print(f"port registers: {len(distances)} checked, farthest {distance:.1f} um ({register})")


def spares_of(layout, misses):
    clusters = collections.defaultdict(lambda: collections.defaultdict(list))
    for name in sorted(layout.components):
        match = SPARE.match(name)
        if match and match[1] is None:
            misses.append(f"spare {name} is not named spare_<cluster>_<kind>_<n>")
        elif match:
            clusters[match[1]][match[2]].append(name)
    return clusters


def check_spares(layout, pins, net_of, misses):
    clusters = spares_of(layout, misses)
    if not clusters:
        misses.append("the placed layout holds no spare cells")
    wrong = []
    for cluster, kinds in sorted(clusters.items(), key=lambda item: int(item[0])):
        for kind in kinds.keys() - SPARE_KINDS.keys():
            wrong.append(f"cluster {cluster} holds cells of no spare kind: {kinds[kind][:3]}")
        for kind, (master, count) in SPARE_KINDS.items():
            if len(kinds[kind]) != count:
                wrong.append(f"cluster {cluster} holds {len(kinds[kind])} {kind} cells, not {count}")
            wrong += [f"spare {name} is a {layout.components[name][0]}, not {master}"
                      for name in kinds[kind] if layout.components[name][0] != master]
    report(misses, wrong)

    # ties and open outputs
    untied, loaded, overloaded = [], [], []
    for cluster, kinds in clusters.items():
        ties = set()
        for name in kinds["tielo"]:
            for pin, direction in pins.get(layout.components[name][0], {}).items():
                net = net_of.get((name, pin))
                if direction == "OUTPUT" and net:
                    ties.add(net)
                    if len(layout.nets[net]) - 1 > SPARE_TIE_LOADS:
                        overloaded.append(f"tie cell {name} drives {len(layout.nets[net]) - 1} inputs, more than {SPARE_TIE_LOADS}")
        for kind, names in kinds.items():
            for name in names:
                master = layout.components[name][0]
                for pin, direction in pins.get(master, {}).items():
                    net = net_of.get((name, pin))
                    if direction == "INPUT" and pin == "CLK" and REGISTERS.match(master):
                        if not net:
                            untied.append(f"spare flop {name} has no clock on {pin}")
                    elif direction == "INPUT" and net not in ties:
                        untied.append(f"spare input {name} {pin} is on {net or 'no net'}, not on a tie cell of cluster {cluster}")
                    elif direction == "OUTPUT" and kind != "tielo" and net and len(layout.nets[net]) > 1:
                        loaded.append(f"spare output {name} {pin} is not open, it drives net {net}")
    for found in (untied, loaded, overloaded):
        report(misses, sorted(found))
    cells = sum(len(names) for kinds in clusters.values() for names in kinds.values())
    print(f"spares: {len(clusters)} clusters, {cells} cells, {len(untied)} inputs off their ties, "
          f"{len(overloaded)} ties over {SPARE_TIE_LOADS} loads, {len(loaded)} outputs with loads")
    return clusters


def check_spare_area(layout, pins, sizes, clusters, misses):
    spares = [name for kinds in clusters.values() for names in kinds.values() for name in names]
    unsized = [name for name, part in layout.components.items() if part[0] not in sizes]
    if unsized:
        misses.append(f"{len(unsized)} cells have no size in the LEF, such as {unsized[0]}")
    cells = area(layout.components.keys() - macros_of(layout, pins).keys(), layout, sizes)
    used = area(spares, layout, sizes)
    share = 100.0 * used / cells if cells else 100.0
    print(f"spares: {used:.1f} um2, {share:.2f}% of {cells:.0f} um2 of standard cells (limit {SPARE_AREA_SHARE:g}%)")
    if share > SPARE_AREA_SHARE:
        misses.append(f"the spares take {share:.2f}% of the standard cell area, more than {SPARE_AREA_SHARE:g}%")


def check_spare_spread(layout, misses):
    x0, y0, x1, y1 = layout.core()
    step = SPARE_BIN_UM * layout.units
    columns, rows = math.ceil((x1 - x0) / step), math.ceil((y1 - y0) / step)

    def bin_of(x, y):
        column, row = math.floor((x - x0) / step), math.floor((y - y0) / step)
        return (column, row) if 0 <= column < columns and 0 <= row < rows else None

    registers = collections.Counter()
    for name, part in layout.components.items():
        if REGISTERS.match(part[0]) and not SPARE.match(name):
            registers[bin_of(*layout.centre(name))] += 1
    held = collections.Counter()
    for kinds in spares_of(layout, misses).values():
        centres = [layout.centre(name) for names in kinds.values() for name in names]
        held[bin_of(sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))] += 1
    if registers[None] or held[None]:
        misses.append(f"{registers[None]} registers and {held[None]} spare clusters lie outside the core")

    wrong = []
    for column in range(columns):
        for row in range(rows):
            count = registers[column, row]
            wanted = 1 + count // SPARE_REGISTERS_PER_CLUSTER if count >= SPARE_MIN_REGISTERS else 0
            if held[column, row] != wanted:
                wrong.append(f"bin ({column}, {row}) at ({layout.um(x0 + column * step):.1f}, {layout.um(y0 + row * step):.1f}) um "
                             f"holds {held[column, row]} spare clusters for {count} registers, not {wanted}")
    report(misses, wrong)
    needy = sum(registers[column, row] >= SPARE_MIN_REGISTERS for column in range(columns) for row in range(rows))
    print(f"spares: {sum(held.values())} clusters in global placement over {columns} x {rows} bins of "
          f"{SPARE_BIN_UM:g} um, {needy} bins with at least {SPARE_MIN_REGISTERS} registers, {len(wrong)} bins wrong")


def check_spare_reach(layout, clusters, misses):
    counters = [(x, y) for name, (master, x, y, *_) in layout.components.items()
                if name.startswith(ECO_COUNTERS) and REGISTERS.match(master)]
    if not counters:
        misses.append(f"no registers named {' or '.join(ECO_COUNTERS)} in the placed layout")
    reach = ECO_REACH_UM * layout.units
    near = collections.Counter()
    for kinds in clusters.values():
        for kind, names in kinds.items():
            for name in names:
                _, x, y, *_ = layout.components[name]
                if any(abs(x - cx) + abs(y - cy) <= reach for cx, cy in counters):
                    near[kind] += 1
    short = [f"{near[kind]} {kind} of {wanted}" for kind, wanted in ECO_DEMAND.items() if near[kind] < wanted]
    if short:
        misses.append(f"the spares within {ECO_REACH_UM:g} um of the counters fall short: {', '.join(short)}")
    print(f"spares within {ECO_REACH_UM:g} um of {len(counters)} counter registers: "
          + ", ".join(f"{near[kind]} {kind} (need {wanted})" for kind, wanted in ECO_DEMAND.items()))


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
    parser.add_argument("--gp-def", required=True)
    parser.add_argument("--pending", default="tb/pending")
    arguments = parser.parse_args()

    try:
        config = settings(arguments.config)
        sizes, pins = lef_macros(arguments.platform)
        padded = set((Path(arguments.platform) / "padded_cells.txt").read_text().split())
        layout = Layout(arguments.layout, sizes)
        global_layout = Layout(arguments.gp_def, sizes)
    except (OSError, ValueError) as error:
        print(f"MISS {error}")
        print("floorplan check: FAIL")
        return 1
    if not sizes:
        print(f"MISS no LEF macros under {arguments.platform}/lef")
        print("floorplan check: FAIL")
        return 1
    driver, net_of = connections(layout, pins)
    misses = []

    check_utilization(global_layout, sizes, float(config["CORE_UTILIZATION_TARGET"]), misses)
    check_macros(layout, pins, misses)
    check_keepouts(layout, padded, misses)
    check_pins(layout, misses)
    check_chains(layout, pins, driver, net_of, int(config["SCAN_CHAINS"]), int(config["SCAN_CHAINS_REG_CLK"]), misses)
    check_port_registers(layout, pins, driver, net_of, misses)
    clusters = check_spares(layout, pins, net_of, misses)
    check_spare_area(layout, pins, sizes, clusters, misses)
    check_spare_spread(global_layout, misses)
    check_spare_reach(layout, clusters, misses)
    check_settings(config, arguments.platform, misses)

    listed = set()
    if Path(arguments.pending).is_file():
        listed = {line.split()[0] for line in Path(arguments.pending).read_text().splitlines()
                  if line.split() and not line.startswith("#")}
    pending = [miss for miss in misses if miss.startswith(f"{UTILIZATION_KEY}:") and UTILIZATION_KEY in listed]
    misses = [miss for miss in misses if miss not in pending]
    for miss in pending:
        print(f"PENDING {miss}")
    for miss in misses:
        print(f"MISS {miss}")
    print("floorplan check: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
