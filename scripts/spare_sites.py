#!/usr/bin/env python3
"""Picture of the spare clusters on the routed layout, drawn from the DEF:
macros, placement regions (green outline), spare cells, and registers shaded
by their distance to the nearest spare flip-flop (grey within 80% of the
reach, orange up to it, red beyond)."""
import argparse
import re
import sys

from PIL import Image, ImageDraw


def components(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)")
    for match in pattern.finditer(section):
        name, master, x, y = match.groups()
        yield name, master, int(x) / units, int(y) / units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reach", type=float, default=50.0)
    parser.add_argument("--scale", type=float, default=3.0)
    parser.add_argument("def_file")
    parser.add_argument("png")
    options = parser.parse_args()

    text = open(options.def_file).read()
    die = [float(value) for value in re.search(r"DIEAREA ([^;]+);", text).group(1).replace("(", " ")
           .replace(")", " ").split()]
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = [(die[i] / units, die[i + 1] / units) for i in range(0, len(die), 2)]
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    scale = options.scale

    def at(x, y):
        return (x * scale, (height - y) * scale)

    image = Image.new("RGB", (int(width * scale) + 1, int(height * scale) + 1), "white")
    draw = ImageDraw.Draw(image)
    if len(points) == 2:
        points = [(0, 0), (width, 0), (width, height), (0, height)]
    draw.polygon([at(x, y) for x, y in points], fill=(245, 245, 245), outline=(0, 0, 0))

    clusters = {}
    registers = []
    for name, master, x, y in components(text):
        if master.startswith("fakeram"):
            size = (16.72, 42.0) if master == "fakeram_256x64" else (16.72, 21.6)
            draw.rectangle([at(x, y + size[1]), at(x + size[0], y)], fill=(190, 200, 240))
        elif name.startswith("spare_"):
            cluster = re.match(r"spare_(\w+)_[a-z0-9]+_\d+$", name).group(1)
            clusters.setdefault(cluster, []).append((master, x, y))
        elif re.match(r"(SDF|DFF)", master):
            registers.append((x, y))

    if "\nREGIONS" in text:
        section = text[text.index("\nREGIONS"):text.index("END REGIONS")]
        for box in re.finditer(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            x0, y0, x1, y1 = (int(value) / units for value in box.groups())
            draw.rectangle([at(x0, y1), at(x1, y0)], outline=(0, 150, 0), width=2)

    reach = options.reach
    flops = [(x, y) for cells in clusters.values() for master, x, y in cells if re.match(r"(SDF|DFF)", master)]
    farthest = 0.0
    for x, y in registers:
        distance = min(abs(x - sx) + abs(y - sy) for sx, sy in flops) if flops else float("inf")
        farthest = max(farthest, distance)
        colour = (170, 170, 170) if distance <= 0.8 * reach else (240, 150, 0) if distance <= reach else (255, 0, 0)
        draw.point(at(x, y), fill=colour)
    for cells in clusters.values():
        for master, x, y in cells:
            left, top = at(x, y)
            draw.rectangle([left - 2, top - 2, left + 2, top + 2], fill=(200, 0, 0))

    image.save(options.png)
    print(f"{len(clusters)} clusters, {sum(len(c) for c in clusters.values())} spare cells, "
          f"{len(registers)} registers, farthest {farthest:.1f} um from a spare flip-flop, drawn to {options.png}")
    return 0 if clusters else 1


if __name__ == "__main__":
    sys.exit(main())
