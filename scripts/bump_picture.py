#!/usr/bin/env python3
"""Draws the bump map over the block outline and its M9 straps, as a PNG."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

M9 = (90, 0)
COLOURS = {"outline": 0x404040, "M9": 0xc8c8c8, "VDD": 0xd03030, "VSS": 0x3050d0, "text": 0x000000}


def read_bumps(path):
    die = None
    bumps = []
    in_table = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = re.match(r"# Die ([0-9.]+) x ([0-9.]+) um\.", line)
        if found:
            die = (float(found.group(1)), float(found.group(2)))
        elif re.match(r"#\s+bump\s+net\s+x\s+y\s*$", line):
            in_table = True
        elif in_table and line.startswith("#"):
            found = re.match(r"#\s+(R\d+C\d+)\s+(VDD|VSS)\s+([0-9.]+)\s+([0-9.]+)\s*$", line)
            if not found:
                raise ValueError(f"{path}:{number}: not a bump line: {line}")
            bumps.append((found.group(1), found.group(2), float(found.group(3)), float(found.group(4))))
        elif in_table:
            break
    if die is None or not bumps:
        raise ValueError(f"{path} has no die size or no bump table")
    return die, bumps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bump_map", type=Path)
    parser.add_argument("gds", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width in um")
    arguments = parser.parse_args()

    die, bumps = read_bumps(arguments.bump_map)

    # M9 STRAPS FROM THE LAYOUT
    source = db.Layout()
    source.read(str(arguments.gds))
    if len(source.top_cells()) != 1:
        raise ValueError(f"{arguments.gds} has {len(source.top_cells())} top cells")
    straps = db.Region(source.top_cell().begin_shapes_rec(source.layer(*M9)))
    straps.merge()

    # PICTURE LAYOUT
    layout = db.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell("bumps")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
    top.shapes(layers["outline"]).insert(db.DBox(0, 0, die[0], die[1]))
    top.shapes(layers["M9"]).insert(straps)
    half = arguments.pad / 2.0
    for name, net, x, y in bumps:
        top.shapes(layers[net]).insert(db.DBox(x - half, y - half, x + half, y + half))
        label = db.DText(f"{name} {net}", db.DTrans(db.DVector(x - half, y + half + 1.0)))
        label.size = 3.0
        top.shapes(layers["text"]).insert(label)

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "3")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(name) + 1}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = {"outline": 1, "M9": 0, "VDD": 1, "VSS": 1, "text": 1}[name]
        properties.width = {"outline": 1, "M9": 1, "VDD": 3, "VSS": 3, "text": 1}[name]
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(-10, -10, die[0] + 10, die[1] + 10))
    view.save_image(str(arguments.png), 1600, int(1600 * (die[1] + 20) / (die[0] + 20)))
    print(f"{arguments.png}: {len(bumps)} bumps over {die[0]} x {die[1]} um, {straps.count()} M9 straps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
