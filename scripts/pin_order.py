import argparse
import os
import re
import sys

SIDES = ["north", "south", "west", "east"]
ALONG = {"north": "west to east", "south": "west to east", "west": "north to south", "east": "north to south"}
# A pin this close to an edge of the die (in um) lies on that edge.
EDGE_BAND = 1.0


# DEF
# Offset of a point of a pin's shape from its placement, turned by the pin's orientation.
def turn(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and section):
        sys.exit(f"pin_order: {path} has no DESIGN, UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+(?:(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\S+\s+)*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not (shape and place):
            sys.exit(f"pin_order: pin {name.group(1)} has no placed shape in {path}")
        layer = shape.group(1)
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        dx, dy = turn((x0 + x1) / 2, (y0 + y1) / 2, place.group(3))
        x = (int(place.group(1)) + dx) / scale
        y = (int(place.group(2)) + dy) / scale
        pins.append({"name": name.group(1), "layer": layer, "x": x, "y": y})
    return design.group(1), box, pins


def side_of(pin, box):
    xmin, ymin, xmax, ymax = box
    if pin["y"] >= ymax - EDGE_BAND:
        return "north"
    if pin["y"] <= ymin + EDGE_BAND:
        return "south"
    if pin["x"] <= xmin + EDGE_BAND:
        return "west"
    return "east"


def order_by_side(box, pins):
    sides = {side: [] for side in SIDES}
    for pin in pins:
        side = side_of(pin, box)
        pin["at"] = pin["x"] if side in ("north", "south") else pin["y"]
        sides[side].append(pin)
    for side, members in sides.items():
        members.sort(key=lambda pin: pin["at"], reverse=side in ("west", "east"))
    return sides


# RUNS
# Pins that continue one bus in order, on one layer or alternating between two, share a row.
def bus_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def continues(run, pin):
    last = run["pins"][-1]
    base, bit = bus_bit(pin["name"])
    last_base, last_bit = bus_bit(last["name"])
    if bit is None or last_bit is None or base != last_base or abs(bit - last_bit) != 1:
        return False
    count = len(run["pins"])
    if count == 1:
        return True
    return bit - last_bit == run["step"] and run["layers"][count % len(run["layers"])] == pin["layer"]


def runs_of(members):
    runs = []
    for pin in members:
        if runs and continues(runs[-1], pin):
            run = runs[-1]
            if len(run["pins"]) == 1:
                run["step"] = bus_bit(pin["name"])[1] - bus_bit(run["pins"][0]["name"])[1]
                if pin["layer"] != run["layers"][0]:
                    run["layers"].append(pin["layer"])
            run["pins"].append(pin)
        else:
            runs.append({"pins": [pin], "step": None, "layers": [pin["layer"]]})
    return runs


# TABLES
def number(value):
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


def run_names(run):
    first, last = run["pins"][0]["name"], run["pins"][-1]["name"]
    if len(run["pins"]) == 1:
        return first
    base, low = bus_bit(first)
    return f"{base}[{low}:{bus_bit(last)[1]}]"


def run_pitch(run):
    spacings = [abs(b["at"] - a["at"]) for a, b in zip(run["pins"], run["pins"][1:])]
    if not spacings:
        return ""
    low, high = number(min(spacings)), number(max(spacings))
    return low if low == high else f"{low} to {high}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            mark = "*" if index == 0 else " "
            lines.append(f"   {mark} - {cell}".rstrip())
    return lines


def write_tables(design, source, sides, out):
    title = f"Pin order of {design}"
    lines = [title, "=" * len(title), ""]
    lines += [
        f"The signal pins of ``{design}`` in the order in which its layout places them: from west to",
        "east along the north and south edges, and from north to south along the west and east",
        "edges. A bus range such as ``name[0:9]`` lists its bits in that order, from the first index",
        "to the last. A row with two layers alternates between them, starting with the first.",
        "Positions are distances along the edge from the die's lower left corner, and pitches the",
        "spacing between neighbouring pins of a row, both in um.",
        "",
        "This file is generated by ``scripts/pin_order.py`` from",
        f"``{source}``. The floorplan check reads these tables when it is",
        "asked to hold the layout to them.",
        "",
    ]
    summary = []
    for side in SIDES:
        members = sides[side]
        if members:
            layers = ", ".join(sorted({pin["layer"] for pin in members}))
            summary.append([side, str(len(members)), ALONG[side], layers])
    lines += list_table(["side", "pins", "order", "layers"], summary) + [""]

    for side in SIDES:
        members = sides[side]
        if not members:
            continue
        heading = side.capitalize()
        lines += [heading, "-" * len(heading), ""]
        rows = []
        index = 1
        for run in runs_of(members):
            count = len(run["pins"])
            order = str(index) if count == 1 else f"{index} to {index + count - 1}"
            rows.append([order, f"``{run_names(run)}``", ", ".join(run["layers"]),
                         number(run["pins"][0]["at"]), run_pitch(run)])
            index += count
        lines += list_table(["order", "pins", "layers", "first at", "pitch"], rows) + [""]

    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("out")
    args = parser.parse_args()

    design, box, pins = read_def(args.def_path)
    if not pins:
        sys.exit(f"pin_order: no signal pins in {args.def_path}")
    source = os.path.normpath(args.def_path)
    if os.path.isabs(source) and source.startswith(os.getcwd() + os.sep):
        source = os.path.relpath(source)
    sides = order_by_side(box, pins)
    write_tables(design, source, sides, args.out)
    print(f"pin_order: {design}, " + ", ".join(f"{len(sides[side])} {side}" for side in SIDES) + f", in {args.out}")


if __name__ == "__main__":
    main()
