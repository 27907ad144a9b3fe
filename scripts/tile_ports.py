#!/usr/bin/env python3
"""Port timing of the tile's Liberty views as a table, and its comparison with an earlier release's table."""

import argparse
import bisect
import collections
import csv
import hashlib
import io
import json
import os
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
COLUMNS = ["corner", "port", "direction", "arc", "related", "value", "unit"]
POWER_COLUMNS = ["release", "stream", "signoff", "power_mw", "source"]

# Tables are read at a typical point: 10 ps at a clock pin, 20 ps at a data
# pin and 5 fF on an output, as the top's port timing comparison reads them
POINT = {
    "related_pin_transition": 10.0,
    "constrained_pin_transition": 20.0,
    "input_net_transition": 10.0,
    "total_output_net_capacitance": 5.0,
}
POINT_LINE = "Typical point: 10 ps clock transition, 20 ps data transition, 5 fF load"

CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")
ARC_NAMES = {
    "setup_rising": "setup",
    "setup_falling": "setup falling edge",
    "hold_rising": "hold",
    "hold_falling": "hold falling edge",
    "rising_edge": "clock to output",
    "falling_edge": "clock to output falling edge",
    "min_pulse_width": "minimum pulse width",
    "minimum_period": "minimum period",
    "max_clock_tree_path": "clock insertion late",
    "min_clock_tree_path": "clock insertion early",
}
ARC_ORDER = ["capacitance", "setup", "hold", "clock to output late", "clock to output early",
             "minimum pulse width", "minimum period", "clock insertion late", "clock insertion early"]

# Port groups of the comparison, each with the buses it takes
GROUPS = [
    ("in_row", ["in_row"]),
    ("in_col", ["in_col"]),
    ("update command", ["in_valid", "in_set", "in_fmt", "in_acc"]),
    ("read command", ["in_read", "in_read_col", "in_col_sel", "in_lane"]),
    ("out_slice", ["out_slice"]),
    ("scan", ["scan_en", "scan_in", "scan_out"]),
    ("clk", ["clk"]),
    ("rst_n", ["rst_n"]),
]


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError("cannot read %s %s: %s" % (what, path, error.strerror))


# Liberty reading

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\\n]|\\.)*"|[{}();:,]|[^\s{}();:,"\\/]+|/(?!\*)', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.children = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError("%s line %d: cannot read %r" % (path, line, text[position:position + 20]))
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word.startswith("\\")):
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def parse_liberty(text, path):
    tokens = tokenize(text, path)
    position = 0

    def where():
        return "%s line %d" % (path, tokens[min(position, len(tokens) - 1)][1])

    def take():
        nonlocal position
        if position >= len(tokens):
            raise InputError("%s ends inside a group" % path)
        position += 1
        return tokens[position - 1][0]

    def body(group, top=False):
        while True:
            if top and position == len(tokens):
                return
            at = where()
            word = take()
            if word == "}":
                if top:
                    raise InputError("%s: } closes no group" % at)
                return
            if not re.match(r"^\w+$", word):
                raise InputError("%s: expected a name, found %s" % (at, word))
            mark = take()
            if mark == ":":
                value = []
                while True:
                    part = take()
                    if part == ";":
                        break
                    if part in ("{", "}", ":", "("):
                        raise InputError("%s: attribute %s has no closing ;" % (at, word))
                    value.append(unquote(part))
                group.attributes[word] = " ".join(value)
            elif mark == "(":
                arguments = []
                while True:
                    part = take()
                    if part == ")":
                        break
                    if part in ("{", "}", ";", ":", "("):
                        raise InputError("%s: %s( has no closing )" % (at, word))
                    if part != ",":
                        arguments.append(unquote(part))
                if position < len(tokens) and tokens[position][0] == "{":
                    take()
                    child = Group(word, arguments, tokens[position - 1][1])
                    group.children.append(child)
                    body(child)
                else:
                    if position < len(tokens) and tokens[position][0] == ";":
                        take()
                    group.attributes[word] = arguments
            else:
                raise InputError("%s: expected : or ( after %s, found %s" % (at, word, mark))

    root = Group("", [], 1)
    body(root, top=True)
    return root


