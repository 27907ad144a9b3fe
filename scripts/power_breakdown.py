#!/usr/bin/env python3
"""Tile power of a sign-off power run by cell class, register group and pipeline stage."""

import argparse
import csv
import json
import os
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE = 0.001
CLOCK_PORT = "clk"

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")

# Instance names of the routed tile
# Synthesis names its cells _12345_ and each flop after its register, with
# the hierarchy kept in the name. The clock tree is found by tracing from the
# clk port (the tree builder calls its buffers clkbuf_*). The router's hold
# repair names its buffers hold*, and its design and timing repair names
# input*, output*, rebuffer*, split*, wire*, load_slew*, max_length*,
# max_cap*, fanout* and gate_clone*. The scan port buffers are the floorplan
# script's own scan_port_buffer*. Rebuffer cells can be inverters. Gates that
# the timing repair restructures are named remap* and count as logic.
LOGIC_NAME = re.compile(r"^(_\d+_|remap\d+)$")
CLOCK_BUFFER_NAME = re.compile(r"^clkbuf_")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(
    r"^(input|output|rebuffer|split|wire|load_slew|max_length|max_cap|fanout|gate_clone|scan_port_buffer)\d+$")

CLASSES = (
    "flip-flops, gated clock",
    "flip-flops, free-running clock",
    "clock gates",
    "clock tree buffers",
    "combinational logic",
    "repair and port buffers",
    "hold buffers",
    "tap, fill and decap",
)

# Register groups and their stages
STAGES = ("input", "M1", "M2", "A1", "A2/forward", "accumulators", "read-out", "control")
GROUPS = (
    ("input control", "input"),
    ("input operands", "input"),
    ("M1 integer", "M1"),
    ("M1 float", "M1"),
    ("M2 integer", "M2"),
    ("M2 float", "M2"),
    ("M2 shared", "M2"),
    ("A1 integer", "A1"),
    ("A1 float", "A1"),
    ("A2 forward integer", "A2/forward"),
    ("A2 forward float", "A2/forward"),
    ("A2 forward shared", "A2/forward"),
    ("accumulators", "accumulators"),
    ("stage control", "control"),
    ("read-out", "read-out"),
)
STAGE_OF = dict(GROUPS)

TILE_REGISTERS = {
    "input control": ("input_update", "input_read", "input_set", "input_format", "input_accumulator",
                      "input_read_column", "input_column_select", "input_lane", "input_integer_update",
                      "input_float_update"),
    "input operands": ("input_row", "input_column"),
    "read-out": ("out_slice",),
}
CELL_REGISTERS = {
    "M1 integer": ("multiply.integer_product0", "multiply.integer_product1"),
    "M1 float": ("multiply.larger", "multiply.smaller", "multiply.shift", "multiply.exponent", "multiply.sign",
                 "multiply.subtract", "multiply.term_nan", "multiply.term_infinite", "multiply.term_zero"),
    "M2 integer": ("pair.integer_term", "operand_integer"),
    "M2 float": ("pair.significand", "pair.term_exponent", "pair.term_sign", "pair.nan", "pair.infinite",
                 "pair.zero", "operand_zero", "operand_infinite", "operand_nan"),
    "A1 integer": ("align.integer_sum",),
    "A1 float": ("align.sum", "align.exponent", "align.sign", "align.nan", "align.infinite",
                 "align.infinite_sign", "align.zero_sign"),
    "A2 forward integer": ("round.forward_integer",),
    "A2 forward float": ("round.forward_zero", "round.forward_infinite", "round.forward_nan"),
    "accumulators": ("bank.word",),
}
STAGE_CONTROL = re.compile(r"^(multiply_|pair_|align_)\w+$|^slice_enable$")
CELL_PREFIX = re.compile(r"^column\[\d+\]\.grid_cell\.")
FLOP_SUFFIX = re.compile(r"\$_\w+$")

SCAN = "scan"
SCAN_PINS = ("SI", "SE")


class InputError(Exception):
    pass


