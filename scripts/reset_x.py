#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

from kit_models import macro_models, write_models

BENCH = "reset_x_tb"
BENCH_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), BENCH + ".sv")


def main(options):
    if options.netlist:
        design = [options.netlist]
    else:
        design = json.load(open(options.design))["files"]
    for path in design:
        if not os.path.isfile(path):
            return False, "missing " + path

    os.makedirs(options.work, exist_ok=True)
    files = write_models(os.path.join(options.work, "cells")) + macro_models() + design + [BENCH_FILE]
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
    for line in re.findall(r"^RESET_X (?!DONE).*$", log, re.M):
        print(line[8:])
    if run.returncode != 0:
        return False, "the simulation exited with %d, see %s" % (run.returncode, log_path)
    done = re.search(r"^RESET_X DONE samples (\d+) unknown (\d+) failures (\d+)$", log, re.M)
    if not done:
        return False, "the simulation did not finish, see " + log_path
    samples, unknown, failures = map(int, done.groups())
    if samples == 0:
        return False, "no output was sampled"
    figure = "%d of %d samples unknown, %d apb reads not ended" % (unknown, samples, failures)
    return unknown == 0 and failures == 0, figure


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Reset from an unknown state and look for unknown control outputs.")
    parser.add_argument("name", help="name of the check")
    parser.add_argument("--netlist", help="gate netlist; without it the RTL of the design JSON")
    parser.add_argument("--design", default="design.json", help="design JSON whose RTL is simulated")
    parser.add_argument("--work", required=True, help="folder for the file list and log")
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    try:
        passed, figure = main(options)
    except (OSError, ValueError) as error:
        passed, figure = False, str(error)
    except Exception as error:
        passed, figure = False, "%s: %s" % (type(error).__name__, error)
    print("CHECK %s %s %s" % (options.name, "PASS" if passed else "FAIL", figure))
    sys.exit(0 if passed else 1)
