#!/usr/bin/env python3
"""Changes between two routed layouts of the top: cells, net wiring, scan chain lengths and port timing."""

import argparse
import bisect
import csv
import json
import os
import re
import sys

# Cells without logic, which the ECO refills around its new cells
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Timing views are compared at a typical point: 10 ps at a clock pin, 20 ps
# at a data pin, as the sign-off driver gives them, and the 5 fF output load
POINT = {
    "related_pin_transition": 10.0,
    "constrained_pin_transition": 20.0,
    "input_net_transition": 10.0,
    "total_output_net_capacitance": 5.0,
}
KINDS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "rising_edge": "clock to output", "falling_edge": "clock to output",
}
TABLES = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
          "clock to output": ("cell_rise", "cell_fall")}
ROWS_SHOWN = 60


class InputError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))


def section(text, name, path):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise InputError("%s has no %s section" % (path, name))
    return match.group(1)


def read_def(path):
    text = read_text(path)
    cells = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[words[1]] = (words[2], placed.groups() if placed else None)
    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head, _, wiring = statement.partition(" + ")
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        nets[words[1]] = (pins, " ".join(wiring.split()))
    if not cells or not nets:
        raise InputError("%s: %d cells and %d nets read" % (path, len(cells), len(nets)))
    return cells, nets


def read_chains(path):
    try:
        chains = json.load(open(path))["chains"]
        return {entry["index"]: entry["length"] for entry in chains}
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    except (ValueError, KeyError, TypeError) as error:
        raise InputError("%s holds no chain lengths: %s" % (path, error))


# Liberty

