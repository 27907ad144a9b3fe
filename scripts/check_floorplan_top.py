#!/usr/bin/env python3
"""Holds the placed or routed top to its floorplan rules."""

import argparse
import re
import sys

TILE = "mxu_tile"
SRAM = "fakeregfile_64x64"
MAX_CHANNEL = 10.0
SPINE_RANGE = (36.0, 44.0)
TRACK_GRID = 0.192
SRAM_PIN_ROOM = 3.0
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
EPSILON = 1e-3


class CheckError(Exception):
    pass


def read_lef(path, wanted):
    """Size and signal pin boxes of each wanted macro."""
    macros = {}
    name = None
    pin = None
    use = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and words[1] in wanted:
                name = words[1]
                macros[name] = {"size": None, "pins": []}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                use = words[1]
            elif words[0] == "RECT" and pin is not None and use in ("SIGNAL", "CLOCK"):
                macros[name]["pins"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    for macro, view in macros.items():
        if view["size"] is None or not view["pins"]:
            raise CheckError(f"{path}: {macro} has no SIZE or no signal pins")
    return macros


def transform(box, size, orient):
    """A box of the macro, placed with its lower left corner at 0 0."""
    width, height = size
    x1, y1, x2, y2 = box
    points = [(x1, y1), (x2, y2)]
    turns = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }
    turn = turns[orient]
    corners = [turn(x, y) for x, y in [(0, 0), (width, height)]]
    shift_x = min(x for x, _ in corners)
    shift_y = min(y for _, y in corners)
    moved = [turn(x, y) for x, y in points]
    xs = [x - shift_x for x, _ in moved]
    ys = [y - shift_y for _, y in moved]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    design = {"components": {}, "pins": {}, "wire_layers": set(), "die": None}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    design["units"] = float(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    design["die"] = [int(value) for value in match.groups()]
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if re.match(name + r" \d+", stripped):
                        section = name
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS":
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                design["components"][words[1]] = {
                    "master": words[2],
                    "location": (int(match.group(1)), int(match.group(2))) if match else None,
                    "orient": match.group(3) if match else None,
                }
            elif section == "PINS":
                joined = " ".join(words)
                if "+ SPECIAL" in joined:
                    continue
                layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", joined)
                design["pins"][words[1]] = {
                    "layer": layer.group(1) if layer else None,
                    "location": (int(place.group(1)), int(place.group(2))) if place else None,
                }
            elif section == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", " ".join(words)):
                    design["wire_layers"].add(layer)
    if design["die"] is None or "units" not in design:
        raise CheckError(f"{path}: no DIEAREA or UNITS")
    return design


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < EPSILON


def check(design, macros, settings):
    failures = []
    passes = []

    def expect(condition, text):
        (passes if condition else failures).append(text)

    units = design["units"]
    die_x1, die_y1, die_x2, die_y2 = (value / units for value in design["die"])
    die_width = die_x2 - die_x1
    die_height = die_y2 - die_y1

    # Tiles
    tile_width, tile_height = macros[TILE]["size"]
    tiles = {}
    for name, component in design["components"].items():
        if component["master"] != TILE:
            continue
        match = re.search(r"(\d+)$", name)
        if not match or component["location"] is None:
            failures.append(f"tile {name}: no row number or not placed")
            continue
        tiles[int(match.group(1))] = (name, component)
    expect(sorted(tiles) == list(range(8)), f"eight tiles, rows 0 to 7 (found {sorted(tiles)})")
    if sorted(tiles) != list(range(8)):
        return passes, failures

    spine_width = die_width - 2 * tile_width
    expect(SPINE_RANGE[0] <= spine_width <= SPINE_RANGE[1],
           f"spine width S = {spine_width:.3f} um lies in {SPINE_RANGE[0]} to {SPINE_RANGE[1]} um")

    # Outline fixed at RTL freeze
    frozen = {name: float(settings[name]) for name in ("TILE_WIDTH", "TILE_HEIGHT", "TOP_SPINE", "TOP_CHANNEL")}
    expect(abs(tile_width - frozen["TILE_WIDTH"]) < EPSILON and abs(tile_height - frozen["TILE_HEIGHT"]) < EPSILON,
           f"tile W x H = {tile_width:.3f} x {tile_height:.3f} um, frozen at "
           f"{frozen['TILE_WIDTH']:.3f} x {frozen['TILE_HEIGHT']:.3f} um")
    frozen_width = 2 * frozen["TILE_WIDTH"] + frozen["TOP_SPINE"]
    frozen_height = 4 * frozen["TILE_HEIGHT"] + 3 * frozen["TOP_CHANNEL"]
    expect(abs(die_width - frozen_width) < EPSILON and abs(die_height - frozen_height) < EPSILON,
           f"die {die_width:.3f} x {die_height:.3f} um is the frozen 2W + S by 4H + 3C, "
           f"{frozen_width:.3f} x {frozen_height:.3f} um")
    spine_x1 = die_x1 + tile_width
    spine_x2 = die_x2 - tile_width

    bottoms = []
    for row in range(8):
        name, component = tiles[row]
        x, y = (value / units for value in component["location"])
        left = row < 4
        want_orient = "FN" if left else "N"
        want_x = die_x1 if left else die_x2 - tile_width
        expect(component["orient"] == want_orient,
               f"{name}: orientation {component['orient']}, wanted {want_orient} ({'MY' if left else 'R0'})")
        expect(abs(x - want_x) < EPSILON, f"{name}: x = {x:.3f} um, flush with the {'west' if left else 'east'} edge")
        pins = [transform(box, macros[TILE]["size"], component["orient"]) for box in macros[TILE]["pins"]]
        if left:
            facing = all(abs(box[2] - tile_width) < EPSILON for box in pins)
        else:
            facing = all(abs(box[0]) < EPSILON for box in pins)
        expect(facing, f"{name}: every signal pin on the spine edge")
        if left:
            bottoms.append(y)
        else:
            _, left_component = tiles[row - 4]
            expect(abs(y - left_component["location"][1] / units) < EPSILON,
                   f"{name}: same height as tile {row - 4}")

    # Tile rows and channels
    expect(all(bottoms[i] < bottoms[i + 1] for i in range(3)), "tile rows 0 to 3 run from south to north")
    expect(abs(bottoms[0] - die_y1) < EPSILON, "tile row 0 flush with the south edge")
    channels = [bottoms[i + 1] - bottoms[i] - tile_height for i in range(3)]
    for index, channel in enumerate(channels):
        expect(0 < channel <= MAX_CHANNEL + EPSILON,
               f"channel {index} between tile rows = {channel:.3f} um, at most {MAX_CHANNEL} um")
    channel = channels[0]
    expect(all(abs(value - channel) < EPSILON for value in channels), "equal channels")
    expect(on_grid(tile_height + channel, TRACK_GRID),
           f"tile row pitch H + C = {tile_height + channel:.3f} um on {TRACK_GRID} um")
    expect(abs(die_width - (2 * tile_width + spine_width)) < EPSILON and abs(die_height - (4 * tile_height + 3 * channel)) < EPSILON,
           f"die {die_width:.3f} x {die_height:.3f} um = 2W + S by 4H + 3C "
           f"(W {tile_width:.3f}, S {spine_width:.3f}, H {tile_height:.3f}, C {channel:.3f})")

    # Queue SRAMs
    sram_boxes = []
    macro_boxes = []
    for name, component in design["components"].items():
        if component["master"] not in (TILE, SRAM) or component["location"] is None:
            continue
        width, height = macros[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = (value / units for value in component["location"])
        macro_boxes.append((name, (x, y, x + width, y + height)))
        if component["master"] == SRAM:
            sram_boxes.append((name, component, (x, y, x + width, y + height)))
    expect(len(sram_boxes) == 3, f"three queue SRAMs (found {len(sram_boxes)})")
    spine_centre = (spine_x1 + spine_x2) / 2
    for name, component, box in sram_boxes:
        x1, y1, x2, y2 = box
        expect(x1 >= spine_x1 - EPSILON and x2 <= spine_x2 + EPSILON and y2 <= die_y1 + die_height / 2,
               f"{name}: inside the south half of the spine")
        pins = [transform(pin, macros[SRAM]["size"], component["orient"]) for pin in macros[SRAM]["pins"]]
        sides = {
            "west": all(abs(pin[0]) < EPSILON for pin in pins),
            "east": all(abs(pin[2] - (x2 - x1)) < EPSILON for pin in pins),
            "south": all(abs(pin[1]) < EPSILON for pin in pins),
            "north": all(abs(pin[3] - (y2 - y1)) < EPSILON for pin in pins),
        }
        side = next((key for key, value in sides.items() if value), None)
        centre_x = (x1 + x2) / 2
        inward = (side == "east" and centre_x < spine_centre) or (side == "west" and centre_x > spine_centre)
        expect(inward, f"{name}: pin edge ({side}) faces the spine's centre")
        if side in ("east", "west"):
            front = (x2, y1, x2 + SRAM_PIN_ROOM, y2) if side == "east" else (x1 - SRAM_PIN_ROOM, y1, x1, y2)
            blocked = [other for other, other_box in macro_boxes if other != name and overlaps(front, other_box)]
            expect(not blocked, f"{name}: {SRAM_PIN_ROOM} um of routing room in front of the pins"
                   + (f" (blocked by {', '.join(blocked)})" if blocked else ""))

    # Unit ports
    outside = []
    for name, pin in design["pins"].items():
        if pin["location"] is None:
            outside.append(name)
            continue
        x, y = (value / units for value in pin["location"])
        if abs(y - die_y1) > 0.1 or not spine_x1 <= x <= spine_x2:
            outside.append(name)
    expect(design["pins"] and not outside,
           f"{len(design['pins'])} unit ports on the south edge of the spine"
           + (f" ({len(outside)} elsewhere, such as {outside[0]})" if outside else ""))
    pin_layers = {pin["layer"] for pin in design["pins"].values()}
    expect(pin_layers <= set(SIGNAL_LAYERS), f"port layers {sorted(layer for layer in pin_layers if layer)} within M2 to M7")

    # Routing layers
    expect(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
           f"flow routes M2 to M7 ({settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')})")
    high = sorted(design["wire_layers"] - set(SIGNAL_LAYERS) - {"M1"})
    expect(not high, "signal wires within M7" + (f" (found {', '.join(high)})" if high else ""))
    return passes, failures


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of mxu_top")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--config", required=True, help="the top's flow configuration")
    parser.add_argument("-v", "--verbose", action="store_true", help="print passed items too")
    arguments = parser.parse_args()
    try:
        macros = read_lef(arguments.tile_lef, {TILE})
        macros.update(read_lef(arguments.sram_lef, {SRAM}))
        for macro in (TILE, SRAM):
            if macro not in macros:
                raise CheckError(f"no LEF view of {macro}")
        design = read_def(arguments.def_file)
        settings = read_config(arguments.config)
        passes, failures = check(design, macros, settings)
    except (OSError, CheckError, KeyError, ValueError) as error:
        print(f"FAIL: check could not run: {error}")
        return 1
    if arguments.verbose:
        for text in passes:
            print(f"pass: {text}")
    for text in failures:
        print(f"FAIL: {text}")
    print(f"floorplan_top: {len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
