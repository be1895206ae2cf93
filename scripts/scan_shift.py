#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys

from kit_models import macro_models, write_models
from netlist import Netlist

TOP = "duxbury_fec"
BENCH = "scan_shift_tb"
CHAIN_COUNT = 16
EXTRA_CYCLES = 64
SHIFT_INPUTS = {"test_mode": 1, "scan_en": 1, "rst_core_n": 1, "rst_pkt_n": 1, "presetn": 1}
SPARE_FLOP = re.compile(r"spare_\d{3}_flop")
SPARE_INPUTS = ("D", "SI", "SE", "CLK")
TIE_OUTPUTS = (("TIELO", "L"), ("TIEHI", "H"))


def kind_of(master):
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith(("DLL", "DHL")):
        return "latch"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


# scan inputs, lockup latches and scan outputs behind a net, through buffers
# and inverters that repair may have added
def next_elements(netlist, net, parity):
    found = []
    seen = set()
    pending = [(net, parity)]
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("port", int(port.group(1)), parity))
        for name, pin in netlist.loads.get(net, []):
            kind = kind_of(netlist.master(name))
            if kind == "flop" and pin == "SI":
                found.append(("flop", name, parity))
            elif kind == "latch" and pin == "D":
                found.append(("latch", name, parity))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = netlist.net(name, "Y")
                if output:
                    pending.append((output, parity ^ (kind == "inverter")))
    return found


def trace_chain(netlist, index, used):
    net = "scan_in[%d]" % index
    parity = 0
    flops = latches = 0
    while True:
        found = next_elements(netlist, net, parity)
        if len(found) != 1:
            where = "scan_in[%d]" % index if net == "scan_in[%d]" % index else "net " + net
            what = "ends" if not found else "forks into %d" % len(found)
            raise ValueError("chain %d %s after %d flops at %s" % (index, what, flops, where))
        kind, target, parity = found[0]
        if kind == "port":
            if target != index:
                raise ValueError("chain %d leaves on scan_out[%d]" % (index, target))
            return {"flops": flops, "latches": latches, "inverts": parity}
        if target in used:
            raise ValueError("chain %d meets %s a second time" % (index, target))
        used.add(target)
        if kind == "flop":
            flops += 1
            parity ^= 1
            net = netlist.net(target, "QN")
        else:
            latches += 1
            net = netlist.net(target, "Q")
        if net is None:
            raise ValueError("chain %d: %s has no output net" % (index, target))


def is_port(netlist, net):
    return re.sub(r"\[\d+\]$", "", net) in netlist.ports


def tied(netlist, net):
    if net is None or is_port(netlist, net):
        return False
    return any(netlist.master(name).startswith(prefix) and pin == output
               for name, pin in netlist.loads.get(net, []) for prefix, output in TIE_OUTPUTS)


# None for an unused spare flop, else what it is used for
def spare_use(netlist, name):
    output = netlist.net(name, "QN")
    if output is not None:
        if is_port(netlist, output):
            return "QN drives port %s" % output
        loads = [load for load in netlist.loads.get(output, []) if load != (name, "QN")]
        if loads:
            return "QN drives %s.%s" % loads[0]
    for pin in SPARE_INPUTS:
        if not tied(netlist, netlist.net(name, pin)):
            return "%s is not tied" % pin
    return None


def trace_chains(netlist):
    width = netlist.ports.get("scan_in", (None, 0))[1]
    if width != CHAIN_COUNT or netlist.ports.get("scan_out", (None, 0))[1] != CHAIN_COUNT:
        raise ValueError("scan_in and scan_out are not %d bits wide" % CHAIN_COUNT)
    used = set()
    chains = []
    for index in range(CHAIN_COUNT):
        chains.append(trace_chain(netlist, index, used))
    for index, chain in enumerate(chains):
        print("chain %2d: %d flops, %d lockup latches, %s" % (
            index, chain["flops"], chain["latches"], "inverts" if chain["inverts"] else "does not invert"))

    # flops on no chain
    # An unused spare flop stays off the chains until a fix stitches it in,
    # while a used one would escape the shift, so it fails like any other.
    scan_flops = {name for name, (master, pins) in netlist.instances.items() if kind_of(master) == "flop"}
    spares = []
    used_spares = []
    others = []
    for name in sorted(scan_flops - used):
        if not SPARE_FLOP.fullmatch(name):
            others.append("scan flop %s lies on no chain" % name)
            continue
        use = spare_use(netlist, name)
        if use is None:
            spares.append(name)
        else:
            used_spares.append("spare flop %s is used (%s) and lies on no chain" % (name, use))
    faults = used_spares + others
    return chains, spares, faults


