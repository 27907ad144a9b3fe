#!/usr/bin/env python3
"""Clock sources of a group of flops in a routed netlist: a clock port through buffers and inverters only."""

import argparse
import fnmatch
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
GATE = re.compile(r"^ICG")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(r"^module\s+%s\s*\(.*?^endmodule" % re.escape(top), text, re.S | re.M)
    if not module:
        raise ValueError("no module %s in %s" % (top, path))
    body = module.group(0)
    inputs = set()
    for declaration in re.finditer(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M):
        inputs.add(declaration.group(1))

    cells = {}
    drivers = {}
    header = body.index(";") + 1
    for statement in body[header:].split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        master, name = match.group(1), plain(match.group(2))
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return inputs, cells, drivers


def trace(net, clock, inputs, cells, drivers):
    """The cells from a clock pin's net back to its source, and what ended the walk."""
    path = []
    seen = set()
    while net not in seen:
        seen.add(net)
        if net == clock and net in inputs:
            return path, None
        if net not in drivers:
            if net in inputs:
                return path, "reaches port %s, not %s" % (net, clock)
            return path, "net %s has no driver" % net
        name, pin = drivers[net]
        master = cells[name][0]
        path.append("%s (%s)" % (name, master))
        if GATE.match(master):
            return path, "gated by %s (%s)" % (name, master)
        if not REPEATER.match(master):
            return path, "passes %s (%s), neither buffer nor inverter" % (name, master)
        source = cells[name][1].get("A")
        if source is None:
            return path, "%s (%s) has no input A" % (name, master)
        net = source
    return path, "loop at net %s" % net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--top", default="mxu_top")
    parser.add_argument("--instances", default="u_updates.*", help="flops to check, as a pattern of instance names")
    parser.add_argument("--clock", default="clk", help="clock port the flops must trace back to")
    parser.add_argument("--leaves", type=int, default=2, help="fewest different clock nets at the flops")
    args = parser.parse_args()

    try:
        inputs, cells, drivers = read_netlist(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print("CLOCK SOURCE FAIL: %s" % error)
        return 1

    flops = sorted(name for name, (master, pins) in cells.items()
                   if FLOP.match(master) and "CLK" in pins
                   and fnmatch.fnmatchcase(name.replace("/", "."), args.instances))
    if not flops:
        print("CLOCK SOURCE FAIL: no flop matches %s among the %d cells of %s" % (args.instances, len(cells), args.netlist))
        return 1

    failures = []
    leaves = {}
    depths = set()
    for flop in flops:
        net = cells[flop][1]["CLK"]
        leaves.setdefault(net, []).append(flop)
        path, problem = trace(net, args.clock, inputs, cells, drivers)
        if problem:
            failures.append("%s: clock net %s %s" % (flop, net, problem))
        else:
            depths.add(len(path))

    for net, members in sorted(leaves.items()):
        print("leaf %s: %d flops" % (net, len(members)))
    for failure in failures:
        print("  " + failure)
    if len(leaves) < args.leaves:
        failures.append("%d clock nets, fewer than %d" % (len(leaves), args.leaves))

    summary = "%d flops matching %s on %d clock nets" % (len(flops), args.instances, len(leaves))
    if failures:
        print("CLOCK SOURCE FAIL: %s; %d problems, the first: %s" % (summary, len(failures), failures[0]))
        return 1
    print("CLOCK SOURCE PASS: %s, each from %s through %s buffers or inverters"
          % (summary, args.clock, "/".join(str(depth) for depth in sorted(depths))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
