#!/usr/bin/env python3
"""Table of a macro's LEF abstract as the top reads it, and its comparison with a committed table."""

import argparse
import collections
import csv
import io
import os
import re
import sys
from decimal import Decimal, InvalidOperation

COLUMNS = ["kind", "name", "item", "layer", "x1", "y1", "x2", "y2", "value"]
KIND_ORDER = ["library", "macro", "pin", "obstruction", "keepout"]
NOT_STATED = "not stated"
TOKEN = re.compile(r'"[^"]*"|;|[^\s;"]+')

# Pin statements of one keyword and a value, tabulated as they stand
PIN_VALUES = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR",
              "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
PIN_ANTENNA = re.compile(r"^ANTENNA[A-Z]+$")


class InputError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError("cannot read %s: %s" % (path, error.strerror))
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            for word in TOKEN.findall(line):
                if word.startswith("#"):
                    break
                self.items.append((word, number))
        self.position = 0

    def where(self):
        if self.position < len(self.items):
            return "%s line %d" % (self.path, self.items[self.position][1])
        return "%s at its end" % self.path

    def peek(self):
        if self.position >= len(self.items):
            raise InputError("%s ends inside a statement" % self.path)
        return self.items[self.position][0]

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def expect(self, word):
        where = self.where()
        found = self.take()
        if found != word:
            raise InputError("%s: expected %s, found %s" % (where, word, found))

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take()
        return words

    def done(self):
        return self.position >= len(self.items)


def number(word, where):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise InputError("%s: %s is not a number" % (where, word))


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


# LEF reading

def read_geometry(tokens, in_port):
    shapes = []
    layer = None
    options = []
    while True:
        where = tokens.where()
        keyword = tokens.take()
        if keyword == "END":
            return shapes
        words = tokens.statement()
        if keyword == "LAYER":
            if not words:
                raise InputError("%s: LAYER without a name" % where)
            layer = words[0]
            options = [word.lower() for word in words[1:]]
            continue
        if keyword == "WIDTH" and len(words) == 1:
            options = [option for option in options if not option.startswith("width ")]
            options.append("width %s" % words[0])
            continue
        if keyword == "CLASS" and in_port and len(words) == 1:
            shapes.append({"type": "class", "value": words[0], "where": where})
            continue
        if keyword not in ("RECT", "POLYGON", "VIA"):
            raise InputError("%s: unknown statement %s in %s" % (where, keyword, "PORT" if in_port else "OBS"))
        if "ITERATE" in words:
            raise InputError("%s: %s ITERATE is not handled" % (where, keyword))
        mask = []
        if words[:1] == ["MASK"]:
            mask = ["mask %s" % words[1]]
            words = words[2:]
        if keyword == "VIA":
            if len(words) != 3:
                raise InputError("%s: VIA needs a point and a name" % where)
            point = [number(word, where) for word in words[:2]]
            shapes.append({"type": "via", "layer": words[2], "points": point, "value": " ".join(mask),
                           "where": where})
            continue
        if layer is None:
            raise InputError("%s: %s before any LAYER" % (where, keyword))
        values = [number(word, where) for word in words]
        if keyword == "RECT" and len(values) != 4:
            raise InputError("%s: RECT needs four numbers" % where)
        if keyword == "POLYGON" and (len(values) < 6 or len(values) % 2):
            raise InputError("%s: POLYGON needs three points or more" % where)
        shapes.append({"type": keyword.lower(), "layer": layer, "points": values,
                       "value": " ".join(options + mask), "where": where})


def read_pin(tokens, name):
    pin = {"name": name, "values": [], "ports": []}
    while True:
        where = tokens.where()
        keyword = tokens.take()
        if keyword == "END":
            tokens.expect(name)
            return pin
        if keyword == "PORT":
            pin["ports"].append(read_geometry(tokens, True))
            continue
        words = tokens.statement()
        if keyword in PIN_VALUES or PIN_ANTENNA.match(keyword):
            layer = ""
            if len(words) >= 2 and words[-2] == "LAYER":
                layer = words[-1]
                words = words[:-2]
            pin["values"].append((keyword.lower(), layer, " ".join(unquote(word) for word in words)))
            continue
        raise InputError("%s: unknown statement %s in PIN %s" % (where, keyword, name))


