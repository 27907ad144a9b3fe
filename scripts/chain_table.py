#!/usr/bin/env python3
"""Chain table of the unit, for the tester and for the test access description."""

import argparse
import csv
import json
import os
import re
import sys

REPEATER = re.compile(r"^(BUF|HB)")
LATCH = re.compile(r"^DLL")
LATCH_PLACES = {"tile": "tile scan_in", "clock change": "clock change"}


class InputError(Exception):
    pass


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise InputError("DEF has no %s section" % name)
    return match.group(1)


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            yield statement, words


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError("cannot read DEF %s: %s" % (path, error.strerror))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    name = re.search(r"^DESIGN (\S+)", text, re.M)
    if not (units and die and name):
        raise InputError("DEF %s lacks DESIGN, UNITS or DIEAREA" % path)
    dbu = int(units.group(1))
    design = {
        "name": name.group(1),
        "dbu": dbu,
        "die": tuple(int(value) / dbu for value in die.groups()),
        "cells": {},
        "ports": {},
        "nets": {},
        "net_of": {},
    }

    # Components
    for statement, words in statements(section(text, "COMPONENTS")):
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(placed.group(1)) / dbu, int(placed.group(2)) / dbu) if placed else None
        design["cells"][words[1]] = (words[2], location)

    # Signal pins, by their first port
    for statement, words in statements(section(text, "PINS")):
        if "+ SPECIAL" in statement:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not (direction and layer and placed):
            raise InputError("DEF pin %s has no direction, layer or placement" % words[1])
        x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
        orient = placed.group(3)
        if orient in ("E", "W", "FE", "FW"):
            x1, y1, x2, y2 = y1, x1, y2, x2
        x = (int(placed.group(1)) + (x1 + x2) / 2) / dbu
        y = (int(placed.group(2)) + (y1 + y2) / 2) / dbu
        design["ports"][words[1]] = {"direction": direction.group(1), "layer": layer.group(1), "x": x, "y": y}

    # Signal nets
    for statement, words in statements(section(text, "NETS")):
        members = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        design["nets"][words[1]] = members
        for member in members:
            design["net_of"][member] = words[1]
    return design


def read_record(path, what):
    try:
        record = json.load(open(path))
    except OSError as error:
        raise InputError("cannot read %s record %s: %s" % (what, path, error.strerror))
    except json.JSONDecodeError as error:
        raise InputError("%s record %s is not JSON: %s" % (what, path, error))
    if not isinstance(record, dict) or not isinstance(record.get("chains"), list) or not record["chains"]:
        raise InputError("%s record %s has no chains" % (what, path))
    return record


def edge(design, x, y):
    left, bottom, right, top = design["die"]
    distances = {"west": x - left, "south": y - bottom, "east": right - x, "north": top - y}
    return min(distances, key=distances.get)


def follow_repeaters(design, source):
    """Loads that a driver pin reaches, through plain buffers."""
    loads = []
    pending = [(source, design["net_of"].get(source))]
    seen = set()
    while pending:
        driver, net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for member in design["nets"].get(net, []):
            inst, pin = member
            master = design["cells"].get(inst, ("",))[0]
            if member == driver:
                continue
            if inst != "PIN" and REPEATER.match(master):
                if pin == "A":
                    pending.append(((inst, "Y"), design["net_of"].get((inst, "Y"))))
                continue
            loads.append(member)
    return loads


def field(chain, key, kind, errors):
    value = chain.get(key)
    if not isinstance(value, kind):
        errors.append("chain %s: field %s missing or not %s" % (chain.get("index"), key, kind.__name__))
        return None
    return value


def check_tile_record(record, errors):
    tile_chains = {}
    for chain in record["chains"]:
        index = chain.get("index")
        flops = chain.get("flops")
        length = chain.get("length")
        if not isinstance(index, int) or not isinstance(flops, list) or not isinstance(length, int):
            errors.append("tile chain %s: index, flops or length missing" % index)
            continue
        if index in tile_chains:
            errors.append("tile chain %d appears twice" % index)
        if len(flops) != length:
            errors.append("tile chain %d: record gives length %d but lists %d flops" % (index, length, len(flops)))
        if chain.get("parity") != length % 2:
            errors.append("tile chain %d: parity %s, but %d inverting flops give %d"
                          % (index, chain.get("parity"), length, length % 2))
        tile_chains[index] = chain
    if sorted(tile_chains) != list(range(len(tile_chains))):
        errors.append("tile chains are not numbered 0 to %d" % (len(tile_chains) - 1))
    return tile_chains


