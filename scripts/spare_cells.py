#!/usr/bin/env python3

import argparse
import ast
import csv
import os
import re
import sys

from netlist import Netlist

SETTINGS = ("platform", "macro_masters", "core_margin", "macro_halo", "west_share", "centre_share")
CELL_LEFS = ["lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE_NAME = re.compile(r"spare_(\d{3})_(\w+)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
ROTATED = ("E", "W", "FE", "FW")
REGIONS = ("west", "centre", "east")
TIES = ("low", "high")
TIE_PINS = {"low": "L", "high": "H"}


def read_group(path):
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or [field.strip() for field in rows[0]] != ["kind", "master", "count", "tie"]:
        raise ValueError("%s does not begin with kind,master,count,tie" % path)
    members = {}
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        fields = [field.strip() for field in row]
        if len(fields) != 4 or not re.fullmatch(r"[a-z]\w*", fields[0]) or not re.fullmatch(r"\S+", fields[1]) \
                or not re.fullmatch(r"[1-9]\d*", fields[2]) or fields[3] not in TIES + ("-",):
            raise ValueError("%s:%d: unparsed line %s" % (path, number, ",".join(row)))
        kind, master, count, tie = fields[0], fields[1], int(fields[2]), fields[3]
        if (tie == "-") != master.startswith(("TIEHI", "TIELO")):
            raise ValueError("%s:%d: only tie cells have no tie level" % (path, number))
        suffixes = [kind] if count == 1 else ["%s_%d" % (kind, index) for index in range(count)]
        for suffix in suffixes:
            if suffix in members:
                raise ValueError("%s:%d: %s appears twice" % (path, number, suffix))
            members[suffix] = (master, tie)
    drivers = {}
    for level, prefix in (("low", "TIELO"), ("high", "TIEHI")):
        found = [suffix for suffix, (master, tie) in members.items() if master.startswith(prefix)]
        if len(found) != 1:
            raise ValueError("%s must hold exactly one %s cell, not %d" % (path, prefix, len(found)))
        drivers[level] = found[0]
    return members, drivers


# Tcl divides two integers to an integer, so the same rule is kept here.
def arithmetic(node):
    if isinstance(node, ast.Constant) and type(node.value) in (int, float):
        return node.value
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
        return -arithmetic(node.operand)
    if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult, ast.Div)):
        left, right = arithmetic(node.left), arithmetic(node.right)
        if isinstance(node.op, ast.Add):
            return left + right
        if isinstance(node.op, ast.Sub):
            return left - right
        if isinstance(node.op, ast.Mult):
            return left * right
        if isinstance(left, int) and isinstance(right, int):
            return left // right
        return left / right
    raise ValueError("not plain arithmetic")


def number(name, text):
    if re.fullmatch(r"-?\d+(\.\d*)?", text):
        return float(text)
    expression = re.fullmatch(r"\[expr\s*\{([\d.\s()+*/-]+)\}\]", text)
    if expression:
        try:
            return float(arithmetic(ast.parse(expression.group(1).strip(), mode="eval").body))
        except (SyntaxError, ValueError, ZeroDivisionError):
            pass
    raise ValueError("setting %s is not a number: %s" % (name, text))


