#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rules_report  # noqa: E402

CHAINS = 16
CLOCKS = {"core_clk": 0, "reg_clk": 1}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].rstrip()
    return text


class Netlist:
    def __init__(self, text, top):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise ValueError(f"no module {top}")
        self.instances = {}
        self.alias = {}
        for statement in match.group(1).split(";"):
            statement = statement.strip()
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                self.join(net_name(assign.group(1)), net_name(assign.group(2)))
                continue
            cell = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", statement, re.S)
            if not cell or cell.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", cell.group(3))}
            self.instances[net_name(cell.group(2))] = (cell.group(1), pins)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="ventnor_ila")
    parser.add_argument("--plusargs", type=Path, help="write the chains as simulator plusargs here")
    args = parser.parse_args()

    try:
        if not args.netlist.is_file():
            raise rules_report.InputError(f"{args.netlist}: missing")
        cells = {}
        for path in args.liberty:
            rules_report.read_liberty(path, cells)
        netlist = Netlist(args.netlist.read_text(errors="replace"), args.top)
    except (rules_report.InputError, ValueError) as error:
        print(f"scan_flush: error: {error}", file=sys.stderr)
        return 2

    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if not net or net.startswith(("1'b", "1'h")):
                continue
            net = netlist.find(net)
            direction = cell["pins"].get(pin) if cell else None
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def kind(instance):
        cell = cells.get(netlist.instances[instance][0])
        if cell is None:
            return "other"
        if cell["clock_gate"]:
            return "gate"
        if rules_report.tree_cell(cell):
            output = [pin for pin, direction in cell["pins"].items() if direction == "output"][0]
            return "inverter" if cell["function"][output].replace(" ", "").startswith("!") else "buffer"
        if "SI" in cell["pins"] and "SE" in cell["pins"]:
            return "scan"
        return "other"

    def output_net(instance):
        master, pins = netlist.instances[instance]
        for pin, direction in cells[master]["pins"].items():
            if direction == "output" and pin in pins:
                return pin, netlist.find(pins[pin])
        return None, None

    def clock_root(instance):
        net = netlist.find(netlist.instances[instance][1].get("CLK", ""))
        for _ in range(64):
            if net in ports:
                return ports[net]
            driver = drivers.get(net)
            if driver is None or kind(driver[0]) not in ("buffer", "inverter", "gate"):
                return None
            pins = netlist.instances[driver[0]][1]
            net = netlist.find(pins.get("CLK", pins.get("A", "")))
        return None

    ports = {netlist.find(name): name for name in CLOCKS}
    scan_outs = {netlist.find(f"scan_out[{i}]"): i for i in range(CHAINS)}

    failed = False
    lines = []
    for index in range(CHAINS):
        net = netlist.find(f"scan_in[{index}]")
        flops = []
        inversions = 0
        problem = None
        while True:
            reached = []
            ends = []
            frontier = [(net, 0)]
            for _ in range(16):
                following = []
                for current, parity in frontier:
                    if current in scan_outs:
                        ends.append((scan_outs[current], parity))
                    for instance, pin in loads.get(current, []):
                        role = kind(instance)
                        if role == "scan" and pin == "SI":
                            reached.append((instance, parity))
                        elif role in ("buffer", "inverter") and pin != "CLK":
                            following.append((output_net(instance)[1], parity + (role == "inverter")))
                frontier = following
            if len(reached) > 1:
                problem = f"forks after {len(flops)} flops into {', '.join(name for name, _ in reached[:3])}"
                break
            if reached:
                instance, parity = reached[0]
                if instance in flops:
                    problem = f"loops back to {instance}"
                    break
                pin, net = output_net(instance)
                flops.append(instance)
                inversions += parity + (pin == "QN")
                if net is None:
                    problem = f"ends at {instance}, whose output is unconnected"
                    break
                continue
            if ends and ends[0][0] == index:
                inversions += ends[0][1]
                break
            problem = f"breaks after {len(flops)} flops" + (f" at {flops[-1]}" if flops else "")
            if ends:
                problem = f"reaches scan_out[{ends[0][0]}]"
            break

        roots = {clock_root(instance) for instance in flops}
        domain = CLOCKS[next(iter(roots))] if len(roots) == 1 and None not in roots else 2
        if problem is None and not flops:
            problem = "holds no flop"
        if problem is None and domain == 2:
            problem = f"mixes clocks ({', '.join(sorted(str(root) for root in roots))})"
        if problem:
            failed = True
            print(f"chain {index}: FAIL, {problem}")
        else:
            clock = next(iter(roots))
            print(f"chain {index}: {len(flops)} flops on {clock}, {'inverting' if inversions % 2 else 'not inverting'}")
        lines.append(f"+length{index}={len(flops) if not problem else -1} +invert{index}={inversions % 2} "
                     f"+domain{index}={domain}")

    if args.plusargs:
        args.plusargs.write_text("\n".join(lines) + "\n")
    print("chains: FAIL" if failed else "chains: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
