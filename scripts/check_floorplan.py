#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import re
import sys

DEF_ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            elif re.fullmatch(r"\[expr \{[\d.\s/*+-]+\}\]", value):
                value = eval(value[7:-2])
            settings[match.group(1)] = value
    return settings


def read_lef(paths):
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, directions


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    text = open(path).read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + 270 * count_y))
    for section in ("COMPONENTS", "PINS", "NETS"):
        body = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.M | re.S).group(1)
        for item in body.split(";"):
            item = item.strip()
            if not item.startswith("-"):
                continue
            words = item[1:].split()
            name = words[0]
            if section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
                design["components"][name] = {
                    "master": words[1],
                    "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
                }
            elif section == "PINS":
                layer = re.search(r"\+ LAYER (\S+)", item)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
                special = "+ SPECIAL" in item
                design["pins"][name] = {
                    "net": words[words.index("NET") + 1] if "NET" in words else name,
                    "layer": layer.group(1) if layer else None,
                    "place": (int(place.group(1)), int(place.group(2))) if place else None,
                    "special": special,
                }
            else:
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", item)
    return design


def read_misses(path, level):
    """Listed misses of one level: item -> (largest figure, reason)."""
    misses = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(",", 3)]
        if len(fields) != 4 or not fields[3]:
            raise SystemExit("%s:%d: expected level, item, largest figure, reason" % (path, number))
        try:
            largest = float(fields[2])
        except ValueError:
            raise SystemExit("%s:%d: the largest figure '%s' is not a number" % (path, number, fields[2]))
        if fields[0] == level:
            misses[fields[1]] = (largest, fields[3])
    return misses


