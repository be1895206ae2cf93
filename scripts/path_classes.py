#!/usr/bin/env python3
"""Sort failing setup paths by unit and by class (logic depth, wire, fanout, macro pin, cell speed)."""
import argparse
import collections
import re
import sys

MACROS = ("fakeram7_", "fakeregfile_")
INVERTERS = re.compile(r"^(BUF|INV|HB)")
HEADER = re.compile(r"^Startpoint: (\S+)")
ENDPOINT = re.compile(r"^Endpoint: (\S+)")
POINT = re.compile(r"^\s*(?:(\d+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*([-\d.]+)\s+slack \((VIOLATED|MET)\)")
GROUP = re.compile(r"^Path Group: (\S+)")


def unit_of(name):
    """The unit of a register or macro, from its hierarchical name."""
    parts = name.split(".")
    if len(parts) == 1:
        return "ports" if "/" not in name else "top"
    if parts[0] in ("u_front", "u_back") and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "." + parts[1]
    return parts[0]


def read_paths(text):
    paths = []
    path = None
    for line in text.splitlines():
        match = HEADER.match(line)
        if match:
            path = {"start": match.group(1), "points": [], "group": "", "slack": None}
            paths.append(path)
            continue
        if path is None:
            continue
        match = ENDPOINT.match(line)
        if match:
            path["end"] = match.group(1)
            continue
        match = GROUP.match(line)
        if match:
            path["group"] = match.group(1)
            continue
        match = SLACK.match(line)
        if match:
            path["slack"] = float(match.group(1))
            continue
        if "data arrival time" in line:
            path["closed"] = True
            continue
        if path.get("closed"):
            continue
        match = POINT.match(line)
        if match:
            fanout, slew, delay, time, edge, pin, master = match.groups()
            path["points"].append({"pin": pin, "master": master, "delay": float(delay), "time": float(time),
                                   "fanout": int(fanout) if fanout else 0, "slew": float(slew)})
    for path in paths:
        if path["slack"] is None:
            raise SystemExit(f"unparsed path from {path['start']}: no slack line")
    return paths


def classify(path, args):
    """Return the class and the figures behind it."""
    points = path["points"]
    start, end = points[0], points[-1]
    macro = any(point["master"].startswith(MACROS) for point in (start, end)) or \
        any(point["master"].startswith(MACROS) for point in points[:2])
    wire = sum(point["delay"] for point in points[1:] if point["fanout"] == 0 and point is not end) + end["delay"]
    outputs = [point for point in points[1:] if point["fanout"]]
    logic = [point for point in outputs if not INVERTERS.match(point["master"])]
    data = end["time"] - start["time"]
    fanout_delay = sum(point["delay"] for point in outputs if point["fanout"] >= args.fanout)
    figures = {"data_ps": data, "stages": len(outputs), "logic_stages": len(logic),
               "wire_ps": wire, "fanout_ps": fanout_delay,
               "buffer_ps": sum(point["delay"] for point in outputs if INVERTERS.match(point["master"]))}
    if macro:
        kind = "macro pin"
    elif wire > args.wire_share * data:
        kind = "wire"
    elif fanout_delay > args.fanout_share * data or figures["buffer_ps"] > args.buffer_share * data:
        kind = "fanout"
    elif len(logic) >= args.depth:
        kind = "logic depth"
    else:
        kind = "cell speed"
    return kind, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks output in full, with fanout and input pins")
    parser.add_argument("--wire-share", type=float, default=0.25, help="wire delay share that makes a wire path")
    parser.add_argument("--fanout", type=int, default=16, help="fanout that counts as high")
    parser.add_argument("--fanout-share", type=float, default=0.2, help="high-fanout delay share that makes a fanout path")
    parser.add_argument("--buffer-share", type=float, default=0.35,
                        help="buffer and inverter delay share that makes a fanout path (a load driven through a tree)")
    parser.add_argument("--depth", type=int, default=12, help="logic stages that make a logic-depth path")
    parser.add_argument("--worst", type=int, default=1, help="worst paths printed in full for each class")
    parser.add_argument("--below", type=float, default=0.0, help="count the paths under this slack, in ps")
    args = parser.parse_args()

    paths = [path for path in read_paths(open(args.report).read()) if path["slack"] < args.below]
    if not paths:
        raise SystemExit(f"no paths under {args.below} ps in the report")
    by_unit = collections.Counter()
    by_class = collections.Counter()
    by_both = collections.Counter()
    worst = {}
    worst_unit = {}
    for path in paths:
        kind, figures = classify(path, args)
        unit = unit_of(path["end"].rsplit("/", 1)[0])
        path["class"], path["figures"], path["unit"] = kind, figures, unit
        by_unit[unit] += 1
        by_class[kind] += 1
        by_both[unit, kind] += 1
        worst.setdefault(kind, []).append(path)
        if unit not in worst_unit or path["slack"] < worst_unit[unit]:
            worst_unit[unit] = path["slack"]

    classes = ["logic depth", "wire", "fanout", "macro pin", "cell speed"]
    print(f"endpoints under {args.below:g} ps: {len(paths)}, worst {min(p['slack'] for p in paths):.1f} ps")
    print()
    print(f"{'unit':28s} {'worst':>8s} " + " ".join(f"{kind:>11s}" for kind in classes) + f" {'total':>6s}")
    for unit, count in sorted(by_unit.items(), key=lambda item: worst_unit[item[0]]):
        print(f"{unit:28s} {worst_unit[unit]:8.1f} " + " ".join(f"{by_both[unit, kind]:11d}" for kind in classes) + f" {count:6d}")
    print(f"{'all':28s} {'':8s} " + " ".join(f"{by_class[kind]:11d}" for kind in classes) + f" {len(paths):6d}")
    for kind in classes:
        chosen = sorted(worst.get(kind, []), key=lambda p: p["slack"])[:args.worst]
        for path in chosen:
            figures = path["figures"]
            print()
            print(f"{kind}: {path['slack']:.1f} ps, {path['start']} -> {path['end']} ({path['unit']})")
            print("  data {data_ps:.0f} ps, {stages} stages ({logic_stages} logic), wire {wire_ps:.0f} ps, "
                  "high fanout {fanout_ps:.0f} ps, buffers {buffer_ps:.0f} ps".format(**figures))
            stages = [f"{point['master'].split('_ASAP7')[0]} {point['delay']:.0f}"
                      for point in path["points"][1:] if point["fanout"]]
            print("  stages: " + ", ".join(stages))


if __name__ == "__main__":
    main()
