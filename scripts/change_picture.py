#!/usr/bin/env python3
"""Picture of a metal-only change, drawn from the changed layout's DEF: the
wires of the nets that the change routed anew, coloured by layer, over the
outlines of the spare cells (filled where the change uses them) and of the
other cells that those nets reach."""
import argparse
import re
import sys

from PIL import Image, ImageDraw

LAYER_COLOURS = {
    "M1": (150, 150, 150), "M2": (60, 120, 255), "M3": (0, 190, 120), "M4": (230, 160, 0),
    "M5": (220, 60, 60), "M6": (170, 60, 200), "M7": (0, 180, 200),
}


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"END {name}", start)]


def wires(body, units):
    """Yield (layer, x0, y0, x1, y1) in um for every routed segment of one net."""
    for statement in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        tokens = statement.split(";")[0]
        layer = tokens.split()[0] if tokens.split() else ""
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", tokens):
            last = points[-1] if points else (None, None)
            px = last[0] if x == "*" else float(x) / units
            py = last[1] if y == "*" else float(y) / units
            points.append((px, py))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            yield layer, x0, y0, x1, y1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the change script's report, with its 'route:' line")
    parser.add_argument("--scale", type=float, default=30.0)
    parser.add_argument("--lef", action="append", default=[], help="cell library LEF, for the cells' sizes")
    parser.add_argument("def_file")
    parser.add_argument("png")
    options = parser.parse_args()

    names = None
    for line in open(options.report):
        match = re.match(r"route: \d+ nets touched: (.*)$", line)
        if match:
            names = set(match.group(1).split())
    if not names:
        sys.exit("change_picture: no 'route:' line in the report")

    text = open(options.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = section(text, "NETS")
    segments = []
    reached = set()
    found = set()
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", nets, re.S):
        name, body = match.groups()
        if name not in names:
            continue
        found.add(name)
        segments.extend(wires(body, units))
        reached.update(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", body.split("+ ROUTED")[0]))
    if found != names:
        sys.exit(f"change_picture: {len(names - found)} nets missing from the DEF, first {sorted(names - found)[0]}")
    if not segments:
        sys.exit("change_picture: the nets have no wires")

    # cells: spares of the clusters that the change touches, and the cells its nets reach
    masters = {}
    for lef in options.lef:
        for match in re.finditer(r"MACRO (\S+)\s.*?SIZE (\S+) BY (\S+)", open(lef).read(), re.S):
            masters[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not masters:
        sys.exit("change_picture: no cell sizes; give the library LEF with --lef")
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                             section(text, "COMPONENTS")):
        name, master, x, y = match.groups()
        if name.startswith(("spare_bridge_", "spare_crossings_")) or name in reached:
            cells.append((name, master, int(x) / units, int(y) / units))

    xs = [value for segment in segments for value in (segment[1], segment[3])]
    ys = [value for segment in segments for value in (segment[2], segment[4])]
    left, right = min(xs) - 2, max(xs) + 2
    bottom, top = min(ys) - 2, max(ys) + 2
    scale = options.scale
    image = Image.new("RGB", (int((right - left) * scale), int((top - bottom) * scale)), (255, 255, 255))
    draw = ImageDraw.Draw(image)

    def at(x, y):
        return ((x - left) * scale, (top - y) * scale)

    for name, master, x, y in cells:
        if master not in masters:
            sys.exit(f"change_picture: no size for {master}")
        width, height = masters[master]
        used = not name.startswith("spare_") or name in reached
        box = [at(x, y + height), at(x + width, y)]
        draw.rectangle(box, outline=(80, 80, 80), fill=(255, 220, 220) if used else None)
    for layer, x0, y0, x1, y1 in segments:
        colour = LAYER_COLOURS.get(layer, (0, 0, 0))
        draw.line([at(x0, y0), at(x1, y1)], fill=colour, width=max(1, int(scale * 0.06)))
    legend_y = 5
    for layer, colour in LAYER_COLOURS.items():
        draw.rectangle([5, legend_y, 25, legend_y + 10], fill=colour)
        draw.text((30, legend_y - 1), layer, fill=(0, 0, 0))
        legend_y += 14
    image.save(options.png)
    print(f"change_picture: {len(found)} nets, {len(segments)} segments, window {left:.1f} {bottom:.1f} "
          f"{right:.1f} {top:.1f} um, {len(cells)} cells drawn")


if __name__ == "__main__":
    main()