def read_macro(tokens, name):
    macro = {"name": name, "statements": {}, "properties": [], "pins": [], "obstructions": []}
    single = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "SOURCE", "FIXEDMASK"}
    while True:
        where = tokens.where()
        keyword = tokens.take()
        if keyword == "END":
            tokens.expect(name)
            return macro
        if keyword == "PIN":
            pin_name = tokens.take()
            if any(pin["name"] == pin_name for pin in macro["pins"]):
                raise InputError("%s: PIN %s appears twice" % (where, pin_name))
            macro["pins"].append(read_pin(tokens, pin_name))
            continue
        if keyword == "OBS":
            macro["obstructions"].extend(read_geometry(tokens, False))
            continue
        words = tokens.statement()
        if keyword == "PROPERTY":
            macro["properties"].append(" ".join(unquote(word) for word in words))
            continue
        if keyword not in single:
            raise InputError("%s: unknown statement %s in MACRO %s" % (where, keyword, name))
        if keyword in macro["statements"]:
            raise InputError("%s: %s appears twice in MACRO %s" % (where, keyword, name))
        if keyword == "SIZE" and (len(words) != 3 or words[1] != "BY"):
            raise InputError("%s: SIZE is not of the form w BY h" % where)
        if keyword == "ORIGIN" and len(words) != 2:
            raise InputError("%s: ORIGIN needs one point" % where)
        if keyword == "FOREIGN" and len(words) not in (1, 3, 4):
            raise InputError("%s: FOREIGN needs a name, a point and an orientation at most" % where)
        if keyword == "SITE" and len(words) != 1:
            raise InputError("%s: a SITE pattern is not handled" % where)
        macro["statements"][keyword] = (words, where)


def read_lef(path):
    tokens = Tokens(path)
    library = {"path": path, "header": {}, "dbu": None, "macros": {}}
    while not tokens.done():
        where = tokens.where()
        keyword = tokens.take()
        if keyword == "END":
            tokens.expect("LIBRARY")
            if not tokens.done():
                raise InputError("%s: text after END LIBRARY" % tokens.where())
            break
        if keyword == "UNITS":
            while True:
                where = tokens.where()
                unit = tokens.take()
                if unit == "END":
                    tokens.expect("UNITS")
                    break
                words = tokens.statement()
                if unit != "DATABASE" or len(words) != 2 or words[0] != "MICRONS" or not words[1].isdigit():
                    raise InputError("%s: unknown statement %s in UNITS" % (where, unit))
                library["dbu"] = int(words[1])
            continue
        if keyword == "MACRO":
            name = tokens.take()
            if name in library["macros"]:
                raise InputError("%s: MACRO %s appears twice" % (where, name))
            library["macros"][name] = read_macro(tokens, name)
            continue
        words = tokens.statement()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and len(words) == 1:
            library["header"][keyword] = unquote(words[0])
            continue
        raise InputError("%s: unknown statement %s in the library" % (where, keyword))
    if not library["dbu"]:
        raise InputError("%s has no DATABASE MICRONS, so its grid is unknown" % path)
    return library


# Keep-out from the layout

