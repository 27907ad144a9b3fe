#!/usr/bin/env python3
"""Memory BIST of the routed unit through the TAP, clean and with a planted fault."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from scan_shift import PROJECT, copy_models, copy_netlist

RESULT = re.compile(r"^UNIT BIST (PASS|FAIL)")
SHOWN = ("UNIT BIST", "FAIL", "planted", "request at", "MBIST_STATUS")


def simulate(name, plusargs, files, args, log):
    """Runs the testbench in a folder of its own and returns its result, or None if it failed."""
    folder = os.path.join(args.work, name)
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    open(file_list, "w").write("\n".join(files) + "\n")
    command = shlex.split(args.simulator.format(files=file_list, top="unit_bist_tb")) + plusargs
    simulation_log = os.path.join(folder, "simulation.log")
    log.write("== %s: %s\n" % (name, " ".join(command)))
    start = time.time()
    try:
        with open(simulation_log, "w") as stream:
            result = subprocess.run(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT)
    except OSError as error:
        log.write("UNIT BIST FAIL: the simulator did not start: %s\n" % error)
        return None
    seconds = time.time() - start

    verdict = None
    for line in open(simulation_log).read().splitlines():
        if any(word in line for word in SHOWN):
            log.write(line + "\n")
        if RESULT.match(line):
            verdict = line
    log.write("%s: exit %d, %.0f s\n" % (name, result.returncode, seconds))
    if result.returncode != 0 or verdict is None or not verdict.startswith("UNIT BIST PASS"):
        log.write("UNIT BIST FAIL: %s run, log in %s\n" % (name, simulation_log))
        return None
    return "%s (%.0f s)" % (verdict[len("UNIT BIST PASS: "):], seconds)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the top")
    parser.add_argument("--tile-netlist", required=True, help="routed netlist of the tile")
    parser.add_argument("--work", required=True, help="output folder")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the testbench")
    parser.add_argument("--fault", default="1:37:5:0", help="macro:word:bit:value of the planted stuck bit")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    log_path = os.path.join(args.work, "unit_bist.log")
    summary_path = os.path.join(args.work, "summary.txt")
    if os.path.exists(summary_path):
        os.remove(summary_path)

    with open(log_path, "w") as log:
        for path in (args.netlist, args.tile_netlist):
            if not os.path.isfile(path):
                summary = "UNIT BIST FAIL: no netlist %s" % path
                log.write(summary + "\n")
                print(summary)
                open(summary_path, "w").write(summary + "\n")
                return 1

        files = copy_models(platform, os.path.join(args.work, "cells"))
        files.append(copy_netlist(args.tile_netlist, os.path.join(args.work, "mxu_tile.v")))
        files.append(os.path.join(PROJECT, "macros", "fakeregfile_64x64.sv"))
        files.append(copy_netlist(args.netlist, os.path.join(args.work, "mxu_top.v")))
        files.append(os.path.join(PROJECT, "tb", "unit_bist_tb.sv"))

        start = time.time()
        macro = args.fault.split(":")[0]
        clean = simulate("clean", [], files, args, log)
        fault = simulate("fault", ["+sram_fault=%s" % args.fault, "+expect_fail=%s" % macro], files, args, log)
        seconds = time.time() - start
        if clean and fault:
            summary = "UNIT BIST PASS: clean %s; fault %s in macro %s: %s; %.0f s" % (
                clean, args.fault, macro, fault, seconds)
        else:
            summary = "UNIT BIST FAIL: clean run %s, fault run %s; see %s" % (
                "passed" if clean else "failed", "passed" if fault else "failed", log_path)
        log.write(summary + "\n")

    print(open(log_path).read(), end="")
    open(summary_path, "w").write(summary + "\n")
    return 0 if clean and fault else 1


if __name__ == "__main__":
    sys.exit(main())