def read_lefs(paths):
    pins = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError("cannot read %s: %s" % (path, error.strerror))
        macro = pin = None
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
                pins[macro] = {}
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                pins[macro][pin] = words[1]
    if not pins:
        raise InputError("no MACRO in the LEF files")
    return pins


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, lef_pins):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.S | re.M)
    if len(modules) != 1:
        raise InputError("%s holds %d modules, expected one flat module" % (path, len(modules)))
    body = modules[0][1]

    ports = {}
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            declared = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)", statement, re.S)
            for name in declared.group(4).split(","):
                name = net_name(name)
                if declared.group(2) is None:
                    ports[name] = declared.group(1)
                    continue
                high, low = int(declared.group(2)), int(declared.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = declared.group(1)
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            assigned = re.fullmatch(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", statement)
            if not assigned:
                raise InputError("unparsed assign in %s: %s" % (path, statement[:80]))
            aliases[net_name(assigned.group(1))] = net_name(assigned.group(2))
            continue
        instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not instance:
            raise InputError("unparsed statement in %s: %s" % (path, statement[:80]))
        master, name = instance.group(1), net_name(instance.group(2))
        if master not in lef_pins:
            raise InputError("cell %s of %s is in no LEF" % (master, name))
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
            if pin not in lef_pins[master]:
                raise InputError("%s (%s) has no pin %s in the LEF" % (name, master, pin))
            if net.strip():
                connections[pin] = net_name(net)
        cells[name] = {"master": master, "pins": connections}

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers = {}
    sinks = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            net = resolve(net)
            cell["pins"][pin] = net
            if lef_pins[cell["master"]][pin] == "OUTPUT":
                if net in drivers:
                    raise InputError("net %s has two drivers" % net)
                drivers[net] = (name, pin)
            else:
                sinks.setdefault(net, []).append((name, pin))
    outputs = {}
    for port, direction in ports.items():
        if direction == "output":
            outputs.setdefault(resolve(port), []).append(port)
    return {"cells": cells, "ports": ports, "drivers": drivers, "sinks": sinks, "outputs": outputs,
            "lef": lef_pins}


def read_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    reader = csv.DictReader(handle, delimiter="\t")
    missing = [column for column in COLUMNS if column not in (reader.fieldnames or ())]
    if missing:
        raise InputError("%s lacks the column(s) %s" % (path, ", ".join(missing)))
    power = {}
    for line, row in enumerate(reader, 2):
        try:
            values = [float(row[column]) for column in COLUMNS[2:]]
        except (TypeError, ValueError):
            raise InputError("%s line %d: unparsed power figure" % (path, line))
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise InputError("%s line %d: total is not the sum of its parts" % (path, line))
        if row["instance"] in power:
            raise InputError("%s line %d: %s listed twice" % (path, line, row["instance"]))
        power[row["instance"]] = {"cell": row["cell"], "internal": internal, "switching": switching,
                                  "leakage": leakage, "total": total}
    if not power:
        raise InputError("%s lists no instance" % path)

    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path))
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    except json.JSONDecodeError as error:
        raise InputError("%s is not JSON: %s" % (path, error))
    figures = report.get("figures") or {}
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise InputError("%s has no power_mw figure" % path)
    return power, figures


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    activity = {}
    for line, text in enumerate(lines, 1):
        if not text.startswith('set "::so::activity('):
            continue
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', text)
        if not match:
            raise InputError("%s line %d: unparsed" % (path, line))
        try:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
        except ValueError:
            raise InputError("%s line %d: unparsed activity" % (path, line))
    if not activity.get(CLOCK_PORT):
        raise InputError("%s gives no activity for %s" % (path, CLOCK_PORT))
    return activity


# Until the integer path has registers of its own, operand_bits and
# forward_bits carry both classes.
def register_group(flop, split):
    base = FLOP_SUFFIX.sub("", flop)
    base = re.sub(r"\[\d+\]$", "", base)
    if CELL_PREFIX.match(base):
        register = re.sub(r"\[\d+\]", "", CELL_PREFIX.sub("", base))
        if register == "operand_bits":
            return "M2 float" if split["operand_integer"] else "M2 shared"
        if register == "round.forward_bits":
            return "A2 forward float" if split["round.forward_integer"] else "A2 forward shared"
        for group, registers in CELL_REGISTERS.items():
            if register in registers:
                return group
        return None
    for group, registers in TILE_REGISTERS.items():
        if base in registers:
            return group
    if STAGE_CONTROL.match(base):
        return "stage control"
    return None


