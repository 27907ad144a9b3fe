#!/usr/bin/env python3
"""Peak static drop of both levels from their sign-off ir runs, as a table and drop maps."""

import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

RAILS = ("VDD", "VSS")
ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
LOG_FIELDS = {
    "power_w": "Total power",
    "supply_v": "Supply voltage",
    "worst_v": "Worstcase IR drop",
}


class InputError(Exception):
    pass


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path))
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    except json.JSONDecodeError as error:
        raise InputError("%s is not JSON: %s" % (path, error))
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise InputError("%s has no ir check with items" % path)
    if check.get("status") not in ("pass", "fail"):
        raise InputError("%s: the ir check ended as %s" % (path, check.get("status")))
    return report, check


def read_log(folder, rail):
    path = os.path.join(folder, "ir", rail + ".log")
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    values = {}
    for key, label in LOG_FIELDS.items():
        match = re.search(r"^%s\s*:\s*(\S+) [WV]$" % label, text, re.M)
        if not match:
            raise InputError("%s has no '%s' line" % (path, label))
        values[key] = float(match.group(1))
    return values


def read_voltages(folder, rail):
    path = os.path.join(folder, "ir", rail + ".voltage.csv")
    points = []
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            needed = {"Instance", "X location", "Y location", "Voltage"}
            if not reader.fieldnames or not needed <= set(reader.fieldnames):
                raise InputError("%s lacks the columns %s" % (path, ", ".join(sorted(needed))))
            for row in reader:
                try:
                    points.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                                   float(row["Y location"]), float(row["Voltage"])))
                except (TypeError, ValueError):
                    raise InputError("%s line %d cannot be read" % (path, reader.line_num))
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    if not points:
        raise InputError("%s holds no points" % path)
    return points


def read_layout(folder):
    """Die area and the macro instances of the analysed layout."""
    path = os.path.join(folder, "layout", "final.def")
    dbu = die = None
    macros = {}
    in_components = False
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    dbu = int(match.group(1))
                match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and dbu:
                    die = tuple(int(value) / dbu for value in match.groups())
                if line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif in_components:
                    words = line.split()
                    if len(words) >= 3 and words[0] == "-" and "ASAP7" not in words[2]:
                        macros[words[1].replace("\\", "")] = words[2]
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    if die is None:
        raise InputError("%s has no UNITS and DIEAREA" % path)
    return die, macros


def read_instances(folder):
    """Power of the standard cells and of each macro kind, as the power analysis gives it."""
    path = os.path.join(folder, "power", "instances.tsv")
    cells = 0.0
    macros = {}
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            if not reader.fieldnames or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
                raise InputError("%s lacks the columns instance, cell and total_w" % path)
            for row in reader:
                try:
                    watts = float(row["total_w"])
                except (TypeError, ValueError):
                    raise InputError("%s line %d cannot be read" % (path, reader.line_num))
                if "ASAP7" in row["cell"]:
                    cells += watts
                else:
                    count, total = macros.get(row["cell"], (0, 0.0))
                    macros[row["cell"]] = (count + 1, total + watts)
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    return cells * 1000.0, {cell: (count, total * 1000.0) for cell, (count, total) in macros.items()}


def last_digit(text):
    return 10.0 ** -(len(text.split(".")[1]) if "." in text else 0)


