#!/usr/bin/env python3
"""Write the survivors of the second mutant draw (seed 2) into copies of the RTL."""

import argparse
import pathlib
import shutil
import sys

# Draw number: (file, text as written, text of the mutant, instance or None).
# DRAWN in the mutant's text is true only in the drawn instance.
MUTATIONS = {
    7: ("mxu_queue.sv",
        "assign read_update = pop && !head_command[1];",
        "assign read_update = pop;",
        None),
    11: ("mxu_link.sv",
         "assign room_for_two = count_after_write <= 8'd62;",
         "assign room_for_two = count_after_write <= 8'd63;",
         None),
    12: ("mxu_cell_leading_zeros.sv",
         "assign all_zero[n] = !value[31-n];",
         "assign all_zero[n] = n == 12 && DRAWN ? 1'b1 : !value[31-n];",
         "u_tile_3.column[0].grid_cell.pair.count_zeros"),
    26: ("mxu_cell.sv",
         "operand_nan <= read_exponent == 8'hFF && read_value[22:0] != '0;",
         "operand_nan <= read_exponent == 8'hFF && {read_value[22:12], read_value[11] && !DRAWN, read_value[10:0]} != '0;",
         "u_tile_6.column[1].grid_cell"),
    95: ("mxu_bist.sv",
         "assign paired = element_q != 3'd0 && element_q != 3'd5;",
         "assign paired = element_q != 3'd5;",
         None),
    99: ("mxu_queue.sv",
         "assign read_update = pop && !head_command[1];",
         "assign read_update = 1'b1;",
         None),
    101: ("mxu_bist.sv",
          "        FLUSH: begin\n"
          "          if (address_q == 6'd2) begin\n"
          "            state_q <= IDLE;\n"
          "            busy_q <= 1'b0;\n",
          "        FLUSH: begin\n"
          "          busy_q <= 1'b0;\n"
          "          if (address_q == 6'd2) begin\n"
          "            state_q <= IDLE;\n",
          None),
    104: ("mxu_top.sv",
          "assign unit_empty = !link_valid && queue_count == 7'd0 && pipeline_idle;",
          "assign unit_empty = queue_count == 7'd0 && pipeline_idle;",
          None),
    107: ("mxu_queue.sv",
          "assign write_update = write && !write_command[1];",
          "assign write_update = write;",
          None),
}

# Simulation only: the module finds its own instance by its path, as the
# macro model does for +sram_fault
DRAWN_FLAG = """
  bit DRAWN = 1'b0;

  initial begin : drawn_instance
    string path;
    path = $sformatf("%m");
    for (int k = 0; k + INSTANCE_LENGTH <= path.len(); k++)
      if (path.substr(k, k + INSTANCE_LENGTH - 1) == "INSTANCE")
        DRAWN = 1'b1;
  end
"""

CELL_STAGES = ["mxu_cell_leading_zeros", "mxu_cell_multiply", "mxu_cell_pair"]


def mutated_text(number, source, drawn):
    name, written, mutated, instance = MUTATIONS[number]
    if source.count(written) != 1:
        sys.exit(f"{name}: expected exactly one '{written.strip()}'")
    text = source.replace(written, mutated.replace("DRAWN", drawn))
    if instance and drawn == "drawn":
        header_end = text.index(");\n") + 3
        flag = (DRAWN_FLAG.replace("DRAWN", "drawn").replace("INSTANCE_LENGTH", str(len(instance)))
                .replace("INSTANCE", instance))
        text = text[:header_end] + flag + text[header_end:]
    return text


def write_tree(number, rtl, output):
    output.mkdir(parents=True, exist_ok=True)
    for source in sorted(rtl.glob("*.sv")):
        shutil.copyfile(source, output / source.name)
    name = MUTATIONS[number][0]
    (output / name).write_text(mutated_text(number, (rtl / name).read_text(), "drawn"))


def write_renamed(number, rtl, output):
    name = MUTATIONS[number][0]
    if name[:-3] not in CELL_STAGES:
        sys.exit(f"draw {number} is not in a cell's multiply or pair stage")
    text = []
    for module in CELL_STAGES:
        source = (rtl / f"{module}.sv").read_text()
        if f"{module}.sv" == name:
            source = mutated_text(number, source, "1'b1")
        for other in CELL_STAGES:
            source = source.replace(f"module {other} ", f"module {other}_mutant ")
            source = source.replace(f"  {other} ", f"  {other}_mutant ")
        text.append(source)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("form", choices=["tree", "renamed"],
                        help="a full RTL folder with the mutant in place, or renamed copies of the cell's "
                             "multiply and pair stages beside the originals")
    parser.add_argument("number", type=int, choices=sorted(MUTATIONS))
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"))
    args = parser.parse_args()

    if args.form == "tree":
        write_tree(args.number, args.rtl, args.output)
    else:
        write_renamed(args.number, args.rtl, args.output)


if __name__ == "__main__":
    main()