class Tile:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = netlist["cells"]
        self.lef = netlist["lef"]
        self.kind = {name: self.cell_kind(cell) for name, cell in self.cells.items()}
        self.clock_nets = self.clock_network()
        self.clock_root = {name: self.trace_clock(name) for name, kind in self.kind.items()
                           if kind in ("flop", "gate")}
        self.behind = {}
        for name, root in self.clock_root.items():
            if root != CLOCK_PORT:
                self.behind.setdefault(root, []).append(name)
        self.reach = {}

    def gated_flops(self, gate):
        flops = []
        for name in self.behind.get(gate, []):
            flops.extend(self.gated_flops(name) if self.kind[name] == "gate" else [name])
        return flops

    def cell_kind(self, cell):
        master = cell["master"]
        directions = self.lef[master]
        outputs = [pin for pin, direction in directions.items() if direction == "OUTPUT"]
        if GATE.match(master):
            return "gate"
        if "CLK" in directions:
            return "flop"
        if REPEATER.match(master) and len(outputs) == 1:
            return "repeater"
        if not outputs:
            raise InputError("cell %s has no output" % master)
        return "logic"

    def output_nets(self, name):
        cell = self.cells[name]
        return [net for pin, net in cell["pins"].items() if self.lef[cell["master"]].get(pin) == "OUTPUT"]

    def input_net(self, name):
        cell = self.cells[name]
        nets = [net for pin, net in cell["pins"].items() if self.lef[cell["master"]].get(pin) == "INPUT"]
        if len(nets) != 1:
            raise InputError("%s is a repeater with %d inputs" % (name, len(nets)))
        return nets[0]

    # Clock network from the clk port through repeaters and clock gates
    def clock_network(self):
        if self.netlist["ports"].get(CLOCK_PORT) != "input":
            raise InputError("the netlist has no input port %s" % CLOCK_PORT)
        nets = set()
        pending = [CLOCK_PORT]
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            for name, pin in self.netlist["sinks"].get(net, []):
                kind = self.kind[name]
                if kind == "repeater":
                    pending.extend(self.output_nets(name))
                elif kind == "gate" and pin == "CLK":
                    pending.extend(self.output_nets(name))
                elif kind in ("flop", "gate") and pin == "CLK":
                    continue
                else:
                    raise InputError("clock net %s reaches pin %s of %s (%s)"
                                     % (net, pin, name, self.cells[name]["master"]))
        return nets

    def trace_clock(self, name):
        net = self.cells[name]["pins"].get("CLK")
        for _ in range(100):
            if net is None:
                raise InputError("%s has an unconnected clock pin" % name)
            if net == CLOCK_PORT:
                return CLOCK_PORT
            driver = self.netlist["drivers"].get(net)
            if driver is None:
                raise InputError("clock net %s of %s has no driver" % (net, name))
            kind = self.kind[driver[0]]
            if kind == "gate":
                return driver[0]
            if kind != "repeater":
                raise InputError("clock of %s comes from %s (%s), not from a clock gate or %s"
                                 % (name, driver[0], self.cells[driver[0]]["master"], CLOCK_PORT))
            net = self.input_net(driver[0])
        raise InputError("clock of %s does not end in 100 repeaters" % name)

    def cell_class(self, name):
        kind = self.kind[name]
        if kind == "flop":
            return CLASSES[1] if self.clock_root[name] == CLOCK_PORT else CLASSES[0]
        if kind == "gate":
            return CLASSES[2]
        if kind == "repeater" and self.input_net(name) in self.clock_nets:
            return CLASSES[3]
        if CLOCK_BUFFER_NAME.match(name):
            raise InputError("%s is named as a clock buffer but is off the clock network" % name)
        if HOLD_NAME.match(name):
            return CLASSES[6]
        if REPAIR_NAME.match(name):
            return CLASSES[5]
        if LOGIC_NAME.match(name):
            return CLASSES[4]
        raise InputError("%s (%s) has a name of no known class" % (name, self.cells[name]["master"]))

    # Register groups that a net reaches through logic and buffers
    # Logic in front of a clock gate's enable takes the groups of the flops
    # behind the gate. Flops reached only at SI or SE count as scan.
    def groups_of_net(self, net, groups):
        if net in self.reach:
            return self.reach[net]
        found = set()
        self.reach[net] = found
        for port in self.netlist["outputs"].get(net, []):
            if port.startswith("out_slice"):
                found.add("read-out")
            elif port.startswith("scan_out"):
                found.add(SCAN)
            else:
                raise InputError("logic reaches output port %s of no group" % port)
        for name, pin in self.netlist["sinks"].get(net, []):
            kind = self.kind[name]
            if kind == "flop":
                if pin == "CLK":
                    raise InputError("net %s reaches the clock pin of %s" % (net, name))
                found.add(SCAN if pin in SCAN_PINS else groups[name])
            elif kind == "gate":
                if pin in SCAN_PINS:
                    found.add(SCAN)
                elif pin == "CLK":
                    raise InputError("net %s reaches the clock pin of gate %s" % (net, name))
                else:
                    found.update(groups[flop] for flop in self.gated_flops(name))
            else:
                for output in self.output_nets(name):
                    found.update(self.groups_of_net(output, groups))
        return found

    def logic_group(self, name, groups):
        found = set()
        for net in self.output_nets(name):
            found.update(self.groups_of_net(net, groups))
        functional = found - {SCAN}
        if not functional:
            if SCAN in found:
                return SCAN
            raise InputError("%s (%s) reaches no flop or port" % (name, self.cells[name]["master"]))
        if len(functional) == 1:
            return functional.pop()
        stages = sorted({STAGE_OF[group] for group in functional}, key=STAGES.index)
        return "shared, %s" % " + ".join(stages)


