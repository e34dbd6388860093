#!/usr/bin/env python3
"""Routes of chosen nets from one DEF spliced into another.

usage: splice_def.py BASE.def ROUTES.def NETS.txt OUT.def MOVED.txt

Each net named in NETS.txt (one a line, brackets escaped or not) takes its NETS entry from
ROUTES.def, which must hold it as a regular net, routed unless it has one pin left. Every other
net that ROUTES.def holds routed with other wires than BASE.def takes its entry too, and is
listed in MOVED.txt. Every other line of BASE.def is kept.
"""

import re
import sys


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    first = body.index(";") + 1
    entries = {}
    order = []
    for block in body[first:].split(";")[:-1]:
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            raise SystemExit("splice_def: unreadable NETS entry: %s" % block.strip()[:80])
        key = name.group(1).replace("\\", "")
        entries[key] = block + ";"
        order.append(key)
    return start, first, end, entries, order


def main():
    base_path, routes_path, nets_path, out_path, moved_path = sys.argv[1:6]
    base = open(base_path).read()
    routes = open(routes_path).read()
    wanted = [line.strip().replace("\\", "") for line in open(nets_path) if line.strip()]
    start, first, end, base_entries, order = net_entries(base)
    _, _, _, route_entries, _ = net_entries(routes)
    for name in wanted:
        if name not in base_entries:
            raise SystemExit("splice_def: %s is not in %s" % (name, base_path))
        entry = route_entries.get(name)
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry.split("+")[0])) if entry else 0
        if entry is None or ("ROUTED" not in entry and pins > 1):
            raise SystemExit("splice_def: %s has no route in %s" % (name, routes_path))
        base_entries[name] = entry
    moved = []
    for name, entry in route_entries.items():
        if name in wanted or name not in base_entries or "ROUTED" not in entry:
            continue
        if " ".join(entry.split()) != " ".join(base_entries[name].split()):
            base_entries[name] = entry
            moved.append(name)
    with open(moved_path, "w") as handle:
        handle.write("".join(name + "\n" for name in moved))
    body = base[start:start + first] + "".join(base_entries[name] for name in order)
    with open(out_path, "w") as handle:
        handle.write(base[:start] + body + base[end:])
    print("splice_def: %d of %d nets take their routes from %s, and %d neighbours that the router moved"
          % (len(wanted), len(order), routes_path, len(moved)))


if __name__ == "__main__":
    main()
