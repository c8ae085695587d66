#!/usr/bin/env python3
"""Lists the nets of a routed netlist that equal a wanted function of the register file's access, or its
inverse, by simulating the cones of the register file and the pass control over random accesses.

usage: scripts/net_function.py NETLIST LIBERTY_DIR [--seed N]

The leaves are the registers that feed those cones. The bridge's address register takes a register address
in most samples, so that each address decode is hit. Exit 1 when a wanted function has no net.
"""

import argparse
import collections
import gzip
import pathlib
import random
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "fake", "ASYNC")
ROOTS = ("u_regs.", "u_correlator.u_pass.")
WIDTH = 1 << 12
MASK = (1 << WIDTH) - 1
REGISTERS = {"ID": 0x00, "CONTROL": 0x04, "LAG_BASE": 0x10, "INT_LENGTH": 0x14, "SCALE": 0x18}

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("liberty", type=pathlib.Path)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

# cell functions from the typical libraries
functions = {}
for path in sorted(args.liberty.glob("*_TT_*")):
    text = (gzip.open if path.suffix == ".gz" else open)(path, "rt").read()
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        following = re.search(r"\bcell\s*\(", text[cell.end():])
        body = text[cell.end(): cell.end() + following.start()] if following else text[cell.end():]
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            head = body[pin.end(): pin.end() + 400]
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
            if function and re.search(r"direction\s*:\s*\"?output", head):
                functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)

# instances and their pins
instances = {}
netlist = args.netlist.read_text()
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist, re.M | re.S):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances[name.lstrip("\\")] = (cell, pins)

driver = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = (name, cell, pin)

# random leaves, with the address register mostly on register addresses
rng = random.Random(args.seed)
values = {}
address_nets = {}
for name, (cell, pins) in instances.items():
    match = re.match(r"u_bridge\.u_core_half\.core_addr\[(\d+)\]", name)
    if match:
        address_nets[int(match.group(1))] = pins["QN"]
if len(address_nets) != 16:
    sys.exit("net_function: error: the bridge's 16 address registers are not all in the netlist")
columns = [0] * 16
for sample in range(WIDTH):
    address = rng.choice(range(0, 0x48, 4)) if rng.random() < 0.85 else rng.getrandbits(16)
    for bit in range(16):
        if not (address >> bit) & 1:
            columns[bit] |= 1 << sample
for bit in range(16):
    values[address_nets[bit]] = columns[bit]


def evaluate(net):
    if net in values:
        return values[net]
    source = driver.get(net)
    if source is None or source[1].startswith(SEQUENTIAL) or source[1] not in functions:
        if source and source[1].startswith("TIEHI"):
            value = MASK
        elif source and source[1].startswith("TIELO"):
            value = 0
        else:
            value = rng.getrandbits(WIDTH)
        values[net] = value
        return value
    name, cell, pin = source
    function = functions[cell][pin]
    pins = instances[name][1]
    operands = {symbol: evaluate(pins[symbol]) for symbol in set(re.findall(r"[A-Za-z_]\w*", function))}
    # Python's ~ binds tighter than & and |, as ! does in Liberty; the mask drops the sign afterwards
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    values[net] = eval(expression, {}, operands) & MASK
    return values[net]


for name, (cell, pins) in instances.items():
    if name.startswith(ROOTS) and "D" in pins:
        evaluate(pins["D"])


def register(name):
    """the value of a register from its inverted output"""
    for instance, (cell, pins) in instances.items():
        if instance.startswith(name + "$"):
            return MASK ^ evaluate(pins["QN"])
    sys.exit(f"net_function: error: no register {name}")


address = [MASK ^ columns[bit] for bit in range(16)]
request = register("u_bridge.u_core_half.core_req")
write_enable = register("u_bridge.u_core_half.core_we")
acknowledge = register("u_regs.ack")
busy = register("u_regs.busy")


def address_is(value):
    result = MASK
    for bit in range(16):
        result &= address[bit] if (value >> bit) & 1 else MASK ^ address[bit]
    return result


start = request & (MASK ^ acknowledge) & (MASK ^ busy)
write = start & write_enable
wanted = {
    "start": start,
    "write enable": write_enable,
    "read ID": start & (MASK ^ write_enable) & address_is(REGISTERS["ID"]),
    "address INT_LENGTH": address_is(REGISTERS["INT_LENGTH"]),
}
for register_name in ("CONTROL", "LAG_BASE", "SCALE"):
    wanted[f"write {register_name}"] = write & address_is(REGISTERS[register_name])

missing = []
for label, function in wanted.items():
    found = [(net, "") for net, value in values.items() if value == function and net in driver]
    found += [(net, "inverted") for net, value in values.items() if value == MASK ^ function and net in driver]
    for net, polarity in found:
        name, cell, pin = driver[net]
        print(f"{label:20} {net:12} {polarity:9} {cell} {name}/{pin}")
    if not found:
        print(f"{label:20} none")
        missing.append(label)
sys.exit(1 if missing else 0)
