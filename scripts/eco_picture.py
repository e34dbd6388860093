#!/usr/bin/env python3
"""Picture of an ECO's area: the cells in a window, the changed cells and the spare cells that the
ECO uses picked out, and the wires of the nets that it routed anew, as SVG.

usage: eco_picture.py DEF OUT.svg --lef LEF [--lef LEF ...] --area X1 Y1 X2 Y2
                      --changed PATTERN [...] --new PATTERN [...] --net NAME [...]
"""

import argparse
import fnmatch
import re

LAYER_COLOURS = {"Metal1": "#4060ff", "Metal2": "#e03030", "Metal3": "#20a020", "Metal4": "#d0a000", "Metal5": "#a040c0"}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, wanted_nets):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    wires = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head or head.group(1).replace("\\", "") not in wanted_nets:
            continue
        for routed in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            layer = routed.split()[0]
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", routed):
                last_x, last_y = points[-1] if points else (None, None)
                points.append((last_x if x == "*" else int(x) / units, last_y if y == "*" else int(y) / units))
            for start, end in zip(points, points[1:]):
                wires.append((layer, start, end))
            if len(points) == 1:
                wires.append((layer, points[0], points[0]))
    return components, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("svg")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True)
    parser.add_argument("--changed", nargs="*", default=[])
    parser.add_argument("--new", nargs="*", default=[])
    parser.add_argument("--net", nargs="*", default=[])
    parser.add_argument("--width", type=int, default=2400)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    components, wires = read_def(arguments.def_file, set(arguments.net))
    x1, y1, x2, y2 = arguments.area
    scale = arguments.width / (x2 - x1)
    height = int((y2 - y1) * scale)

    def box(x, y, width, size_y):
        return x1 <= x + width and x <= x2 and y1 <= y + size_y and y <= y2

    def place(x, y):
        return (x - x1) * scale, height - (y - y1) * scale

    shapes = ['<rect width="100%" height="100%" fill="white"/>']
    counts = {"changed": 0, "new": 0, "other": 0}
    for name, master, x, y, orient in components:
        width, size_y = sizes.get(master, (0.0, 0.0))
        if width == 0.0 or not box(x, y, width, size_y):
            continue
        if any(name == pattern or fnmatch.fnmatchcase(name, pattern) for pattern in arguments.new):
            fill, kind = "#ff2020", "new"
        elif any(name == pattern or fnmatch.fnmatchcase(name, pattern) for pattern in arguments.changed):
            fill, kind = "#2060ff", "changed"
        elif master.startswith("sg13g2_fill"):
            fill, kind = "#f4f4f4", "other"
        else:
            fill, kind = "#c8c8c8", "other"
        counts[kind] += 1
        left, top = place(x, y + size_y)
        shapes.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" stroke="#808080" stroke-width="0.5"/>'
                      % (left, top, width * scale, size_y * scale, fill))
    for layer, start, end in wires:
        colour = LAYER_COLOURS.get(layer, "#000000")
        (sx, sy), (ex, ey) = place(*start), place(*end)
        shapes.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>'
                      % (min(sx, ex) - 3, min(sy, ey) - 3, abs(ex - sx) + 6, abs(ey - sy) + 6, colour))
    legend = "used spare cells red, cells with a moved pin blue, rerouted nets by layer: " + ", ".join(
        "%s %s" % (layer, colour) for layer, colour in LAYER_COLOURS.items())
    with open(arguments.svg, "w") as handle:
        handle.write('<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">\n' % (arguments.width, height))
        handle.write("<!-- %s -->\n" % legend)
        handle.write("\n".join(shapes) + "\n</svg>\n")
    print("eco_picture: %d changed, %d used spare and %d other cells, %d wire segments of %d nets"
          % (counts["changed"], counts["new"], counts["other"], len(wires), len(arguments.net)))


if __name__ == "__main__":
    main()
