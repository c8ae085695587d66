#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

# The model and the block are timed by one timer on one netlist and its parasitics, so they agree to the
# tables' rounding, except that the model keeps only part of the RC delay of a long wire between a port
# and its first cell (3.5 ps at most on this block). The faults the check is for are larger: another
# corner's model (8 ps and more), delay arcs read without their derates (27 ps at the slow corner), a
# stale layout. 5 ps also stays under the 8 ps of hold uncertainty at the block's ports.
TOLERANCE_PS = 5.0

GROUPS = {
    "samples in": ("in_data",),
    "samples out": ("out_data",),
    "strobe": ("in_update",),
    "observation": ("obs_data", "obs_valid"),
    "peer links": ("peer_rx_data", "peer_rx_valid", "peer_rx_last", "peer_rx_ready",
                   "peer_tx_data", "peer_tx_valid", "peer_tx_last", "peer_tx_ready"),
    "register port": ("reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"),
    "scan": ("scan_in", "scan_out"),
}
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


class InputError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path.read_text(errors="replace")


# Liberty

def liberty_groups(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    words = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(words):
            name = words[position]
            if name == "}":
                position += 1
                return items
            following = words[position + 1] if position + 1 < len(words) else ""
            if following == ":":
                value = words[position + 2]
                position += 4 if words[position + 3:position + 4] == [";"] else 3
                items.append(("attribute", name, value.strip('"')))
            elif following == "(":
                end = words.index(")", position)
                arguments = [word.strip('"') for word in words[position + 2:end] if word != ","]
                position = end + 1
                if words[position:position + 1] == ["{"]:
                    position += 1
                    items.append(("group", name, arguments, group()))
                else:
                    position += 1 if words[position:position + 1] == [";"] else 0
                    items.append(("complex", name, arguments))
            else:
                raise InputError(f"{path}: cannot read the Liberty at '{name} {following}'")
        return items

    items = group()
    if len(items) != 1 or items[0][:2] != ("group", "library"):
        raise InputError(f"{path}: not one library group")
    return items[0][3]


def attributes(items):
    return {item[1]: item[2] for item in items if item[0] == "attribute"}


def numbers(arguments):
    return [float(value) for value in ",".join(arguments).split(",")]


def read_model(path):
    library = liberty_groups(read_text(path), path)
    templates = {}
    for item in library:
        if item[0] == "group" and item[1] == "lu_table_template":
            template = {entry[1]: (numbers(entry[2]) if entry[0] == "complex" else entry[2]) for entry in item[3]}
            templates[item[2][0]] = template
    cells = [item for item in library if item[0] == "group" and item[1] == "cell"]
    if len(cells) != 1:
        raise InputError(f"{path}: not one cell")

    def pins(items):
        for item in items:
            if item[0] == "group" and item[1] == "pin":
                yield item
            elif item[0] == "group" and item[1] == "bus":
                yield from pins(item[3])

    def table(group):
        template = templates.get(group[2][0], {}) if group[2] else {}
        rows = [entry for entry in group[3] if entry[0] == "complex"]
        found = {entry[1]: [numbers([row]) for row in entry[2]] for entry in rows}
        if "values" not in found:
            raise InputError(f"{path}: a table without values")
        axes = []
        for index in (1, 2):
            variable = template.get(f"variable_{index}")
            if variable:
                axes.append((variable, found.get(f"index_{index}", [template.get(f"index_{index}")])[0]))
        return axes, found["values"]

    model = {}
    for pin in pins(cells[0][3]):
        name = pin[2][0]
        arcs = []
        for item in pin[3]:
            if item[0] == "group" and item[1] == "timing":
                tables = {entry[1]: table(entry) for entry in item[3] if entry[0] == "group"}
                arcs.append((attributes(item[3]), tables))
        model[name] = {"attributes": attributes(pin[3]), "arcs": arcs}
    return model


def interpolate(x, points, values):
    if len(points) == 1:
        return values[0]
    k = min(max(bisect.bisect_left(points, x), 1), len(points) - 1)
    return values[k - 1] + (values[k] - values[k - 1]) * (x - points[k - 1]) / (points[k] - points[k - 1])


def lookup(table, conditions):
    axes, values = table
    if not axes:
        return values[0][0]
    if len(axes) == 1:
        return interpolate(conditions[axes[0][0]], axes[0][1], values[0])
    column = [interpolate(conditions[axes[1][0]], axes[1][1], row) for row in values]
    return interpolate(conditions[axes[0][0]], axes[0][1], column)


# timing run and constraints

def read_run(path):
    run = {"clocks": {}, "ports": {}}
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        try:
            if ended:
                raise ValueError
            if len(words) == 2 and words[0] in ("corner", "slew", "load"):
                run[words[0]] = words[1] if words[0] == "corner" else float(words[1])
            elif len(words) == 3 and words[0] == "clock":
                run["clocks"][words[1]] = float(words[2])
            elif len(words) == 5 and words[0] in ("input", "output") and words[2] in ("rise", "fall"):
                values = [None if word == "none" else float(word) for word in words[3:]]
                port = run["ports"].setdefault(words[1], {"direction": words[0]})
                port[words[2]] = values
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line '{line}'") from None
    if not ended:
        raise InputError(f"{path}: no end line, so the run stopped early")
    for key in ("corner", "slew", "load"):
        if key not in run:
            raise InputError(f"{path}: no {key} line")
    return run


def read_derates(path):
    derates = {"early": 1.0, "late": 1.0}
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] != ["set_timing_derate"] or "[" in line or {"-cell_check", "-net_delay", "-clock"} & set(words):
            continue
        for side in derates:
            if f"-{side}" in words:
                derates[side] = float(words[words.index(f"-{side}") + 1])
    return derates


