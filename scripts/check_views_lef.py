#!/usr/bin/env python3
"""Reads the block's LEF abstract back against its netlists, timing models, pin plan and bump map."""

import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
METALS = [f"M{index}" for index in range(1, 10)]
EDGE_LAYER = {"top": "pin_layer_ns", "bottom": "pin_layer_ns", "left": "pin_layer_ew", "right": "pin_layer_ew"}

# Half a pin pitch of slack on the planned range, because place_pins centres pins on tracks
RANGE_SLACK = 0.05
SNAP = 0.0005

failures = []


def report(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} views_lef: {text}")
    if not passed:
        failures.append(text)


def some(items, count=6):
    items = list(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def read_settings(settings):
    script = """source {SETTINGS}
foreach name {die_width die_height max_routing_layer pin_layer_ns pin_layer_ew} {
  puts "setting $name [set ::gsp::$name]"
}
puts "setting supply_only_layers [join $::gsp::supply_only_layers { }]"
foreach entry $::gsp::pins {
  lassign $entry edge names from to
  puts "pins $edge $from $to [join $names { }]"
}
""".replace("SETTINGS", str(settings))
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    plan = []
    for line in output.splitlines():
        kind, rest = line.split(" ", 1)
        if kind == "setting":
            name, value = rest.split(" ", 1)
            values[name] = value
        else:
            edge, low, high, *names = rest.split()
            plan.append((edge, float(low), float(high), names))
    return values, plan


def read_lef(path):
    """The subset of LEF that write_abstract_lef writes. Any other statement is an error."""
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    context = []
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = context[-1] if context else None
        if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and where is None:
            continue
        if words == ["UNITS"] and where is None:
            context.append("UNITS")
        elif words[:2] == ["DATABASE", "MICRONS"] and where == "UNITS":
            continue
        elif words == ["END", "UNITS"] and where == "UNITS":
            context.pop()
        elif words[0] == "MACRO" and len(words) == 2 and where is None:
            macro = {"name": words[1], "size": None}
            context.append("MACRO")
        elif words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and where == "MACRO":
            continue
        elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY" and where == "MACRO":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2 and where == "MACRO":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            context.append(("PIN", words[1]))
        elif words[0] == "DIRECTION" and len(words) == 2 and isinstance(where, tuple):
            pin["direction"] = words[1]
        elif words[0] == "USE" and len(words) == 2 and isinstance(where, tuple):
            pin["use"] = words[1]
        elif words[0] == "SHAPE" and isinstance(where, tuple):
            continue
        elif words == ["PORT"] and isinstance(where, tuple):
            context.append("PORT")
            layer = None
        elif words == ["END"] and where in ("PORT", "OBS"):
            context.pop()
        elif words[0] == "END" and len(words) == 2 and isinstance(where, tuple) and where[1] == words[1]:
            context.pop()
        elif words == ["OBS"] and where == "MACRO":
            context.append("OBS")
            layer = None
        elif words[0] == "LAYER" and len(words) == 2 and where in ("PORT", "OBS"):
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and where in ("PORT", "OBS") and layer:
            box = tuple(float(value) for value in words[1:])
            if where == "PORT":
                pin["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif words[0] == "END" and len(words) == 2 and where == "MACRO" and words[1] == macro["name"]:
            context.pop()
        elif words == ["END", "LIBRARY"] and where is None:
            context.append("DONE")
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if context != ["DONE"]:
        raise ValueError(f"{path}: ends inside {context[-1] if context else 'the file'} without END LIBRARY")
    if macro is None or macro["size"] is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro, pins, obstructions


def read_netlist_ports(path, module):
    """Port declarations of the module, bit by bit, up to its first net or instance."""
    ports = {}
    inside = False
    with path.open() as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|assign|endmodule)\b", line) or re.match(r"\s*\w+\s+\\?\S+\s*\(", line):
                break
    if not ports:
        raise ValueError(f"{path}: no port declarations of module {module}")
    return ports


def read_liberty(path, cell_name):
    """Signal pins with their directions, and supply pins, of one cell of a Liberty file."""
    stack = []
    types = {}
    pins = {}
    supplies = set()
    buses = {}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        opened = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        attribute = re.match(r'^(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;?$', line)
        statement = re.match(r'^(\w+)\s*\(.*\)\s*;$', line)
        if opened:
            stack.append([opened.group(1), opened.group(2), {}])
            if stack[-1][0] == "type" and len(stack) == 2:
                types[opened.group(2)] = stack[-1][2]
        elif line == "}":
            if not stack:
                raise ValueError(f"{path}:{number}: '}}' closes nothing")
            kind, name, values = stack.pop()
            in_cell = len(stack) >= 2 and stack[1][0] == "cell" and stack[1][1] == cell_name
            if kind == "pin" and in_cell:
                pins[name] = values.get("direction")
                if stack[-1][0] == "bus":
                    buses.setdefault(stack[-1][1], []).append(name)
            elif kind == "pg_pin" and in_cell:
                supplies.add(name)
            elif kind == "bus" and in_cell and name not in buses:
                buses[name] = []
                bus_type = types.get(values.get("bus_type", "").strip('"'), {})
                low, high = sorted((int(bus_type.get("bit_from", 0)), int(bus_type.get("bit_to", 0))))
                for bit in range(low, high + 1):
                    pins[f"{name}[{bit}]"] = values.get("direction")
        elif attribute and stack:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
        elif statement and stack:
            continue
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if stack:
        raise ValueError(f"{path}: ends inside {stack[-1][0]}")
    if not pins:
        raise ValueError(f"{path}: no pins of cell {cell_name}")
    return pins, supplies


def planned_range(name, plan):
    # The last entry that matches wins, as in the flow's pin placement
    chosen = None
    for edge, low, high, patterns in plan:
        if any(pattern == name or fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            chosen = (edge, low, high)
    return chosen


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    touching = []
    if abs(x0) < SNAP:
        touching.append(("left", (y0 + y1) / 2))
    if abs(x1 - width) < SNAP:
        touching.append(("right", (y0 + y1) / 2))
    if abs(y0) < SNAP:
        touching.append(("bottom", (x0 + x1) / 2))
    if abs(y1 - height) < SNAP:
        touching.append(("top", (x0 + x1) / 2))
    return touching


def inside(point, box):
    return box[0] - SNAP <= point[0] <= box[2] + SNAP and box[1] - SNAP <= point[1] <= box[3] + SNAP


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > SNAP and \
        min(first[3], second[3]) - max(first[1], second[1]) > SNAP


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--bump-map", type=Path, required=True)
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--supply-netlist", type=Path, help="the netlist with supply ports")
    parser.add_argument("--liberty", type=Path, action="append", default=[],
                        help="a timing model of the block, whose pins must be the LEF's")
    parser.add_argument("--module", default="organetto_gsp")
    arguments = parser.parse_args()

    # INPUTS
    try:
        settings, plan = read_settings(arguments.settings)
        macro, pins, obstructions = read_lef(arguments.lef)
        ports = read_netlist_ports(arguments.netlist, arguments.module)
        supply_ports = read_netlist_ports(arguments.supply_netlist, arguments.module) if arguments.supply_netlist else None
        sources = tomllib.loads(arguments.bump_map.read_text())["power"]["sources"]
        models = {path: read_liberty(path, arguments.module) for path in arguments.liberty}
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError, tomllib.TOMLDecodeError) as error:
        report(False, f"cannot read the inputs: {error}")
        return 1
    width, height = float(settings["die_width"]), float(settings["die_height"])

    # OUTLINE
    report(macro["name"] == arguments.module, f"macro {macro['name']}")
    size = macro["size"]
    report(abs(size[0] - width) < SNAP and abs(size[1] - height) < SNAP,
           f"size {size[0]:g} x {size[1]:g} um against the die of {width:g} x {height:g} um")

    # PINS AGAINST THE NETLIST
    signals = {name: pin for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    other = sorted(set(pins) - set(signals) - set(supplies))
    report(not other, f"pins of another use: {some(other)}" if other else "every pin is a signal or a supply")
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    report(not missing and not extra,
           f"{len(missing)} ports without a pin ({some(missing)}), {len(extra)} pins without a port ({some(extra)})"
           if missing or extra else f"{len(signals)} signal pins match the netlist's ports")
    turned = sorted(name for name in set(ports) & set(signals)
                    if signals[name]["direction"] != ports[name].upper())
    report(not turned, f"direction differs from the netlist: {some(turned)}" if turned
           else "every pin has the netlist's direction")

    if supply_ports is not None:
        expected = {name: pin["direction"].lower() for name, pin in pins.items()}
        differ = sorted(name for name in set(expected) | set(supply_ports) if expected.get(name) != supply_ports.get(name))
        report(not differ, f"{arguments.supply_netlist.name}: ports that differ from the LEF's pins: {some(differ)}" if differ
               else f"{arguments.supply_netlist.name} has the LEF's {len(pins)} pins, supplies included")

    # PINS AGAINST THE TIMING MODELS
    for path, (model_pins, model_supplies) in models.items():
        missing = sorted(set(signals) - set(model_pins))
        extra = sorted(set(model_pins) - set(signals))
        turned = sorted(name for name in set(signals) & set(model_pins)
                        if (model_pins[name] or "").upper() != signals[name]["direction"])
        report(not missing and not extra and not turned,
               f"{path.name}: {len(missing)} LEF pins missing ({some(missing)}), {len(extra)} pins not in the LEF "
               f"({some(extra)}), {len(turned)} of another direction ({some(turned)})"
               if missing or extra or turned else f"{path.name} has the LEF's {len(signals)} signal pins and directions")
        report(model_supplies == set(supplies),
               f"{path.name}: supply pins {', '.join(sorted(model_supplies)) or 'none'}, "
               f"the LEF's are {', '.join(sorted(supplies))}"
               if model_supplies != set(supplies) else f"{path.name} has the supply pins {', '.join(sorted(supplies))}")

    # PINS AGAINST THE PLAN
    wrong_edge, wrong_layer, off_range, unplanned = [], [], [], []
    for name, pin in sorted(signals.items()):
        planned = planned_range(name, plan)
        if planned is None:
            unplanned.append(name)
            continue
        edge, low, high = planned
        layers = {layer for layer, _ in pin["shapes"]}
        touching = [found for _, box in pin["shapes"] for found in edge_of(box, width, height)]
        if not touching or any(found[0] != edge for found in touching):
            wrong_edge.append(f"{name} ({'/'.join(sorted({found[0] for found in touching})) or 'inside'}, planned {edge})")
        elif not low - RANGE_SLACK <= touching[0][1] <= high + RANGE_SLACK:
            off_range.append(f"{name} at {touching[0][1]:.3f} (planned {low:g} to {high:g})")
        if layers != {settings[EDGE_LAYER[edge]]}:
            wrong_layer.append(f"{name} on {'/'.join(sorted(layers)) or 'nothing'} (planned {settings[EDGE_LAYER[edge]]})")
    report(not unplanned, f"pins with no range in the plan: {some(unplanned)}" if unplanned
           else "every signal pin has a range in the plan")
    report(not wrong_edge, f"pins off their planned edge: {some(wrong_edge)}" if wrong_edge
           else "every signal pin is on its planned edge")
    report(not wrong_layer, f"pins off their planned layer: {some(wrong_layer)}" if wrong_layer
           else f"north and south pins on {settings['pin_layer_ns']}, east and west pins on {settings['pin_layer_ew']}")
    report(not off_range, f"pins outside their planned range: {some(off_range)}" if off_range
           else "every signal pin lies within its planned range")

    # SUPPLY PINS UNDER THE BUMPS
    supply_layers = settings["supply_only_layers"].split()
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = supplies.get(net)
        if pin is None or pin["use"] != use:
            report(False, f"no {net} pin of use {use}")
            continue
        straps = [box for layer, box in pin["shapes"] if layer == "M9"]
        stray = sorted({layer for layer, _ in pin["shapes"]} - set(supply_layers))
        report(not stray, f"{net} pin shapes on {some(stray)}" if stray
               else f"{net} pin shapes only on {' and '.join(supply_layers)}")
        points = [tuple(point[1:]) for point in sources.get(net, []) if point[0] == "M9"]
        uncovered = [f"({x:g}, {y:g})" for x, y in points if not any(inside((x, y), box) for box in straps)]
        if not points:
            report(False, f"the bump map has no M9 points for {net}")
        elif uncovered:
            report(False, f"{len(uncovered)} of {len(points)} {net} bump points off the M9 pin: {some(uncovered)}")
        else:
            report(True, f"{len(straps)} M9 {net} pin shapes cover all {len(points)} {net} bump points")

    if "VDD" in supplies and "VSS" in supplies:
        shorts = [(layer, box) for layer, box in supplies["VDD"]["shapes"]
                  if any(layer == other_layer and overlap(box, other) for other_layer, other in supplies["VSS"]["shapes"])]
        report(not shorts, f"{len(shorts)} VDD pin shapes overlap VSS pin shapes, the first on {shorts[0][0]}" if shorts
               else "no VDD pin shape overlaps a VSS pin shape")

    # OBSTRUCTIONS
    used = METALS[:METALS.index(settings["max_routing_layer"]) + 1] + supply_layers
    open_layers = [layer for layer in used
                   if not any(box[0] <= SNAP and box[1] <= SNAP and box[2] >= width - SNAP and box[3] >= height - SNAP
                              for box in obstructions.get(layer, []))]
    report(not open_layers, f"layers not blocked over the whole outline: {some(open_layers)}" if open_layers
           else f"{used[0]} to {used[-1]} blocked over the whole outline")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
