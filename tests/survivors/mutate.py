#!/usr/bin/env python3
"""Write renamed copies of the modules around one survivor, with its mutation."""

import argparse
import pathlib
import sys

# Mutant name: (file, text as written, text of the mutant)
MUTATIONS = {
    # tile draw 4: the second term of the leading-zero AND of level 4, node 0, stuck at 1
    "tile_4": ("rtl/mxu_cell_leading_zeros.sv",
               "assign all_zero[n] = upper_zero && stage[level-1].all_zero[2*n+1];",
               "assign all_zero[n] = upper_zero && (level == 4 && n == 0 ? 1'b1 : stage[level-1].all_zero[2*n+1]);"),
    # tile draw 16: is_bf16 inverted as the select of term_zero alone
    "tile_16": ("rtl/mxu_cell_multiply.sv",
                "      term_zero <= product_zero[0];\n",
                "      term_zero <= pair_zero;\n"),
    # tile draw 22: 'format == FMT_BF16' stuck at 0 for term_exponent alone
    "tile_22": ("rtl/mxu_cell_pair.sv",
                "      term_exponent <= exponent;\n",
                "      term_exponent <= pair_exponent;\n"),
    # top draw 3: !sum[14] stuck at 0 in the leading-zero AND of level 1, node 6
    "top_3": ("rtl/mxu_cell_leading_zeros.sv",
              "assign all_zero[n] = upper_zero && stage[level-1].all_zero[2*n+1];",
              "assign all_zero[n] = upper_zero && (level == 1 && n == 6 ? 1'b0 : stage[level-1].all_zero[2*n+1]);"),
    # top draw 94: 'state_q == TEST' stuck at 1 in the BIST's write enable
    "top_94": ("rtl/mxu_bist.sv",
               "write_enable_q <= state_q == TEST && write_now;",
               "write_enable_q <= write_now;"),
    # top draw 99: early_first_q stuck at 1 at the second flop of the TAP reset's synchronizer into clk
    "top_99": ("rtl/mxu_reset_sync.sv",
               "early_second_q <= early_first_q;",
               "early_second_q <= 1'b1;"),
}

CELL = ["mxu_cell_leading_zeros", "mxu_cell_multiply", "mxu_cell_pair"]
RENAMED = {"top_94": ["mxu_bist"], "top_99": ["mxu_reset_sync"]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTATIONS))
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    args = parser.parse_args()

    path, written, mutated = MUTATIONS[args.mutant]
    text = []
    renamed = RENAMED.get(args.mutant, CELL)
    for name in renamed:
        source = (args.root / "rtl" / f"{name}.sv").read_text()
        if f"rtl/{name}.sv" == path:
            if source.count(written) != 1:
                sys.exit(f"{path}: expected exactly one '{written.strip()}'")
            source = source.replace(written, mutated)
        for other in renamed:
            source = source.replace(f"module {other} ", f"module {other}_mutant ")
            source = source.replace(f"  {other} ", f"  {other}_mutant ")
        text.append(source)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(text))


if __name__ == "__main__":
    main()