def read_level(name, folder):
    report, check = read_report(folder)
    items = {item.get("name"): item for item in check["items"]}
    supply = None
    level = {"name": report.get("name", name), "folder": folder, "rails": {},
             "notes": check.get("notes", []), "inputs": report.get("inputs", {})}

    for rail in RAILS:
        item = items.get("drop/" + rail)
        if item is None:
            raise InputError("%s/report.json has no item drop/%s" % (folder, rail))
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise InputError("%s/report.json: cannot read drop/%s: %s" % (folder, rail, item.get("text")))
        log = read_log(folder, rail)
        if rail == "VDD":
            supply = log["supply_v"]
        points = read_voltages(folder, rail)

        # Worst point of the rail
        if rail == "VDD":
            drops = [(supply - voltage, inst, x, y) for inst, x, y, voltage in points]
        else:
            drops = [(voltage, inst, x, y) for inst, x, y, voltage in points]
        # Several pins can share the worst voltage, so take the one the report names
        largest = max(drop[0] for drop in drops)
        tied = [drop for drop in drops if drop[0] > largest - 1e-9]
        worst = next((drop for drop in tied if drop[1] == match.group(4).replace("\\", "")), tied[0])
        worst_mv = worst[0] * 1000.0

        # The report, the log and the voltages must tell one story
        reported_mv = float(match.group(3))
        if abs(worst_mv - reported_mv) > last_digit(match.group(3)) / 2 + 1e-6:
            raise InputError("%s %s: the voltages give %.4f mV, the report %s mV"
                             % (folder, rail, worst_mv, match.group(3)))
        if abs(log["worst_v"] * 1000.0 - worst_mv) > 0.01 * worst_mv + 1e-3:
            raise InputError("%s %s: the log gives %.4g V, the voltages %.4f mV"
                             % (folder, rail, log["worst_v"], worst_mv))

        level["rails"][rail] = {
            "drop_mv": worst_mv,
            "drop_pct": 100.0 * worst[0] / supply,
            "limit_pct": float(match.group(2)),
            "status": item.get("status"),
            "instance": worst[1],
            "x": worst[2],
            "y": worst[3],
            "power_mw": log["power_w"] * 1000.0,
            "current_ma": log["power_w"] / supply * 1000.0,
            "points": drops,
        }
    level["supply_v"] = supply
    level["die"], level["macros"] = read_layout(folder)
    level["cells_mw"], level["macro_power"] = read_instances(folder)
    return level


# Drop maps

FONT = {
    "0": "01110100011001110101110011000101110", "1": "00100011000010000100001000010001110",
    "2": "01110100010000100010001000100011111", "3": "11110000010000101110000010000111110",
    "4": "00010001100101010010111110001000010", "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110", "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110", "9": "01110100011000101111000010001001100",
    ".": "00000000000000000000000000110001100", " ": "0" * 35,
    "m": "00000000001101010101101011010110101", "V": "10001100011000110001100010101000100",
    "D": "11100100101000110001100011001011100", "S": "01111100001000001110000010000111110",
}


