#!/usr/bin/env python3
"""Write the tile's RTL with its clock gates as clock enables, as written or with one mutant."""

import argparse
import pathlib
import re
import sys

# Mutant name: (file, text as written, text of the mutant)
MUTATIONS = {
    # tile draw 31: 'in_valid && in_fmt != FMT_INT8' stuck at 1, so the M1 float gate opens in every cycle
    "tile_31": ("rtl/mxu_tile.sv",
                "input_float_update <= in_valid && in_fmt != FMT_INT8;",
                "input_float_update <= 1'b1;"),
    # tile draw 107 of release 1.3.1: in_valid stuck at 1 in 'in_valid && in_fmt == FMT_INT8', so the
    # M1 integer gate opens in every cycle that the held format is INT8
    "tile_107": ("rtl/mxu_tile.sv",
                 "input_integer_update <= in_valid && in_fmt == FMT_INT8;",
                 "input_integer_update <= in_fmt == FMT_INT8;"),
    # tile draw 92: multiply_float_update stuck at 1, so the A1 float gate opens in every cycle
    "tile_92": ("rtl/mxu_tile.sv",
                "pair_float_update <= multiply_float_update;",
                "pair_float_update <= 1'b1;"),
    # tile draw 96: input_read keeps no reset
    "tile_96": ("rtl/mxu_tile.sv",
                "      input_read <= 1'b0;\n",
                "      input_read <= in_read;\n"),
    # seed 2 draw 113 and seed 3 draw 102: pair_float_update set, not cleared, by the reset
    "tile_seed2_113": ("rtl/mxu_tile.sv",
                       "      pair_float_update <= 1'b0;\n",
                       "      pair_float_update <= 1'b1;\n"),
    # seed 3 draw 90: multiply_float_update keeps no reset
    "tile_seed3_90": ("rtl/mxu_tile.sv",
                      "      multiply_float_update <= 1'b0;\n",
                      "      multiply_float_update <= input_float_update;\n"),
    # seed 3 draw 97: 'in_fmt != FMT_INT8' stuck at 1, so any valid opens the M1 float gate
    "tile_seed3_97": ("rtl/mxu_tile.sv",
                      "input_float_update <= in_valid && in_fmt != FMT_INT8;",
                      "input_float_update <= in_valid;"),
    # Inputs that a check must reject: the slice gate without its reset term,
    # and the A1 float gate opened by the integer class
    "slice_no_reset": ("rtl/mxu_tile.sv",
                       "slice_enable <= !rst_n || input_read || multiply_read;",
                       "slice_enable <= input_read || multiply_read;"),
    "float_by_integer": ("rtl/mxu_tile.sv",
                         "pair_float_update <= multiply_float_update;",
                         "pair_float_update <= multiply_integer_update;"),
}

MODULES = ["mxu_clock_gate", "mxu_cell_leading_zeros", "mxu_cell_decode", "mxu_cell_multiply", "mxu_cell_pair",
           "mxu_cell_align", "mxu_cell_round", "mxu_cell", "mxu_tile"]

# Stages whose registers run only on gated clocks
STAGES = ["mxu_cell_multiply", "mxu_cell_pair", "mxu_cell_align"]

PROPERTY = re.compile(r"\n[ \t]*\w+[ \t]*:[ \t]*assert property \(.*?\);\n", re.DOTALL)
GATED_FLOP = re.compile(r"always_ff @\(posedge (?!clk\))([\w\[\]]+)\)")

# With scan_en at 0 and an enable that a rising-edge flop of clk drives, the
# gated clock rises exactly at the edges of clk where the enable is high. A
# gate then becomes that enable, and its flops run on clk.
CLOCK_GATE = """module mxu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = enable || test_enable;

endmodule
"""


def replace_counted(source, written, replaced, count):
    if source.count(written) != count:
        sys.exit(f"expected {count} of '{written.strip()}'")
    return source.replace(written, replaced)


def enable_view(name, source):
    if name == "mxu_clock_gate":
        return CLOCK_GATE
    source = PROPERTY.sub("\n", source)
    source = GATED_FLOP.sub(r"always_ff @(posedge clk) if (\1)", source)
    if name in STAGES:
        source = replace_counted(source, "  input  logic        integer_clock,\n",
                                 "  input  logic        clk,\n  input  logic        integer_clock,\n", 1)
    if name == "mxu_cell":
        source = replace_counted(source, "    .integer_clock(", "    .clk(clk),\n    .integer_clock(", len(STAGES))
    return source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTATIONS) + ["original"])
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    args = parser.parse_args()

    text = []
    for name in MODULES:
        path = f"rtl/{name}.sv"
        source = (args.root / path).read_text()
        if args.mutant != "original":
            mutated_path, written, mutated = MUTATIONS[args.mutant]
            if mutated_path == path:
                if source.count(written) != 1:
                    sys.exit(f"{path}: expected exactly one '{written.strip()}'")
                source = source.replace(written, mutated)
        source = enable_view(name, source)
        if GATED_FLOP.search(source):
            sys.exit(f"{path}: a flop on a gated clock is left")
        if args.mutant != "original":
            for other in MODULES:
                source = source.replace(f"module {other} ", f"module {other}_mutant ")
                source = source.replace(f"  {other} ", f"  {other}_mutant ")
        text.append(source)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(text))


if __name__ == "__main__":
    main()
