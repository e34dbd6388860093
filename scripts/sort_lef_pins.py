#!/usr/bin/env python3
"""A LEF abstract with its PIN blocks in name order, so that two abstracts whose writers list the
pins in another order can be compared line by line.

usage: sort_lef_pins.py IN.lef OUT.lef
"""

import re
import sys


def main():
    lines = open(sys.argv[1]).read().split("\n")
    head, pins, tail = [], {}, []
    index = 0
    while index < len(lines):
        match = re.match(r"\s*PIN\s+(\S+)", lines[index])
        if match:
            name = match.group(1)
            end = index
            while not re.match(r"\s*END\s+%s\s*$" % re.escape(name), lines[end]):
                end += 1
                if end == len(lines):
                    raise SystemExit("sort_lef_pins: PIN %s has no END" % name)
            if name in pins:
                raise SystemExit("sort_lef_pins: PIN %s twice" % name)
            pins[name] = lines[index:end + 1]
            index = end + 1
            continue
        (tail if pins else head).append(lines[index])
        index += 1
    if not pins:
        raise SystemExit("sort_lef_pins: no PIN in %s" % sys.argv[1])
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(head + [line for name in sorted(pins) for line in pins[name]] + tail))
    print("sort_lef_pins: %d pins" % len(pins))


if __name__ == "__main__":
    main()