def colour(fraction):
    stops = [(0.0, (48, 18, 160)), (0.25, (30, 120, 220)), (0.5, (40, 190, 120)),
             (0.75, (240, 200, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


class Canvas:
    def __init__(self, width, height, background=(255, 255, 255)):
        self.width = width
        self.height = height
        self.pixels = [list(background) * width for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = rgb

    def box(self, x1, y1, x2, y2, rgb):
        for y in range(y1, y2):
            for x in range(x1, x2):
                self.put(x, y, rgb)

    def text(self, x, y, string, rgb=(0, 0, 0), size=2):
        for character in string:
            glyph = FONT[character]
            for index, bit in enumerate(glyph):
                if bit == "1":
                    column, row = index % 5, index // 5
                    self.box(x + column * size, y + row * size, x + (column + 1) * size, y + (row + 1) * size, rgb)
            x += 6 * size

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def draw_map(level, path):
    left, bottom, right, top = level["die"]
    width_um, height_um = right - left, top - bottom
    # Bins of at least two cell rows, shifted off the rails, so that every bin
    # holds a rail of each net and the rows do not show as stripes
    pitch = max(max(width_um, height_um) / 180, 0.54)
    columns, rows = int(math.ceil(width_um / pitch)), int(math.ceil(height_um / pitch))
    scale = max(2, 360 // max(columns, rows))
    margin, gap, bar = 20, 30, 16
    label_height = 24
    panel_width = columns * scale
    full_scale = max(level["rails"][rail]["drop_mv"] for rail in RAILS)
    canvas = Canvas(2 * panel_width + gap + 2 * margin + bar + 90, rows * scale + 2 * margin + label_height)

    for panel, rail in enumerate(RAILS):
        grid = {}
        markers = []
        for drop, inst, x, y in level["rails"][rail]["points"]:
            key = (min(int((x - left) / pitch), columns - 1), min(int((y - bottom + pitch / 4) / pitch), rows - 1))
            grid[key] = max(grid.get(key, 0.0), drop * 1000.0)
            if inst in level["macros"]:
                markers.append((key, drop * 1000.0))
        origin_x = margin + panel * (panel_width + gap)
        origin_y = margin + label_height
        canvas.box(origin_x, origin_y, origin_x + panel_width, origin_y + rows * scale, (225, 225, 225))
        for (column, row), drop in grid.items():
            y = origin_y + (rows - 1 - row) * scale
            canvas.box(origin_x + column * scale, y, origin_x + (column + 1) * scale, y + scale,
                       colour(drop / full_scale))
        # A macro is a single point of the analysis, drawn larger with a frame
        for (column, row), drop in markers:
            x = origin_x + column * scale
            y = origin_y + (rows - 1 - row) * scale
            canvas.box(x - 4, y - 4, x + scale + 4, y + scale + 4, (0, 0, 0))
            canvas.box(x - 3, y - 3, x + scale + 3, y + scale + 3, colour(drop / full_scale))
        canvas.text(origin_x, margin, rail)

    # Colour bar from 0 to the worst drop of either rail
    bar_x = margin + 2 * panel_width + gap + 10
    bar_top, bar_bottom = margin + label_height, margin + label_height + rows * scale
    for y in range(bar_top, bar_bottom):
        canvas.box(bar_x, y, bar_x + bar, y + 1, colour((bar_bottom - 1 - y) / (bar_bottom - bar_top - 1)))
    canvas.text(bar_x + bar + 4, bar_top, "%.2f" % full_scale)
    canvas.text(bar_x + bar + 4, bar_top + 18, "mV")
    canvas.text(bar_x + bar + 4, bar_bottom - 14, "0")
    canvas.save(path)


# Table

def short_hash(level, suffix):
    # A configuration with a frozen start lists that DEF among its inputs too,
    # so the caller names the analysed one where there can be two
    wanted = level.get("layout")
    for path, digest in level["inputs"].items():
        if path.endswith(suffix) and (wanted is None or path == wanted):
            return path, digest[:12]
    if wanted is not None:
        raise InputError("%s/report.json does not list %s among its inputs" % (level["folder"], wanted))
    return None, None


def write_rst(path, args, levels, scale, requirement):
    lines = [
        ".. Generated by scripts/ir_table.py from the sign-off ir runs in %s. Do not edit."
        % " and ".join(os.path.basename(os.path.normpath(level["folder"])) for level in levels),
        "",
    ]
    for level in levels:
        layout, digest = short_hash(level, ".def")
        if layout is None:
            raise InputError("%s/report.json names no DEF among its inputs" % level["folder"])
        notes = " ".join("Sign-off notes that the analysis was %s." % note for note in level["notes"])
        lines.append("``%s`` was analysed on %s (SHA-256 %s...) at %.2f V. %s"
                     % (level["name"], layout, digest, level["supply_v"], notes))
        lines.append("")

    lines += [
        ".. list-table:: Power in each analysis (mW)",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Standard cells",
        "     - Macros by their Liberty",
        "     - Added for macros and blocks",
        "     - Total",
    ]
    for level in levels:
        total = level["rails"]["VDD"]["power_mw"]
        liberty = sum(power for _, power in level["macro_power"].values())
        kinds = ", ".join("%d ``%s`` %.2f" % (count, cell, power)
                          for cell, (count, power) in sorted(level["macro_power"].items()))
        lines += [
            "   * - ``%s``" % level["name"],
            "     - %.2f" % level["cells_mw"],
            "     - %s" % (kinds or "none"),
            "     - %.2f" % (total - level["cells_mw"] - liberty),
            "     - %.2f" % total,
        ]

    lines += [
        "",
        ".. list-table:: Worst static drop of each level",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Rail",
        "     - Power (mW)",
        "     - Current (mA)",
        "     - Worst drop",
        "     - Where (um)",
        "     - Level's limit",
        "     - At %.2f times the power" % scale,
    ]
    for level in levels:
        for rail in RAILS:
            data = level["rails"][rail]
            lines += [
                "   * - ``%s``" % level["name"],
                "     - %s" % rail,
                "     - %.2f" % data["power_mw"],
                "     - %.2f" % data["current_ma"],
                "     - %.2f mV, %.3f%%" % (data["drop_mv"], data["drop_pct"]),
                "     - ``%s`` (%.2f, %.2f)" % (data["instance"], data["x"], data["y"]),
                "     - %.1f%%" % data["limit_pct"],
                "     - %.2f mV, %.3f%%" % (data["drop_mv"] * scale, data["drop_pct"] * scale),
            ]

    lines += [
        "",
        ".. list-table:: Both levels against %.0f%% per rail at %.2f times the workload's power" % (requirement, scale),
        "   :header-rows: 1",
        "",
        "   * - Rail",
        "     - Tile",
        "     - Top",
        "     - Sum",
        "     - Sum at %.2f times" % scale,
        "     - Margin",
    ]
    misses = []
    for rail in RAILS:
        tile, top = (level["rails"][rail]["drop_pct"] for level in levels)
        total = (tile + top) * scale
        if total > requirement:
            misses.append("%s %.3f%% over %.1f%%" % (rail, total, requirement))
        lines += [
            "   * - %s" % rail,
            "     - %.3f%%" % tile,
            "     - %.3f%%" % top,
            "     - %.3f%%" % (tile + top),
            "     - %.3f%%" % total,
            "     - %+.3f%%" % (requirement - total),
        ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return misses


def read_bumps(path, pitch):
    """Bumps of each rail, from the feed points that lie under them."""
    try:
        with open(path, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError("%s has no power.sources: %s" % (path, error))
    bumps = {}
    for rail in RAILS:
        if not sources.get(rail):
            raise InputError("%s has no feed points for %s" % (path, rail))
        bumps[rail] = len({(round((x - pitch / 2) / pitch), round((y - pitch / 2) / pitch))
                           for _, x, y in sources[rail]})
    return bumps


def write_supply(path, level, bumps, scale):
    lines = [
        ".. Generated by scripts/ir_table.py from the sign-off ir run in %s. Do not edit."
        % os.path.basename(os.path.normpath(level["folder"])),
        "",
        ".. list-table:: Supply of ``%s`` at the workload's power" % level["name"],
        "   :header-rows: 1",
        "",
        "   * - Rail",
        "     - Power (mW)",
        "     - Current (mA)",
        "     - At %.2f times (mA)" % scale,
        "     - Bumps",
        "     - Average a bump at %.2f times (mA)" % scale,
    ]
    for rail in RAILS:
        data = level["rails"][rail]
        lines += [
            "   * - %s" % rail,
            "     - %.1f" % data["power_mw"],
            "     - %.1f" % data["current_ma"],
            "     - %.1f" % (data["current_ma"] * scale),
            "     - %d" % bumps[rail],
            "     - %.1f" % (data["current_ma"] * scale / bumps[rail]),
        ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="sign-off output folder of the tile's ir run")
    parser.add_argument("--top", required=True, help="sign-off output folder of the top's ir run")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tile-map", required=True)
    parser.add_argument("--top-map", required=True)
    parser.add_argument("--top-layout", help="the top's analysed DEF, where its run lists a second one")
    parser.add_argument("--supply", help="supply table of the top, with --bumps")
    parser.add_argument("--bumps", help="the top's bump feed points (TOML with power.sources)")
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--requirement", type=float, default=3.0, help="percent per rail at the scaled power")
    args = parser.parse_args()
    if bool(args.supply) != bool(args.bumps):
        parser.error("--supply and --bumps go together")

    try:
        levels = [read_level("mxu_tile", args.tile), read_level("mxu_top", args.top)]
        levels[1]["layout"] = args.top_layout
        if abs(levels[0]["supply_v"] - levels[1]["supply_v"]) > 1e-6:
            raise InputError("the levels were analysed at %.3f and %.3f V"
                             % (levels[0]["supply_v"], levels[1]["supply_v"]))
        # A top run without the tile's own run under build/signoff gives the
        # tiles no power and still passes, so the top must carry them all.
        tile, top = levels
        copies = sum(1 for master in top["macros"].values() if master == tile["name"])
        if top["rails"]["VDD"]["power_mw"] < copies * tile["rails"]["VDD"]["power_mw"]:
            raise InputError("the top's analysis has %.2f mW, less than its %d tiles at %.2f mW each"
                             % (top["rails"]["VDD"]["power_mw"], copies, tile["rails"]["VDD"]["power_mw"]))
        misses = write_rst(args.rst, args, levels, args.scale, args.requirement)
        if args.supply:
            write_supply(args.supply, top, read_bumps(args.bumps, args.bump_pitch), args.scale)
        draw_map(levels[0], args.tile_map)
        draw_map(levels[1], args.top_map)
    except InputError as error:
        print("ir_table: FAIL %s" % error, file=sys.stderr)
        return 1

    for level in levels:
        for rail in RAILS:
            data = level["rails"][rail]
            print("ir_table: %s %s %.2f mV (%.3f%%) at %s, %.2f mW" % (
                level["name"], rail, data["drop_mv"], data["drop_pct"], data["instance"], data["power_mw"]))
    if misses:
        for miss in misses:
            print("ir_table: FAIL %s" % miss, file=sys.stderr)
        return 1
    print("ir_table: both rails within %.1f%% at %.2f times the power" % (args.requirement, args.scale))
    return 0


if __name__ == "__main__":
    sys.exit(main())
