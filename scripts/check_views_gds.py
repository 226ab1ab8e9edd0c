#!/usr/bin/env python3
"""Reads the block's GDS back in KLayout: its top cell, its size and what stands for each SRAM macro."""

import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
SNAP = 0.0005

failures = []


def report(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} views_gds: {text}")
    if not passed:
        failures.append(text)


def read_settings(settings):
    script = """source {SETTINGS}
puts "die $::gsp::die_width $::gsp::die_height"
dict for {master size} $::gsp::macro_size {
  puts "size $master [join $size { }]"
}
dict for {slot placement} $::gsp::macros {
  lassign $placement master key orientation x y
  puts "slot $slot $master $orientation $x $y"
}
""".replace("SETTINGS", str(settings))
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    die, sizes, slots = None, {}, []
    for line in output.splitlines():
        words = line.split()
        if words[0] == "die":
            die = (float(words[1]), float(words[2]))
        elif words[0] == "size":
            sizes[words[1]] = (float(words[2]), float(words[3]), int(words[4]))
        else:
            slots.append((words[1], words[2], words[3], float(words[4]), float(words[5])))
    return die, sizes, slots


def lower_left(instance, width):
    # A macro mirrored about the y axis (DEF MY) keeps its origin at its east side
    transform = instance.dcplx_trans
    if transform.is_mirror() and abs(transform.angle - 180.0) < 1e-6:
        return "MY", transform.disp.x - width, transform.disp.y
    if not transform.is_mirror() and abs(transform.angle) < 1e-6:
        return "R0", transform.disp.x, transform.disp.y
    return str(transform), transform.disp.x, transform.disp.y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--top", default="organetto_gsp")
    arguments = parser.parse_args()

    # INPUTS
    try:
        die, sizes, slots = read_settings(arguments.settings)
        if not arguments.gds.is_file():
            raise OSError(f"{arguments.gds} does not exist")
        layout = db.Layout()
        layout.read(str(arguments.gds))
    except (OSError, RuntimeError, subprocess.CalledProcessError) as error:
        report(False, f"cannot read the inputs: {error}")
        return 1

    # TOP CELL
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != arguments.top:
        report(False, f"top cells {', '.join(cell.name for cell in tops) or 'none'}, expected {arguments.top} alone")
        return 1
    top = tops[0]
    box = top.dbbox()
    report(abs(box.left) < SNAP and abs(box.bottom) < SNAP
           and abs(box.right - die[0]) < SNAP and abs(box.top - die[1]) < SNAP,
           f"top cell {top.name} spans ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um, "
           f"the die is {die[0]:g} x {die[1]:g} um")

    # SRAM MACROS
    # The kit's SRAM macros have no layout, so the GDS holds a cell of each macro's name at its
    # planned place and orientation. The check says what each cell holds.
    for master, (width, height, count) in sizes.items():
        cell = layout.cell(master)
        if cell is None:
            report(False, f"no cell {master}")
            continue
        placed = [lower_left(instance, width) for instance in top.each_inst() if instance.cell.name == master]
        planned = [(orientation, x, y) for _, name, orientation, x, y in slots if name == master]
        unmatched = [f"{orientation} ({x:g}, {y:g})" for orientation, x, y in planned
                     if not any(found[0] == orientation and abs(found[1] - x) < SNAP and abs(found[2] - y) < SNAP
                                for found in placed)]
        report(len(placed) == count and not unmatched,
               f"{master}: {len(placed)} of {count} placed, planned places without one: {', '.join(unmatched)}"
               if unmatched or len(placed) != count else f"{master}: {count} placed at their planned places")
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        content = "empty, no shapes and no subcells" if shapes == 0 and cell.child_cells() == 0 else \
            f"{shapes} shapes and {cell.child_cells()} subcells"
        print(f"NOTE views_gds: {master} ({width:g} x {height:g} um) is {content}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
