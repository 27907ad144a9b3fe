#!/usr/bin/env python3
"""Each clock gate of a routed block against the flops that it clocks."""

import argparse
import math
import re
import sys

BUFFER = re.compile(r"^(BUF|CKINV|INV|HB)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def read_def(path):
    units = None
    cells = {}
    sinks = {}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    name, master, x, y = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x), int(y))
            else:
                match = re.match(r"\s*-\s+(\S+)\s+(.*)", text)
                if not match:
                    continue
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
                pins = [(inst.replace("\\", ""), pin) for inst, pin in pins if inst != "PIN"]
                sinks[match.group(1)] = pins
    if units is None:
        sys.exit("gate_clusters: FAIL no UNITS in %s" % path)
    return units, cells, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--max-offset", type=float, default=3.0,
                        help="largest distance in um from a gate to the centroid of its flops")
    args = parser.parse_args()

    units, cells, nets = read_def(args.def_file)
    driver_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in ("GCLK", "Y"):
                driver_net[(inst, pin)] = net

    gates = sorted(name for name, (master, _, _) in cells.items() if master.startswith("ICG"))
    if not gates:
        sys.exit("gate_clusters: FAIL no clock gate in %s" % args.def_file)

    failures = 0
    rows = []
    for gate in gates:
        flops = []
        frontier = [driver_net.get((gate, "GCLK"))]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in nets.get(net, []):
                if inst == gate or inst not in cells:
                    continue
                master = cells[inst][0]
                if pin == "A" and BUFFER.match(master):
                    frontier.append(driver_net.get((inst, "Y")))
                elif pin == "CLK" and FLOP.match(master):
                    flops.append(inst)
        if not flops:
            print("FAIL  %s clocks no flop" % gate)
            failures += 1
            continue
        xs = [cells[flop][1] / units for flop in flops]
        ys = [cells[flop][2] / units for flop in flops]
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        place = (cells[gate][1] / units, cells[gate][2] / units)
        offset = math.dist(place, centre)
        radius = max(math.dist((x, y), centre) for x, y in zip(xs, ys))
        rows.append((gate, cells[gate][0], len(flops), place, centre, offset, radius))
        status = "ok  " if offset <= args.max_offset else "FAIL"
        if offset > args.max_offset:
            failures += 1
        print("%s  %s (%s): %d flops, %.1f um from their centroid, which lies within %.1f um of them all"
              % (status, gate, cells[gate][0], len(flops), offset, radius))

    with open(args.csv, "w") as stream:
        stream.write("gate,cell,flops,x_um,y_um,centroid_x_um,centroid_y_um,offset_um,radius_um\n")
        for gate, master, count, place, centre, offset, radius in rows:
            stream.write("%s,%s,%d,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f\n"
                         % (gate, master, count, place[0], place[1], centre[0], centre[1], offset, radius))
    if failures:
        print("%d of %d clock gates failed" % (failures, len(gates)))
        sys.exit(1)
    print("all %d clock gates lie within %.1f um of their flops' centroid" % (len(gates), args.max_offset))


if __name__ == "__main__":
    main()
