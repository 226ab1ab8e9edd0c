#!/usr/bin/env python3
"""Track use by signal wires and by the supply grid, per layer, over the macro channels and the
pass-through band of a routed DEF."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class CheckError(Exception):
    pass


def settings():
    names = ("core_x0 core_y0 core_x1 core_y1 centre_y0 centre_y1 tag_0_x tag_1_x tag_width "
             "line_0_x line_1_x line_width line_y bank_top macros")
    script = f"source {ROOT}/flow/settings.tcl\nforeach v {{{names}}} {{puts \"$v=[set ::gsp::$v]\"}}\n"
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = dict(line.split("=", 1) for line in text.splitlines() if "=" in line)
    return values


def regions(values):
    number = {key: float(value) for key, value in values.items() if key != "macros"}
    areas = {
        "pass-through band": (number["core_x0"], number["centre_y0"], number["core_x1"], number["centre_y1"]),
        "centre channel": (number["tag_0_x"] + number["tag_width"], number["centre_y0"], number["tag_1_x"], number["centre_y1"]),
        "line-buffer channel": (number["line_0_x"] + number["line_width"], number["line_y"], number["line_1_x"], number["core_y1"]),
    }
    # Bank channels: the gaps of 10 to 30 um between neighbouring banks along the south edge
    banks = []
    for match in re.finditer(r"(bank_\d+) \{fakeram_256x64 \S+ (\S+) ([\d.]+) ([\d.]+)\}", values["macros"]):
        banks.append(float(match.group(3)))
    banks.sort()
    width = 16.72
    channels = 0
    for left, right in zip(banks, banks[1:]):
        if 10.0 <= right - (left + width) <= 30.0:
            channels += 1
            areas[f"bank channel {channels}"] = (left + width, number["core_y0"], right, number["bank_top"])
    if channels != 4:
        raise CheckError(f"found {channels} bank channels, expected 4")
    return areas


def read_lef(path):
    layers = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and words[1] in LAYERS and words[1] not in layers:
            layer = words[1]
            layers[layer] = {}
        elif layer and words[:1] == ["DIRECTION"]:
            layers[layer]["direction"] = words[1]
        elif layer and words[:1] == ["PITCH"]:
            layers[layer]["pitch"] = float(words[1])
        elif layer and words[:1] == ["WIDTH"] and "width" not in layers[layer]:
            layers[layer]["width"] = float(words[1])
        elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    for name in LAYERS:
        if not {"direction", "pitch", "width"} <= set(layers.get(name, {})):
            raise CheckError(f"{path}: no direction, pitch and width for {name}")
    return layers


def clip(x0, y0, x1, y1, box):
    bx0, by0, bx1, by1 = box
    cx0, cy0, cx1, cy1 = max(min(x0, x1), bx0), max(min(y0, y1), by0), min(max(x0, x1), bx1), min(max(y0, y1), by1)
    return (cx0, cy0, cx1, cy1) if cx0 <= cx1 and cy0 <= cy1 else None


def read_def(path, areas, layers):
    text = Path(path).read_text()
    unit_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not unit_match:
        raise CheckError(f"{path}: no UNITS line")
    scale = float(unit_match.group(1))
    signal = {area: {layer: 0.0 for layer in LAYERS} for area in areas}
    grid = {area: {layer: 0.0 for layer in LAYERS} for area in areas}
    for section, table in (("SPECIALNETS", grid), ("NETS", signal)):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not match:
            raise CheckError(f"{path}: no {section} section")
        body = match.group(1)
        segments = 0
        for routed in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+\s+)?(?:\+ SHAPE \w+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", body):
            layer, width, points = routed.group(1), routed.group(2), routed.group(3)
            if layer not in LAYERS:
                continue
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            previous = None
            for x, y in coords:
                if previous is not None:
                    x = previous[0] if x == "*" else float(x) / scale
                    y = previous[1] if y == "*" else float(y) / scale
                else:
                    x, y = float(x) / scale, float(y) / scale
                if previous is not None:
                    segments += 1
                    wide = float(width) / scale if width else layers[layer]["width"]
                    horizontal = abs(y - previous[1]) < 1e-9
                    for area, box in areas.items():
                        part = clip(previous[0], previous[1], x, y, box)
                        if part is None:
                            continue
                        if section == "NETS":
                            along = part[2] - part[0] if horizontal else part[3] - part[1]
                            if (layers[layer]["direction"] == "HORIZONTAL") == horizontal:
                                table[area][layer] += along
                        else:
                            # Cross-section of a strap that runs along the layer's direction
                            if (layers[layer]["direction"] == "HORIZONTAL") == horizontal:
                                along = part[2] - part[0] if horizontal else part[3] - part[1]
                                table[area][layer] += along * wide
                previous = (x, y)
        if segments == 0:
            raise CheckError(f"{path}: no routed segment in {section}")
    return signal, grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="technology LEF")
    options = parser.parse_args()
    try:
        layers = read_lef(options.lef)
        areas = regions(settings())
        signal, grid = read_def(options.def_file, areas, layers)
    except (CheckError, OSError, subprocess.CalledProcessError) as error:
        print(f"track_use: FAIL, {error}")
        sys.exit(1)
    print("area\tlayer\tdirection\tsignal tracks used (%)\tgrid share of the cross-section (%)")
    for area, (x0, y0, x1, y1) in areas.items():
        for layer in LAYERS:
            horizontal = layers[layer]["direction"] == "HORIZONTAL"
            length, across = (x1 - x0, y1 - y0) if horizontal else (y1 - y0, x1 - x0)
            tracks = across / layers[layer]["pitch"]
            used = 100.0 * signal[area][layer] / (tracks * length)
            share = 100.0 * grid[area][layer] / (across * length)
            print(f"{area}\t{layer}\t{layers[layer]['direction'].lower()}\t{used:.1f}\t{share:.1f}")


if __name__ == "__main__":
    main()
