import argparse
import sys
from collections import Counter
from dataclasses import dataclass, field
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


@dataclass
class Pin:
    direction: str = "-"
    use: str = "-"
    shapes: list = field(default_factory=list)  # (layer, rectangle)


@dataclass
class Macro:
    name: str = ""
    macro_class: str = "-"
    size: tuple = None
    origin: tuple = (Decimal(0), Decimal(0))
    pins: dict = field(default_factory=dict)
    obstructions: list = field(default_factory=list)
    release: str = ""
    placed: dict = None  # instance: (cell, x, y, orientation) of the macros inside


@dataclass
class Difference:
    text: str
    move: tuple = None  # (kind, name, from, to) where the difference is a move


@dataclass
class Listed:
    kind: str
    name: str
    start: tuple
    end: tuple
    reason: str
    where: str
    used: bool = False


# NUMBERS AND SHAPES
# Coordinates are kept as decimals, so that 1041.5 and 1041.50 compare equal and a shift by
# 0.48 um is exact.
def numbers(words, where):
    try:
        return tuple(Decimal(word) for word in words)
    except InvalidOperation:
        raise LefError(f"{where}: not a number in {' '.join(words)}")


def rectangle(words, where):
    if len(words) != 4:
        raise LefError(f"{where}: a rectangle takes four numbers, not {' '.join(words)}")
    x1, y1, x2, y2 = numbers(words, where)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def show(values):
    return " ".join(format(value.normalize(), "f") for value in values)


def read_lines(path, empty=False):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    if not empty and not any(line.strip() for line in lines):
        raise LefError(f"{path} is empty")
    return lines


# LEF
def read_lef(path):
    macro = None
    closed = False
    block = None
    pin = None
    pin_name = None
    layer = None
    for index, line in enumerate(read_lines(path), 1):
        where = f"{path}:{index}"
        words = line.split("#", 1)[0].split()
        if words and words[-1] == ";":
            words.pop()
        if not words:
            continue
        keyword = words[0]
        shape = keyword == "RECT" and len(words) == 5 and layer is not None

        if block == "port":
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif shape:
                pin.shapes.append((layer, rectangle(words[1:], where)))
            elif words == ["END"]:
                block = "pin"
            else:
                raise LefError(f"{where}: unparsed line in PORT of pin {pin_name}: {line.strip()}")
        elif block == "pin":
            if keyword in ("DIRECTION", "USE") and len(words) == 2:
                setattr(pin, keyword.lower(), words[1])
            elif keyword.startswith("ANTENNA"):
                pass
            elif words == ["PORT"]:
                block = "port"
                layer = None
            elif words == ["END", pin_name]:
                block = None
            else:
                raise LefError(f"{where}: unparsed line in pin {pin_name}: {line.strip()}")
        elif block == "obs":
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif shape:
                macro.obstructions.append((layer, rectangle(words[1:], where)))
            elif words == ["END"]:
                block = None
            else:
                raise LefError(f"{where}: unparsed line in OBS: {line.strip()}")

        elif keyword == "MACRO" and len(words) == 2:
            if macro is not None:
                raise LefError(f"{where}: a second MACRO, the abstract must hold one")
            macro = Macro(name=words[1])
        elif macro is None or closed:
            continue
        elif keyword == "CLASS":
            macro.macro_class = " ".join(words[1:])
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro.size = numbers([words[1], words[3]], where)
        elif keyword == "ORIGIN" and len(words) == 3:
            macro.origin = numbers(words[1:], where)
        elif keyword in ("FOREIGN", "SYMMETRY", "SITE"):
            pass
        elif keyword == "PIN" and len(words) == 2:
            pin_name = words[1]
            if pin_name in macro.pins:
                raise LefError(f"{where}: pin {pin_name} given twice")
            pin = macro.pins[pin_name] = Pin()
            block = "pin"
        elif words == ["OBS"]:
            block = "obs"
            layer = None
        elif words == ["END", macro.name]:
            closed = True
        else:
            raise LefError(f"{where}: unparsed line in MACRO {macro.name}: {line.strip()}")

    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if not closed:
        raise LefError(f"{path}: ends inside MACRO {macro.name}")
    if macro.size is None:
        raise LefError(f"{path}: MACRO {macro.name} has no SIZE")
    return macro


