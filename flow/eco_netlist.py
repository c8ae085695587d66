#!/usr/bin/env python3
"""Gives a synthesized netlist the scan flops and chains of a routed database.

The synthesized netlist of a changed RTL has plain flops and scan_out tied low. The routed database has the
scan flops, each sized in place, and the chains stitched by location. The netlist that the ECO takes must
hold both, or the registers would change kind and the chains would be lost. The chain file comes from
flow/eco.tcl and has one line a register (register NAME MASTER SOURCE) and one a scan output (port NAME
SOURCE), where SOURCE is 'port scan_in[N]' or 'register NAME'.
"""
import argparse
import re
import sys

FLOP = re.compile(r"^DFF[HL]QNx\d+_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+)\s*\($")
PIN = re.compile(r"^    \.(\w+)\((.*)\)(,?)$")


def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    registers = {}
    outputs = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "register" and len(words) == 5:
                registers[plain(words[1])] = (words[2], words[3], plain(words[4]))
            elif words[0] == "port" and len(words) == 4:
                outputs[plain(words[1])] = (words[2], plain(words[3]))
            else:
                sys.exit(f"eco_netlist: error: unread line in {path}: {line.rstrip()}")
    return registers, outputs


def read_instances(lines):
    """Instances as [first line, last line, cell, name, {pin: net}]."""
    instances = []
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match or lines[index].startswith("  module"):
            index += 1
            continue
        start = index
        pins = {}
        index += 1
        while lines[index].strip() != ");":
            pin = PIN.match(lines[index])
            if not pin:
                sys.exit(f"eco_netlist: error: unread line {index + 1}: {lines[index]}")
            pins[pin.group(1)] = pin.group(2)
            index += 1
        instances.append([start, index, match.group(1), match.group(2), pins])
        index += 1
    return instances


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    args = parser.parse_args()

    registers, outputs = read_chains(args.chains)
    with open(args.netlist) as handle:
        lines = handle.read().split("\n")
    instances = read_instances(lines)

    flops = {plain(entry[3]): entry for entry in instances if FLOP.match(entry[2])}
    missing = sorted(set(registers) - set(flops))
    extra = sorted(set(flops) - set(registers))
    if missing or extra:
        sys.exit(f"eco_netlist: error: registers only in the database: {missing[:5]} ({len(missing)}), "
                 f"only in the netlist: {extra[:5]} ({len(extra)})")

    # every register needs an output net to drive the next scan input
    new_wires = []
    for name, entry in flops.items():
        if "QN" not in entry[4]:
            wire = escaped(name + "_scan").strip()
            entry[4]["QN"] = wire
            new_wires.append(wire)

    def source_net(kind, name):
        if kind == "port":
            return name
        if name not in flops:
            sys.exit(f"eco_netlist: error: chain source {name} is no register of the netlist")
        return flops[name][4]["QN"]

    replaced = {}
    for name, entry in flops.items():
        master, kind, source = registers[name]
        pins = dict(entry[4])
        pins["SE"] = "scan_en"
        pins["SI"] = source_net(kind, source)
        replaced[entry[0]] = (entry[1], master, entry[3], pins)

    # scan outputs: the buffer that drives each port takes the chain's last register
    drivers = {}
    for entry in instances:
        for pin, net in entry[4].items():
            if pin == "Y" and net.startswith("scan_out["):
                drivers[net] = entry
    for port, (kind, source) in outputs.items():
        if port not in drivers:
            sys.exit(f"eco_netlist: error: no buffer drives {port}")
        entry = drivers[port]
        pins = dict(entry[4])
        pins["A"] = source_net(kind, source)
        replaced[entry[0]] = (entry[1], entry[2], entry[3], pins)

    written = []
    index = 0
    while index < len(lines):
        if index in replaced:
            last, cell, name, pins = replaced[index]
            written.append(f"  {cell} {name}(")
            items = list(pins.items())
            for number, (pin, net) in enumerate(items):
                written.append(f"    .{pin}({net}){',' if number < len(items) - 1 else ''}")
            written.append("  );")
            index = last + 1
            continue
        written.append(lines[index])
        if lines[index].startswith("  output [15:0] scan_out;"):
            written.extend(f"  wire {wire};" for wire in new_wires)
        index += 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(written))
    print(f"eco_netlist: {len(flops)} registers given their scan masters and chains, "
          f"{len(outputs)} scan outputs, {len(new_wires)} output nets added")


if __name__ == "__main__":
    main()
