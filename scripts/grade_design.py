#!/usr/bin/env python3
"""Write the 1.0 GHz grade's design JSON from design.json, or check it with --check."""
import argparse
import json
import sys

GRADES = {"designs/duxbury_fec_1g.json": {"clk_core": 1.0}}


def grade_design(base, periods):
    design = json.loads(json.dumps(base))
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if a committed file differs")
    args = parser.parse_args()
    base = json.load(open("design.json"))
    stale = []
    for path, periods in GRADES.items():
        text = grade_design(base, periods)
        if args.check:
            try:
                committed = open(path).read()
            except FileNotFoundError:
                committed = None
            if committed != text:
                stale.append(path)
        else:
            open(path, "w").write(text)
    if stale:
        print("differs from design.json: " + ", ".join(stale) + " (run python3 scripts/grade_design.py)")
        sys.exit(1)
    print("grade designs " + ("match design.json" if args.check else "written"))


if __name__ == "__main__":
    main()