def numbers(value, where):
    text = ",".join(value) if isinstance(value, list) else value
    try:
        return [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        raise InputError("%s: %r is not a list of numbers" % (where, text[:40]))


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def table_value(table, templates, where):
    where = "%s, %s at line %d" % (where, table.kind, table.line)
    if "values" not in table.attributes:
        raise InputError("%s has no values" % where)
    values = numbers(table.attributes["values"], where)
    if table.name == "scalar":
        if len(values) != 1:
            raise InputError("%s: a scalar table holds %d values" % (where, len(values)))
        return values[0]
    if table.name not in templates:
        raise InputError("%s: template %s is not defined" % (where, table.name))
    template = templates[table.name]
    if "index_3" in table.attributes or "index_3" in template.attributes:
        raise InputError("%s: three-axis tables are not handled" % where)
    axes = []
    for number in ("1", "2"):
        variable = template.attributes.get("variable_" + number)
        index = table.attributes.get("index_" + number, template.attributes.get("index_" + number))
        if variable is None and index is None:
            continue
        if variable not in POINT:
            raise InputError("%s: no typical point for axis %s" % (where, variable))
        if index is None:
            raise InputError("%s: axis %s has no index" % (where, variable))
        axes.append((numbers(index, where), POINT[variable]))
    size = 1
    for axis, _ in axes:
        size *= len(axis)
    if not axes or len(values) != size:
        raise InputError("%s holds %d values for %s points" % (
            where, len(values), " x ".join(str(len(axis)) for axis, _ in axes) or "no"))
    if len(axes) == 1:
        low, high, share = interpolate(*axes[0])
        return values[low] + (values[high] - values[low]) * share
    (rows, row_value), (columns, column_value) = axes
    width = len(columns)
    row_low, row_high, row_share = interpolate(rows, row_value)
    column_low, column_high, column_share = interpolate(columns, column_value)

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) + (at(row_low, column_high) - at(row_low, column_low)) * column_share
    high = at(row_high, column_low) + (at(row_high, column_high) - at(row_high, column_low)) * column_share
    return low + (high - low) * row_share


def unit_scale(library, path):
    time_unit = library.attributes.get("time_unit")
    load_unit = library.attributes.get("capacitive_load_unit")
    times = {"1ps": 1.0, "1ns": 1000.0}
    if time_unit not in times:
        raise InputError("%s: time unit %s is not handled" % (path, time_unit))
    if not isinstance(load_unit, list) or len(load_unit) != 2 or load_unit[1].lower() not in ("ff", "pf"):
        raise InputError("%s: capacitive load unit %s is not handled" % (path, load_unit))
    load = float(load_unit[0]) * (1000.0 if load_unit[1].lower() == "pf" else 1.0)
    return times[time_unit], load