def read_blockages(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError("cannot read DEF %s: %s" % (path, error.strerror))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^BLOCKAGES (\d+) ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if not units:
        raise InputError("DEF %s has no UNITS" % path)
    if not section:
        raise InputError("DEF %s has no BLOCKAGES section, so the keep-out is missing" % path)
    dbu = int(units.group(1))
    blockages = []
    pattern = re.compile(r"^- (PLACEMENT|LAYER (\S+)) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = pattern.match(statement)
        if not match:
            raise InputError("DEF %s: blockage not handled: %s" % (path, statement))
        box = [Decimal(int(value)) / dbu for value in match.group(3, 4, 5, 6)]
        blockages.append({"layer": match.group(2) or "", "box": box})
    if len(blockages) != int(section.group(1)):
        raise InputError("DEF %s lists %s blockages and holds %d" % (path, section.group(1), len(blockages)))
    return blockages


def covered(box, rects):
    """True when the union of rects covers box; all in database units."""
    clipped = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({box[0], box[2]} | {r[0] for r in clipped} | {r[2] for r in clipped})
    ys = sorted({box[1], box[3]} | {r[1] for r in clipped} | {r[3] for r in clipped})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in clipped):
                return False
    return True


# Table rows

class Grid:
    def __init__(self, dbu):
        self.dbu = dbu
        self.places = next((places for places in range(13) if 10 ** places % dbu == 0), None)
        if self.places is None:
            raise InputError("database unit %d has no finite decimal step" % dbu)

    def units(self, value, where):
        scaled = value * self.dbu
        if scaled != scaled.to_integral_value():
            raise InputError("%s: %s um is off the %d per um database grid" % (where, value, self.dbu))
        return int(scaled)

    def text(self, units):
        return str((Decimal(units) / self.dbu).quantize(Decimal(1).scaleb(-self.places)))

    def exact(self, value, where):
        return self.text(self.units(value, where))


def box_of(points, grid, where):
    x1, y1, x2, y2 = [grid.units(value, where) for value in points]
    return [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]


def table_row(kind, name, item, layer="", place=("", "", "", ""), value=""):
    return [kind, name, item, layer] + list(place) + [value]


def shape_rows(kind, name, prefix, shapes, grid):
    rows = []
    for shape in shapes:
        item = prefix + shape["type"]
        where = shape.get("where")
        if shape["type"] == "class":
            rows.append(table_row(kind, name, item, value=shape["value"]))
        elif shape["type"] == "rect":
            box = [grid.text(value) for value in box_of(shape["points"], grid, where)]
            rows.append(table_row(kind, name, item, shape["layer"], box, shape["value"]))
        elif shape["type"] == "via":
            point = [grid.exact(value, where) for value in shape["points"]]
            rows.append(table_row(kind, name, item, shape["layer"], point + ["", ""], shape["value"]))
        else:
            points = " ".join(grid.exact(value, where) for value in shape["points"])
            value = " ".join(part for part in (shape["value"], "points", points) if part)
            rows.append(table_row(kind, name, item, shape["layer"], value=value))
    return rows


def macro_rows(library, macro, grid):
    name = macro["name"]
    header = library["header"]
    rows = [table_row("library", "units", "database microns", value=str(library["dbu"])),
            table_row("library", "busbitchars", "", value=header.get("BUSBITCHARS", NOT_STATED)),
            table_row("library", "dividerchar", "", value=header.get("DIVIDERCHAR", NOT_STATED))]

    # Macro statements, each listed even when absent
    def statement_text(keyword, coordinates):
        if keyword not in macro["statements"]:
            return NOT_STATED
        words, where = macro["statements"][keyword]
        return " ".join(grid.exact(number(word, where), where) if index in coordinates else word
                        for index, word in enumerate(words))

    for keyword, coordinates in (("CLASS", ()), ("SIZE", (0, 2)), ("ORIGIN", (0, 1)), ("FOREIGN", (1, 2)),
                                 ("SYMMETRY", ()), ("SITE", ())):
        rows.append(table_row("macro", name, keyword.lower(), value=statement_text(keyword, coordinates)))
    for keyword in ("EEQ", "SOURCE", "FIXEDMASK"):
        if keyword in macro["statements"]:
            rows.append(table_row("macro", name, keyword.lower(), value=statement_text(keyword, ())))
    for value in macro["properties"]:
        rows.append(table_row("macro", name, "property", value=value))

    # Pins and their port shapes
    for pin in macro["pins"]:
        for item, layer, value in pin["values"]:
            rows.append(table_row("pin", pin["name"], item, layer, value=value))
        for index, port in enumerate(pin["ports"], 1):
            rows += shape_rows("pin", pin["name"], "port %d " % index, port, grid)

    # Obstructions
    rows += shape_rows("obstruction", name, "", macro["obstructions"], grid)
    return rows


def keepout_rows(macro, blockages, grid, def_path):
    rows = []
    outline = None
    if "SIZE" in macro["statements"]:
        words, where = macro["statements"]["SIZE"]
        outline = [0, 0, grid.units(number(words[0], where), where), grid.units(number(words[2], where), where)]
    for blockage in blockages:
        box = box_of(blockage["box"], grid, def_path)
        text = [grid.text(value) for value in box]
        layer = blockage["layer"]
        if not layer:
            inside = outline is not None and covered(box, [outline])
            value = "layout only (%s the macro outline)" % ("inside" if inside else "NOT inside")
            rows.append(table_row("keepout", "placement", "blockage", "", text, value))
            continue
        obstructions = [box_of(shape["points"], grid, shape["where"]) for shape in macro["obstructions"]
                        if shape["type"] == "rect" and shape["layer"] == layer]
        if box in obstructions:
            value = "stated in the abstract as an obstruction of its own"
        elif covered(box, obstructions):
            value = "layout only (covered by the %s obstructions)" % layer
        else:
            value = "layout only (NOT covered by the %s obstructions)" % layer
        rows.append(table_row("keepout", "routing", "blockage", layer, text, value))
    return rows


def table_text(rows, header):
    buffer = io.StringIO()
    buffer.write("# %s\n" % header)
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(rows)
    return buffer.getvalue()


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError("cannot read table %s: %s" % (path, error.strerror))
    body = [line for line in lines if not line.startswith("#")]
    table = list(csv.reader(body))
    if not table or table[0] != COLUMNS:
        raise InputError("%s is not an abstract table (no column line)" % path)
    for row in table[1:]:
        if len(row) != len(COLUMNS) or row[0] not in KIND_ORDER:
            raise InputError("%s: not a table row: %s" % (path, ",".join(row)))
    return [tuple(row) for row in table[1:]]


def row_text(row):
    buffer = io.StringIO()
    csv.writer(buffer, lineterminator="").writerow(row)
    return buffer.getvalue()


def compare(built, committed):
    built_count = collections.Counter(built)
    committed_count = collections.Counter(committed)
    differences = [("-", row) for row in (committed_count - built_count).elements()]
    differences += [("+", row) for row in (built_count - committed_count).elements()]
    differences.sort(key=lambda entry: (KIND_ORDER.index(entry[1][0]), entry[1][1:4], entry[0] == "+", entry[1]))
    for sign, row in differences:
        print("%s %s" % (sign, row_text(row)))
    removed = sum(1 for sign, _ in differences if sign == "-")
    return removed, len(differences) - removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="LEF holding the macro")
    parser.add_argument("--macro", help="macro to tabulate; needed when the LEF holds several")
    parser.add_argument("--def", dest="def_path", help="placed DEF of the macro, for the keep-out")
    parser.add_argument("--source", required=True, help="what the files come from, for the header line")
    parser.add_argument("--csv", required=True, help="table to write")
    parser.add_argument("--compare", help="committed table that the written one must match")
    args = parser.parse_args()

    try:
        library = read_lef(args.lef)
        if args.macro:
            if args.macro not in library["macros"]:
                raise InputError("%s has no MACRO %s" % (args.lef, args.macro))
            macro = library["macros"][args.macro]
        elif len(library["macros"]) == 1:
            macro = next(iter(library["macros"].values()))
        else:
            raise InputError("%s holds %d macros; name one with --macro" % (args.lef, len(library["macros"])))
        grid = Grid(library["dbu"])
        rows = macro_rows(library, macro, grid)
        if args.def_path:
            rows += keepout_rows(macro, read_blockages(args.def_path), grid, args.def_path)
        committed = read_table(args.compare) if args.compare else None
    except InputError as error:
        print("abstract_table: FAIL %s" % error, file=sys.stderr)
        return 1

    sources = [os.path.basename(path) for path in (args.lef, args.def_path) if path]
    header = "Generated by scripts/abstract_table.py from %s of %s. Do not edit." \
        % (" and ".join(sources), args.source)
    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w") as output:
        output.write(table_text(rows, header))

    counts = collections.Counter(row[0] for row in rows)
    shapes = sum(1 for row in rows if row[0] == "pin" and row[2].startswith("port "))
    print("abstract_table: %s, %d rows: %s (%d pins, %d port shapes), wrote %s"
          % (macro["name"], len(rows), ", ".join("%d %s" % (counts[kind], kind) for kind in KIND_ORDER),
             len(macro["pins"]), shapes, args.csv))

    if committed is None:
        return 0
    removed, added = compare([tuple(row) for row in rows], committed)
    if removed or added:
        print("abstract_table: FAIL %s, %d rows differ: %d only in %s, %d only in %s"
              % (macro["name"], removed + added, removed, args.compare, added, args.csv))
        return 1
    print("abstract_table: PASS %s, all %d rows as in %s" % (macro["name"], len(rows), args.compare))
    return 0


if __name__ == "__main__":
    sys.exit(main())
