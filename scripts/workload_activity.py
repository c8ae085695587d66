#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DUT = "ventnor_ila_tb.dut"
CLOCK = "core_clk"
MIN_CYCLES = 1000

RAM_PORTS = {
    "ila_ram_1r1w_128x64": ("rd_en", "wr_en"),
    "ila_ram_1rw_256x32": ("en", "wr_en"),
}
GATE_PORTS = ("enable", "test_en")

# use of each memory, by the path of its wrapper below the dut
USES = [
    ("alignment buffer", "u_trim.u_buffer."),
    ("reference history", "u_history."),
    ("bin tables", "u_correlator.u_tables."),
    ("peer windows", "u_stats."),
]

# register groups, one or two levels below the dut
GROUP_DEPTH = {"u_correlator": 2, "u_stats": 2}
GROUP_NAMES = {
    "u_core_reset": "core reset synchronizer",
    "u_reg_reset": "register reset synchronizer",
    "u_trim": "trim path",
    "u_history": "history",
    "u_correlator.u_pass": "correlator pass control",
    "u_correlator.u_writer": "bin writer",
    "u_correlator.u_tables": "bin tables",
    "u_stats": "statistics engine, own",
    "u_stats.u_bank": "statistics bank",
    "u_stats.u_rx": "statistics receiver",
    "u_stats.u_tx": "statistics sender",
    "u_stats.u_slots": "statistics slots",
    "u_stats.u_solver": "statistics solver",
    "u_stats.u_indirect": "statistics indirect read",
    "u_regs": "register file",
    "u_bridge": "register bridge",
}


def fail(message):
    print(f"workload_activity: error: {message}", file=sys.stderr)
    sys.exit(1)


# rtl: module types of instances and the targets of always_ff

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def block_after(text, start):
    match = re.compile(r"\s*begin\b").match(text, start)
    if not match:
        return text[start:text.index(";", start) + 1]
    depth = 0
    for word in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return text[start:start + word.end()]
    raise ValueError("unbalanced begin/end")


def assigned_names(body):
    names = set()
    for statement in body.split(";"):
        depth = 0
        for i, c in enumerate(statement):
            if c in "([{":
                depth += 1
            elif c in ")]}":
                depth = max(depth - 1, 0)
            elif c == "<" and depth == 0 and statement[i + 1:i + 2] == "=":
                target = statement[:i].rstrip()
                if target.endswith("}"):
                    target = target[target.rindex("{"):]
                    names.update(re.findall(r"\b([A-Za-z_]\w*)\b(?![^\[]*\])", target))
                else:
                    target = re.sub(r"(\s*\[[^\[\]]*\])+$", "", target)
                    names.add(re.search(r"([A-Za-z_]\w*)$", target).group(1))
                break
    return names