def breakdown(tile, power):
    # Same instances in the netlist and the power table
    cells = tile.cells
    for name in cells:
        if name not in power:
            raise InputError("%s of the netlist has no power figure" % name)
        if power[name]["cell"] != cells[name]["master"]:
            raise InputError("%s is %s in the netlist and %s in the power table"
                             % (name, cells[name]["master"], power[name]["cell"]))
    for name, figures in power.items():
        if name in cells:
            continue
        if not PHYSICAL.match(figures["cell"]):
            raise InputError("%s (%s, %.3g W) is not in the netlist" % (name, figures["cell"], figures["total"]))

    # Register groups
    flops = [name for name, kind in tile.kind.items() if kind == "flop"]
    split = {register: any(re.search(r"\.%s\[" % re.escape(register), name) for name in flops)
             for register in ("operand_integer", "round.forward_integer")}
    groups = {}
    for name in flops:
        group = register_group(name, split)
        if group is None:
            raise InputError("flop %s is in no register group" % name)
        groups[name] = group

    # Class and group of every instance
    rows = []
    for name, figures in power.items():
        if name not in cells:
            rows.append((name, CLASSES[7], "tap, fill and decap", figures))
            continue
        cell_class = tile.cell_class(name)
        if cell_class in CLASSES[:2]:
            group = groups[name]
        elif cell_class in (CLASSES[2], CLASSES[3]):
            group = cell_class
        else:
            group = tile.logic_group(name, groups)
        rows.append((name, cell_class, group, figures))
    return rows


def to_mw(watts):
    return watts * 1e3


def class_table(rows):
    table = []
    for cell_class in CLASSES:
        members = [figures for _, row_class, _, figures in rows if row_class == cell_class]
        internal = to_mw(sum(figures["internal"] for figures in members))
        switching = to_mw(sum(figures["switching"] for figures in members))
        table.append([cell_class, len(members), internal, switching, internal + switching])
    leakage = to_mw(sum(figures["leakage"] for _, _, _, figures in rows))
    table.append(["leakage, all cells", len(rows), None, None, leakage])
    return table


def shared_stages(group):
    return group[len("shared, "):].split(" + ") if group.startswith("shared, ") else None


