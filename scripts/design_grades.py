#!/usr/bin/env python3
"""Write the design descriptions that follow from design.json.

design.json describes the unit at the 800 MHz grade. The tile's description
takes the tile's RTL as its design and the rest of the unit's RTL, the queue
macro's model and the unit's bench as its bench, which tests the tile where it
stands. Each 900 MHz description equals its 800 MHz one but for clk's period
and target, which the bench then takes as +period_ns.

With --check the descriptions are written to a scratch folder and compared
with the committed ones, and any difference fails.
"""

import argparse
import copy
import json
import pathlib
import sys
import tempfile

GRADE_900_NS = 1.111
TILE_TOP = "mxu_tile"
TILE_INSTANCE = "dut.u_tile_0"
TILE_MODULES = [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_cell_leading_zeros.sv",
    "rtl/mxu_cell_decode.sv",
    "rtl/mxu_cell_multiply.sv",
    "rtl/mxu_cell_pair.sv",
    "rtl/mxu_cell_align.sv",
    "rtl/mxu_cell_round.sv",
    "rtl/mxu_cell.sv",
    "rtl/mxu_tile.sv",
]
TILE_FLOW = {"config": "flow/tile/config.mk", "sdc": ["flow/constraints/mxu_tile.sdc"]}
QUEUE_MODEL = "macros/fakeregfile_64x64.sv"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def at_900(design):
    graded = copy.deepcopy(design)
    clocks = [clock for clock in graded["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1 or graded["clocks"][0]["port"] != "clk":
        fail("design.json does not name clk as its first clock")
    if clocks[0]["period_ns"] != 1.25 or clocks[0]["target_ns"] != 1.25:
        fail(f"clk in design.json is {clocks[0]['period_ns']} ns, not the 800 MHz grade's 1.25 ns")
    clocks[0]["period_ns"] = GRADE_900_NS
    clocks[0]["target_ns"] = GRADE_900_NS
    return graded


def tile(unit):
    missing = [name for name in TILE_MODULES if name not in unit["files"]]
    if missing:
        fail(f"design.json lacks the tile's files {missing}")
    rest = [name for name in unit["files"] if name not in TILE_MODULES]
    described = {
        "top": TILE_TOP,
        "files": list(TILE_MODULES),
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": {
            "top": unit["bench"]["top"],
            "files": ["rtl/mxu_pkg.sv", "rtl/mxu_clock_gate.sv"]
            + [name for name in rest if name not in ("rtl/mxu_pkg.sv", "rtl/mxu_clock_gate.sv")]
            + [QUEUE_MODEL]
            + unit["bench"]["files"],
            "inc": unit["bench"]["inc"],
            "data": unit["bench"]["data"],
            "seconds": unit["bench"]["seconds"],
            "instance": TILE_INSTANCE,
            "plusargs": unit["bench"]["plusargs"],
        },
        "spec": unit["spec"],
        "model": unit["model"],
        "macros": [],
        "platform": unit["platform"],
        "flow": TILE_FLOW,
        "goal": unit["goal"],
        "lineage": unit["lineage"],
    }
    return described


def write_all(root, out):
    unit = json.loads((root / "design.json").read_text())
    tile_800 = tile(unit)
    files = {
        "designs/mxu_tile.json": tile_800,
        "designs/mxu_tile_900.json": at_900(tile_800),
        "designs/mxu_top_900.json": at_900(unit),
    }
    for name, described in files.items():
        path = out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(json.dumps(described, indent=2) + "\n")
    return list(files)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    if not args.check:
        for name in write_all(args.root, args.root):
            print(f"wrote {name}")
        return
    with tempfile.TemporaryDirectory() as scratch:
        names = write_all(args.root, pathlib.Path(scratch))
        differ = []
        for name in names:
            committed = args.root / name
            if not committed.exists():
                differ.append(f"{name} (missing)")
            elif committed.read_text() != (pathlib.Path(scratch) / name).read_text():
                differ.append(name)
        if differ:
            fail(f"descriptions differ from what design.json gives: {', '.join(differ)}; run scripts/design_grades.py")
        print(f"PASS {len(names)} design descriptions follow design.json")


if __name__ == "__main__":
    main()
