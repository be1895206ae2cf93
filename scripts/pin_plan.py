#!/usr/bin/env python3
"""Pin plan of the block from a LEF abstract, and comparison of two abstracts' pins."""
import argparse
import csv
import re
import sys

PIN = re.compile(r"^\s*PIN (\S+)\s*$")
LAYER = re.compile(r"^\s*LAYER (\S+) ;")
RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
SUPPLY = re.compile(r"^\s*USE (POWER|GROUND) ;")


def read_pins(path):
    """Signal pins of a LEF abstract: name to (layer, x1, y1, x2, y2) in um."""
    pins = {}
    name = layer = None
    supply = False
    for line in open(path):
        match = PIN.match(line)
        if match:
            name, layer, supply = match.group(1), None, False
            continue
        if name is None:
            continue
        if line.strip() == f"END {name}":
            name = None
            continue
        if SUPPLY.match(line):
            supply = True
            continue
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match and not supply:
            if name in pins:
                raise SystemExit(f"{path}: pin {name} has more than one shape")
            pins[name] = (layer, *(float(value) for value in match.groups()))
    if not pins:
        raise SystemExit(f"{path}: no signal pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", nargs="+", help="one abstract to write a plan from, or two to compare")
    parser.add_argument("--plan", help="write the plan here (CSV)")
    parser.add_argument("--check", help="check one abstract against this plan (CSV)")
    args = parser.parse_args()

    if args.check:
        plan = {}
        with open(args.check) as file:
            rows = [line for line in file if not line.startswith("#")]
        for row in csv.DictReader(rows):
            plan[row["pin"]] = (row["layer"], *(float(row[key]) for key in ("x1", "y1", "x2", "y2")))
        if len(args.lef) != 1:
            raise SystemExit("give one abstract to check against the plan")
        pins = read_pins(args.lef[0])
        placed = [name for name in plan if name in pins and pins[name][0] == plan[name][0]
                  and all(abs(a - b) < 0.0005 for a, b in zip(pins[name][1:], plan[name][1:]))]
        extra = sorted(set(pins) - set(plan))
        misses = sorted(set(plan) - set(placed))
        for name in misses[:20]:
            print(f"{name}: {pins.get(name, 'missing')} against the plan's {plan[name]}")
        for name in extra[:20]:
            print(f"{name}: not in the plan")
        passed = not misses and not extra
        print(f"CHECK pin_plan {'PASS' if passed else 'FAIL'} {len(placed)} of {len(plan)} pins where the plan "
              f"puts them, {len(extra)} pins not in the plan")
        sys.exit(0 if passed else 1)

    if args.plan:
        pins = read_pins(args.lef[0])
        with open(args.plan, "w", newline="") as file:
            file.write(f"# pin plan, written by scripts/pin_plan.py from the release 1.1 abstract\n")
            writer = csv.writer(file)
            writer.writerow(["pin", "layer", "x1", "y1", "x2", "y2"])
            for name in sorted(pins):
                layer, *box = pins[name]
                writer.writerow([name, layer, *(f"{value:.3f}" for value in box)])
        print(f"{len(pins)} pins written to {args.plan}")
        return

    if len(args.lef) != 2:
        raise SystemExit("give two abstracts to compare, or --plan")
    first, second = (read_pins(path) for path in args.lef)
    moved = [name for name in sorted(set(first) | set(second)) if first.get(name) != second.get(name)]
    for name in moved[:20]:
        print(f"{name}: {first.get(name, 'missing')} against {second.get(name, 'missing')}")
    print(f"{len(first)} and {len(second)} pins, {len(moved)} differ")
    sys.exit(1 if moved else 0)


if __name__ == "__main__":
    main()