class Checker:
    def __init__(self, misses):
        self.passes = 0
        self.failures = 0
        self.listed = 0
        self.misses = misses
        self.used = set()

    def check(self, ok, text, item=None, figure=None):
        if not ok and item in self.misses:
            largest, reason = self.misses[item]
            self.used.add(item)
            if figure is not None and figure <= largest:
                print("MISS %s; listed up to %s: %s" % (text, largest, reason))
                self.listed += 1
                return
            text += "; above the listed %s" % largest
        print("%s %s" % ("pass" if ok else "FAIL", text))
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def box_of(component, sizes, units):
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    if DEF_ORIENTATION[orientation] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def matches(name, patterns):
    bare = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(bare, pattern.replace("[*]", "[[]*")) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    parser.add_argument("floorplan_def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--level", required=True)
    parser.add_argument("--misses", default="flow/floorplan_misses.csv")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    platform = settings["platform"]
    sizes, directions = read_lef(sorted(glob.glob(platform + "/lef/*.lef")))
    placed = read_def(arguments.placed_def)
    floorplan = read_def(arguments.floorplan_def)
    units = placed["units"]
    checker = Checker(read_misses(arguments.misses, arguments.level))

    # outline and utilization at the floorplan
    rows = floorplan["rows"]
    core = [min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[2] for r in rows) / units, max(r[3] for r in rows) / units]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan["components"].values())
    utilization = 100 * used / (core_width * core_height)
    target = 100 * float(settings["target_utilization"])
    checker.check(abs(utilization - target) <= 2, "utilization at the floorplan %.1f%% (target %.0f%% +-2)" % (utilization, target),
                  item="utilization", figure=round(utilization, 1))
    aspect = core_height / core_width
    checker.check(abs(aspect - float(settings["aspect_ratio"])) <= 0.02, "outline %.2f x %.2f um, height %.3f of the width" % (core_width, core_height, aspect))

    # macros
    macros = {n: c for n, c in placed["components"].items() if c["master"] in settings["macro_masters"]}
    west_edge = core[0] + core_width * float(settings["west_share"])
    east_edge = west_edge + core_width * float(settings["centre_share"])
    halo = float(settings["macro_halo"])
    boxes = {n: box_of(c, sizes, units) for n, c in macros.items()}

    def orientation(name):
        return DEF_ORIENTATION[macros[name]["place"][2]]

    def of(master, pattern="*"):
        return sorted((n for n, c in macros.items() if c["master"] == master and fnmatch.fnmatchcase(n.replace("\\", ""), pattern)), key=lambda n: boxes[n][0])

    checker.check(len(macros) == 10, "%d macros placed" % len(macros))
    for name in of("fakeram7_256x256"):
        box = boxes[name]
        checker.check(abs(box[0] - core[0]) < 0.01 and orientation(name) == "MY", "bit table %s on the west edge, pins east (%s)" % (name, orientation(name)))
    left, right = (of("fakeram7_2048x39") + [None, None])[:2]
    if left and right:
        channel = boxes[right][0] - boxes[left][2]
        checker.check(orientation(left) == "MY" and orientation(right) == "R0", "deinterleaver pins face each other (%s, %s)" % (orientation(left), orientation(right)))
        checker.check(channel >= 14 + 2 * halo, "deinterleaver channel %.2f um (rows %.2f um)" % (channel, channel - 2 * halo))
        checker.check(boxes[left][0] >= west_edge and boxes[right][2] <= east_edge, "deinterleaver pair inside the centre column %.1f to %.1f um" % (west_edge, east_edge))
    else:
        checker.check(False, "two deinterleaver macros")
    column = of("fakeregfile_64x64") + of("fakeregfile_128x64", settings["received_buffer_pattern"])
    checker.check(len(column) == 5 and len({round(boxes[n][0], 3) for n in column}) == 1, "survivor banks and received buffer in one column")
    for name in column:
        checker.check(boxes[name][2] <= west_edge and orientation(name) == "R0", "%s in the west region, pins west (%s)" % (name, orientation(name)))
    for name in of("fakeregfile_128x64", settings["codeword_buffer_pattern"]):
        checker.check(boxes[name][0] >= east_edge and orientation(name) == "R0", "codeword buffer %s in the east region (%s)" % (name, orientation(name)))
    for name, box in boxes.items():
        inside = core[0] - 0.001 <= box[0] and box[2] <= core[2] + 0.001 and core[1] - 0.001 <= box[1] and box[3] <= core[3] + 0.001
        overlap = [o for o, other in boxes.items() if o != name and box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]]
        if not inside or overlap:
            checker.check(False, "macro %s inside the core and clear of others" % name)

    # halos and rows
    checker.check(0 < halo <= 5, "macro halo %.1f um" % halo)
    short, intruding = 0, 0
    for row in placed["rows"]:
        x0, y0, x1, y1 = (v / units for v in row)
        if x1 - x0 < float(settings["min_row_width"]) - 0.001:
            short += 1
        for box in boxes.values():
            if x0 < box[2] + halo - 0.001 and box[0] - halo + 0.001 < x1 and y0 < box[3] + halo - 0.001 and box[1] - halo + 0.001 < y1:
                intruding += 1
    checker.check(short == 0, "%d row pieces narrower than %s um" % (short, settings["min_row_width"]))
    checker.check(intruding == 0, "%d rows inside a macro halo" % intruding)

    # pins
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", open(arguments.placed_def).read())
    die = [int(v) / units for v in die.groups()]
    sides = {"west": settings["west_pins"], "north": settings["north_pins"], "south": settings["south_pins"], "east": settings["east_pins"]}
    wrong, unplaced = [], []
    layers = set()
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        if pin["place"] is None:
            unplaced.append(name)
            continue
        layers.add(pin["layer"])
        x, y = (v / units for v in pin["place"])
        side = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        expected = [s for s, patterns in sides.items() if matches(name, patterns)]
        if expected != [side]:
            wrong.append("%s on %s" % (name, side))
        elif side in ("north", "south") and not (west_edge <= x <= east_edge):
            wrong.append("%s outside the centre column" % name)
    checker.check(not unplaced, "%d pins unplaced %s" % (len(unplaced), " ".join(unplaced[:5])))
    checker.check(not wrong, "pins on their sides (%d wrong%s)" % (len(wrong), ": " + ", ".join(wrong[:5]) if wrong else ""))

    # routing layers
    layer_order = ["M%d" % n for n in range(1, 10)]
    top = settings["max_routing_layer"]
    checker.check(top == "M7" and layer_order.index(settings["min_routing_layer"]) >= 0, "signal layers %s to %s" % (settings["min_routing_layer"], top))
    checker.check(all(layer in layer_order[:7] for layer in layers), "signal pins on %s" % " ".join(sorted(layers)))
    supply_layers = {p["layer"] for p in placed["pins"].values() if p["special"]}
    checker.check(supply_layers == {"M7"}, "supply pins on %s" % " ".join(sorted(l or "-" for l in supply_layers)))

    # scan chains
    chains = trace_chains(placed, directions, settings)
    count = int(settings["chain_count"])
    lengths = [len(chain["flops"]) for chain in chains]
    checker.check(len(chains) == count and all(chain["complete"] for chain in chains), "%d complete chains of %d" % (sum(c["complete"] for c in chains), count))
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        checker.check(spread <= 0.10, "chain lengths %d to %d flops, spread %.1f%%" % (min(lengths), max(lengths), 100 * spread))
    scan_flops = {n for n, c in placed["components"].items() if c["master"].startswith("SDFH")}
    chained = [f for chain in chains for f in chain["flops"]]
    checker.check(set(chained) == scan_flops and len(chained) == len(scan_flops), "%d of %d scan flops on a chain, each once" % (len(set(chained) & scan_flops), len(scan_flops)))
    changes = sum(chain["unguarded"] for chain in chains)
    checker.check(changes == 0, "%d domain changes without a lockup latch" % changes)
    kept = [n for n, c in placed["components"].items() if c["master"].startswith("DFFHQN") and not matches(n, settings["synchronizer_patterns"])]
    checker.check(not kept, "%d plain flops left outside the synchronizers" % len(kept))

    # a listed miss that no longer fails is taken off the list
    for item in sorted(set(checker.misses) - checker.used):
        checker.check(False, "listed miss '%s' of %s no longer fails: take it off %s" % (item, arguments.level, arguments.misses))
    print("%d passed, %d failed, %d listed misses" % (checker.passes, checker.failures, checker.listed))
    return 1 if checker.failures else 0


