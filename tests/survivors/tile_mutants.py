#!/usr/bin/env python3
"""Write the datapath survivors of the tile's seed 2 and seed 3 draws, and of release 1.3.2's top draw, into copies of the RTL."""

import argparse
import pathlib
import shutil
import sys

from seed2_mutants import DRAWN_FLAG

LEAF = "assign all_zero[n] = !value[31-n];"
NODE = "assign all_zero[n] = upper_zero && stage[level-1].all_zero[2*n+1];"
UPPER = "assign upper_zero = stage[level-1].all_zero[2*n];"
PARTIAL = "assign partial[n] = upper_zero ? "

# Draw: (file, text as written, text of the mutant, instance in the tile).
# DRAWN in the mutant's text is true only in the drawn instance. Sign-off
# numbers the leaves of the count from the other end, so its leaf i is n = 31 - i.
MUTATIONS = {
    "seed2_2": ("mxu_cell_leading_zeros.sv", LEAF,
                "assign all_zero[n] = n == 18 && DRAWN ? value[31-n] : !value[31-n];",
                "column[0].grid_cell.round.count_zeros"),
    "seed2_9": ("mxu_cell_leading_zeros.sv", NODE,
                "assign all_zero[n] = (level == 1 && n == 10 && DRAWN ? !upper_zero : upper_zero)"
                " && stage[level-1].all_zero[2*n+1];",
                "column[3].grid_cell.round.count_zeros"),
    "seed2_14": ("mxu_cell_leading_zeros.sv", NODE,
                 "assign all_zero[n] = (level == 2 && n == 3 && DRAWN ? !upper_zero : upper_zero)"
                 " && stage[level-1].all_zero[2*n+1];",
                 "column[3].grid_cell.pair.count_zeros"),
    "seed2_16": ("mxu_cell_round.sv",
                 "assign underflow = carry ? exponent_carry <= 10'sd0 : exponent_plain <= 10'sd0;",
                 "assign underflow = carry ? (DRAWN ? exponent_carry | 10'sd4 : exponent_carry) <= 10'sd0"
                 " : exponent_plain <= 10'sd0;",
                 "column[0].grid_cell.round"),
    "seed2_21": ("mxu_cell_leading_zeros.sv", PARTIAL,
                 "assign partial[n] = (level == 1 && n == 5 && DRAWN ? 1'b0 : upper_zero) ? ",
                 "column[3].grid_cell.round.count_zeros"),
    "top132_2": ("mxu_cell_leading_zeros.sv", NODE,
                 "assign all_zero[n] = upper_zero"
                 " && (level == 1 && n == 6 && DRAWN ? 1'b0 : stage[level-1].all_zero[2*n+1]);",
                 "column[3].grid_cell.pair.count_zeros"),
    "seed3_5": ("mxu_cell_leading_zeros.sv", UPPER,
                "assign upper_zero = level == 2 && n == 3 && DRAWN ? !stage[level-1].all_zero[2*n]"
                " : stage[level-1].all_zero[2*n];",
                "column[2].grid_cell.pair.count_zeros"),
    "seed3_6": ("mxu_cell_round.sv",
                "      float_zero = 1'b1;\n    end else if (overflow) begin",
                "      float_zero = DRAWN ? !overflow && underflow : 1'b1;\n    end else if (overflow) begin",
                "column[0].grid_cell.round"),
    "seed3_21": ("mxu_cell_leading_zeros.sv", LEAF,
                 "assign all_zero[n] = n == 25 && DRAWN ? 1'b0 : !value[31-n];",
                 "column[1].grid_cell.round.count_zeros"),
}

# The stage modules that a renamed copy holds, by the stage of the drawn instance
STAGES = {
    "pair": ["mxu_cell_leading_zeros", "mxu_cell_multiply", "mxu_cell_pair"],
    "round": ["mxu_cell_leading_zeros", "mxu_cell_round"],
}


def mutated_text(name, source, drawn, instance):
    path, written, mutated, _ = MUTATIONS[name]
    if source.count(written) != 1:
        sys.exit(f"{path}: expected exactly one '{written.strip()}'")
    text = source.replace(written, mutated.replace("DRAWN", drawn))
    if instance:
        header_end = text.index(");\n") + 3
        flag = (DRAWN_FLAG.replace("DRAWN", "drawn").replace("INSTANCE_LENGTH", str(len(instance)))
                .replace("INSTANCE", instance))
        text = text[:header_end] + flag + text[header_end:]
    return text


def write_tree(name, rtl, output, tile):
    path, _, _, instance = MUTATIONS[name]
    output.mkdir(parents=True, exist_ok=True)
    for source in sorted(rtl.glob("*.sv")):
        shutil.copyfile(source, output / source.name)
    (output / path).write_text(mutated_text(name, (rtl / path).read_text(), "drawn", f"{tile}.{instance}"))


def write_renamed(name, rtl, output):
    path, _, _, instance = MUTATIONS[name]
    modules = STAGES[instance.split(".")[2]]
    text = []
    for module in modules:
        source = (rtl / f"{module}.sv").read_text()
        if f"{module}.sv" == path:
            source = mutated_text(name, source, "1'b1", None)
        for other in modules:
            source = source.replace(f"module {other} ", f"module {other}_mutant ")
            source = source.replace(f"  {other} ", f"  {other}_mutant ")
        text.append(source)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("form", choices=["tree", "renamed"],
                        help="a full RTL folder with the mutant in place, or renamed copies of the stage "
                             "modules around it beside the originals")
    parser.add_argument("name", choices=sorted(MUTATIONS))
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"))
    parser.add_argument("--tile", default="u_tile_0", help="the tile that holds the mutant in a tree")
    args = parser.parse_args()

    if args.form == "tree":
        write_tree(args.name, args.rtl, args.output, args.tile)
    else:
        write_renamed(args.name, args.rtl, args.output)


if __name__ == "__main__":
    main()
