#!/usr/bin/env python3
"""Power of a level split by unit and by cell class, from sign-off's per-instance power.

Reads sign-off's power/instances.tsv of a run and the level's final netlist, and writes a
table in reStructuredText (mW). Classes: clock buffers and gates, flops, hold cells, logic
and macros. An instance whose name carries its unit (u_name.) belongs to that unit; a cell
that synthesis or the layout flow named belongs to the unit of the named flops and macros
that it drives, found forward through the netlist, and a clock buffer to the unit of the
sinks below it. Where the named cells below belong to several units, the cell goes to
'shared'; where none is found, to 'unassigned'.

    power_breakdown.py --instances RUN/power/instances.tsv --netlist finish.v --out table.rst
            [--compare OTHER/power/instances.tsv --compare-netlist other.v]

The script fails when the table does not add up to the instances' total within 0.1%.
"""
import argparse
import collections
import re
import sys

CLASSES = ["clock buffers and gates", "flops", "hold cells", "logic", "macros"]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "Z", "ZN", "A_DOUT", "B_DOUT", "L_HI", "L_LO"}


def cell_class(name, cell):
    if cell.startswith("RM_"):
        return "macros"
    if "dfrbp" in cell or "dllrq" in cell or "dfbbp" in cell or "dlhq" in cell:
        return "flops"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp") or name.startswith("clkbuf") \
            or name.startswith("clkload") or re.search(r"clock_(buffer|feed|delay)", name):
        return "clock buffers and gates"
    if cell.startswith("sg13g2_dlygate"):
        return "hold cells"
    return "logic"


def own_unit(name):
    clean = name.replace("\\", "")
    if clean.startswith("u_") and "." in clean:
        return clean.split(".")[0]
    block = re.match(r"(u_group\d+)(_|$)", clean)
    if block:
        return block.group(1)
    return None


def read_netlist(path):
    """Instances with their cells, and for each net its driving instance and its loads."""
    cells = {}
    drives = collections.defaultdict(list)      # instance -> nets it drives
    loads = collections.defaultdict(list)       # net -> loading instances
    text = open(path).read()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "input", "output", "wire", "assign", "//")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in PIN.findall(pins):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUTS or pin.endswith("DOUT") or re.match(r"[AB]_DOUT", pin):
                drives[name].append(net)
            else:
                loads[net].append(name)
    return cells, drives, loads


def assign_units(cells, drives, loads):
    """Unit of each instance: its own, else that of the named instances it reaches."""
    unit = {}
    for name in cells:
        unit[name] = own_unit(name)
    memo = {}

    def reach(name, depth=0):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        if depth > 200:
            return memo[name]
        found = set()
        for net in drives.get(name, []):
            for load in loads.get(net, []):
                if unit.get(load):
                    found.add(unit[load])
                else:
                    found |= reach(load, depth + 1)
        memo[name] = frozenset(found)
        return memo[name]

    sys.setrecursionlimit(100000)
    result = {}
    for name in cells:
        if unit[name]:
            result[name] = unit[name]
            continue
        found = reach(name)
        if len(found) == 1:
            result[name] = next(iter(found))
        elif found:
            result[name] = "shared"
        else:
            result[name] = "unassigned"
    return result


def table(instances, netlist):
    cells, drives, loads = read_netlist(netlist)
    units = assign_units(cells, drives, loads)
    power = collections.defaultdict(float)
    counts = collections.defaultdict(int)
    total = 0.0
    for line in open(instances).read().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise SystemExit(f"power_breakdown: unparsed line in {instances}: {line!r}")
        name, cell = fields[0], fields[1]
        watts = float(fields[5])
        total += watts
        if watts == 0.0 and cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tiel", "sg13g2_tieh")):
            continue
        key = name.replace("\\", "")
        unit = units.get(key) or own_unit(key) or "unassigned"
        klass = cell_class(key, cell)
        power[(unit, klass)] += watts * 1e3
        counts[(unit, klass)] += 1
    return power, counts, total * 1e3


def render(power, counts, total, title, compare=None):
    units = sorted({u for u, _ in power} | ({u for u, _ in compare[0]} if compare else set()),
                   key=lambda u: -sum(power.get((u, c), 0.0) for c in CLASSES))
    lines = [title, "", ".. list-table::", "   :header-rows: 1", ""]
    header = ["unit"] + CLASSES + ["total"]
    lines.append("   * - " + "\n     - ".join(header))
    column = collections.defaultdict(float)
    summed = 0.0
    for unit in units:
        row = [unit]
        unit_total = 0.0
        for klass in CLASSES:
            value = power.get((unit, klass), 0.0)
            column[klass] += value
            unit_total += value
            cell = f"{value:.2f}"
            if compare:
                cell += f" ({compare[0].get((unit, klass), 0.0):.2f})"
            row.append(cell)
        summed += unit_total
        cell = f"{unit_total:.2f}"
        if compare:
            cell += f" ({sum(compare[0].get((unit, c), 0.0) for c in CLASSES):.2f})"
        row.append(cell)
        lines.append("   * - " + "\n     - ".join(row))
    row = ["all"] + [f"{column[c]:.2f}" + (f" ({sum(v for (u, k), v in compare[0].items() if k == c):.2f})" if compare else "")
                     for c in CLASSES] + [f"{summed:.2f}" + (f" ({compare[2]:.2f})" if compare else "")]
    lines.append("   * - " + "\n     - ".join(row))
    lines.append("")
    if abs(summed - total) > 0.001 * max(total, 1e-9):
        raise SystemExit(f"power_breakdown: the table adds up to {summed:.3f} mW, the instances to {total:.3f} mW")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="Power by unit and cell class (mW)")
    parser.add_argument("--compare")
    parser.add_argument("--compare-netlist")
    args = parser.parse_args()
    power, counts, total = table(args.instances, args.netlist)
    compare = None
    if args.compare:
        compare = table(args.compare, args.compare_netlist or args.netlist)
    text = render(power, counts, total, args.title, compare)
    with open(args.out, "w") as handle:
        handle.write(f".. Generated by scripts/power_breakdown.py from {args.instances}\n\n")
        handle.write(text)
    print(text)


if __name__ == "__main__":
    main()
