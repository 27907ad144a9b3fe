// Two tiles, as written and with a mutant, from the same inputs and the same
// start state, with their clock gates as enables
`define BOTH(path) (original.path == mutated.path)
`define CELL(j, path) `BOTH(column[j].grid_cell.path)
`define M1_INTEGER(j) (`CELL(j, multiply.integer_product0) && `CELL(j, multiply.integer_product1))
`define M1_FLOAT(j) (`CELL(j, multiply.larger) && `CELL(j, multiply.smaller) && `CELL(j, multiply.shift) \
  && `CELL(j, multiply.exponent) && `CELL(j, multiply.sign) && `CELL(j, multiply.subtract) \
  && `CELL(j, multiply.term_nan) && `CELL(j, multiply.term_infinite) && `CELL(j, multiply.term_zero))
`define M2_INTEGER(j) `CELL(j, pair.integer_term)
`define M2_FLOAT(j) (`CELL(j, pair.significand) && `CELL(j, pair.term_exponent) && `CELL(j, pair.term_sign) \
  && `CELL(j, pair.nan) && `CELL(j, pair.infinite) && `CELL(j, pair.zero) && `CELL(j, operand_zero) \
  && `CELL(j, operand_infinite) && `CELL(j, operand_nan))
`define A1_INTEGER(j) `CELL(j, align.integer_sum)
`define A1_FLOAT(j) (`CELL(j, align.sum) && `CELL(j, align.exponent) && `CELL(j, align.sign) && `CELL(j, align.nan) \
  && `CELL(j, align.infinite) && `CELL(j, align.infinite_sign) && `CELL(j, align.zero_sign))
`define FORWARD(j) (`CELL(j, round.forward_bits) && `CELL(j, round.forward_zero) && `CELL(j, round.forward_infinite) \
  && `CELL(j, round.forward_nan))

module survivor_tile_miter (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [4:0]                  scan_in,
  input  logic                        in_valid,
  input  logic                        in_set,
  input  logic [1:0]                  in_fmt,
  input  logic [1:0]                  in_acc,
  input  logic                        in_read,
  input  logic                        in_read_col,
  input  logic [1:0]                  in_col_sel,
  input  logic [1:0]                  in_lane,
  input  logic [15:0]                 in_row,
  input  logic [16*mxu_pkg::COLS-1:0] in_col
);

  import mxu_pkg::*;

  logic [4:0]   scan_out [2];
  logic [127:0] out_slice [2];

  mxu_tile original (
    .clk, .rst_n, .scan_en, .scan_in, .scan_out(scan_out[0]), .in_valid, .in_set, .in_fmt, .in_acc,
    .in_read, .in_read_col, .in_col_sel, .in_lane, .in_row, .in_col, .out_slice(out_slice[0])
  );

  mxu_tile_mutant mutated (
    .clk, .rst_n, .scan_en, .scan_in, .scan_out(scan_out[1]), .in_valid, .in_set, .in_fmt, .in_acc,
    .in_read, .in_read_col, .in_col_sel, .in_lane, .in_row, .in_col, .out_slice(out_slice[1])
  );

  // Functional mode
  always_comb assume (!scan_en);

  // The copies start alike at a reset edge, and the outputs count from the
  // second edge on, when the slice register has been cleared
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd2)
      edges <= edges + 2'd1;
  end

  always_comb begin
    if (edges == 2'd0)
      assume (!rst_n);
  end

  // Issue rules of the top, as the tile sees them
`ifdef ASSUME_FORWARD_KIND
  // An update that takes A2's forwarded result is of the same kind, INT8 or
  // float, as the update that produced it (the control check at the top).
  always_comb begin
    if (edges != 2'd0 && original.multiply_update && !original.multiply_set && original.align_update
        && original.multiply_accumulator == original.align_accumulator)
      assume ((original.multiply_format == FMT_INT8) == original.align_integer);
  end
`endif

  logic reset_last = 1'b0;
  logic reset_before = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= !rst_n;
    reset_before <= reset_last;
  end

`ifdef ASSUME_RESET_RULES
  // A reset lasts two edges at least, and the tile sees no update and no
  // read at the edge after a reset edge (the reset rules check)
  always_comb begin
    if (reset_last && !reset_before)
      assume (!rst_n);
    if (reset_last)
      assume (!in_read && !in_valid);
  end