def trace_chains(design, directions, settings):
    components = design["components"]
    pins_of = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            pins_of.setdefault(instance, {})[pin] = net
    port_of = {name: pin["net"] for name, pin in design["pins"].items()}
    nets_with_port = {}
    for name, pin in design["pins"].items():
        nets_with_port.setdefault(pin["net"], name)

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if instance != "PIN" and directions.get(components[instance]["master"], {}).get(pin) == "OUTPUT":
                return instance
        return None

    domains = {}

    def domain(net, depth=0):
        if net in domains:
            return domains[net]
        found = "unknown"
        if net in nets_with_port:
            found = nets_with_port[net]
        elif depth < 64:
            instance = driver(net)
            if instance:
                master = components[instance]["master"]
                follow = {"ICG": "CLK", "AO22": "A1", "BUF": "A", "INV": "A", "CKINV": "A", "HB": "A"}
                for prefix, pin in follow.items():
                    if master.startswith(prefix) and pin in pins_of.get(instance, {}):
                        found = domain(pins_of[instance][pin], depth + 1)
                        break
        domains[net] = found
        return found

    def next_scan_element(net):
        # repair may have put buffers or inverter pairs into the chain
        seen, frontier = {net}, [net]
        for depth in range(40):
            following = []
            for current in frontier:
                if ("PIN", out_name) in design["nets"].get(current, []):
                    return ("out", None)
                for instance, pin in design["nets"].get(current, []):
                    if instance == "PIN":
                        continue
                    master = components[instance]["master"]
                    if (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                        return ("element", instance)
                    if master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                        output = pins_of[instance].get("Y")
                        if output and output not in seen:
                            seen.add(output)
                            following.append(output)
            frontier = following
        return (None, None)

    chains = []
    for index in range(int(settings["chain_count"])):
        net = port_of.get("%s[%d]" % (settings["scan_in_port"], index))
        out_name = "%s[%d]" % (settings["scan_out_port"], index)
        chain = {"flops": [], "complete": False, "unguarded": 0}
        last_domain, latched = None, False
        while net is not None:
            kind, instance = next_scan_element(net)
            if kind == "out":
                chain["complete"] = True
                break
            if kind is None:
                break
            master = components[instance]["master"]
            if master.startswith("DLL"):
                latched = True
                net = pins_of[instance].get("Q")
                continue
            if instance in chain["flops"]:
                break
            flop_domain = domain(pins_of[instance].get("CLK"))
            if last_domain and flop_domain != last_domain and not latched:
                chain["unguarded"] += 1
            chain["flops"].append(instance)
            last_domain, latched = flop_domain, False
            net = pins_of[instance].get("QN")
        chains.append(chain)
    return chains


if __name__ == "__main__":
    sys.exit(main())