def move_pin(path, name, shift, out):
    dx = numbers([shift], "--move-pin")[0]
    inside = False
    moved = 0
    lines = []
    for index, line in enumerate(read_lines(path), 1):
        words = line.split()
        if words[:2] == ["PIN", name]:
            inside = True
        elif words[:2] == ["END", name]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = rectangle(words[1:5], f"{path}:{index}")
            indent = line[:len(line) - len(line.lstrip())]
            line = f"{indent}RECT  {show((x1 + dx, y1, x2 + dx, y2))} ;"
            moved += 1
        lines.append(line)
    if not moved:
        raise LefError(f"{path}: no RECT of pin {name}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"compare_lef: pin {name} moved by {show([dx])} um ({moved} RECT lines) in {out}")


# DEF
# The fixed macros inside the block, from the COMPONENTS of its routed DEF, in microns. The
# memory macros are fixed there, and so are the spare modules, whose kit cells are left out.
def read_def(path):
    placed = {}
    units = None
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    with handle:
        for index, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = numbers(words[3:4], f"{path}:{index}")[0]
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-" and "FIXED" in words and not words[2].startswith("sg13g2_"):
                if units is None:
                    raise LefError(f"{path}: COMPONENTS before UNITS")
                at = words.index("FIXED")
                if words[at + 1] != "(" or words[at + 4] != ")":
                    raise LefError(f"{path}:{index}: unparsed placement: {line.strip()}")
                x, y = (value / units for value in numbers(words[at + 2:at + 4], f"{path}:{index}"))
                placed[words[1].replace("\\", "")] = (words[2], x, y, words[at + 5])
    if not inside:
        raise LefError(f"{path}: no COMPONENTS")
    if not placed:
        raise LefError(f"{path}: no fixed macro in COMPONENTS")
    return placed


def move_macro(path, name, shift, out):
    dx = numbers([shift], "--move-macro")[0]
    units = None
    moved = 0
    with open(path) as source, open(out, "w") as handle:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = Decimal(words[3])
            elif words[:2] == ["-", name.replace("[", "\\[").replace("]", "\\]")] and "FIXED" in words:
                at = words.index("FIXED")
                x = int(words[at + 2]) + int(dx * units)
                line = line.replace(f"FIXED ( {words[at + 2]} ", f"FIXED ( {x} ", 1)
                moved += 1
            handle.write(line)
    if moved != 1:
        raise LefError(f"{path}: {moved} fixed placements of {name}")
    print(f"compare_lef: macro {name} moved by {show([dx])} um in {out}")


# TABLE
def write_table(macro, release, sources, out):
    lines = [f"# Generated by scripts/compare_lef.py --write-table from {sources}. Do not edit by hand.",
             f"release {release}", f"macro {macro.name}", f"class {macro.macro_class}",
             f"size {show(macro.size)}", f"origin {show(macro.origin)}"]
    for name, pin in macro.pins.items():
        lines.append(f"pin {name} {pin.direction} {pin.use}")
        lines += [f"  {layer} {show(shape)}" for layer, shape in pin.shapes]
    lines += [f"obs {layer} {show(shape)}" for layer, shape in macro.obstructions]
    for name, (cell, x, y, orientation) in (macro.placed or {}).items():
        lines.append(f"placed {name} {cell} {show((x, y))} {orientation}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    shapes = sum(len(pin.shapes) for pin in macro.pins.values())
    print(f"compare_lef: {len(macro.pins)} pins, {shapes} shapes, {len(macro.obstructions)} obstructions, "
          f"{len(macro.placed or {})} macros of release {release} in {out}")


def read_table(path):
    macro = Macro()
    pin = None
    for index, line in enumerate(read_lines(path), 1):
        where = f"{path}:{index}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if line.startswith(" ") and pin is not None and len(words) == 5:
            pin.shapes.append((keyword, rectangle(words[1:], where)))
        elif keyword == "macro" and len(words) == 2:
            macro.name = words[1]
        elif keyword == "class" and len(words) > 1:
            macro.macro_class = " ".join(words[1:])
        elif keyword == "size" and len(words) == 3:
            macro.size = numbers(words[1:], where)
        elif keyword == "origin" and len(words) == 3:
            macro.origin = numbers(words[1:], where)
        elif keyword == "pin" and len(words) == 4 and words[1] not in macro.pins:
            pin = macro.pins[words[1]] = Pin(words[2], words[3])
        elif keyword == "obs" and len(words) == 6:
            macro.obstructions.append((words[1], rectangle(words[2:], where)))
        elif keyword == "placed" and len(words) == 6:
            macro.placed = macro.placed or {}
            macro.placed[words[1]] = (words[2], *numbers(words[3:5], where), words[5])
        elif keyword == "release" and len(words) > 1:
            macro.release = " ".join(words[1:])
        else:
            raise LefError(f"{where}: unparsed line: {line.strip()}")
    if not macro.name or macro.size is None or not macro.release:
        raise LefError(f"{path}: no release, macro name or size")
    return macro


# ALLOWED MOVES
# One move a line: pin or macro, its name, the lower left corner before and after, and the
# reason. A pin's corner is that of the moved shape, a macro's its placement.
def read_moves(path):
    listed = []
    for index, line in enumerate(read_lines(path, empty=True), 1):
        where = f"{path}:{index}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 7 or words[0] not in ("pin", "macro"):
            raise LefError(f"{where}: a move is pin or macro, name, from x y, to x y and a reason: {line.strip()}")
        start = numbers(words[2:4], where)
        end = numbers(words[4:6], where)
        listed.append(Listed(words[0], words[1], start, end, " ".join(words[6:]), where))
    return listed


# COMPARISON
def compare_shapes(owner, reference, new, kind=None, name=None):
    differences = []
    for layer in dict.fromkeys(layer for layer, _ in reference + new):
        before = Counter(shape for shape_layer, shape in reference if shape_layer == layer)
        after = Counter(shape for shape_layer, shape in new if shape_layer == layer)
        removed = list((before - after).elements())
        added = list((after - before).elements())

        # A shape of unchanged width and height is taken as moved, to the nearest such shape.
        unmatched = []
        for shape in removed:
            same = [other for other in added if other[2] - other[0] == shape[2] - shape[0]
                    and other[3] - other[1] == shape[3] - shape[1]]
            if not same:
                unmatched.append(shape)
                continue
            target = min(same, key=lambda other: abs(other[0] - shape[0]) + abs(other[1] - shape[1]))
            added.remove(target)
            offset = (target[0] - shape[0], target[1] - shape[1])
            move = (kind, name, shape[:2], target[:2]) if kind else None
            differences.append(Difference(
                f"{owner} {layer}: shape {show(shape)} moved by {show(offset)} to {show(target)}", move))

        for shape, target in zip(unmatched, added):
            differences.append(Difference(f"{owner} {layer}: shape {show(shape)} changed to {show(target)}"))
        for shape in unmatched[len(added):]:
            differences.append(Difference(f"{owner} {layer}: shape {show(shape)} removed"))
        for shape in added[len(unmatched):]:
            differences.append(Difference(f"{owner} {layer}: shape {show(shape)} added"))
    return differences


def compare_placed(reference, new):
    differences = []
    for name, (cell, x, y, orientation) in reference.items():
        other = new.get(name)
        if other is None:
            differences.append(Difference(f"missing macro {name}"))
            continue
        if other[0] != cell:
            differences.append(Difference(f"macro {name} is {other[0]}, was {cell}"))
        if other[3] != orientation:
            differences.append(Difference(f"macro {name} orientation {other[3]}, was {orientation}"))
        if other[1:3] != (x, y):
            offset = (other[1] - x, other[2] - y)
            differences.append(Difference(f"macro {name} moved by {show(offset)} to {show(other[1:3])}",
                                          ("macro", name, (x, y), other[1:3])))
    differences += [Difference(f"extra macro {name}") for name in new if name not in reference]
    return differences


def compare(reference, new):
    differences = []
    if new.name != reference.name:
        differences.append(f"macro {new.name}, was {reference.name}")
    if new.macro_class != reference.macro_class:
        differences.append(f"class {new.macro_class}, was {reference.macro_class}")
    if new.size != reference.size:
        differences.append(f"size {show(new.size)}, was {show(reference.size)}")
    if new.origin != reference.origin:
        differences.append(f"origin {show(new.origin)}, was {show(reference.origin)}")

    for name, pin in reference.pins.items():
        other = new.pins.get(name)
        if other is None:
            differences.append(f"missing pin {name}")
            continue
        if other.direction != pin.direction:
            differences.append(f"pin {name} direction {other.direction}, was {pin.direction}")
        if other.use != pin.use:
            differences.append(f"pin {name} use {other.use}, was {pin.use}")
        differences += compare_shapes(f"pin {name}", pin.shapes, other.shapes, "pin", name)
    differences += [f"extra pin {name}" for name in new.pins if name not in reference.pins]

    differences += compare_shapes("obstruction", reference.obstructions, new.obstructions)
    if reference.placed is not None:
        differences += compare_placed(reference.placed, new.placed)
    return [item if isinstance(item, Difference) else Difference(item) for item in differences]


# A listed move lets exactly that move pass. A listed move that did not happen fails, so that
# the list keeps only the moves of the layout that it stands beside.
def judge(differences, listed):
    failures = []
    for difference in differences:
        entry = None
        if difference.move is not None:
            kind, name, start, end = difference.move
            entry = next((item for item in listed if not item.used and (item.kind, item.name, item.start, item.end)
                          == (kind, name, start, end)), None)
        if entry is None:
            failures.append(difference.text)
            print(difference.text)
        else:
            entry.used = True
            print(f"listed {difference.text} ({entry.where}: {entry.reason})")
    for item in listed:
        if not item.used:
            text = f"listed move of {item.kind} {item.name} from {show(item.start)} to {show(item.end)} not found ({item.where})"
            failures.append(text)
            print(text)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", metavar="DEF")
    parser.add_argument("--moves", metavar="LIST")
    parser.add_argument("--release", metavar="NUMBER")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write-table", metavar="OUT")
    mode.add_argument("--table", metavar="TABLE")
    mode.add_argument("--move-pin", nargs=3, metavar=("NAME", "DX", "OUT"))
    mode.add_argument("--move-macro", nargs=3, metavar=("NAME", "DX", "OUT"))
    args = parser.parse_args()

    try:
        if args.write_table:
            if not args.release or not args.def_file:
                raise LefError("--write-table takes --release and --def")
            macro = read_lef(args.lef)
            macro.placed = read_def(args.def_file)
            write_table(macro, args.release, f"{args.lef} and {args.def_file} of release {args.release}", args.write_table)
            return 0
        if args.move_pin:
            move_pin(args.lef, *args.move_pin)
            return 0
        if args.move_macro:
            if not args.def_file:
                raise LefError("--move-macro takes --def")
            move_macro(args.def_file, *args.move_macro)
            return 0
        reference = read_table(args.table)
        new = read_lef(args.lef)
        if reference.placed is not None:
            if not args.def_file:
                raise LefError(f"{args.table} holds macro placements, which take --def")
            new.placed = read_def(args.def_file)
        listed = read_moves(args.moves) if args.moves else []
    except LefError as error:
        print(f"compare_lef: {error}", file=sys.stderr)
        return 2

    failures = judge(compare(reference, new), listed)
    if failures:
        print(f"FAIL lef: {len(failures)} differences")
        return 1
    shapes = sum(len(pin.shapes) for pin in reference.pins.values())
    macros = f", {len(reference.placed)} macros" if reference.placed is not None else ""
    moves = f", {len(listed)} listed move{'s' if len(listed) > 1 else ''}" if listed else ""
    print(f"PASS lef: {len(reference.pins)} pins, {shapes} shapes, {len(reference.obstructions)} obstructions{macros} "
          f"as in release {reference.release}{moves}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
