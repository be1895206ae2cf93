#!/usr/bin/env python3
"""Find the objects that the first ECO edits in a final netlist, and write them as Tcl."""
import argparse
import gzip
import random
import re
import sys

sys.path.insert(0, "scripts")
from netlist import Netlist  # noqa: E402

TOP = "duxbury_fec"
BITS = [4, 5, 8]
REGISTER = "u_config.%s$"
STATE_BITS = 3
DECODE_STATE = 2
WORDS = 4096
SEED = 1

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]+)\"")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")


def read_functions(paths):
    """Output functions and input pins of every combinational cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"inputs": [], "outputs": {}, "sequential": False}
                    continue
                if cell is None:
                    continue
                if re.match(r"^\s*(ff|latch|statetable)\s*\(", line):
                    cells[cell]["sequential"] = True
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = DIRECTION.match(line)
                if match and pin and match.group(1) == "input":
                    cells[cell]["inputs"].append(pin)
                match = FUNCTION.match(line)
                if match and pin:
                    cells[cell]["outputs"][pin] = match.group(1)
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = {"0": "0", "1": "ones"}
    expression = re.sub(r"\b(\w+)\b", lambda m: "v[%r]" % m.group(1) if m.group(1) in inputs else names.get(m.group(1), m.group(1)), expression)
    if re.search(r"[^\sv\[\]'\w&|^~()]", expression):
        raise ValueError("function not understood: " + text)
    return eval("lambda v, ones: (" + expression + ") & ones")


def register(netlist, name):
    matches = [inst for inst in netlist.instances if inst.startswith(REGISTER % name)]
    if len(matches) != 1:
        raise ValueError("%d registers named u_config.%s" % (len(matches), name))
    instance = matches[0]
    master, pins = netlist.instances[instance]
    if "QN" not in pins or "D" not in pins:
        raise ValueError("%s (%s) has no D and QN pins" % (instance, master))
    return instance, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    netlist = Netlist(options.netlist, TOP)
    functions = read_functions(options.liberty)

    # registers by name
    bits = [register(netlist, "response_data[%d]" % bit) for bit in BITS]
    decode = register(netlist, "decoded_word[0]")
    state = [register(netlist, "state[%d]" % index) for index in range(STATE_BITS)]
    held_write = register(netlist, "held_write")
    decoded_valid = register(netlist, "decoded_valid")
    if any(inst.startswith(REGISTER % "state[%d]" % STATE_BITS) for inst in netlist.instances):
        raise ValueError("the access state has more than %d bits, so its coding has changed" % STATE_BITS)

    # drivers of every net
    driver = {}
    for name, (master, pins) in netlist.instances.items():
        cell = functions.get(master)
        if cell is None and not pins:
            continue
        if cell is None:
            raise ValueError("no Liberty function for %s (%s)" % (master, name))
        outputs = cell["outputs"] if not cell["sequential"] else {pin: None for pin in pins if pin in ("Q", "QN")}
        for pin, net in pins.items():
            if pin in outputs:
                driver[net] = (name, pin)

    # fan-in cone of the three next states, back to registers and ports
    ones = (1 << WORDS) - 1
    generator = random.Random(SEED)
    values = {}
    order = []
    pending = [pins["D"] for _, pins in bits]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            values[net] = generator.getrandbits(WORDS)
            continue
        name, pin = source
        master, pins = netlist.instances[name]
        cell = functions[master]
        if cell["sequential"]:
            values[net] = generator.getrandbits(WORDS)
            continue
        order.append(net)
        pending += [pins[p] for p in cell["inputs"] if p in pins]

    # evaluate in topological order
    compiled = {}
    remaining = list(order)
    while remaining:
        progress = []
        for net in remaining:
            name, pin = driver[net]
            master, pins = netlist.instances[name]
            cell = functions[master]
            inputs = [pins.get(p) for p in cell["inputs"]]
            if any(n is None for n in inputs):
                raise ValueError("%s has an open input" % name)
            if all(n in values for n in inputs):
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(cell["outputs"][pin], cell["inputs"])
                values[net] = compiled[key]({p: values[pins[p]] for p in cell["inputs"]}, ones)
                progress.append(net)
        if not progress:
            raise ValueError("the cone has a combinational loop")
        done = set(progress)
        remaining = [net for net in remaining if net not in done]

    # reference functions from the registers' true values (each flop holds D and drives QN)
    def true(reg):
        if reg[1]["QN"] not in values:
            raise ValueError("%s is not in the cone of the read-data bits" % reg[0])
        return ~values[reg[1]["QN"]] & ones

    code = [true(bit) for bit in state]
    decode_state = ones
    for index in range(STATE_BITS):
        decode_state &= code[index] if (DECODE_STATE >> index) & 1 else ~code[index] & ones
    # a read's load: DECODE, no write, and a valid address (a read's only error)
    read_load = decode_state & ~true(held_write) & true(decoded_valid) & ones
    if read_load in (0, ones):
        raise ValueError("the random start never or always sets the read load")

    # every net of the cone that carries the load, true or complemented
    load_nets = [(net, 1) for net in sorted(values) if values[net] == read_load]
    load_nets += [(net, 0) for net in sorted(values) if values[net] == ~read_load & ones]
    if not load_nets:
        raise ValueError("no net of the cone carries the read load")

    # The ID word has no bit set at 4, 5 or 8, so the decode is not in the
    # cone: it is taken from the decode register's output, through the
    # inverters and buffers behind it.
    decode_nets = {decode[1]["QN"]: 0}
    pending = [decode[1]["QN"]]
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[name]
            cell = functions[master]
            if cell["sequential"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
                continue
            output_pin, function = next(iter(cell["outputs"].items()))
            if function.replace(" ", "") not in ("A", "!A", "(!A)"):
                continue
            output = pins.get(output_pin)
            if output and output not in decode_nets:
                decode_nets[output] = decode_nets[net] ^ (function.replace(" ", "") != "A")
                pending.append(output)

    with open(options.out, "w") as out:
        out.write("# written by eco/find_objects.py from %s\n" % options.netlist)
        out.write("set eco_bits {%s}\n" % " ".join("{%s}" % inst for inst, _ in bits))
        out.write("set eco_decode_register {%s}\n" % decode[0])
        out.write("set eco_decode_nets {%s}\n" % " ".join("{{%s} %d}" % pair for pair in sorted(decode_nets.items())))
        out.write("set eco_load_nets {%s}\n" % " ".join("{{%s} %d}" % pair for pair in load_nets))
    print("bits: " + ", ".join("%s (D %s)" % (inst, pins["D"]) for inst, pins in bits))
    for net, polarity in sorted(decode_nets.items()):
        print("ID decode: %s, net %s, %s" % (decode[0], net, "true" if polarity else "complement"))
    for net, polarity in load_nets:
        source = "%s/%s" % driver[net] if net in driver else "a register"
        print("read load: net %s, %s, driven by %s" % (net, "true" if polarity else "complement", source))
    print("cone: %d nets, %d gates, %d random vectors" % (len(values), len(order), WORDS))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print("find_objects: " + str(error))
        sys.exit(1)
