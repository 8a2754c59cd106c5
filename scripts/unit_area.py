#!/usr/bin/env python3
"""Cell count and area of a synthesized netlist by unit."""
import gzip
import re
import sys
from collections import defaultdict


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def unit_of(name, depth):
    parts = re.split(r"\.", name.lstrip("\\"))
    units = [part for part in parts[:-1] if part.startswith("u_") or "[" in part]
    return ".".join(units[:depth]) if units else "(top)"


def main():
    if len(sys.argv) < 3:
        print("unit_area: FAIL usage: unit_area.py NETLIST LEF [LEF ...]")
        return 1
    sizes = lef_sizes(sys.argv[2:])
    cells = defaultdict(int)
    area = defaultdict(float)
    unknown = set()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name = match.groups()
            if master not in sizes:
                unknown.add(master)
                continue
            unit = unit_of(name, 2 if name.lstrip("\\").startswith("u_credit.") else 1)
            cells[unit] += 1
            area[unit] += sizes[master]
    if unknown:
        print("unit_area: FAIL cells without a LEF size: " + " ".join(sorted(unknown)[:10]))
        return 1
    total_cells = sum(cells.values())
    print("unit_area: %d cells, %.1f um2" % (total_cells, sum(area.values())))
    for unit in sorted(area, key=area.get, reverse=True):
        print("unit_area: %-32s %7d cells %9.1f um2" % (unit, cells[unit], area[unit]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
