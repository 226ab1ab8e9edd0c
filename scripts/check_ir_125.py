#!/usr/bin/env python3
import csv
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

NETS = ["VDD", "VSS"]
SCALE = 1.25  # peak-workload power over the power of the signoff run
LIMIT = 3.0  # % of the supply per rail at that power
MAP_COLUMNS = 300
MAP_WIDTH = 600

# Blue at no drop through cyan, green and yellow to red at the limit
RAMP = [(0, 0, 160), (0, 160, 255), (0, 200, 80), (255, 220, 0), (220, 0, 0)]
EMPTY = (60, 60, 60)
OVER = (255, 0, 255)


class CannotRun(Exception):
    pass


def finish(out, passed, text):
    line = f"{'PASS' if passed else 'FAIL'} ir_125: {text}"
    print(line)
    (out / "ir_125.txt").write_text(line + "\n")
    sys.exit(0 if passed else 1)


def read_report(folder):
    """The worst drop of each rail in % of the supply, and the supply in mV, from signoff's IR check."""
    path = folder / "report.json"
    if not path.is_file():
        raise CannotRun(f"no signoff report at {path}")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        raise CannotRun(f"{path} has no IR section; run signoff with its ir check")

    items = {item.get("name"): item for item in ir.get("items", [])}
    drops = {}
    for net in NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            raise CannotRun(f"the IR section of {path} has no drop of {net}")
        if item.get("status") not in ("pass", "fail"):
            raise CannotRun(f"signoff could not measure {net}: {item.get('text')}")
        found = re.match(r"([-+.\deE]+) % \(at most [-+.\deE]+\), ([-+.\deE]+) mV at (\S+)", item.get("text", ""))
        if not found:
            raise CannotRun(f"cannot read the drop of {net} from '{item.get('text')}'")
        drops[net] = (float(found[1]), float(found[2]), found[3])

    # The item text is rounded, and the figures are not. Both come from the rail with the larger drop.
    figures = ir.get("figures", {})
    try:
        percent = float(figures["ir_drop_pct"]["value"])
        millivolts = float(figures["ir_drop_mv"]["value"])
    except (KeyError, TypeError, ValueError):
        raise CannotRun(f"the IR section of {path} has no ir_drop_pct and ir_drop_mv figures")
    if percent <= 0:
        raise CannotRun(f"the IR section of {path} gives no drop at all")
    return drops, 100.0 * millivolts / percent


def read_drops(path, net, supply):
    """(x, y, drop in mV) of every row of one rail's voltage file."""
    if not path.is_file():
        raise CannotRun(f"no voltage file at {path}")
    points = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"cannot read the row {row} of {path}")
            points.append((x, y, 1e3 * volts if net == "VSS" else supply - 1e3 * volts))
    if not points:
        raise CannotRun(f"{path} holds no voltages")
    return points


def colour(share):
    if share > 1.0:
        return OVER
    position = max(share, 0.0) * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    part = position - low
    return tuple(round(a + (b - a) * part) for a, b in zip(RAMP[low], RAMP[low + 1]))


def draw_map(points, net, supply, worst, path):
    """Each pixel shows the largest drop within it, times SCALE, against the limit. Pixels are about
    as large as the spacing of the points, and a colour bar from no drop to the limit runs along
    the bottom."""
    x0, x1 = min(p[0] for p in points), max(p[0] for p in points)
    y0, y1 = min(p[1] for p in points), max(p[1] for p in points)
    span = max(x1 - x0, y1 - y0, 1e-9)
    spacing = math.sqrt(max(x1 - x0, 1e-9) * max(y1 - y0, 1e-9) / len(points))
    columns = max(2, min(MAP_COLUMNS, round(span / spacing)))
    step = span / (columns - 1)
    width = round((x1 - x0) / step) + 1
    height = round((y1 - y0) / step) + 1
    cells = {}
    for x, y, drop in points:
        key = (round((x - x0) / step), round((y - y0) / step))
        cells[key] = max(cells.get(key, -math.inf), drop)

    limit = LIMIT / 100.0 * supply
    rows = []
    for row in range(height):
        y = height - 1 - row
        rows.append([colour(SCALE * cells[(x, y)] / limit) if (x, y) in cells else EMPTY for x in range(width)])
    rows.append([(255, 255, 255)] * width)
    rows += [[colour(x / max(width - 1, 1)) for x in range(width)]] * max(2, height // 10)

    picture = path.with_suffix(".ppm")
    with open(picture, "w") as stream:
        stream.write(f"P3\n{width} {len(rows)}\n255\n")
        for row in rows:
            stream.write(" ".join(f"{r} {g} {b}" for r, g, b in row) + "\n")
    # ImageMagick reads a percent sign in a caption as an escape, so it is doubled
    caption = f"{net} drop x {SCALE:g}: worst {SCALE * worst:.2f} % of {supply / 1e3:.2f} V, bar 0 to {LIMIT:g} %"
    command = ["convert", str(picture), "-filter", "point", "-resize", f"{MAP_WIDTH}x", "-background", "white",
               "-gravity", "north", "-splice", "0x20", "-font", "DejaVu-Sans", "-pointsize", "13",
               "-annotate", "+0+3", caption.replace("%", "%%"), str(path)]
    try:
        made = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise CannotRun(f"cannot run ImageMagick's convert: {error}")
    finally:
        picture.unlink()
    if made.returncode != 0:
        raise CannotRun(f"cannot write {path}: {made.stderr.strip()}")


def main():
    out = Path(os.environ.get("CHECK_OUT", "build/checks"))
    out.mkdir(parents=True, exist_ok=True)
    for name in ["ir_125.txt"] + [f"ir_{net.lower()}.png" for net in NETS]:
        (out / name).unlink(missing_ok=True)
    folder = Path(os.environ.get("SIGNOFF_OUT") or "build/signoff/organetto_gsp")

    try:
        drops, supply = read_report(folder)
        print(f"signoff run: {folder}, supply {supply / 1e3:.3f} V")
        for net in NETS:
            percent, millivolts, place = drops[net]
            print(f"  {net}: {percent:.4g} % ({millivolts:.3g} mV) at the workload's power, at {place}; "
                  f"x {SCALE:g} = {SCALE * percent:.3f} % (limit {LIMIT:g} %)")
            points = read_drops(folder / "ir" / f"{net}.voltage.csv", net, supply)
            # The voltage file holds every pin of the rail and signoff counts only logic cells and
            # macros, so the file may show more drop than the report, never less.
            mapped = max(point[2] for point in points)
            if mapped < 0.99 * millivolts - 0.01:
                raise CannotRun(f"{net}.voltage.csv shows at most {mapped:.3g} mV, less than the report's "
                                f"{millivolts:.3g} mV, so it is from another run")
            draw_map(points, net, supply, percent, out / f"ir_{net.lower()}.png")
            print(f"  map: {out / f'ir_{net.lower()}.png'}, {len(points)} points, at most {mapped:.3g} mV")
    except CannotRun as error:
        finish(out, False, str(error))

    worst = max(NETS, key=lambda net: drops[net][0])
    figure = SCALE * drops[worst][0]
    text = ", ".join(f"{net} {SCALE * drops[net][0]:.2f} %" for net in NETS)
    finish(out, figure <= LIMIT, f"{text} of the supply at {SCALE:g} times the workload power (limit {LIMIT:g} % per rail)")


if __name__ == "__main__":
    main()