`endif

`ifdef MIXED_FORWARD
  // An INT8 update and a BF16 update of accumulator 0 two cycles apart, which
  // the issue logic never sends, and a read of the result
  logic [3:0] steps = 4'd0;

  always_ff @(posedge clk) begin
    if (steps != 4'd15)
      steps <= steps + 4'd1;
  end

  always_comb begin
    assume (!in_set && in_acc == 2'd0 && !in_read_col && in_col_sel == 2'd0 && in_lane == 2'd0);
    if (steps != 4'd0)
      assume (rst_n);
    assume (in_valid == (steps == 4'd1 || steps == 4'd3));
    if (steps == 4'd1)
      assume (in_fmt == FMT_INT8);
    if (steps == 4'd3)
      assume (in_fmt == FMT_BF16);
    assume (in_read == (steps == 4'd6));
  end
`endif

  // Outputs
  always_comb begin
    counted: assert (edges != 2'd3);
    if (edges == 2'd2) begin
      equal_slice: assert (out_slice[0] == out_slice[1]);
      equal_scan: assert (scan_out[0] == scan_out[1]);
    end
  end

  // Start state
  // Every register starts with the same value in both copies.
  always_comb begin
    if (edges == 2'd0) begin
      assume (`BOTH(input_update) && `BOTH(input_integer_update) && `BOTH(input_float_update) && `BOTH(input_read)
              && `BOTH(input_set) && `BOTH(input_format) && `BOTH(input_accumulator) && `BOTH(input_read_column)
              && `BOTH(input_column_select) && `BOTH(input_lane) && `BOTH(input_row) && `BOTH(input_column));
      assume (`BOTH(multiply_update) && `BOTH(multiply_integer_update) && `BOTH(multiply_float_update)
              && `BOTH(multiply_read) && `BOTH(multiply_set) && `BOTH(multiply_format) && `BOTH(multiply_accumulator)
              && `BOTH(multiply_read_column) && `BOTH(multiply_column_select) && `BOTH(multiply_lane));
      assume (`BOTH(pair_update) && `BOTH(pair_integer_update) && `BOTH(pair_float_update) && `BOTH(pair_forward)
              && `BOTH(pair_accumulator) && `BOTH(pair_integer) && `BOTH(align_update) && `BOTH(align_accumulator)
              && `BOTH(align_integer) && `BOTH(slice_enable) && `BOTH(out_slice));
    end
  end

  // Class flops of the original, as its valid and format flops give them
`ifndef NO_STAGE_INVARIANTS
  always_comb begin
    if (edges == 2'd2) begin
      input_class: assert (original.input_integer_update == (original.input_update && original.input_format == FMT_INT8)
                           && original.input_float_update == (original.input_update && original.input_format != FMT_INT8));
      multiply_class: assert (
        original.multiply_integer_update == (original.multiply_update && original.multiply_format == FMT_INT8)
        && original.multiply_float_update == (original.multiply_update && original.multiply_format != FMT_INT8));
      pair_class: assert (original.pair_integer_update == (original.pair_update && original.pair_integer)
                          && original.pair_float_update == (original.pair_update && !original.pair_integer));
      // A read may differ only after the first edge of a reset
      read_control: assert (`BOTH(multiply_read) && `BOTH(slice_enable)
                            && (`BOTH(input_read) || (reset_last && !reset_before)));
      // A mutant may open a gate more often, never less
      more_often: assert (
        (!original.input_integer_update || mutated.input_integer_update)
        && (!original.input_float_update || mutated.input_float_update)
        && (!original.multiply_integer_update || mutated.multiply_integer_update)
        && (!original.multiply_float_update || mutated.multiply_float_update)
        && (!original.pair_integer_update || mutated.pair_integer_update)
        && (!original.pair_float_update || mutated.pair_float_update));
    end
  end
`endif

  for (genvar j = 0; j < COLS; j++) begin : column
    always_comb begin
      if (edges == 2'd0) begin
        assume (`M1_INTEGER(j) && `M1_FLOAT(j) && `M2_INTEGER(j) && `M2_FLOAT(j) && `A1_INTEGER(j) && `A1_FLOAT(j)
                && `FORWARD(j) && `BOTH(column[j].grid_cell.operand_bits)
                && `BOTH(column[j].grid_cell.accumulator));
      end
    end

    // Stage registers that hold an update agree, and so do the accumulators,
    // the operand register and a forward register that is used. These close
    // the induction.
`ifndef NO_STAGE_INVARIANTS
    always_comb begin
      if (edges == 2'd2) begin
        if (original.multiply_integer_update)
          m1_integer: assert (`M1_INTEGER(j));
        if (original.multiply_float_update)
          m1_float: assert (`M1_FLOAT(j));
        if (original.pair_integer_update)
          m2_integer: assert (`M2_INTEGER(j));
        if (original.pair_float_update)
          m2_float: assert (`M2_FLOAT(j));
        if (original.align_update && original.align_integer)
          a1_integer: assert (`A1_INTEGER(j));
        if (original.align_update && !original.align_integer)
          a1_float: assert (`A1_FLOAT(j));
        if (original.pair_forward)
          forward_bits: assert (`CELL(j, round.forward_bits));
        if (original.pair_forward && !original.pair_integer)
          forward_flags: assert (`FORWARD(j));
`ifdef SAME_STAGES
        // A mutant outside the stage gates leaves every stage register alike
        stages: assert (`M1_INTEGER(j) && `M1_FLOAT(j) && `M2_INTEGER(j) && `M2_FLOAT(j) && `A1_INTEGER(j)
                        && `A1_FLOAT(j) && `FORWARD(j));
`endif
        operand: assert (`BOTH(column[j].grid_cell.operand_bits));
        accumulators: assert (`BOTH(column[j].grid_cell.accumulator));
      end
    end
`endif
  end

endmodule