def group_key(group):
    names = [name for name, _ in GROUPS]
    if group in names:
        return (0, names.index(group))
    stages = shared_stages(group)
    if stages:
        return (1, len(stages), [STAGES.index(stage) for stage in stages])
    return (2, (SCAN, "clock gates", "clock tree buffers", "tap, fill and decap").index(group))


def stage_of(group):
    if group in STAGE_OF:
        return STAGE_OF[group]
    stages = shared_stages(group)
    if stages:
        return stages[0] if len(stages) == 1 else "several stages"
    if group in ("clock gates", "clock tree buffers"):
        return "clock"
    return group


def flop_activity(tile, rows, activity):
    period_toggles = activity[CLOCK_PORT] / 2.0
    rates = {}
    for name, cell_class, _, _ in rows:
        if cell_class not in CLASSES[:2]:
            continue
        cell = tile.cells[name]
        outputs = [pin for pin in cell["pins"] if tile.lef[cell["master"]][pin] == "OUTPUT"]
        pins = ["%s.CLK" % name] + ["%s.%s" % (name, pin) for pin in outputs]
        missing = [pin for pin in pins if pin not in activity]
        if missing or len(outputs) != 1:
            raise InputError("no activity for %s" % (missing[0] if missing else name))
        rates[name] = (activity[pins[0]] / activity[CLOCK_PORT], activity[pins[1]] / period_toggles)
    return rates


def group_table(rows, rates):
    totals = {}
    for name, cell_class, group, figures in rows:
        entry = totals.setdefault(group, {"flops": 0, "flops_mw": 0.0, "clocked": 0.0, "toggles": 0.0,
                                          "logic": 0, "logic_mw": 0.0, "buffers_mw": 0.0})
        if cell_class in CLASSES[:2]:
            entry["flops"] += 1
            entry["flops_mw"] += to_mw(figures["total"])
            entry["clocked"] += rates[name][0]
            entry["toggles"] += rates[name][1]
            continue
        entry["logic"] += 1
        entry["logic_mw"] += to_mw(figures["total"])
        if cell_class in (CLASSES[5], CLASSES[6]):
            entry["buffers_mw"] += to_mw(figures["total"])
    table = []
    for group in sorted(totals, key=group_key):
        entry = totals[group]
        flops = entry["flops"]
        table.append([group, stage_of(group), flops,
                      100.0 * entry["clocked"] / flops if flops else None,
                      100.0 * entry["toggles"] / flops if flops else None,
                      entry["flops_mw"], entry["logic"], entry["logic_mw"], entry["buffers_mw"],
                      entry["flops_mw"] + entry["logic_mw"]])
    return table


def stage_table(groups):
    order = list(STAGES) + ["several stages", SCAN, "clock", "tap, fill and decap"]
    totals = {}
    for _, stage, flops, _, _, flops_mw, logic, logic_mw, _, total in groups:
        entry = totals.setdefault(stage, [0, 0.0, 0, 0.0, 0.0])
        entry[0] += flops
        entry[1] += flops_mw
        entry[2] += logic
        entry[3] += logic_mw
        entry[4] += total
    return [[stage] + totals[stage] for stage in order if stage in totals]


def number(value, digits):
    if value is None:
        return ""
    if isinstance(value, (str, int)):
        return str(value)
    return "%.*f" % (digits, value)


def write_csv(path, header, table):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        for row in table:
            writer.writerow([number(value, 6) for value in row])


def rst_table(title, header, table, total_row, digits):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + table + [total_row]:
        for column, value in enumerate(row):
            lines.append((("   * - " if column == 0 else "     - ") + number(value, digits[column])).rstrip())
    return lines + [""]