def read_settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match and match.group(1) in SETTINGS:
            if match.group(1) in found:
                raise ValueError("%s is set more than once in %s" % (match.group(1), path))
            found[match.group(1)] = match.group(2)
    missing = [name for name in SETTINGS if name not in found]
    if missing:
        raise ValueError("%s has no %s" % (path, ", ".join(missing)))
    macros = re.fullmatch(r"\{([\w\s]+)\}", found["macro_masters"])
    if not macros or not macros.group(1).split():
        raise ValueError("setting macro_masters is not a list of names: " + found["macro_masters"])
    settings = {name: number(name, found[name]) for name in SETTINGS if name not in ("platform", "macro_masters")}
    settings["platform"] = found["platform"]
    settings["macro_masters"] = macros.group(1).split()
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
                masters[macro] = {"class": "", "size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[macro]["pins"][pin] = words[1]
            elif words[0] == "CLASS" and pin is None and not masters[macro]["class"]:
                masters[macro]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return masters


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not design or not units or not die or not section:
        raise ValueError("no design name, units, die area or components in " + path)
    components = {}
    for item in section.group(2).split(";"):
        if not item.strip():
            continue
        match = COMPONENT.fullmatch(item.strip())
        if not match or (match.group(3).strip() and not match.group(3).strip().startswith("+")):
            raise ValueError("unparsed component: " + item.strip()[:80])
        name = match.group(1).replace("\\", "")
        if name in components:
            raise ValueError("component %s appears twice in %s" % (name, path))
        place = PLACEMENT.search(match.group(3))
        if not place and "UNPLACED" not in match.group(3).split():
            raise ValueError("unparsed component placement: " + item.strip()[:80])
        components[name] = {
            "master": match.group(2),
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }
    if len(components) != int(section.group(1)):
        raise ValueError("%d components read, %s declared in %s" % (len(components), section.group(1), path))
    return design.group(1), int(units.group(1)), tuple(map(int, die.groups())), components


def box_of(component, masters, units):
    x, y, orientation = component["place"]
    size = masters.get(component["master"], {}).get("size")
    if size is None:
        raise ValueError("no LEF size for %s" % component["master"])
    width, height = (round(value * units) for value in size)
    if orientation in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def region_of(x, edges):
    if x < edges[0]:
        return "west"
    if x < edges[1]:
        return "centre"
    return "east"


def main(options):
    members, drivers = read_group(options.group)
    settings = read_settings(options.settings)
    platform = settings["platform"]
    lefs = [os.path.join(platform, path) for path in CELL_LEFS] + \
        [os.path.join(platform, "lef", macro + ".lef") for macro in settings["macro_masters"]]
    masters = read_lef(lefs)
    top, units, die, components = read_def(options.def_file)
    netlist = Netlist(options.netlist, top)
    if options.reach <= 0:
        raise ValueError("the reach must be above zero")
    faults = []

    def is_port(net):
        return re.sub(r"\[\d+\]$", "", net) in netlist.ports

    # groups by name
    names = sorted(set(name for name in netlist.instances if name.startswith("spare_")) |
                   set(name for name in components if name.startswith("spare_")))
    groups = {}
    for name in names:
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(2) not in members:
            faults.append("%s is no member of a spare group" % name)
            continue
        groups.setdefault(match.group(1), {})[match.group(2)] = name
    spares = set(names)
    numbers = sorted(groups)
    if not numbers:
        faults.append("no spare groups in " + options.netlist)
    elif numbers != ["%03d" % index for index in range(len(numbers))]:
        gaps = sorted(set("%03d" % index for index in range(int(numbers[-1]) + 1)) - set(numbers))
        faults.append("group numbers are not consecutive from 000 (%s missing)" % gaps[0])

    def functional(net):
        return is_port(net) or any(name not in spares for name, pin in netlist.loads.get(net, []))

    # composition and connections
    for number in numbers:
        group = groups[number]
        tie_nets = {level: "spare_%s_%s" % (number, level) for level in TIES}
        expected = {level: set() for level in TIES}
        for suffix, (master, tie) in members.items():
            name = group.get(suffix)
            if name is None:
                faults.append("group %s has no spare_%s_%s" % (number, number, suffix))
                continue
            if name not in netlist.instances:
                faults.append("%s is in the DEF but not in the netlist" % name)
                continue
            if netlist.master(name) != master:
                faults.append("%s is %s, not %s" % (name, netlist.master(name), master))
            pins = masters.get(netlist.master(name), {}).get("pins")
            if not pins:
                faults.append("no LEF pins for %s" % netlist.master(name))
                continue
            for pin in sorted(netlist.instances[name][1]):
                if pin not in pins:
                    faults.append("%s has no pin %s" % (name, pin))
            driven = [level for level, driver in drivers.items() if driver == suffix]
            for pin, direction in sorted(pins.items()):
                net = netlist.net(name, pin)
                if direction == "INPUT":
                    expected[tie].add((name, pin))
                    if net is None:
                        faults.append("input %s.%s is open" % (name, pin))
                    elif net != tie_nets[tie]:
                        where = "on functional net" if functional(net) else "on net"
                        faults.append("input %s.%s is %s %s, not %s" % (name, pin, where, net, tie_nets[tie]))
                elif direction == "OUTPUT" and driven and pin == TIE_PINS[driven[0]]:
                    level = driven[0]
                    expected[level].add((name, pin))
                    if net != tie_nets[level]:
                        faults.append("%s.%s drives %s, not %s" % (name, pin, net, tie_nets[level]))
                elif direction == "OUTPUT" and net is not None:
                    loads = [load for load in netlist.loads.get(net, []) if load != (name, pin)]
                    if is_port(net):
                        faults.append("output %s.%s drives port %s" % (name, pin, net))
                    elif loads:
                        where = "functional net" if functional(net) else "net"
                        faults.append("output %s.%s drives %s on %s %s" % (name, pin, "%s.%s" % loads[0], where, net))
        for level, net in tie_nets.items():
            if is_port(net):
                faults.append("%s is a port" % net)
            for name, pin in sorted(set(netlist.loads.get(net, [])) - expected[level]):
                faults.append("%s reaches %s.%s" % (net, name, pin))

    # placement
    core = (die[0] + settings["core_margin"] * units, die[2] - settings["core_margin"] * units)
    width = core[1] - core[0]
    edges = (core[0] + settings["west_share"] * width, core[0] + (settings["west_share"] + settings["centre_share"]) * width)
    halo = settings["macro_halo"] * units
    macros = []
    for name, component in components.items():
        if masters.get(component["master"], {}).get("class", "").startswith("BLOCK"):
            if component["place"] is None:
                raise ValueError("macro %s is not placed" % name)
            box = box_of(component, masters, units)
            macros.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    if not macros:
        faults.append("no macros in " + options.def_file)
    centres = []
    counts = dict.fromkeys(REGIONS, 0)
    widest = (0.0, None)
    for number in numbers:
        boxes = []
        for suffix, name in sorted(groups[number].items()):
            component = components.get(name)
            if component is None:
                faults.append("%s is not in the DEF" % name)
                continue
            if component["place"] is None:
                faults.append("%s is not placed" % name)
                continue
            if name in netlist.instances and component["master"] != netlist.master(name):
                faults.append("%s is %s in the DEF and %s in the netlist" % (name, component["master"], netlist.master(name)))
            box = box_of(component, masters, units)
            boxes.append(box)
            for macro, keepout in macros:
                if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
                    faults.append("%s lies inside macro %s or its halo" % (name, macro))
        if not boxes:
            continue
        low_x, low_y = min(box[0] for box in boxes), min(box[1] for box in boxes)
        high_x, high_y = max(box[2] for box in boxes), max(box[3] for box in boxes)
        centre = ((low_x + high_x) / 2, (low_y + high_y) / 2)
        centres.append(centre)
        counts[region_of(centre[0], edges)] += 1
        span = (high_x - low_x + high_y - low_y) / units
        if span > widest[0]:
            widest = (span, number)
    for region in REGIONS:
        if counts[region] == 0:
            faults.append("no group in the %s region" % region)

    # reach, along the routing axes from each logic cell's centre
    farthest = (0.0, None)
    cells = 0
    for name, component in components.items():
        master = masters.get(component["master"])
        if name in spares or PHYSICAL_NAMES.match(component["master"]):
            continue
        if master is None:
            raise ValueError("no LEF for %s (%s)" % (component["master"], name))
        if master["class"].startswith(("BLOCK",) + PHYSICAL_CLASSES):
            continue
        if component["place"] is None:
            faults.append("%s is not placed" % name)
            continue
        cells += 1
        if not centres:
            continue
        box = box_of(component, masters, units)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min(abs(x - centre_x) + abs(y - centre_y) for centre_x, centre_y in centres) / units
        if distance > farthest[0]:
            farthest = (distance, name)
    if cells == 0:
        faults.append("no logic cells in " + options.def_file)
    if centres and farthest[0] > options.reach:
        faults.append("%s lies %.1f um from the nearest group centre" % (farthest[1], farthest[0]))

    # report
    print("groups              %4d" % len(numbers))
    for region in REGIONS:
        print("  %-17s %4d" % (region, counts[region]))
    if farthest[1]:
        print("farthest cell       %s, %.1f um (reach %.1f um)" % (farthest[1], farthest[0], options.reach))
    if widest[1]:
        print("widest group        spare_%s, %.1f um across" % (widest[1], widest[0]))
    for fault in faults:
        print("FAULT " + fault)
    figure = "%d groups (west %d, centre %d, east %d), farthest cell %s" % (
        len(numbers), counts["west"], counts["centre"], counts["east"],
        "%.1f um from a group centre (reach %.1f um)" % (farthest[0], options.reach) if centres else "out of reach of every group")
    if faults:
        figure += ", %d fault%s, first: %s" % (len(faults), "s" if len(faults) > 1 else "", faults[0])
    return not faults, figure


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Spare-cell groups of an ECO layout: composition, ties, placement and reach.")
    parser.add_argument("netlist")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--group", required=True, help="CSV of kind, master, count and tie level of one group")
    parser.add_argument("--settings", required=True, help="flow settings with the core margin, halo and regions")
    parser.add_argument("--reach", type=float, required=True, help="largest distance in um from a logic cell to a group centre")
    options = parser.parse_args()
    try:
        passed, figure = main(options)
    except (OSError, ValueError) as error:
        passed, figure = False, str(error)
    except Exception as error:
        passed, figure = False, "%s: %s" % (type(error).__name__, error)
    print("CHECK spare_cells %s %s" % ("PASS" if passed else "FAIL", figure))
    sys.exit(0 if passed else 1)
