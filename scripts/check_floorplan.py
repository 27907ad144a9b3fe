#!/usr/bin/env python3
"""Hold a placed tile DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
TRACK_GRID = 0.192
MAX_CHANNEL = 10.0
PIN_LAYERS = {"M4", "M6"}
TOP_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MAX_SLVT = 0.25

# Placement only adds cells, the port and repair buffers, so the placed
# utilization may stand above the 58% of the floorplan.
UTILIZATION_BELOW = 0.01
UTILIZATION_ABOVE = 0.04


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]

    components = section(text, "COMPONENTS")
    design["cells"] = re.findall(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                 components, re.M)
    design["components"] = len(re.findall(r"^\s+- ", components, re.M))

    pins = []
    for entry in section(text, "PINS").split("\n    - ")[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL",
                     "place": place, "layers": layers})
    design["pins"] = pins

    design["blockages"] = re.findall(
        r"- (PLACEMENT|LAYER (\S+))[^(]*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
        section(text, "BLOCKAGES"))
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", section(text, "SPECIALNETS")))
    design["wire_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (\w+) ", section(text, "NETS")))
    return design


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    failures = []

    def check(passed, text):
        print("%s  %s" % ("ok  " if passed else "FAIL", text))
        if not passed:
            failures.append(text)

    # Outline
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    channel = float(settings["TILE_CHANNEL"])
    check(on_grid(height, ROW_HEIGHT), "H = %.3f um is a whole number of %.2f um rows" % (height, ROW_HEIGHT))
    check(on_grid(width, SITE_WIDTH), "W = %.3f um is a whole number of %.3f um sites" % (width, SITE_WIDTH))
    check(on_grid(height + channel, TRACK_GRID) and channel <= MAX_CHANNEL,
          "H + C = %.3f + %.3f um lies on the %.3f um grid, C at most %.0f um"
          % (height, channel, TRACK_GRID, MAX_CHANNEL))
    check(0.8 <= width / height <= 1.25, "W / H = %.2f is near square (0.8 to 1.25)" % (width / height))
    frozen = (float(settings["TILE_WIDTH"]), float(settings["TILE_HEIGHT"]))
    check(abs(width - frozen[0]) < 0.001 and abs(height - frozen[1]) < 0.001,
          "W x H = %.3f x %.3f um is the outline frozen at %.3f x %.3f um" % (width, height, frozen[0], frozen[1]))

    # Keep-out
    size = float(settings["TILE_KEEPOUT"])
    centre = (x0 + 0.35 * (x1 - x0), y0 + 0.60 * (y1 - y0))
    placement = [b for b in design["blockages"] if b[0] == "PLACEMENT"]
    routing = {b[1]: b for b in design["blockages"] if b[1]}
    keepout = None
    if len(placement) == 1:
        keepout = [int(value) for value in placement[0][2:]]
        bx0, by0, bx1, by1 = keepout
        check(abs((bx1 - bx0) / dbu - size) < 0.002 and abs((by1 - by0) / dbu - size) < 0.002,
              "keep-out is %.3f x %.3f um (target %.1f)" % ((bx1 - bx0) / dbu, (by1 - by0) / dbu, size))
        check(abs((bx0 + bx1) / 2 - centre[0]) <= 1 and abs((by0 + by1) / 2 - centre[1]) <= 1,
              "keep-out centre (%.3f, %.3f) um is at 0.35 W, 0.60 H (%.3f, %.3f)"
              % ((bx0 + bx1) / 2 / dbu, (by0 + by1) / 2 / dbu, centre[0] / dbu, centre[1] / dbu))
        for layer in KEEPOUT_LAYERS:
            check(layer in routing and [int(v) for v in routing[layer][2:]] == keepout,
                  "routing blockage on %s covers the keep-out" % layer)
    else:
        check(False, "exactly one placement blockage (found %d)" % len(placement))

    # Cells
    area = 0.0
    inside = []
    missing = set()
    for name, master, x, y in design["cells"]:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if not PHYSICAL_ONLY.match(master):
            area += cell_width * cell_height
        cx0, cy0 = int(x), int(y)
        cx1, cy1 = cx0 + round(cell_width * dbu), cy0 + round(cell_height * dbu)
        if keepout and cx0 < keepout[2] and cx1 > keepout[0] and cy0 < keepout[3] and cy1 > keepout[1]:
            inside.append(name)
    check(len(design["cells"]) == design["components"],
          "all %d cells are placed (%d found placed)" % (design["components"], len(design["cells"])))
    check(not missing, "every cell has a LEF size (missing: %s)" % " ".join(sorted(missing)[:5]))
    check(not inside, "no cell inside the keep-out (%d found)" % len(inside))
    free = width * height - size * size
    target = float(settings["TILE_UTILIZATION"])
    utilization = area / free
    check(target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
          "utilization %.1f%% of the area outside the keep-out (target %.0f%%, %.0f to %.0f%% placed)"
          % (100 * utilization, 100 * target, 100 * (target - UTILIZATION_BELOW),
             100 * (target + UTILIZATION_ABOVE)))

    # Pins
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    astray = []
    for pin in signal_pins:
        layers = {layer[0] for layer in pin["layers"]}
        place = pin["place"]
        if not place or not layers <= PIN_LAYERS:
            astray.append(pin["name"])
            continue
        px = int(place.group(1))
        left = min(px + int(layer[1]) for layer in pin["layers"])
        if left != x0:
            astray.append(pin["name"])
    check(signal_pins and not astray,
          "all %d signal pins on the west edge on %s (astray: %s)"
          % (len(signal_pins), "/".join(sorted(PIN_LAYERS)), " ".join(astray[:5])))
    supply_layers = {layer[0] for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")
                     for layer in pin["layers"]}
    check(supply_layers == {TOP_LAYER}, "supply pins on %s straps only (%s)"
          % (TOP_LAYER, " ".join(sorted(supply_layers))))

    # Routing layers
    top = LAYER_ORDER.index(TOP_LAYER)
    check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
          "the flow routes up to %s (MAX_ROUTING_LAYER = %s)" % (TOP_LAYER, settings.get("MAX_ROUTING_LAYER")))
    above = sorted(layer for layer in design["wire_layers"] if layer in LAYER_ORDER
                   and LAYER_ORDER.index(layer) > top)
    check(not above, "no wire above %s (%s)" % (TOP_LAYER, " ".join(above)))

    # Vt mix
    masters = [master for _, master, _, _ in design["cells"]]
    logic = [m for m in masters if not PHYSICAL_ONLY.match(m)]
    slvt = [m for m in logic if m.endswith("_SL")]
    check(len(slvt) <= MAX_SLVT * len(logic),
          "SLVT holds %.1f%% of the cells (at most %.0f%%)" % (100.0 * len(slvt) / max(1, len(logic)), 100 * MAX_SLVT))

    # Scan
    plain = [m for m in masters if re.match(r"^(DFF|DHL|DLL)", m)]
    scan = [m for m in masters if m.startswith("SDF")]
    check(scan and not plain, "all flops are scan flops (%d scan, %d plain)" % (len(scan), len(plain)))

    if failures:
        print("%d of the floorplan checks failed" % len(failures))
        return 1
    print("floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
