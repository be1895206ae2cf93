#!/usr/bin/env python3
"""Standard-cell area of each unit in two synthesis reports with every module
kept (make unit-area), largest change first. Copies of a module made for other
parameters count to the module."""

import argparse
import re
import sys


def unit_areas(path):
    areas = {}
    for line in open(path):
        match = re.match(r"\s*Chip area for module '\\?([^']+)': ([\d.]+)", line)
        if match:
            name = re.sub(r"\$\d+$", "", match.group(1))
            name = re.sub(r"v\d+$", "", name) if name.startswith("gf_multiplierv") else name
            areas[name] = areas.get(name, 0.0) + float(match.group(2))
    if not areas:
        raise SystemExit("%s: no module areas found" % path)
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--least", type=float, default=1.0, help="smallest change shown, in um2")
    arguments = parser.parse_args()
    old, new = unit_areas(arguments.old), unit_areas(arguments.new)
    rows = sorted(set(old) | set(new), key=lambda name: -(new.get(name, 0) - old.get(name, 0)))
    print("%-24s %10s %10s %9s" % ("module", "old um2", "new um2", "change"))
    for name in rows:
        change = new.get(name, 0) - old.get(name, 0)
        if abs(change) >= arguments.least:
            print("%-24s %10.1f %10.1f %+9.1f" % (name, old.get(name, 0), new.get(name, 0), change))
    print("%-24s %10.1f %10.1f %+9.1f" % ("all, macros included", sum(old.values()), sum(new.values()),
                                          sum(new.values()) - sum(old.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