def groups(text):
    """The Liberty text as nested (name, argument, attributes, children) groups."""
    tokens = re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(((?:"[^"]*"|[^()])*)\)\s*;',
                         text, re.S)
    root = ("", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            if len(stack) == 1:
                raise InputError("unbalanced braces")
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1][2][token.group(5)] = token.group(6)
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def table_value(table, templates):
    name, argument, attributes, _ = table
    variables = templates.get(argument, {})
    axes = []
    for number in ("1", "2"):
        key = "index_" + number
        if key in attributes:
            axes.append((numbers(attributes[key]), POINT.get(variables.get("variable_" + number), 0.0)))
        elif key in variables:
            axes.append((numbers(variables[key]), POINT.get(variables.get("variable_" + number), 0.0)))
    values = numbers(attributes.get("values", ""))
    if not axes or not values:
        return values[0] if values else None
    if len(axes) == 1:
        low, high, share = interpolate(*axes[0])
        return values[low] + (values[high] - values[low]) * share
    (rows, row_value), (columns, column_value) = axes
    width = len(columns)
    if len(values) != len(rows) * width:
        raise InputError("table %s has %d values for %d x %d points" % (argument, len(values), len(rows), width))
    row_low, row_high, row_share = interpolate(rows, row_value)
    column_low, column_high, column_share = interpolate(columns, column_value)
    at = lambda row, column: values[row * width + column]
    low = at(row_low, column_low) + (at(row_low, column_high) - at(row_low, column_low)) * column_share
    high = at(row_high, column_low) + (at(row_high, column_high) - at(row_high, column_low)) * column_share
    return low + (high - low) * row_share


def read_liberty(path):
    """Port arcs as {(port, clock, kind): ps}, the worse of rise and fall at the typical point."""
    library = groups(re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S))
    libraries = [group for group in library[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise InputError("%s holds %d libraries" % (path, len(libraries)))
    templates = {group[1]: group[2] for group in libraries[0][3] if group[0].endswith("_template")}
    cells = [group for group in libraries[0][3] if group[0] == "cell"]
    if len(cells) != 1:
        raise InputError("%s holds %d cells" % (path, len(cells)))

    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins += [child for child in group[3] if child[0] == "pin"]
    arcs = {}
    for _, port, _, children in pins:
        for timing in children:
            if timing[0] != "timing":
                continue
            kind = KINDS.get(timing[2].get("timing_type", "combinational"))
            if kind is None:
                continue
            found = [table_value(table, templates) for table in timing[3] if table[0] in TABLES[kind]]
            found = [value for value in found if value is not None]
            if not found:
                continue
            key = (port, timing[2].get("related_pin", ""), kind)
            arcs[key] = max(found + ([arcs[key]] if key in arcs else []))
    if not arcs:
        raise InputError("%s has no setup, hold or clock-to-output arc" % path)
    return arcs


# Report

def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines += ["     - %s" % cell if cell != "" else "     -" for cell in row[1:]]
    return lines + [""]


def shown(rows, what, details):
    if len(rows) <= ROWS_SHOWN:
        return rows, []
    return rows[:ROWS_SHOWN], ["The table shows the first %d of %d %s. All of them are in ``%s``." % (
        ROWS_SHOWN, len(rows), what, details), ""]


def write_tsv(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--before-chains", required=True)
    parser.add_argument("--after-chains", required=True)
    parser.add_argument("--before-lib", required=True, help="timing view of the earlier top at SS")
    parser.add_argument("--after-lib", required=True, help="timing view of the later top at SS")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--details", required=True, help="folder for the full lists")
    parser.add_argument("--threshold", type=float, default=0.1, help="smallest timing difference listed, ps")
    args = parser.parse_args()

    try:
        before_cells, before_nets = read_def(args.before_def)
        after_cells, after_nets = read_def(args.after_def)
        before_chains = read_chains(args.before_chains)
        after_chains = read_chains(args.after_chains)
        before_arcs = read_liberty(args.before_lib)
        after_arcs = read_liberty(args.after_lib)
    except InputError as error:
        print("eco_changes: FAIL %s" % error, file=sys.stderr)
        return 1
    os.makedirs(args.details, exist_ok=True)

    # Cells
    cell_rows = []
    physical = {"added": 0, "removed": 0}
    for name in sorted(set(before_cells) | set(after_cells)):
        before, after = before_cells.get(name), after_cells.get(name)
        master = (after or before)[0]
        if before and after and before[0] == after[0]:
            continue
        change = "added" if not before else "removed" if not after else "resized"
        if change != "resized" and PHYSICAL.match(master):
            physical[change] += 1
            continue
        cell_rows.append((name.replace("\\", ""), change, before[0] if before else "", after[0] if after else ""))
    moved = sorted(name for name in set(before_cells) & set(after_cells)
                   if before_cells[name][0] == after_cells[name][0] and before_cells[name][1] != after_cells[name][1])
    write_tsv(os.path.join(args.details, "cells.tsv"), ["instance", "change", "before", "after"], cell_rows)

    # Nets
    net_rows = []
    for name in sorted(set(before_nets) | set(after_nets)):
        before, after = before_nets.get(name), after_nets.get(name)
        if before == after:
            continue
        if not before:
            change = "added"
        elif not after:
            change = "removed"
        elif before[0] != after[0]:
            change = "reconnected"
        else:
            change = "rerouted"
        net_rows.append((name.replace("\\", ""), change, len(before[0]) if before else "", len(after[0]) if after else ""))
    write_tsv(os.path.join(args.details, "nets.tsv"), ["net", "change", "pins before", "pins after"], net_rows)

    # Chains
    chain_rows = []
    for index in sorted(set(before_chains) | set(after_chains)):
        before, after = before_chains.get(index), after_chains.get(index)
        difference = "%+d" % (after - before) if before is not None and after is not None else "n/a"
        chain_rows.append((str(index), "" if before is None else str(before), "" if after is None else str(after),
                           difference))

    # Port timing
    timing_rows = []
    for key in sorted(set(before_arcs) | set(after_arcs), key=lambda key: (key[2], key[0], key[1])):
        before, after = before_arcs.get(key), after_arcs.get(key)
        difference = after - before if before is not None and after is not None else None
        timing_rows.append((key[0], key[1], key[2], "" if before is None else "%.2f" % before,
                            "" if after is None else "%.2f" % after,
                            "one view only" if difference is None else "%+.2f" % difference))
    write_tsv(os.path.join(args.details, "port_timing.tsv"),
              ["port", "clock", "check", "before ps", "after ps", "difference ps"], timing_rows)
    timing_changed = [row for row in timing_rows
                      if row[5] == "one view only" or abs(float(row[5])) >= args.threshold]

    # Document
    counts = {change: sum(1 for row in cell_rows if row[1] == change) for change in ("added", "removed", "resized")}
    net_counts = {change: sum(1 for row in net_rows if row[1] == change)
                  for change in ("added", "removed", "reconnected", "rerouted")}
    lines = [
        ".. Generated by scripts/eco_changes.py from the hand-off views of both releases. Do not edit.",
        "",
        "The 1.1 layout against the 1.0 layout: %d logic cells added, %d removed and %d resized, "
        "and %d cells moved. %d fill, tap and decap cells were added and %d removed. "
        "Of %d nets, %d were added, %d removed, %d reconnected and %d rerouted."
        % (counts["added"], counts["removed"], counts["resized"], len(moved), physical["added"],
           physical["removed"], len(after_nets), net_counts["added"], net_counts["removed"],
           net_counts["reconnected"], net_counts["rerouted"]),
        "",
    ]
    if cell_rows:
        rows, note = shown(cell_rows, "cells", os.path.join(args.details, "cells.tsv"))
        lines += list_table("Cells added, removed and resized", ["Instance", "Change", "1.0", "1.1"], rows) + note
    if net_rows:
        rows, note = shown([tuple(map(str, row)) for row in net_rows], "nets", os.path.join(args.details, "nets.tsv"))
        lines += list_table("Nets whose wiring changed", ["Net", "Change", "Pins in 1.0", "Pins in 1.1"],
                            rows) + note
    lines += list_table("Scan chain lengths", ["Chain", "1.0", "1.1", "Difference"], chain_rows)
    lines += [
        "The port timing compares the SS timing views at 10 ps on the clock pin, 20 ps on the data pin and "
        "5 fF on the outputs, taking the larger of rise and fall. %d arcs are in the 1.0 view and %d in the "
        "1.1 view, and %d differ by %.1f ps or more or are in one view only."
        % (len(before_arcs), len(after_arcs), len(timing_changed), args.threshold),
        "",
    ]
    if timing_changed:
        rows, note = shown(timing_changed, "arcs", os.path.join(args.details, "port_timing.tsv"))
        lines += list_table("Port timing at SS (ps)", ["Port", "Clock", "Check", "1.0", "1.1", "Difference"],
                            rows) + note
    with open(args.rst, "w") as stream:
        stream.write("\n".join(lines))

    print("eco_changes: cells %d added, %d removed, %d resized, %d moved; fill %d added, %d removed"
          % (counts["added"], counts["removed"], counts["resized"], len(moved), physical["added"], physical["removed"]))
    print("eco_changes: nets %d added, %d removed, %d reconnected, %d rerouted"
          % tuple(net_counts[change] for change in ("added", "removed", "reconnected", "rerouted")))
    print("eco_changes: chains %d in 1.0, %d in 1.1, %d of other length"
          % (len(before_chains), len(after_chains), sum(1 for row in chain_rows if row[3] not in ("+0",))))
    print("eco_changes: port timing %d and %d arcs, %d differ by %.1f ps or more"
          % (len(before_arcs), len(after_arcs), len(timing_changed), args.threshold))
    return 0


if __name__ == "__main__":
    sys.exit(main())