def build_rows(design, top, tile, errors):
    tile_chains = check_tile_record(tile, errors)
    tile_design = tile.get("design")
    rows = []
    used = {}

    for chain in top["chains"]:
        index = field(chain, "index", int, errors)
        scan_in = field(chain, "scan_in", str, errors)
        scan_out = field(chain, "scan_out", str, errors)
        clocks = field(chain, "clocks", list, errors)
        segment = field(chain, "segment", list, errors)
        instance = field(chain, "tile", str, errors)
        tile_chain = field(chain, "tile_chain", int, errors)
        tile_length = field(chain, "tile_length", int, errors)
        length = field(chain, "length", int, errors)
        latches = field(chain, "latches", list, errors)
        if None in (index, scan_in, scan_out, clocks, segment, instance, tile_chain, tile_length, length, latches):
            continue
        name = "chain %d" % index

        # Numbering: chain c enters at scan_in[c] and passes chain c mod 5 of tile c div 5
        per_tile = len(tile_chains) or 1
        expected = ("scan_in[%d]" % index, "scan_out[%d]" % index,
                    "u_tile_%d" % (index // per_tile), index % per_tile)
        if (scan_in, scan_out, instance, tile_chain) != expected:
            errors.append("%s: runs %s, %s, chain %d of %s instead of %s, %s, chain %d of %s"
                          % (name, scan_in, scan_out, tile_chain, instance,
                             expected[0], expected[1], expected[3], expected[2]))

        # Ports
        ports = {}
        for port, direction in ((scan_in, "INPUT"), (scan_out, "OUTPUT")):
            pin = design["ports"].get(port)
            if pin is None:
                errors.append("%s: port %s is not in the DEF" % (name, port))
            elif pin["direction"] != direction:
                errors.append("%s: port %s is %s in the DEF" % (name, port, pin["direction"]))
            else:
                ports[port] = pin

        # Lengths and parity
        if tile_chain not in tile_chains:
            errors.append("%s: tile chain %d is not in the tile record" % (name, tile_chain))
        elif tile_chains[tile_chain]["length"] != tile_length:
            errors.append("%s: tile chain %d has %d flops in the tile record, the top record says %d"
                          % (name, tile_chain, tile_chains[tile_chain]["length"], tile_length))
        if len(segment) + tile_length != length:
            errors.append("%s: %d top flops and %d tile flops do not add up to the length %d"
                          % (name, len(segment), tile_length, length))
        if chain.get("parity") != length % 2:
            errors.append("%s: parity %s, but %d inverting flops give %d"
                          % (name, chain.get("parity"), length, length % 2))
        key = (instance, tile_chain)
        if key in used:
            errors.append("%s: tile chain %d of %s is also on chain %d" % (name, tile_chain, instance, used[key]))
        used[key] = index

        # Instances
        missing = [flop for flop in segment if flop not in design["cells"]]
        if missing:
            errors.append("%s: %d segment flops are not in the DEF, first %s" % (name, len(missing), missing[0]))
        if instance not in design["cells"]:
            errors.append("%s: tile instance %s is not in the DEF" % (name, instance))
        elif tile_design and design["cells"][instance][0] != tile_design:
            errors.append("%s: %s is a %s, not a %s" % (name, instance, design["cells"][instance][0], tile_design))

        # Lockup latches
        latch_rows = []
        places = [latch.get("at") for latch in latches]
        if places.count("tile") != 1:
            errors.append("%s: %d latches at the tile, expected one" % (name, places.count("tile")))
        if places.count("clock change") != len(clocks) - 1:
            errors.append("%s: %d clock-change latches for %d clocks"
                          % (name, places.count("clock change"), len(clocks)))
        for latch in latches:
            latch_name = latch.get("name")
            if latch.get("at") not in LATCH_PLACES or latch.get("clock") not in clocks:
                errors.append("%s: latch %s has place %s and clock %s"
                              % (name, latch_name, latch.get("at"), latch.get("clock")))
                continue
            cell = design["cells"].get(latch_name)
            if cell is None or not LATCH.match(cell[0]) or cell[1] is None:
                errors.append("%s: latch %s is not a placed latch in the DEF" % (name, latch_name))
                continue
            latch_rows.append((latch_name, latch["clock"], LATCH_PLACES[latch["at"]], cell[1]))
            if latch["at"] == "tile":
                loads = follow_repeaters(design, (latch_name, "Q"))
                if loads != [(instance, "scan_in[%d]" % tile_chain)]:
                    errors.append("%s: latch %s does not drive %s scan_in[%d] alone"
                                  % (name, latch_name, instance, tile_chain))

        # Tile output to the port
        loads = follow_repeaters(design, (instance, "scan_out[%d]" % tile_chain))
        if loads != [("PIN", scan_out)]:
            errors.append("%s: %s scan_out[%d] does not reach port %s alone" % (name, instance, tile_chain, scan_out))

        rows.append({
            "index": index, "scan_in": scan_in, "scan_out": scan_out, "ports": ports, "clocks": clocks,
            "segment": len(segment), "tile": instance, "tile_chain": tile_chain, "tile_length": tile_length,
            "length": length, "parity": length % 2, "latches": latch_rows,
        })

    indices = sorted(row["index"] for row in rows)
    if len(rows) == len(top["chains"]) and indices != list(range(len(rows))):
        errors.append("chains are not numbered 0 to %d once each" % (len(rows) - 1))
    return sorted(rows, key=lambda row: row["index"]), tile_chains


def write_csv(path, design, rows):
    header = [
        "chain", "scan_in", "scan_in_layer", "scan_in_x_um", "scan_in_y_um", "scan_in_edge",
        "scan_out", "scan_out_layer", "scan_out_x_um", "scan_out_y_um", "scan_out_edge",
        "clocks", "top_flops", "tile", "tile_chain", "tile_flops", "length", "parity",
        "lockup_latches", "lockup_clocks", "lockup_places", "lockup_xy_um",
    ]
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        for row in rows:
            cells = [row["index"]]
            for port in (row["scan_in"], row["scan_out"]):
                pin = row["ports"][port]
                cells += [port, pin["layer"], "%.3f" % pin["x"], "%.3f" % pin["y"], edge(design, pin["x"], pin["y"])]
            cells += [
                " ".join(row["clocks"]), row["segment"], row["tile"], row["tile_chain"], row["tile_length"],
                row["length"], row["parity"],
                " ".join(latch[0] for latch in row["latches"]),
                " ".join(latch[1] for latch in row["latches"]),
                "; ".join(latch[2] for latch in row["latches"]),
                "; ".join("%.3f %.3f" % latch[3] for latch in row["latches"]),
            ]
            writer.writerow(cells)


def write_rst(path, args, design, rows, tile_chains):
    lengths = [row["length"] for row in rows]
    longest = max(lengths)
    lines = [
        ".. Generated by scripts/chain_table.py from %s, %s and %s. Do not edit."
        % tuple(os.path.basename(path) for path in (args.top_def, args.top_record, args.tile_record)),
        "",
        "The %d chains hold %d to %d flops (%s in all), so a full load or unload takes %d shift cycles,"
        % (len(rows), min(lengths), longest, "{:,}".format(sum(lengths)), longest),
        "which is %.2f us at 100 MHz. Every port is on %s at the %s edge."
        % (longest / 100.0, "/".join(sorted({pin["layer"] for row in rows for pin in row["ports"].values()})),
           "/".join(sorted({edge(design, pin["x"], pin["y"]) for row in rows for pin in row["ports"].values()}))),
        "",
        ".. list-table:: Tile chains",
        "   :header-rows: 1",
        "",
        "   * - Tile chain",
        "     - Flops",
        "     - Inverted",
    ]
    for index in sorted(tile_chains):
        length = tile_chains[index]["length"]
        lines += ["   * - %d" % index, "     - %d" % length, "     - %s" % ("yes" if length % 2 else "no")]

    lines += [
        "",
        ".. list-table:: Unit chains",
        "   :header-rows: 1",
        "",
        "   * - Chain",
        "     - ``scan_in`` x (um)",
        "     - ``scan_out`` x (um)",
        "     - Clocks",
        "     - Top flops",
        "     - Lockup latches",
        "     - Tile chain",
        "     - Length",
        "     - Inverted",
    ]
    for row in rows:
        latches = ", ".join("``%s`` (%s)" % (latch[0], latch[1]) for latch in row["latches"])
        lines += [
            "   * - %d" % row["index"],
            "     - %.3f" % row["ports"][row["scan_in"]]["x"],
            "     - %.3f" % row["ports"][row["scan_out"]]["x"],
            "     - %s" % ", ".join("``%s``" % clock for clock in row["clocks"]),
            "     - %d" % row["segment"],
            "     - %s" % latches,
            "     - %d of ``%s``" % (row["tile_chain"], row["tile"]),
            "     - %d" % row["length"],
            "     - %s" % ("yes" if row["parity"] else "no"),
        ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-record", required=True)
    parser.add_argument("--tile-record", required=True)
    parser.add_argument("--csv", help="table for the tester")
    parser.add_argument("--rst", help="table for the test access description")
    args = parser.parse_args()
    if not (args.csv or args.rst):
        parser.error("give --csv, --rst or both")

    try:
        design = read_def(args.top_def)
        top = read_record(args.top_record, "top")
        tile = read_record(args.tile_record, "tile")
    except InputError as error:
        print("chain_table: FAIL %s" % error, file=sys.stderr)
        return 1

    errors = []
    if top.get("design") != design["name"]:
        errors.append("top record is for %s, the DEF for %s" % (top.get("design"), design["name"]))
    rows, tile_chains = build_rows(design, top, tile, errors)
    if errors:
        for error in errors:
            print("chain_table: FAIL %s" % error, file=sys.stderr)
        return 1

    if args.csv:
        write_csv(args.csv, design, rows)
    if args.rst:
        write_rst(args.rst, args, design, rows, tile_chains)
    lengths = [row["length"] for row in rows]
    print("chain_table: %d chains of %d to %d flops, wrote %s"
          % (len(rows), min(lengths), max(lengths), " and ".join(path for path in (args.csv, args.rst) if path)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