def read_view(path):
    """Ports of one view as {port: (direction, {(arc, related pin): (value, unit)})}."""
    root = parse_liberty(read_text(path, "timing view"), path)
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise InputError("%s holds %d libraries" % (path, len(libraries)))
    library = libraries[0]
    time_scale, load_scale = unit_scale(library, path)
    templates = {group.name: group for group in library.children if group.kind.endswith("_template")}
    cells = library.groups("cell")
    if len(cells) != 1:
        raise InputError("%s holds %d cells" % (path, len(cells)))
    cell = cells[0]
    if cell.groups("bundle"):
        raise InputError("%s: bundles are not handled" % path)

    # Pins, with the direction of their bus where they state none
    pins = [(pin, None) for pin in cell.groups("pin")]
    for bus in cell.groups("bus"):
        if bus.groups("timing"):
            raise InputError("%s line %d: timing on bus %s is not handled" % (path, bus.line, bus.name))
        pins += [(pin, bus.attributes.get("direction")) for pin in bus.groups("pin")]
    if not pins:
        raise InputError("%s: cell %s has no pins" % (path, cell.name))

    rows = {}
    for pin, bus_direction in pins:
        port = pin.name
        where = "%s pin %s" % (path, port)
        if len(pin.arguments) != 1 or ":" in port:
            raise InputError("%s line %d: pin lists and ranges are not handled" % (path, pin.line))
        if port in rows:
            raise InputError("%s: pin %s appears twice" % (path, port))
        direction = pin.attributes.get("direction", bus_direction)
        if direction not in ("input", "output", "inout"):
            raise InputError("%s has no direction" % where)
        if "capacitance" not in pin.attributes:
            raise InputError("%s has no capacitance" % where)
        arcs = {("capacitance", ""): (numbers(pin.attributes["capacitance"], where)[0] * load_scale, "fF")}

        late = collections.defaultdict(list)
        early = collections.defaultdict(list)
        for timing in pin.groups("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            tables = [table for table in timing.children if table.kind in CONSTRAINT_TABLES + DELAY_TABLES]
            if not tables:
                raise InputError("%s: %s arc at line %d has no constraint or delay table"
                                 % (where, timing_type, timing.line))
            values = [table_value(table, templates, where) * time_scale for table in tables]
            name = ARC_NAMES.get(timing_type, timing_type.replace("_", " "))

            # Checks take the larger of rise and fall. A delay arc gives its
            # late and its early figure, unless its type says which it is.
            if tables[0].kind in CONSTRAINT_TABLES or timing_type == "max_clock_tree_path":
                late[(name, related)] += values
            elif timing_type == "min_clock_tree_path":
                early[(name, related)] += values
            else:
                late[(name + " late", related)] += values
                early[(name + " early", related)] += values
        for key, values in late.items():
            arcs[key] = (max(values), "ps")
        for key, values in early.items():
            arcs[key] = (min(values), "ps")
        rows[port] = (direction, arcs)
    return rows


def read_views(specs):
    views = {}
    for spec in specs:
        corner, _, path = spec.partition("=")
        if corner not in CORNERS or not path:
            raise InputError("--view takes CORNER=PATH with CORNER one of %s, not %s" % (", ".join(CORNERS), spec))
        if corner in views:
            raise InputError("corner %s is given twice" % corner)
        views[corner] = (path, read_view(path))
    return views


def view_rows(views):
    rows = []
    for corner in CORNERS:
        if corner not in views:
            continue
        for port, (direction, arcs) in sorted(views[corner][1].items(), key=lambda item: port_key(item[0])):
            for (arc, related), (value, unit) in sorted(arcs.items(), key=lambda item: arc_key(item[0][0])):
                rows.append([corner, port, direction, arc, related, "%.3f" % value, unit])
    return rows


def port_key(port):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", port)
    return match.group(1), int(match.group(2) or -1)


def arc_key(arc):
    return (ARC_ORDER.index(arc) if arc in ARC_ORDER else len(ARC_ORDER), arc)


def arc_label(key):
    arc, related = key
    return arc if related in ("", "clk") else "%s to %s" % (arc, related)


# Committed tables

def read_commented_csv(path, columns, what):
    lines = read_text(path, what).splitlines()
    header = [line[1:].strip() for line in lines if line.startswith("#")]
    table = list(csv.reader(line for line in lines if not line.startswith("#")))
    if not table or table[0] != columns:
        raise InputError("%s is not a %s (no column line %s)" % (path, what, ",".join(columns)))
    for row in table[1:]:
        if len(row) != len(columns):
            raise InputError("%s: not a row of the %s: %s" % (path, what, ",".join(row)))
    return header, table[1:]


def release_of(header, path):
    for line in header:
        match = re.search(r"\bof release ([\w.]+?)\.?(?:\s|$)", line)
        if match:
            return match.group(1)
    raise InputError("%s names no release in its header" % path)


def read_port_table(path):
    header, rows = read_commented_csv(path, COLUMNS, "port table")
    if POINT_LINE not in header:
        raise InputError("%s was not made at the point of this script (%s)" % (path, POINT_LINE))
    views = {}
    for corner, port, direction, arc, related, value, unit in rows:
        if corner not in CORNERS:
            raise InputError("%s: unknown corner %s" % (path, corner))
        try:
            number = float(value)
        except ValueError:
            raise InputError("%s: %s %s value %r is not a number" % (path, port, arc, value))
        ports = views.setdefault(corner, {})
        if port in ports and ports[port][0] != direction:
            raise InputError("%s: %s has two directions" % (path, port))
        arcs = ports.setdefault(port, (direction, {}))[1]
        if (arc, related) in arcs:
            raise InputError("%s: %s %s %s appears twice" % (path, corner, port, arc))
        arcs[(arc, related)] = (number, unit)
    if not views:
        raise InputError("%s holds no rows" % path)
    return release_of(header, path), views


# Comparison

def group_of(port):
    base = port_key(port)[0]
    for name, buses in GROUPS:
        if base in buses:
            return name
    return base


def number_text(value, unit):
    return ("%.3f" if unit == "fF" else "%.2f") % value


def span(values, unit):
    if not values:
        return "none"
    low, high = min(values), max(values)
    if number_text(low, unit) == number_text(high, unit):
        return number_text(low, unit)
    return "%s to %s" % (number_text(low, unit), number_text(high, unit))


def pin_changes(old, new, old_release, release):
    problems = []
    for corner in CORNERS:
        if (corner in old) != (corner in new):
            problems.append("corner %s is only in release %s" % (corner, old_release if corner in old else release))
            continue
        if corner not in old:
            continue
        for port in sorted(set(old[corner]) - set(new[corner]), key=port_key):
            problems.append("%s: port %s is in release %s and not in %s" % (corner, port, old_release, release))
        for port in sorted(set(new[corner]) - set(old[corner]), key=port_key):
            problems.append("%s: port %s is in release %s and not in %s" % (corner, port, release, old_release))
        for port in sorted(set(old[corner]) & set(new[corner]), key=port_key):
            if old[corner][port][0] != new[corner][port][0]:
                problems.append("%s: port %s is an %s in release %s and an %s in %s" % (
                    corner, port, old[corner][port][0], old_release, new[corner][port][0], release))
    return problems


def compare_corner(old, new):
    """Rows (group, arc, unit, ports, old values, new values, largest change, port) of one corner."""
    collected = {}
    for port in sorted(old, key=port_key):
        for key in set(old[port][1]) | set(new[port][1]):
            entry = collected.setdefault((group_of(port), key), {"ports": set(), "old": [], "new": [],
                                                                  "changes": [], "unit": None})
            entry["ports"].add(port)
            for side, arcs in (("old", old[port][1]), ("new", new[port][1])):
                if key in arcs:
                    entry[side].append(arcs[key][0])
                    entry["unit"] = arcs[key][1]
            if key in old[port][1] and key in new[port][1]:
                entry["changes"].append((new[port][1][key][0] - old[port][1][key][0], port))
    order = [name for name, _ in GROUPS]
    rows = []
    for (group, (arc, related)), entry in sorted(collected.items(), key=lambda item: (
            order.index(item[0][0]) if item[0][0] in order else len(order), item[0][0], arc_key(item[0][1][0]),
            item[0][1][1])):
        change = max(entry["changes"], key=lambda pair: (abs(pair[0]), pair[1])) if entry["changes"] else None
        rows.append((group, arc_label((arc, related)), entry["unit"], len(entry["ports"]), entry["old"],
                     entry["new"], change))
    return rows


def arc_differences(old, new):
    rows = []
    for corner in CORNERS:
        if corner not in old:
            continue
        for port in sorted(old[corner], key=port_key):
            old_arcs, new_arcs = set(old[corner][port][1]), set(new[corner][port][1])
            gone = sorted(old_arcs - new_arcs, key=lambda key: arc_key(key[0]))
            came = sorted(new_arcs - old_arcs, key=lambda key: arc_key(key[0]))
            if gone or came:
                rows.append((port, corner, ", ".join(map(arc_label, gone)) or "none",
                             ", ".join(map(arc_label, came)) or "none"))
    return rows


# Power and abstract

def file_hash(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise InputError("cannot read tile DEF %s: %s" % (path, error.strerror))
    return digest.hexdigest()


def read_power(baseline_path, report_specs, old_release, tile_def):
    header, rows = read_commented_csv(baseline_path, POWER_COLUMNS, "power table")
    reports = {}
    for spec in report_specs:
        name, _, path = spec.partition("=")
        if not name or not path:
            raise InputError("--power-report takes NAME=PATH, not %s" % spec)
        reports[name] = path
    current_hash = file_hash(tile_def) if tile_def else None
    result = []
    for release, stream, signoff, power, source in rows:
        if release != old_release:
            raise InputError("%s holds release %s, the port table release %s" % (baseline_path, release, old_release))
        try:
            old_power = float(power)
        except ValueError:
            raise InputError("%s: %s power %r is not a number" % (baseline_path, stream, power))
        if signoff not in reports:
            raise InputError("no --power-report for %s (%s)" % (signoff, stream))
        path = reports[signoff]
        entry = {"stream": stream, "old": old_power, "source": source, "path": path, "new": None, "verdict": None,
                 "missing": None}
        result.append(entry)
        if not os.path.exists(path):
            entry["missing"] = "was not found"
            continue
        try:
            report = json.load(open(path))
            name, verdict = report["name"], report["verdict"]
            figures, inputs = report["figures"], report["inputs"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise InputError("%s is not a sign-off report: %s" % (path, error))
        if name != signoff:
            raise InputError("%s is the report of %s, not %s" % (path, name, signoff))
        if "power_mw" not in figures:
            raise InputError("%s has no power_mw figure, so its power check did not run" % path)
        checks = report.get("checks")
        power_check = checks.get("power", {}).get("status") if isinstance(checks, dict) else None
        if power_check != "pass":
            raise InputError("%s: the power check's status is %s" % (path, power_check))
        if current_hash:
            def_name = os.path.basename(tile_def)
            made_from = [digest for input_path, digest in inputs.items() if os.path.basename(input_path) == def_name]
            if len(made_from) != 1:
                raise InputError("%s lists %d inputs named %s" % (path, len(made_from), def_name))
            if made_from[0] != current_hash:
                entry["missing"] = "was made from another layout of the tile than %s" % tile_def
                continue
        entry["new"] = float(figures["power_mw"])
        entry["verdict"] = verdict
    return result


def read_abstract(table_path, committed_path, lef_path):
    if not os.path.exists(table_path):
        raise InputError("%s is missing, so the abstract check has not run (make check-abstract-tile)" % table_path)
    if lef_path and not os.path.exists(lef_path):
        raise InputError("cannot find LEF %s" % lef_path)
    if lef_path and os.path.getmtime(table_path) < os.path.getmtime(lef_path):
        raise InputError("%s is older than %s, so it checked another abstract (make check-abstract-tile)"
                         % (table_path, lef_path))
    tables = []
    for path in (table_path, committed_path):
        lines = read_text(path, "abstract table").splitlines()
        header = [line[1:].strip() for line in lines if line.startswith("#")]
        rows = list(csv.reader(line for line in lines if not line.startswith("#")))
        if len(rows) < 2 or rows[0][:2] != ["kind", "name"]:
            raise InputError("%s is not an abstract table" % path)
        tables.append((header, rows))
    if tables[0][1][0] != tables[1][1][0]:
        raise InputError("%s and %s have different columns" % (table_path, committed_path))
    built = collections.Counter(map(tuple, tables[0][1][1:]))
    committed = collections.Counter(map(tuple, tables[1][1][1:]))
    differ = sum(((built - committed) + (committed - built)).values())
    return differ, sum(built.values()), release_of(tables[1][0], committed_path)


# Page

def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines += ["     - %s" % cell if cell != "" else "     -" for cell in row[1:]]
    return lines + [""]


def literal(port):
    return "``%s``" % port


def page(args, old_release, old, views, abstract, power):
    release = args.release
    new = {corner: rows for corner, (_, rows) in views.items()}
    paths = sorted({os.path.dirname(path) or "." for path, _ in views.values()})
    ports = len(next(iter(new.values())))
    lines = [
        ".. Generated by scripts/tile_ports.py from the tile's timing views of release %s and the committed "
        "table of release %s. Do not edit." % (release, old_release),
        "",
    ]

    # Abstract
    differ, abstract_rows, abstract_release = abstract
    if differ:
        lines += ["The abstract check failed. %d rows of %s differ from the committed table of release %s, so the "
                  "tile's pins, outline or keep-out changed." % (differ, args.abstract_table, abstract_release), ""]
    else:
        lines += ["The abstract check passed. The %d rows of the tile's LEF abstract and keep-out in %s are those "
                  "of the committed table of release %s." % (abstract_rows, args.abstract_table, abstract_release), ""]

    # Port timing
    lines += [
        "The port timing compares the tile's timing views in %s with the committed table of release %s, "
        "corner by corner. Each figure is read at 10 ps on the clock pin, 20 ps on the data pin and 5 fF on "
        "the outputs. Checks and late delays take the larger of rise and fall, early delays the smaller. "
        "All %d ports are in both releases, with the same directions."
        % (", ".join(paths), old_release, ports),
        "",
        "The update command is ``in_valid``, ``in_set``, ``in_fmt`` and ``in_acc``, the read command "
        "``in_read``, ``in_read_col``, ``in_col_sel`` and ``in_lane``, and scan takes ``scan_en``, "
        "``scan_in`` and ``scan_out``. A change is the release %s figure less the release %s one, "
        "and each table gives the largest of every group and arc with its port." % (release, old_release),
        "",
    ]
    for corner in CORNERS:
        if corner not in new:
            continue
        rows = []
        for group, arc, unit, count, old_values, new_values, change in compare_corner(old[corner], new[corner]):
            rows.append([group, arc, unit, str(count), span(old_values, unit), span(new_values, unit),
                         ("%+.3f" if unit == "fF" else "%+.2f") % change[0] if change else "n/a",
                         literal(change[1]) if change else ""])
        lines += list_table("Port timing at %s, %s against %s" % (CORNERS[corner], release, old_release),
                            ["Group", "Arc", "Unit", "Ports", old_release, release, "Largest change", "Port"], rows)

    differences = arc_differences(old, new)
    if differences:
        lines += ["These ports have an arc at some corner that the other release lacks.", ""]
        lines += list_table("Ports whose arcs differ", ["Port", "Corner", "Only in %s" % old_release,
                                                        "Only in %s" % release],
                            [[literal(port), CORNERS[corner], gone, came] for port, corner, gone, came in differences])
    else:
        lines += ["Every port has the same arcs in both releases at every corner.", ""]

    # Power
    shown = [entry for entry in power if entry["new"] is not None]
    left_out = [entry for entry in power if entry["new"] is None]
    if shown:
        lines += ["The tile's power is the figure of the sign-off power check at TT on the bench stream named. "
                  "The release %s figures are copied into %s from the runs it names."
                  % (old_release, args.power_baseline), ""]
        rows = [[entry["stream"], "%.3f" % entry["old"], "%.3f" % entry["new"],
                 "%+.1f %%" % (100.0 * (entry["new"] - entry["old"]) / entry["old"]), entry["source"],
                 "%s (%s)" % (os.path.dirname(entry["path"]), entry["verdict"])] for entry in shown]
        header = ["Stream", old_release, release, "Change", "Release %s run" % old_release, "Release %s run" % release]
        lines += list_table("Tile power (mW)", header, rows)
        if any(entry["verdict"] != "PASS" for entry in shown):
            lines += ["A run whose verdict is not PASS did not do every check, so its figure is no sign-off.", ""]
    for entry in left_out:
        lines += ["The %s report %s %s, so its stream is left out of the power table." % (
            entry["stream"], entry["path"], entry["missing"]), ""]
    return "\n".join(lines)


def write_port_table(path, rows, views, release):
    names = [os.path.basename(views[corner][0]) for corner in CORNERS if corner in views]
    names = ", ".join(names[:-1]) + " and " + names[-1] if len(names) > 1 else names[0]
    buffer = io.StringIO()
    buffer.write("# Generated by scripts/tile_ports.py from %s of release %s. Do not edit.\n" % (names, release))
    buffer.write("# %s\n" % POINT_LINE)
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(rows)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as stream:
        stream.write(buffer.getvalue())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--table", metavar="CSV", help="write the port table of the views")
    mode.add_argument("--compare", metavar="OLD_CSV", help="compare the views with an earlier release's table")
    parser.add_argument("--view", action="append", required=True, metavar="CORNER=LIB",
                        help="timing view of one corner (slow, fast, typical)")
    parser.add_argument("--release", required=True, help="release of the views, as in 1.2")
    parser.add_argument("--rst", help="page to write in --compare mode")
    parser.add_argument("--abstract-table", help="table written by the abstract check")
    parser.add_argument("--abstract-committed", help="committed abstract table it was checked against")
    parser.add_argument("--abstract-lef", help="LEF the abstract check must be newer than")
    parser.add_argument("--power-baseline", help="committed power figures of the earlier release")
    parser.add_argument("--power-report", action="append", default=[], metavar="NAME=REPORT",
                        help="sign-off report of the current release for each run named in the baseline")
    parser.add_argument("--tile-def", help="DEF of the current tile, which the power reports must be made from")
    args = parser.parse_args()

    if args.compare and not (args.rst and args.abstract_table and args.abstract_committed and args.power_baseline):
        parser.error("--compare needs --rst, --abstract-table, --abstract-committed and --power-baseline")

    try:
        views = read_views(args.view)
        if args.table:
            rows = view_rows(views)
            write_port_table(args.table, rows, views, args.release)
            for corner in CORNERS:
                if corner in views:
                    print("tile_ports: %s %d ports, %d rows" % (corner, len(views[corner][1]),
                                                              sum(1 for row in rows if row[0] == corner)))
            print("tile_ports: wrote %s" % args.table)
            return 0
        old_release, old = read_port_table(args.compare)
        new = {corner: rows for corner, (_, rows) in views.items()}
        problems = pin_changes(old, new, old_release, args.release)
        if problems:
            for problem in problems:
                print("tile_ports: %s" % problem, file=sys.stderr)
            raise InputError("the ports of release %s and %s differ, a pin change, so the tile is no drop-in"
                             % (old_release, args.release))
        abstract = read_abstract(args.abstract_table, args.abstract_committed, args.abstract_lef)
        power = read_power(args.power_baseline, args.power_report, old_release, args.tile_def)
    except InputError as error:
        print("tile_ports: FAIL %s" % error, file=sys.stderr)
        return 1

    text = page(args, old_release, old, views, abstract, power)
    os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
    with open(args.rst, "w") as stream:
        stream.write(text)

    # Summary
    for corner in CORNERS:
        if corner not in new:
            continue
        for group, arc, unit, count, old_values, new_values, change in compare_corner(old[corner], new[corner]):
            if change:
                print("tile_ports: %-8s %-15s %-22s %4d ports, largest change %+9.3f %s at %s"
                      % (CORNERS[corner], group, arc, count, change[0], unit, change[1]))
    print("tile_ports: %d ports whose arcs differ" % len(arc_differences(old, new)))
    differ = abstract[0]
    print("tile_ports: abstract check %s" % ("FAILED, %d rows differ" % differ if differ else "passed"))
    for entry in power:
        if entry["new"] is None:
            print("tile_ports: power %s left out, %s %s" % (entry["stream"], entry["path"], entry["missing"]))
        else:
            print("tile_ports: power %s %.3f -> %.3f mW" % (entry["stream"], entry["old"], entry["new"]))
    print("tile_ports: wrote %s" % args.rst)
    return 0


if __name__ == "__main__":
    sys.exit(main())
