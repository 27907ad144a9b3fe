#!/usr/bin/env python3
"""Hand-off views read back by the tools that consume them, and the top's timing models held to its routed timing."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = {
    "mxu_top": {"modes": ["func_800", "func_900", "mbist_800", "mbist_900", "shift"],
                "empty_cells": {"fakeregfile_64x64"}},
    "mxu_tile": {"modes": ["func_800", "func_900", "shift"], "empty_cells": set()},
}
# clk's period in each mode's constraints, in ns: func and mbist at each
# grade, shift at 10 ns for both
CLK_PERIOD_NS = {"func_800": 1.25, "mbist_800": 1.25, "func_900": 1.111, "mbist_900": 1.111, "shift": 10.0}
CORNERS = ["slow", "fast", "typical"]
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
END_MARK = "end of read-back"

# The platform's GDS layer for the die outline (DIEAREA)
OUTLINE_LAYER = (235, 0)

# Shapes of the cells in the first and last rows stand out of the die by up
# to 63 nm, in microns
OVERHANG = 0.1

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_load", "set_driving_cell",
    "set_input_transition", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_units",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
    "list", "all_inputs", "all_outputs", "all_clocks", "all_registers",
}
CHECK_NAMES = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "clock to output, late",
    ("output", "min"): "clock to output, early",
}


class Report:
    def __init__(self, path):
        self.lines = []
        self.failures = 0
        self.path = path

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def check(self, passed, text):
        self.say("%s  %s" % ("pass" if passed else "FAIL", text))
        if not passed:
            self.failures += 1
        return passed

    def write(self):
        with open(self.path, "w") as out:
            out.write("\n".join(self.lines) + "\n")


def run_tool(report, what, command, env, log):
    """Runs one tool session and returns its output, or None where it did not finish."""
    full_env = dict(os.environ)
    full_env.update(env)
    try:
        result = subprocess.run(command, env=full_env, cwd=PROJECT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        report.check(False, "%s: %s" % (what, error))
        return None
    with open(log, "w") as out:
        out.write(result.stdout)
    finished = result.returncode == 0 and END_MARK in result.stdout
    if not finished:
        report.check(False, "%s: the tool stopped with exit code %d before the end (%s)"
                     % (what, result.returncode, log))
        return None
    return result.stdout


def read_def(path):
    design = {"masters": Counter(), "pins": {}}
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                design["masters"][words[2]] += 1
            elif section == "PINS" and words[0] == "-":
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                design["pins"][words[1]] = (direction, use)
    return design


def signal_pins(design):
    return {name: (direction or "none").lower() for name, (direction, use) in design["pins"].items()
            if use not in ("POWER", "GROUND")}


def check_gds(report, level, path, design):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if not report.check(tops == [level], "%s GDS: one top cell, %s" % (level, ", ".join(tops))):
        return
    top = layout.top_cells()[0]

    scale = 1.0 / design["dbu"]
    die = klayout.db.DBox(*[value * scale for value in design["die"]])
    outline_index = layout.find_layer(*OUTLINE_LAYER)
    outline = top.dbbox_per_layer(outline_index) if outline_index is not None else klayout.db.DBox()
    report.check(outline == die, "%s GDS: die outline %s, DEF die %s" % (level, outline, die))
    box = top.dbbox()
    overhang = max(die.left - box.left, die.bottom - box.bottom, box.right - die.right, box.top - die.top)
    report.check(overhang <= OVERHANG, "%s GDS: all shapes %s, %.3f um outside the die at most"
                 % (level, box, max(overhang, 0.0)))

    names = {cell.name for cell in layout.each_cell()}
    missing = sorted(set(design["masters"]) - names)
    report.check(not missing, "%s GDS: %d cells, every one of the DEF's %d masters among them%s"
                 % (level, layout.cells(), len(design["masters"]),
                    "" if not missing else " but " + ", ".join(missing[:10])))

    placed = Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    wrong = sorted(master for master, count in design["masters"].items() if placed[master] != count)
    report.check(not wrong, "%s GDS: %d placed instances, as many of each master as the DEF has%s"
                 % (level, sum(design["masters"].values()),
                    "" if not wrong else "; differ: " + ", ".join(wrong[:10])))
    for master in sorted(set(design["masters"]) & LEVELS[level]["empty_cells"]):
        report.say("      %s: %d instances, %s" % (master, placed[master],
                   "no layout (abstract only in the kit)" if layout.cell(master).is_empty()
                   else "with layout"))

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and cell.name not in LEVELS[level]["empty_cells"])
    report.check(not empty, "%s GDS: no empty cell beside %s%s"
                 % (level, ", ".join(sorted(LEVELS[level]["empty_cells"])) or "none",
                    "" if not empty else "; empty: " + ", ".join(empty[:10])))


def parse_shapes(output, what):
    shapes = defaultdict(set)
    kinds = {}
    for line in output.splitlines():
        words = line.split()
        if words[:1] == [what]:
            if len(words) != 9:
                raise ValueError("unparsed line: " + line)
            name, io_type, signal_type, layer = words[1:5]
            shapes[name].add((layer,) + tuple(int(value) for value in words[5:9]))
            kinds[name] = (io_type, signal_type)
    return shapes, kinds


def first_words(output, key, count):
    for line in output.splitlines():
        words = line.split()
        if words[:1] == [key] and len(words) == count + 1:
            return words[1:]
    raise ValueError("no line '%s' in the output" % key)


def check_lef(report, level, args, handoff):
    lefs = [os.path.join(args.platform, "lef", name) for name in CELL_LEFS]
    if level == "mxu_top":
        lefs += [args.sram_lef, os.path.join(args.handoff, "mxu_tile", "mxu_tile.lef")]
    env = {"PLATFORM_DIR": args.platform, "HANDOFF_CELL_LEFS": " ".join(lefs),
           "HANDOFF_LEF": handoff + ".lef", "HANDOFF_DEF": handoff + ".def", "HANDOFF_TOP": level}
    output = run_tool(report, "%s LEF" % level,
                      [args.openroad, "-no_splash", "-exit", "-threads", str(args.threads),
                       "flow/handoff/read_lef.tcl"],
                      env, os.path.join(args.work, "%s_lef.log" % level))
    if output is None:
        return
    try:
        die = [int(value) for value in first_words(output, "die", 4)]
        name, kind, width, height = first_words(output, "macro", 4)
        lef_shapes, lef_kinds = parse_shapes(output, "lef_shape")
        def_shapes, def_kinds = parse_shapes(output, "def_shape")
    except ValueError as error:
        report.check(False, "%s LEF: %s" % (level, error))
        return

    report.check(name == level and kind == "BLOCK", "%s LEF: macro %s of class %s" % (level, name, kind))
    report.check(die[:2] == [0, 0] and [int(width), int(height)] == [die[2], die[3]],
                 "%s LEF: size %s x %s, DEF die %s" % (level, width, height, die))
    report.check(set(lef_shapes) == set(def_shapes), "%s LEF: %d pins, DEF %d"
                 % (level, len(lef_shapes), len(def_shapes)))
    kinds = sorted(pin for pin in set(lef_kinds) & set(def_kinds) if lef_kinds[pin] != def_kinds[pin])
    report.check(not kinds, "%s LEF: direction and use of every pin as in the DEF%s"
                 % (level, "" if not kinds else "; differ: " + ", ".join(kinds[:10])))
    moved = sorted(pin for pin in set(lef_shapes) & set(def_shapes) if lef_shapes[pin] != def_shapes[pin])
    report.check(not moved, "%s LEF: shapes of every pin as in the DEF (%d shapes)%s"
                 % (level, sum(len(shapes) for shapes in lef_shapes.values()),
                    "" if not moved else "; differ: " + ", ".join(moved[:10])))


def check_liberty(report, level, corner, path, args, design):
    output = run_tool(report, "%s Liberty %s" % (level, corner),
                      [args.sta, "-no_splash", "-exit", "flow/handoff/read_liberty.tcl"],
                      {"HANDOFF_LIB": path},
                      os.path.join(args.work, "%s_%s_lib.log" % (level, corner)))
    if output is None:
        return
    libraries = [line.split()[1] for line in output.splitlines() if line.startswith("library ")]
    cells = [line.split()[1] for line in output.splitlines() if line.startswith("cell ")]
    pins = {}
    for line in output.splitlines():
        if line.startswith("pin "):
            words = line.split()
            pins[words[1]] = words[2]
    warnings = [line for line in output.splitlines() if line.startswith(("Warning", "Error"))]
    report.check(libraries == ["%s_%s" % (level, corner)] and cells == [level] and not warnings,
                 "%s Liberty %s: library %s, cell %s, %d warnings"
                 % (level, corner, ", ".join(libraries), ", ".join(cells), len(warnings)))
    ports = signal_pins(design)
    differ = sorted(set(ports.items()) ^ set(pins.items()))
    report.check(not differ, "%s Liberty %s: %d pins with their directions, as the DEF's ports%s"
                 % (level, corner, len(pins), "" if not differ else "; differ: "
                    + ", ".join("%s %s" % pair for pair in differ[:10])))


def sdc_commands(path):
    """The commands of an SDC file, continuation lines joined."""
    commands = []
    pending = ""
    with open(path) as lines:
        for line in lines:
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append(pending + line)
            pending = ""
    if pending:
        commands.append(pending)
    return commands


def check_sdc_text(report, level, mode, path):
    try:
        commands = sdc_commands(path)
    except OSError as error:
        report.check(False, "%s SDC %s: %s" % (level, mode, error))
        return
    unknown = Counter()
    for command in commands:
        words = command.split()
        if words[0] not in SDC_COMMANDS:
            unknown[words[0]] += 1
        for query in re.findall(r"\[([A-Za-z_]\w*)", command):
            if query not in SDC_QUERIES:
                unknown["[" + query] += 1
        for outside in ("::env", "$env(", "/opt/", "source "):
            if outside in command:
                unknown[outside] += 1
    report.check(commands and not unknown, "%s SDC %s: %d commands, all plain SDC%s"
                 % (level, mode, len(commands), "" if not unknown else "; not: "
                    + ", ".join("%s (%d)" % item for item in unknown.most_common(10))))

    # clk's period, in the libraries' unit of ps
    periods = [float(found.group(1)) for found in
               (re.search(r"-period\s+(\S+)", command) for command in commands
                if command.split()[0] == "create_clock" and re.search(r"-name\s+clk\b", command))
               if found]
    wanted = CLK_PERIOD_NS[mode] * 1000.0
    report.check(len(periods) == 1 and abs(periods[0] - wanted) < 0.01,
                 "%s SDC %s: clk period %s ps, %.1f wanted"
                 % (level, mode, ", ".join("%.1f" % period for period in periods) or "none", wanted))


def folder(args, level):
    """The level's files, as FOLDER/LEVEL.* under the hand-off folder."""
    name = args.top_folder if level == "mxu_top" else level
    return os.path.join(args.handoff, name, level)