def group_of(port):
    base = port.split("[")[0]
    for name, members in GROUPS.items():
        if base in members:
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="Compares a block's timing model with the block's own timing at one corner")
    parser.add_argument("--liberty", required=True, help="the block's timing model")
    parser.add_argument("--timing", required=True, help="the block's port timing at the model's corner")
    parser.add_argument("--sdc", required=True, help="the hand-off constraints, whose derates the chip puts on the model's delay arcs")
    args = parser.parse_args()

    try:
        model = read_model(args.liberty)
        run = read_run(args.timing)
        derates = read_derates(args.sdc)
        conditions = {"related_pin_transition": run["slew"], "constrained_pin_transition": run["slew"],
                      "input_net_transition": run["slew"]}
        rows = {}
        faults = []

        def compare(group, quantity, port, edge, model_value, block_value):
            if model_value is None or block_value is None:
                if model_value is not None or block_value is not None:
                    side = "the block" if block_value is None else "the model"
                    faults.append(f"{port} {edge} {quantity}: no timing in {side}")
                return
            rows.setdefault((group, quantity), []).append((abs(model_value - block_value), model_value, block_value, port, edge))

        left_out = set()
        for port, timing in sorted(run["ports"].items()):
            group = group_of(port)
            if group is None:
                left_out.add(port.split("[")[0])
                continue
            pin = model.get(port)
            if pin is None:
                raise InputError(f"{args.liberty}: no pin {port}")
            found = {}
            for arc_attributes, tables in pin["arcs"]:
                kind = arc_attributes.get("timing_type")
                period = run["clocks"].get(arc_attributes.get("related_pin"))
                if period is None:
                    raise InputError(f"{args.timing}: no clock {arc_attributes.get('related_pin')} for {port}")
                for edge in ("rise", "fall"):
                    if kind in CHECKS:
                        if (CHECKS[kind], edge) in found:
                            raise InputError(f"{args.liberty}: {port} has two {kind} arcs")
                        found[(CHECKS[kind], edge)] = lookup(tables[f"{edge}_constraint"], conditions)
                    elif kind == "rising_edge":
                        # early times stand in a second group of the arc, marked by an sdf_cond
                        side = "early" if "sdf_cond" in arc_attributes else "late"
                        load = run["load"] + float(pin["attributes"].get(f"{edge}_capacitance", pin["attributes"].get("capacitance", 0)))
                        value = lookup(tables[f"cell_{edge}"], conditions | {"total_output_net_capacitance": load})
                        found[(f"{side} clock-to-output", edge)] = value * derates[side]
                    else:
                        raise InputError(f"{args.liberty}: {port} has a {kind} arc, which the check cannot judge")
                if kind in CHECKS:
                    found["period"] = period
            for edge in ("rise", "fall"):
                first, second = timing.get(edge, (None, None))
                if timing["direction"] == "input":
                    if first is not None and "period" not in found:
                        faults.append(f"{port} {edge} setup: no timing in the model")
                    else:
                        setup = None if first is None else found["period"] - first
                        compare(group, "setup", port, edge, found.get(("setup", edge)), setup)
                    compare(group, "hold", port, edge, found.get(("hold", edge)), second)
                else:
                    compare(group, "late clock-to-output", port, edge, found.get(("late clock-to-output", edge)), first)
                    compare(group, "early clock-to-output", port, edge, found.get(("early clock-to-output", edge)), second)

        for name, pin in model.items():
            if group_of(name) and pin["arcs"] and name not in run["ports"]:
                faults.append(f"{name}: in the model, not in the timing run")
        missing = [group for group in GROUPS if not any(key[0] == group for key in rows)]
        if missing:
            raise InputError(f"no timing for the port group {', '.join(missing)}")
    except (InputError, KeyError, IndexError, ValueError) as error:
        print(f"model_check: error: {type(error).__name__ + ': ' if not isinstance(error, InputError) else ''}{error}",
              file=sys.stderr)
        return 2

    print(f"{Path(args.liberty).name} against {Path(args.timing).name} ({run['corner']}): slew {run['slew']:g} ps, "
          f"load {run['load']:g} fF, delay arcs derated {derates['early']:g} early and {derates['late']:g} late, "
          f"tolerance {TOLERANCE_PS:g} ps")
    print(f"{'group':14} {'quantity':22} {'arcs':>5} {'model':>9} {'block':>9} {'difference':>10}  worst at")
    failed = bool(faults)
    for (group, quantity), entries in rows.items():
        pick = min if quantity.startswith("early") else max
        model_worst = pick(entry[1] for entry in entries)
        block_worst = pick(entry[2] for entry in entries)
        worst = max(entries)
        failed |= worst[0] > TOLERANCE_PS
        print(f"{group:14} {quantity:22} {len(entries):5d} {model_worst:9.2f} {block_worst:9.2f} {worst[0]:10.2f}  "
              f"{worst[3]} {worst[4]}{'  over' if worst[0] > TOLERANCE_PS else ''}")
    for fault in faults[:10]:
        print(f"  {fault}")
    print(f"not compared: {', '.join(sorted(left_out)) or 'none'}")
    print(f"model_check: {'FAIL' if failed else 'PASS'} ({run['corner']})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