def write_bench(path, netlist, chains, cycles):
    lines = ["`timescale 1ns/1ps", "", "module %s;" % BENCH, ""]
    connections = []
    for name, (direction, width) in sorted(netlist.ports.items()):
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        if direction == "input":
            lines.append("  logic %s%s = %d;" % (vector, name, SHIFT_INPUTS.get(name, 0)))
        else:
            lines.append("  logic %s%s;" % (vector, name))
        connections.append("    .%s(%s)" % (name, name))
    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    inverts = ", ".join(str(chain["inverts"]) for chain in chains)
    lines += [
        "",
        "  localparam int CHAINS = %d;" % len(chains),
        "  localparam int CYCLES = %d;" % cycles,
        "  localparam int LENGTH [CHAINS] = '{%s};" % lengths,
        "  localparam bit INVERTS [CHAINS] = '{%s};" % inverts,
        "",
        "  logic [CYCLES-1:0] sent [CHAINS];",
        "  int first_known [CHAINS];",
        "  int errors [CHAINS];",
        "  logic [31:0] state [CHAINS];",
        "",
        "  %s dut (" % TOP,
        ",\n".join(connections),
        "  );",
        "",
        "  task automatic compare(int chain, int edges);",
        "    logic value;",
        "    value = scan_out[chain];",
        "    if ($isunknown(value)) begin",
        "      if (edges >= LENGTH[chain]) errors[chain]++;",
        "    end else begin",
        "      if (first_known[chain] < 0) first_known[chain] = edges;",
        "      if (edges < LENGTH[chain]) errors[chain]++;",
        "      else if (value !== (sent[chain][edges - LENGTH[chain]] ^ INVERTS[chain])) errors[chain]++;",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      first_known[chain] = -1;",
        "      errors[chain] = 0;",
        "      state[chain] = 32'h9e3779b9 * (chain + 1);",
        "    end",
        "    #10;",
        "",
        "    // one new bit a chain on every scan_clk period",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        state[chain] = state[chain] ^ (state[chain] << 13);",
        "        state[chain] = state[chain] ^ (state[chain] >> 17);",
        "        state[chain] = state[chain] ^ (state[chain] << 5);",
        "        sent[chain][cycle] = state[chain][0];",
        "        scan_in[chain] = state[chain][0];",
        "      end",
        "      #5 scan_clk = 1;",
        "      #3;",
        "      for (int chain = 0; chain < CHAINS; chain++) compare(chain, cycle + 1);",
        "      #2 scan_clk = 0;",
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"SCAN chain %0d first_known %0d errors %0d\", chain, first_known[chain], errors[chain]);",
        "    $display(\"SCAN DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="folder for the bench, file list and log")
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    # chains from the netlist
    netlist = Netlist(options.netlist, TOP)
    chains, spares, faults = trace_chains(netlist)
    lengths = [chain["flops"] for chain in chains]
    if faults:
        print("\n".join(faults))
        more = len(faults) - 1
        return False, faults[0] + (", and %d more flop%s on no chain" % (more, "s" if more > 1 else "") if more else "")

    # shift simulation
    os.makedirs(options.work, exist_ok=True)
    bench = os.path.join(options.work, BENCH + ".sv")
    write_bench(bench, netlist, chains, max(lengths) + EXTRA_CYCLES)
    files = write_models(os.path.join(options.work, "cells")) + macro_models() + [options.netlist, bench]
    file_list = os.path.join(options.work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = shlex.split(options.simulate.format(top=BENCH, files=file_list))
    log_path = os.path.join(options.work, "simulation.log")
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        return False, "the simulation ran past %d s" % options.timeout
    log = open(log_path).read()
    if run.returncode != 0:
        return False, "the simulation exited with %d, see %s" % (run.returncode, log_path)
    if "SCAN DONE" not in log:
        return False, "the simulation did not finish, see " + log_path

    # results
    results = {}
    for match in re.finditer(r"^SCAN chain (\d+) first_known (-?\d+) errors (\d+)$", log, re.M):
        results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    faults = []
    for index, chain in enumerate(chains):
        if index not in results:
            faults.append("chain %d gave no result" % index)
            continue
        first_known, errors = results[index]
        if first_known != chain["flops"]:
            faults.append("chain %d delivered its first bit after %d shifts, not %d" % (index, first_known, chain["flops"]))
        if errors:
            faults.append("chain %d gave %d wrong bits" % (index, errors))
    if faults:
        print("\n".join(faults))
        return False, faults[0] + (" and %d more faults" % (len(faults) - 1) if len(faults) > 1 else "")
    latches = sum(chain["latches"] for chain in chains)
    return True, "%d chains of %d to %d flops, %d lockup latches, at least %d bits checked on each, %d unused spare flops off the chains" % (
        CHAIN_COUNT, min(lengths), max(lengths), latches, EXTRA_CYCLES, len(spares))


if __name__ == "__main__":
    try:
        passed, figure = main()
    except (OSError, ValueError) as error:
        passed, figure = False, str(error)
    except Exception as error:
        passed, figure = False, "%s: %s" % (type(error).__name__, error)
    print("CHECK scan_shift %s %s" % ("PASS" if passed else "FAIL", figure))
    sys.exit(0 if passed else 1)