def column_sum(table, column):
    return sum(row[column] or 0 for row in table)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="output folder of a sign-off run with power")
    parser.add_argument("--netlist", required=True, help="routed netlist that the run analysed")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
    parser.add_argument("--name", required=True, help="stem of the written tables")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    try:
        lef_pins = read_lefs(args.lef)
        power, figures = read_power(args.run)
        activity = read_activity(args.run)
        tile = Tile(read_netlist(args.netlist, lef_pins))
        rows = breakdown(tile, power)
        rates = flop_activity(tile, rows, activity)
    except InputError as error:
        sys.exit("FAIL %s: %s" % (args.name, error))

    classes = class_table(rows)
    groups = group_table(rows, rates)
    stages = stage_table(groups)

    # Every table must add up to the run's own figure
    report_mw = figures["power_mw"]
    totals = {
        "classes": column_sum(classes, 4),
        "groups": column_sum(groups, 9),
        "stages": column_sum(stages, 5),
    }
    for table, total in totals.items():
        if abs(total - report_mw) > TOLERANCE * report_mw:
            sys.exit("FAIL %s: the %s table adds up to %.4f mW, the report gives %.4f mW"
                     % (args.name, table, total, report_mw))
    for row in classes:
        row.append(100.0 * row[4] / report_mw)
    for row in groups:
        row.append(100.0 * row[9] / report_mw)
    for row in stages:
        row.append(100.0 * row[5] / report_mw)

    # CSV tables
    os.makedirs(args.out, exist_ok=True)
    stem = os.path.join(args.out, args.name)
    write_csv(stem + "_classes.csv",
              ["class", "cells", "internal_mw", "switching_mw", "power_mw", "share_pct"], classes)
    write_csv(stem + "_groups.csv",
              ["group", "stage", "flops", "clocked_pct", "output_toggles_pct", "flops_mw", "logic_cells",
               "logic_mw", "buffers_mw", "total_mw", "share_pct"], groups)
    write_csv(stem + "_stages.csv",
              ["stage", "flops", "flops_mw", "logic_cells", "logic_mw", "total_mw", "share_pct"], stages)

    # reStructuredText tables
    run = os.path.basename(os.path.normpath(args.run))
    cell_count = sum(1 for row in rows if row[1] != CLASSES[7])
    split = ", ".join("%s %.3f" % (key[:-len("_power_mw")], figures[key])
                      for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw",
                                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
                      if isinstance(figures.get(key), (int, float)))
    lines = [
        ".. Generated by scripts/power_breakdown.py from the sign-off run %s and %s. Do not edit."
        % (run, os.path.basename(args.netlist)),
        "",
        "The run gives %.3f mW (%s, in mW) over %d cells, besides %d tap, fill and decap cells."
        % (report_mw, split, cell_count, len(rows) - cell_count),
        "",
    ]
    lines += rst_table(
        "Power by cell class (mW), with the leakage of all cells in a row of its own",
        ["Class", "Cells", "Internal", "Switching", "Power", "Share (%)"],
        classes,
        ["Total", len(rows), column_sum(classes, 2), column_sum(classes, 3), totals["classes"], 100.0],
        [0, 0, 3, 3, 3, 1])
    lines += rst_table(
        "Power by register group (mW, leakage included). Logic holds the repair and hold buffers, "
        "which the Buffers column gives again. Clocked and toggles are per flop and cycle.",
        ["Group", "Stage", "Flops", "Clocked (%)", "Toggles (%)", "Flops", "Logic cells", "Logic", "Buffers",
         "Total", "Share (%)"],
        groups,
        ["Total", "", column_sum(groups, 2), None, None, column_sum(groups, 5), column_sum(groups, 6),
         column_sum(groups, 7), column_sum(groups, 8), totals["groups"], 100.0],
        [0, 0, 0, 1, 1, 3, 0, 3, 3, 3, 1])
    lines += rst_table(
        "Power by pipeline stage (mW, leakage included)",
        ["Stage", "Flops", "Flops (mW)", "Logic cells", "Logic (mW)", "Total (mW)", "Share (%)"],
        stages,
        ["Total", column_sum(stages, 1), column_sum(stages, 2), column_sum(stages, 3), column_sum(stages, 4),
         totals["stages"], 100.0],
        [0, 0, 3, 0, 3, 3, 1])
    with open(stem + ".rst", "w") as handle:
        handle.write("\n".join(lines))

    print("%s: %.4f mW in the tables, %.4f mW in the report, %d instances"
          % (args.name, totals["classes"], report_mw, len(rows)))


if __name__ == "__main__":
    main()
