#!/usr/bin/env python3
"""Write the derived design JSONs from design.json, or check them with --check."""
import argparse
import json
import sys

# The 1.0 GHz grade differs from design.json only in the clk_core period.
# Each ECO level reads the patched copies of the files that its patches
# change, which make writes under build/eco1.
ECO_COPY = "build/eco1/"
ECO_FILES = ["rtl/config_regs.sv", "tb/duxbury_fec_tb.sv"]
DERIVED = {
    "designs/duxbury_fec_1g.json": {"periods": {"clk_core": 1.0}, "eco": False},
    "designs/duxbury_fec_eco1.json": {"periods": {}, "eco": True},
    "designs/duxbury_fec_1g_eco1.json": {"periods": {"clk_core": 1.0}, "eco": True},
}


def patched(path):
    return ECO_COPY + path if path in ECO_FILES else path


def derive(base, periods, eco):
    design = json.loads(json.dumps(base))
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
    if eco:
        design["files"] = [patched(path) for path in design["files"]]
        design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if a committed file differs")
    args = parser.parse_args()
    base = json.load(open("design.json"))
    stale = []
    for path, change in DERIVED.items():
        text = derive(base, change["periods"], change["eco"])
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
    print("derived designs " + ("match design.json" if args.check else "written"))


if __name__ == "__main__":
    main()
