#!/usr/bin/env python3
"""Failing setup paths of sign-off's timing facts, grouped by start and end register."""
import argparse
import re
import sys
from collections import defaultdict


def register(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"(u_lane|u_group|g_track|track)\d+", r"\1*", name)
    name = re.sub(r"\[\*\](\[\*\])+", "[*]", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts", nargs="+", help="sta.tsv files of the slow corner")
    parser.add_argument("--margin", type=float, default=0.0, help="list paths with less slack than this (ns)")
    parser.add_argument("--top", type=int, default=40)
    arguments = parser.parse_args()

    groups = defaultdict(lambda: [0, float("inf"), 0.0, ""])
    endpoints = {}
    read = 0
    for path in arguments.facts:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:2] != ["slack", "max"] or fields[2] not in ("setup", "output"):
                    continue
                if len(fields) < 7:
                    sys.exit(f"path_groups: unparsed line in {path}: {line.strip()}")
                read += 1
                slack = float(fields[4])
                end, start = fields[5], fields[6]
                if slack >= arguments.margin:
                    continue
                if end in endpoints and endpoints[end] <= slack:
                    continue
                endpoints[end] = slack
    if read == 0:
        sys.exit("path_groups: no setup slack lines read")
    for path in arguments.facts:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:2] != ["slack", "max"] or fields[2] not in ("setup", "output"):
                    continue
                slack = float(fields[4])
                end, start = fields[5], fields[6]
                if endpoints.get(end) != slack:
                    continue
                key = (register(start), register(end))
                entry = groups[key]
                entry[0] += 1
                entry[1] = min(entry[1], slack)
                entry[2] += slack
                entry[3] = f"{start} -> {end}"
                endpoints[end] = None

    total = sum(entry[0] for entry in groups.values())
    print(f"{total} endpoints under {arguments.margin:+.3f} ns in {len(groups)} groups")
    print(f"{'count':>6} {'worst':>8} {'sum':>9}  start -> end")
    for key, entry in sorted(groups.items(), key=lambda item: item[1][1])[:arguments.top]:
        print(f"{entry[0]:6d} {entry[1]:8.3f} {entry[2]:9.2f}  {key[0]} -> {key[1]}")


if __name__ == "__main__":
    main()