def macro_libs(level, corner, args):
    if level == "mxu_top":
        return [args.sram_lib, os.path.join(args.handoff, "mxu_tile", "mxu_tile_%s.lib" % corner)]
    return []


def check_netlist(report, level, mode, args, handoff):
    sdc = "%s_%s.sdc" % (handoff, mode)
    check_sdc_text(report, level, mode, sdc)
    env = {"PLATFORM_DIR": args.platform, "HANDOFF_MACRO_LIBS": " ".join(macro_libs(level, "slow", args)),
           "HANDOFF_NETLIST": handoff + ".v", "HANDOFF_TOP": level, "HANDOFF_SPEF": handoff + ".spef",
           "HANDOFF_SDC": sdc}
    output = run_tool(report, "%s netlist, SPEF and SDC %s" % (level, mode),
                      [args.sta, "-no_splash", "-exit", "-threads", str(args.threads),
                       "flow/handoff/read_netlist.tcl"],
                      env, os.path.join(args.work, "%s_%s_netlist.log" % (level, mode)))
    if output is None:
        return

    linked = re.search(r"^linked (\d+) instances, (\d+) ports", output, re.M)
    unannotated = re.search(r"^Found (\d+) unannotated drivers", output, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers", output, re.M)
    if not (linked and unannotated and partial):
        report.check(False, "%s %s: no link or annotation summary in the output" % (level, mode))
        return
    # A driver without loads has no extracted wire, so those may go unannotated
    dangling = re.search(r"^dangling nets (\d+)", output, re.M)
    if not dangling:
        report.check(False, "%s %s: no count of nets without loads in the output" % (level, mode))
        return
    # and an output left open has no net at all, which the reader counts too
    opened = re.search(r"^open outputs (\d+)", output, re.M)
    if not opened:
        report.check(False, "%s %s: no count of open outputs in the output" % (level, mode))
        return
    allowed = int(dangling.group(1)) + int(opened.group(1))
    report.check(int(unannotated.group(1)) <= allowed and int(partial.group(1)) == 0,
                 "%s SPEF: %s instances linked, %s nets unannotated (%s drive nothing, %s outputs open), %s partly"
                 % (level, linked.group(1), unannotated.group(1), dangling.group(1), opened.group(1),
                    partial.group(1)))

    said = output.split("read_sdc begin\n", 1)[-1].split("read_sdc end\n", 1)[0]
    said = [line for line in said.splitlines() if line.strip()]
    report.check("read_sdc end" in output and not said, "%s SDC %s: read with %d messages%s"
                 % (level, mode, len(said), "" if not said else ": " + said[0]))

    worst = dict(re.findall(r"^(worst slack max|worst slack min|tns max) (\S+)", output, re.M))
    report.check("Endpoint" in output and len(worst) == 3,
                 "%s SDC %s: timed at SS, worst setup slack %s ps, hold %s ps, TNS %s"
                 % (level, mode, worst.get("worst slack max"), worst.get("worst slack min"), worst.get("tns max")))


def check_chains(report, path, record):
    try:
        with open(path, newline="") as table:
            rows = list(csv.reader(table))
        chains = json.load(open(record))["chains"]
    except (OSError, ValueError, KeyError, csv.Error) as error:
        report.check(False, "scan chain table: %s" % error)
        return
    widths = {len(row) for row in rows}
    cells = {cell.strip() for row in rows for cell in row}
    ports = {chain[side] for chain in chains for side in ("scan_in", "scan_out")}
    missing = sorted(ports - cells)
    report.check(len(rows) > len(chains) and len(widths) == 1 and not missing,
                 "scan chain table: %d rows of %s columns for %d chains, every scan port named%s"
                 % (len(rows) - 1, "/".join(str(width) for width in sorted(widths)), len(chains),
                    "" if not missing else " but " + ", ".join(missing[:10])))


def write_port_sdc(view_sdc, path):
    """The constraints that the model was written under, without port budgets."""
    kept = [command for command in sdc_commands(view_sdc)
            if command.split()[0] not in ("set_input_delay", "set_output_delay", "current_design")]
    with open(path, "w") as out:
        out.write("\n".join(kept) + "\n")


def write_wrapper(netlist, top, path):
    """A module with the top's ports around one instance of its timing model."""
    ports = []
    with open(netlist) as source:
        text = source.read()
    start = re.search(r"^module\s+%s\s*\(.*?\);\n" % top, text, re.S | re.M)
    if not start:
        raise ValueError("no module %s in %s" % (top, netlist))
    for line in text[start.end():].splitlines():
        declaration = re.match(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;\s*$", line)
        if declaration:
            ports.append(declaration.groups())
        elif line.strip():
            break
    if not ports:
        raise ValueError("no ports declared in module %s of %s" % (top, netlist))
    names = [name for _, _, name in ports]
    lines = ["module %s_model (%s);" % (top, ", ".join(names))]
    lines += ["  %s %s%s;" % (direction, width + " " if width else "", name) for direction, width, name in ports]
    lines.append("  %s u_model (%s);" % (top, ", ".join(".%s(%s)" % (name, name) for name in names)))
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return len(names)


def read_port_timing(report, what, command, env, log):
    output = run_tool(report, what, command, env, log)
    if output is None:
        return None
    said = output.split("read_sdc begin\n", 1)[-1].split("read_sdc end\n", 1)[0]
    said = [line for line in said.splitlines() if line.strip()]
    if not report.check("read_sdc end" in output and not said, "%s: constraints read with %d messages%s"
                        % (what, len(said), "" if not said else ": " + said[0])):
        return None
    timing = {}
    for line in output.splitlines():
        words = line.split()
        if words[:1] in (["input"], ["output"]):
            if len(words) != 7:
                report.check(False, "%s: unparsed line: %s" % (what, line))
                return None
            timing[tuple(words[:5])] = (float(words[5]), words[6])
    return timing


def compare_corner(report, corner, model_lib, args):
    level = "mxu_top"
    handoff = folder(args, level)
    compare = os.path.join(args.work, "compare")
    os.makedirs(compare, exist_ok=True)
    port_sdc = os.path.join(compare, "%s_ports_%s.sdc" % (level, corner))
    wrapper = os.path.join(compare, "%s_model.v" % level)
    try:
        write_port_sdc(os.path.join(args.views, "%s_view_%s.sdc" % (level, corner)), port_sdc)
        write_wrapper(handoff + ".v", level, wrapper)
    except (OSError, ValueError) as error:
        report.check(False, "%s timing %s: %s" % (level, corner, error))
        return

    command = [args.sta, "-no_splash", "-exit", "-threads", str(args.threads), "flow/handoff/port_timing.tcl"]
    common = {"PLATFORM_DIR": args.platform, "HANDOFF_CORNER": corner, "HANDOFF_PORT_SDC": port_sdc,
              "HANDOFF_DRIVER": args.driver}
    routed = read_port_timing(report, "%s routed timing %s" % (level, corner), command, dict(common,
        HANDOFF_MACRO_LIBS=" ".join(macro_libs(level, corner, args)), HANDOFF_NETLIST=handoff + ".v",
        HANDOFF_DESIGN=level, HANDOFF_SPEF=handoff + ".spef"),
        os.path.join(compare, "%s_routed_%s.log" % (level, corner)))
    model = read_port_timing(report, "%s model %s at %s" % (level, os.path.basename(model_lib), corner),
        command, dict(common, HANDOFF_MACRO_LIBS=" ".join([args.sram_lib, model_lib]),
        HANDOFF_NETLIST=wrapper, HANDOFF_DESIGN=level + "_model"),
        os.path.join(compare, "%s_model_%s.log" % (level, corner)))
    if routed is None or model is None:
        return

    # Pessimism counts positive: less slack in the model, a later late
    # arrival or an earlier early one
    errors = defaultdict(list)
    excluded = Counter()
    unmatched = sorted(set(routed) ^ set(model))
    rows = []
    for key in sorted(set(routed) & set(model)):
        (routed_value, routed_kind), (model_value, model_kind) = routed[key], model[key]
        direction, port, clock, side, edge = key
        if routed_kind == "path_delay" and model_kind == "path_delay":
            excluded[port] += 1
            continue
        if routed_kind != model_kind:
            unmatched.append(key)
            continue
        if direction == "input" or side == "min":
            error = routed_value - model_value
        else:
            error = model_value - routed_value
        errors[(direction, side)].append((error, port, clock, edge))
        rows.append("\t".join([direction, port, clock, side, edge, routed_kind,
                               "%.3f" % routed_value, "%.3f" % model_value, "%.3f" % error]))
    with open(os.path.join(compare, "%s_%s.tsv" % (level, corner)), "w") as out:
        out.write("direction\tport\tclock\tside\tedge\tkind\trouted\tmodel\tpessimism\n")
        out.write("\n".join(rows) + "\n")

    report.check(not unmatched, "%s timing %s: %d arcs in both, %d in one only or of another kind%s"
                 % (level, corner, sum(len(found) for found in errors.values()), len(unmatched),
                    "" if not unmatched else ": " + ", ".join(" ".join(key[1:]) for key in unmatched[:6])))
    if excluded:
        report.say("      bounded by set_max_delay, not compared: %s"
                   % ", ".join("%s (%d)" % item for item in sorted(excluded.items())))
    for (direction, side), name in CHECK_NAMES.items():
        found = sorted(errors.get((direction, side), []))
        if not found:
            report.check(False, "%s timing %s, %s: nothing to compare" % (level, corner, name))
            continue
        low, high = found[0], found[-1]
        report.check(low[0] >= -args.optimism and high[0] <= args.pessimism,
                     "%s timing %s, %s: %d arcs, %+.2f ps (%s %s %s) to %+.2f ps (%s %s %s)"
                     % (level, corner, name, len(found), low[0], low[1], low[2], low[3],
                        high[0], high[1], high[2], high[3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--views", required=True, help="folder of the constraints the timing models were written under")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--chain-record", required=True, help="the top's scan chain record")
    parser.add_argument("--driver", required=True, help="driving cell of every input in the comparison")
    parser.add_argument("--optimism", type=float, required=True, help="ps the model may be optimistic")
    parser.add_argument("--pessimism", type=float, required=True, help="ps the model may be pessimistic")
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB",
                        help="compare another timing model with the routed timing at CORNER")
    parser.add_argument("--only", action="append", choices=["gds", "lef", "liberty", "netlist", "chains", "timing"])
    parser.add_argument("--levels", action="append", choices=list(LEVELS), help="levels to read back; both by default")
    parser.add_argument("--top-folder", default="mxu_top", help="folder of the top's views under --handoff")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    models = dict(item.split("=", 1) for item in args.model)
    steps = set(args.only or ["gds", "lef", "liberty", "netlist", "chains", "timing"])

    os.makedirs(args.work, exist_ok=True)
    report = Report(os.path.join(args.work, "report.txt"))
    levels = args.levels or list(LEVELS)
    for level in levels:
        handoff = folder(args, level)
        try:
            design = read_def(handoff + ".def")
            if "die" not in design or "dbu" not in design:
                raise ValueError("no die area or units")
        except (OSError, ValueError, IndexError) as error:
            report.check(False, "%s DEF: %s" % (level, error))
            continue
        report.say("%s: die %s in DEF units of 1/%d um, %d ports" % (level, design["die"], design["dbu"],
                   len(signal_pins(design))))
        if "gds" in steps:
            try:
                check_gds(report, level, handoff + ".gds", design)
            except (OSError, RuntimeError, ImportError) as error:
                report.check(False, "%s GDS: %s" % (level, error))
        if "lef" in steps:
            check_lef(report, level, args, handoff)
        if "liberty" in steps:
            for corner in CORNERS:
                check_liberty(report, level, corner, "%s_%s.lib" % (handoff, corner), args, design)
        if "netlist" in steps:
            for mode in LEVELS[level]["modes"]:
                check_netlist(report, level, mode, args, handoff)

    if "chains" in steps and "mxu_top" in levels:
        check_chains(report, folder(args, "mxu_top") + "_scan_chains.csv", args.chain_record)
    if "timing" in steps and "mxu_top" in levels:
        for corner in (models or CORNERS):
            model = models.get(corner, folder(args, "mxu_top") + "_%s.lib" % corner)
            compare_corner(report, corner, model, args)

    report.say("%d checks failed" % report.failures if report.failures else "all checks passed")
    report.write()
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