def read_rtl(files):
    modules = {}
    for path in files:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)

    registers = {}
    children = {}
    for name, body in modules.items():
        registers[name] = set()
        for match in re.finditer(r"\balways_ff\s*@\s*\([^)]*\)", body):
            registers[name] |= assigned_names(block_after(body, match.end()))
        children[name] = {}
        for match in re.finditer(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", body):
            if match.group(1) in modules:
                children[name][match.group(2)] = match.group(1)
    return registers, children


# vcd header: scopes, variables and the type of each instance

class Scope:
    def __init__(self, path, kind):
        self.path = path
        self.kind = kind
        self.vars = {}
        self.children = {}


def base_name(name):
    return re.sub(r"(\[\d+\])+$", "", name)


TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_header(stream):
    scopes = {}
    stack = []
    tick = None
    in_timescale = False
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale" or in_timescale:
            text = "".join(w for w in words if w not in ("$timescale", "$end"))
            match = re.match(r"(\d+)(\w+)", text)
            if match:
                tick = int(match.group(1)) * TIME_UNITS[match.group(2)]
            in_timescale = "$end" not in words
        elif words[0] == "$scope":
            path = ".".join([s.path for s in stack[-1:]] + [words[2]]) if stack else words[2]
            scope = Scope(path, None)
            if stack:
                stack[-1].children[words[2]] = scope
            scopes[path] = scope
            stack.append(scope)
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and words[1] != "parameter":
            stack[-1].vars[words[4]] = (words[3], int(words[2]))
        elif words[0] == "$enddefinitions":
            if tick is None:
                fail("the dump has no timescale")
            return scopes, tick
    fail("the dump ends inside its header")


def type_scopes(scopes, top_module, registers, children):
    # a generate scope takes the module of its parent
    dut = scopes.get(DUT)
    if dut is None:
        fail(f"scope {DUT} is not in the dump")
    dut.kind = top_module
    pending = [dut]
    while pending:
        scope = pending.pop()
        for name, child in scope.children.items():
            if name in children.get(scope.kind, {}):
                child.kind = children[scope.kind][name]
            elif re.match(r"\w+\[\d+\]$", name) or name.startswith("g_"):
                child.kind = scope.kind
            else:
                continue
            pending.append(child)


def instance_of(scope):
    parts = scope.path.split(".")
    while re.match(r"g_\w+(\[\d+\])?$", parts[-1]):
        parts.pop()
    return ".".join(parts)


def register_vars(scopes, registers):
    found = {}
    for scope in scopes.values():
        if not scope.kind or not scope.path.startswith(DUT):
            continue
        names = registers.get(scope.kind, set())
        for name, (code, width) in scope.vars.items():
            if base_name(name) in names:
                found.setdefault(instance_of(scope), []).append((scope.path, name, code, width))
    return found


def memories(scopes):
    found = []
    for scope in scopes.values():
        if scope.kind in RAM_PORTS:
            found.append(scope)
    found.sort(key=lambda s: s.path)
    return found


def use_of(path):
    local = path[len(DUT) + 1:]
    for use, prefix in USES:
        if local.startswith(prefix):
            return use
    return "other"


def group_label(group):
    tile = re.search(r"g_tile\[(\d+)\]", group)
    return f"correlator tile {tile.group(1)}" if tile else GROUP_NAMES.get(group, group)


def group_of(instance):
    if instance == DUT:
        return "dut"
    parts = instance[len(DUT) + 1:].split(".")
    depth = GROUP_DEPTH.get(parts[0], 1)
    kept = []
    for part in parts:
        kept.append(part)
        depth -= 0 if re.match(r"g_\w+\[\d+\]$", part) else 1
        if depth == 0:
            break
    return ".".join(kept)


# probe: a second top that dumps only what the report reads

def write_probe(args, registers, children):
    with open(args.header) as stream:
        scopes, _ = read_header(stream)
    type_scopes(scopes, args.top_module, registers, children)

    names = {f"{DUT}.{CLOCK}"}
    for scope in memories(scopes):
        names.update(f"{scope.path}.{port}" for port in RAM_PORTS[scope.kind])
    for scope in scopes.values():
        if scope.kind == "ila_clock_gate":
            names.update(f"{scope.path}.{port}" for port in GATE_PORTS)
    for variables in register_vars(scopes, registers).values():
        names.update(f"{path}.{base_name(name)}" for path, name, _, _ in variables)

    def reference(name):
        return ".".join(part if re.match(r"^\w+(\[\d+\])?$", part) else f"\\{part} " for part in name.split("."))

    lines = ["module workload_activity_probe;", "", "  initial begin", f'    $dumpfile("{args.dump}");']
    lines += [f"    $dumpvars(0, {reference(name)});" for name in sorted(names)]
    lines += ["  end", "", "endmodule", ""]
    Path(args.output).write_text("\n".join(lines))
    print(f"probe of {len(names)} variables in {args.output}")


# report

def four_state(value):
    if "x" in value or "z" in value:
        return "x"
    return "1" if value.strip("0") else "0"


def measure(args, registers, children):
    path = Path(args.vcd)
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path) as stream:
        scopes, tick = read_header(stream)
        type_scopes(scopes, args.top_module, registers, children)

        dut = scopes[DUT]
        if CLOCK not in dut.vars:
            fail(f"{DUT}.{CLOCK} is not in the dump")
        clock = dut.vars[CLOCK][0]

        rams = memories(scopes)
        by_use = {}
        for scope in rams:
            by_use.setdefault(use_of(scope.path), []).append(scope)
        for use, _ in USES:
            if len(by_use.get(use, [])) != 8:
                fail(f"{len(by_use.get(use, []))} memories of the {use} in the dump, 8 expected")
        if len(rams) != 32:
            fail(f"{len(rams)} memories in the dump, 32 expected")
        for scope in rams:
            for port in RAM_PORTS[scope.kind]:
                if port not in scope.vars:
                    fail(f"port {port} of {scope.path} is not in the dump")

        gates = sorted((s for s in scopes.values() if s.kind == "ila_clock_gate"), key=lambda s: s.path)
        if not gates:
            fail("no clock gates in the dump")
        for scope in gates:
            for port in GATE_PORTS:
                if port not in scope.vars:
                    fail(f"port {port} of {scope.path} is not in the dump")

        instances = register_vars(scopes, registers)
        if not instances:
            fail("no registers in the dump")
        missing = []
        for instance, variables in sorted(instances.items()):
            seen = {base_name(name) for _, name, _, _ in variables}
            scope = scopes[instance]
            missing += [f"{instance}.{name}" for name in sorted(registers[scope.kind] - seen)]

        # codes to watch and what each feeds
        watched = {clock}
        ports = {}
        for scope in rams:
            ports[scope.path] = [scope.vars[p][0] for p in RAM_PORTS[scope.kind]]
            watched.update(ports[scope.path])
        for scope in gates:
            ports[scope.path] = [scope.vars[p][0] for p in GATE_PORTS]
            watched.update(ports[scope.path])
        owners = {}
        names = sorted(instances)
        for index, instance in enumerate(names):
            for _, _, code, _ in instances[instance]:
                owners.setdefault(code, set()).add(index)
                watched.add(code)

        value = dict.fromkeys(watched, "x")
        sampled = dict(value)
        touched = set()
        cycles = 0
        ram_counts = {p: [[0, 0], [0, 0], [0, 0]] for p in ports}
        changes = [0] * len(names)
        group_of_index = [group_of(instance) for instance in names]
        group_changes = dict.fromkeys(group_of_index, 0)
        x_cycles = [0] * len(names)
        time = 0
        pending = []

        def sample():
            nonlocal cycles
            cycles += 1
            for key, codes in ports.items():
                counts = ram_counts[key]
                a = value[codes[0]]
                b = value[codes[1]]
                for column, v in ((0, a), (1, b)):
                    if v == "1":
                        counts[column][0] += 1
                    elif v != "0":
                        counts[column][1] += 1
                if a == "0" or b == "0":
                    continue
                if a == "1" and b == "1":
                    counts[2][0] += 1
                else:
                    counts[2][1] += 1
            changed = set()
            for code in touched:
                if value[code] != sampled[code]:
                    sampled[code] = value[code]
                    changed |= owners.get(code, set())
            touched.clear()
            if cycles > 1:
                for index in changed:
                    changes[index] += 1
                for group in {group_of_index[index] for index in changed}:
                    group_changes[group] += 1
            for index in unknown:
                x_cycles[index] += 1

        # registers holding x, kept up to date as values land
        unknown_bits = {}
        unknown = set()

        def land(code, v):
            if value[code] == v:
                return
            value[code] = v
            if code in owners:
                touched.add(code)
                was = "x" in unknown_bits.get(code, "") or "z" in unknown_bits.get(code, "")
                now = "x" in v or "z" in v
                unknown_bits[code] = v
                if was != now:
                    for index in owners[code]:
                        count = unknown_count[index] + (1 if now else -1)
                        unknown_count[index] = count
                        if count:
                            unknown.add(index)
                        else:
                            unknown.discard(index)

        unknown_count = [0] * len(names)
        for code in owners:
            unknown_bits[code] = "x"
            for index in owners[code]:
                unknown_count[index] += 1
                unknown.add(index)

        def finish_step():
            rise = False
            for code, v in pending:
                if code == clock and v == "1" and value[clock] == "0":
                    rise = True
            if rise:
                sample()
            for code, v in pending:
                land(code, v)
            pending.clear()

        for line in stream:
            c = line[:1]
            if c == "#":
                finish_step()
                time = int(line[1:])
            elif c in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code in watched:
                    pending.append((code, c.lower()))
            elif c in "bB":
                words = line[1:].split()
                if len(words) != 2:
                    break
                bits, code = words
                if code in watched:
                    pending.append((code, bits.lower()))
            elif c in "rR":
                continue
        finish_step()

    if cycles < MIN_CYCLES:
        fail(f"{cycles} rising edges of {CLOCK} in the dump, at least {MIN_CYCLES} expected")

    rows = []
    out = []
    out.append(f"dump {path}")
    out.append(f"core cycles {cycles}, simulated time {time * tick:.3f} ns")
    out.append("")

    # memory ports
    out.append("memory ports, fraction of core cycles")
    out.append(f"{'use':<18} {'instance':<44} {'port':<10} {'high':>8} {'x':>8}")
    summary = {}
    for use, _ in USES:
        for scope in by_use[use]:
            local = scope.path[len(DUT) + 1:]
            columns = list(RAM_PORTS[scope.kind])
            if scope.kind == "ila_ram_1rw_256x32":
                columns.append("en&&wr_en")
                counts = ram_counts[scope.path]
            else:
                counts = ram_counts[scope.path][:2]
            for port, (high, unknown_n) in zip(columns, counts):
                out.append(f"{use:<18} {local:<44} {port:<10} {high / cycles:8.4f} {unknown_n / cycles:8.4f}")
                rows.append([use, local, port, 1, cycles, high / cycles, unknown_n / cycles])
                total = summary.setdefault((use, port), [0, 0, 0])
                total[0] += high
                total[1] += unknown_n
                total[2] += 1
    out.append("")
    out.append("memory ports by use, mean over the use's eight macros")
    out.append(f"{'use':<18} {'port':<10} {'high':>8} {'x':>8}")
    for (use, port), (high, unknown_n, count) in summary.items():
        out.append(f"{use:<18} {port:<10} {high / cycles / count:8.4f} {unknown_n / cycles / count:8.4f}")
        rows.append([use, "all", port, 1, cycles, high / cycles / count, unknown_n / cycles / count])
    never = [f"{scope.path[len(DUT) + 1:]}.{port}" for scope in rams
             for port, counts in zip(RAM_PORTS[scope.kind], ram_counts[scope.path]) if counts[0] == 0]
    out.append("")

    # clock gates
    out.append("clock gates, fraction of core cycles")
    out.append(f"{'instance':<44} {'port':<10} {'high':>8} {'x':>8}")
    for scope in gates:
        local = scope.path[len(DUT) + 1:]
        for port, (high, unknown_n) in zip(GATE_PORTS, ram_counts[scope.path][:2]):
            out.append(f"{local:<44} {port:<10} {high / cycles:8.4f} {unknown_n / cycles:8.4f}")
            rows.append(["clock gate", local, port, 1, cycles, high / cycles, unknown_n / cycles])
    out.append("")

    # register groups
    intervals = cycles - 1
    groups = {}
    for index, instance in enumerate(names):
        groups.setdefault(group_of(instance), []).append(index)
    out.append("registers, fraction of core cycles in which at least one register changes")
    out.append(f"{'group':<32} {'instance':<44} {'bits':>6} {'change':>8} {'x':>8}")
    for group in sorted(groups):
        label = group_label(group)
        members = groups[group]
        for index in members:
            instance = names[index]
            local = instance[len(DUT) + 1:] or "dut"
            bits = sum(width for _, _, _, width in instances[instance])
            out.append(f"{label:<32} {local:<44} {bits:6d} {changes[index] / intervals:8.4f} "
                       f"{x_cycles[index] / cycles:8.4f}")
            rows.append([label, local, "registers", bits, cycles, changes[index] / intervals,
                         x_cycles[index] / cycles])
    out.append("")
    out.append("register groups: a group changes in a cycle when any of its instances does")
    out.append(f"{'group':<32} {'path':<28} {'bits':>6} {'change':>8}")
    for group in sorted(groups):
        label = group_label(group)
        bits = sum(width for index in groups[group] for _, _, _, width in instances[names[index]])
        fraction = group_changes[group] / intervals
        out.append(f"{label:<32} {group:<28} {bits:6d} {fraction:8.4f}")
        rows.append([label, group, "group", bits, cycles, fraction, ""])
    out.append("")

    if never:
        out.append("memory ports never high: " + ", ".join(never))
    if missing:
        out.append("register names from the rtl with no variable in the dump: " + ", ".join(missing))

    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.text:
        Path(args.text).write_text(text)
    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["use", "instance", "port_or_group", "bits", "cycles", "high_fraction", "x_fraction"])
            for row in rows:
                writer.writerow([f"{v:.6f}" if isinstance(v, float) else v for v in row])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    sub = parser.add_subparsers(dest="command", required=True)
    probe = sub.add_parser("probe")
    probe.add_argument("header")
    probe.add_argument("output")
    probe.add_argument("--dump", required=True)
    report = sub.add_parser("report")
    report.add_argument("vcd")
    report.add_argument("--text")
    report.add_argument("--csv")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    args.top_module = design["top"]
    files = [ROOT / f for f in design["files"]]
    registers, children = read_rtl(files)
    if args.command == "probe":
        write_probe(args, registers, children)
    else:
        measure(args, registers, children)


if __name__ == "__main__":
    main()
