// Spine B copy and tile, twice, with other row and column data in cycles without an update
module survivor_tile_inputs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        update_valid,
  input  logic        read_valid,
  input  logic        set,
  input  logic        read_column,
  input  logic [1:0]  format,
  input  logic [1:0]  accumulator,
  input  logic [2:0]  select,
  input  logic        tile_read,
  input  logic [1:0]  lane,
  input  logic [15:0] row,
  input  logic [63:0] column,
  input  logic [15:0] other_row,
  input  logic [63:0] other_column
);

  localparam int COLS = mxu_pkg::COLS;

  // Functional use: the clock gates' test enable held off
  always_comb assume (!scan_en);

  logic [15:0]  copy_row [2];
  logic [63:0]  copy_column [2];
  logic [127:0] slice [2];

  assign copy_row[0] = row;
  assign copy_column[0] = column;
  assign copy_row[1] = update_valid ? row : other_row;
  assign copy_column[1] = update_valid ? column : other_column;

  for (genvar copy = 0; copy < 2; copy++) begin : side
    logic             tile_update;
    logic             tile_set;
    logic [1:0]       tile_format;
    logic [1:0]       tile_accumulator;
    logic             tile_read_column;
    logic [1:0]       tile_column_select;
    logic [15:0]      tile_row;
    logic [63:0]      tile_column;

    mxu_spine_copy #(
      .ROW(0)
    ) spine (
      .clk, .rst_n, .update_valid, .read_valid, .set, .read_column, .format, .accumulator, .select,
      .row_low(copy_row[copy]), .row_high(copy_row[copy]), .column(copy_column[copy]), .tile_update,
      .tile_set, .tile_format, .tile_accumulator, .tile_read_low(), .tile_read_high(),
      .tile_read_column, .tile_column_select, .tile_row_low(tile_row), .tile_row_high(), .tile_column
    );

    mxu_tile tile (
      .clk, .rst_n, .scan_en, .scan_in(5'd0), .scan_out(), .in_valid(tile_update), .in_set(tile_set),
      .in_fmt(tile_format), .in_acc(tile_accumulator), .in_read(tile_read), .in_read_col(tile_read_column),
      .in_col_sel(tile_column_select), .in_lane(lane), .in_row(tile_row), .in_col(tile_column),
      .out_slice(slice[copy])
    );
  end

  // A2 writes the forward register at the edge after A1 held an update
  logic forward_written = 1'b0;

  always_ff @(posedge clk) begin
    forward_written <= side[0].tile.align_update;
  end

  // Control of both copies
  logic same_control;

  assign same_control =
    {side[0].tile_update, side[0].tile_set, side[0].tile_format, side[0].tile_accumulator,
     side[0].tile_read_column, side[0].tile_column_select}
    == {side[1].tile_update, side[1].tile_set, side[1].tile_format, side[1].tile_accumulator,
        side[1].tile_read_column, side[1].tile_column_select}
    && {side[0].tile.input_integer_update, side[0].tile.input_float_update, side[0].tile.multiply_integer_update,
        side[0].tile.multiply_float_update, side[0].tile.pair_integer_update, side[0].tile.pair_float_update}
    == {side[1].tile.input_integer_update, side[1].tile.input_float_update, side[1].tile.multiply_integer_update,
        side[1].tile.multiply_float_update, side[1].tile.pair_integer_update, side[1].tile.pair_float_update}
    && {side[0].tile.input_update, side[0].tile.input_read, side[0].tile.input_set, side[0].tile.input_format,
        side[0].tile.input_accumulator, side[0].tile.input_read_column, side[0].tile.input_column_select,
        side[0].tile.input_lane}
    == {side[1].tile.input_update, side[1].tile.input_read, side[1].tile.input_set, side[1].tile.input_format,
        side[1].tile.input_accumulator, side[1].tile.input_read_column, side[1].tile.input_column_select,
        side[1].tile.input_lane}
    && {side[0].tile.multiply_update, side[0].tile.multiply_read, side[0].tile.multiply_set,
        side[0].tile.multiply_format, side[0].tile.multiply_accumulator, side[0].tile.multiply_read_column,
        side[0].tile.multiply_column_select, side[0].tile.multiply_lane}
    == {side[1].tile.multiply_update, side[1].tile.multiply_read, side[1].tile.multiply_set,
        side[1].tile.multiply_format, side[1].tile.multiply_accumulator, side[1].tile.multiply_read_column,
        side[1].tile.multiply_column_select, side[1].tile.multiply_lane}
    && {side[0].tile.pair_update, side[0].tile.pair_forward, side[0].tile.pair_accumulator,
        side[0].tile.pair_integer, side[0].tile.align_update, side[0].tile.align_accumulator,
        side[0].tile.align_integer}
    == {side[1].tile.pair_update, side[1].tile.pair_forward, side[1].tile.pair_accumulator,
        side[1].tile.pair_integer, side[1].tile.align_update, side[1].tile.align_accumulator,
        side[1].tile.align_integer};

  // Class flops of the stage clock gates, against the valid bits and formats
  logic same_classes;

  assign same_classes =
    side[0].tile.input_integer_update == (side[0].tile.input_update && side[0].tile.input_format == mxu_pkg::FMT_INT8)
    && side[0].tile.input_float_update == (side[0].tile.input_update && side[0].tile.input_format != mxu_pkg::FMT_INT8)
    && side[0].tile.multiply_integer_update
       == (side[0].tile.multiply_update && side[0].tile.multiply_format == mxu_pkg::FMT_INT8)
    && side[0].tile.multiply_float_update
       == (side[0].tile.multiply_update && side[0].tile.multiply_format != mxu_pkg::FMT_INT8)
    && side[0].tile.pair_integer_update == (side[0].tile.pair_update && side[0].tile.pair_integer)
    && side[0].tile.pair_float_update == (side[0].tile.pair_update && !side[0].tile.pair_integer);

  // Data of both copies, stage by stage, where the stage holds an update
  logic [COLS-1:0] same_accumulators;
  logic [COLS-1:0] same_operand;
  logic [COLS-1:0] same_multiply_integer;
  logic [COLS-1:0] same_multiply_float;
  logic [COLS-1:0] same_multiply;
  logic [COLS-1:0] same_pair_integer;
  logic [COLS-1:0] same_pair_float;
  logic [COLS-1:0] same_pair;
  logic [COLS-1:0] same_align_integer;
  logic [COLS-1:0] same_align_float;
  logic [COLS-1:0] same_align;
  logic [COLS-1:0] same_forward;

  for (genvar j = 0; j < COLS; j++) begin : cells
    assign same_accumulators[j] =
      side[0].tile.column[j].grid_cell.accumulator[0] == side[1].tile.column[j].grid_cell.accumulator[0]
      && side[0].tile.column[j].grid_cell.accumulator[1] == side[1].tile.column[j].grid_cell.accumulator[1]
      && side[0].tile.column[j].grid_cell.accumulator[2] == side[1].tile.column[j].grid_cell.accumulator[2]
      && side[0].tile.column[j].grid_cell.accumulator[3] == side[1].tile.column[j].grid_cell.accumulator[3];

    assign same_operand[j] =
      {side[0].tile.column[j].grid_cell.operand_bits, side[0].tile.column[j].grid_cell.operand_zero,
       side[0].tile.column[j].grid_cell.operand_infinite, side[0].tile.column[j].grid_cell.operand_nan}
      == {side[1].tile.column[j].grid_cell.operand_bits, side[1].tile.column[j].grid_cell.operand_zero,
          side[1].tile.column[j].grid_cell.operand_infinite, side[1].tile.column[j].grid_cell.operand_nan};

    assign same_multiply_integer[j] =
      {side[0].tile.column[j].grid_cell.integer_product0, side[0].tile.column[j].grid_cell.integer_product1}
      == {side[1].tile.column[j].grid_cell.integer_product0, side[1].tile.column[j].grid_cell.integer_product1};

    assign same_multiply_float[j] =
      {side[0].tile.column[j].grid_cell.product_big, side[0].tile.column[j].grid_cell.product_small,
       side[0].tile.column[j].grid_cell.product_shift, side[0].tile.column[j].grid_cell.product_exponent,
       side[0].tile.column[j].grid_cell.product_sign, side[0].tile.column[j].grid_cell.product_subtract,
       side[0].tile.column[j].grid_cell.product_nan, side[0].tile.column[j].grid_cell.product_infinite,
       side[0].tile.column[j].grid_cell.product_zero}
      == {side[1].tile.column[j].grid_cell.product_big, side[1].tile.column[j].grid_cell.product_small,
          side[1].tile.column[j].grid_cell.product_shift, side[1].tile.column[j].grid_cell.product_exponent,
          side[1].tile.column[j].grid_cell.product_sign, side[1].tile.column[j].grid_cell.product_subtract,
          side[1].tile.column[j].grid_cell.product_nan, side[1].tile.column[j].grid_cell.product_infinite,
          side[1].tile.column[j].grid_cell.product_zero};

    assign same_multiply[j] = same_multiply_integer[j] && same_multiply_float[j];

    assign same_pair_integer[j] =
      side[0].tile.column[j].grid_cell.integer_term == side[1].tile.column[j].grid_cell.integer_term;

    assign same_pair_float[j] =
      {side[0].tile.column[j].grid_cell.term_significand,
       side[0].tile.column[j].grid_cell.term_exponent, side[0].tile.column[j].grid_cell.term_sign,
       side[0].tile.column[j].grid_cell.term_nan, side[0].tile.column[j].grid_cell.term_infinite,
       side[0].tile.column[j].grid_cell.term_zero}
      == {side[1].tile.column[j].grid_cell.term_significand,
          side[1].tile.column[j].grid_cell.term_exponent, side[1].tile.column[j].grid_cell.term_sign,
          side[1].tile.column[j].grid_cell.term_nan, side[1].tile.column[j].grid_cell.term_infinite,
          side[1].tile.column[j].grid_cell.term_zero};

    assign same_pair[j] = same_pair_integer[j] && same_pair_float[j];

    assign same_align_integer[j] =
      side[0].tile.column[j].grid_cell.integer_sum == side[1].tile.column[j].grid_cell.integer_sum;

    assign same_align_float[j] =
      {side[0].tile.column[j].grid_cell.aligned_sum,
       side[0].tile.column[j].grid_cell.aligned_exponent, side[0].tile.column[j].grid_cell.aligned_sign,
       side[0].tile.column[j].grid_cell.aligned_nan, side[0].tile.column[j].grid_cell.aligned_infinite,
       side[0].tile.column[j].grid_cell.infinite_sign, side[0].tile.column[j].grid_cell.zero_sign}
      == {side[1].tile.column[j].grid_cell.aligned_sum,
          side[1].tile.column[j].grid_cell.aligned_exponent, side[1].tile.column[j].grid_cell.aligned_sign,
          side[1].tile.column[j].grid_cell.aligned_nan, side[1].tile.column[j].grid_cell.aligned_infinite,
          side[1].tile.column[j].grid_cell.infinite_sign, side[1].tile.column[j].grid_cell.zero_sign};

    assign same_align[j] = same_align_integer[j] && same_align_float[j];

    assign same_forward[j] =
      {side[0].tile.column[j].grid_cell.forward_bits, side[0].tile.column[j].grid_cell.forward_zero,
       side[0].tile.column[j].grid_cell.forward_infinite, side[0].tile.column[j].grid_cell.forward_nan}
      == {side[1].tile.column[j].grid_cell.forward_bits, side[1].tile.column[j].grid_cell.forward_zero,
          side[1].tile.column[j].grid_cell.forward_infinite, side[1].tile.column[j].grid_cell.forward_nan};
  end

  // The four stage modules of each cell are cut, and their outputs are tied
  // together where both copies gave them equal inputs. The M1, M2 and A1
  // registers are split into an integer and a float half, each loaded only at
  // the edges of its own gated clock, so each half is tied by a flag that
  // only those edges update. Both copies' gates are checked to agree below.
  // A2 is one rank of flops on clk with a combinational result. Both copies
  // start from the same state, so every flag starts set.
  logic [COLS-1:0] same_into_multiply;
  logic [COLS-1:0] same_into_pair;
  logic [COLS-1:0] same_into_align;
  logic [COLS-1:0] same_into_round;
  logic [COLS-1:0] same_result;
  logic [COLS-1:0] multiply_integer_fed;
  logic [COLS-1:0] multiply_float_fed;
  logic [COLS-1:0] pair_integer_fed;
  logic [COLS-1:0] pair_float_fed;
  logic [COLS-1:0] align_integer_fed;
  logic [COLS-1:0] align_float_fed;
  logic [COLS-1:0] round_fed = '1;

  for (genvar j = 0; j < COLS; j++) begin : stages
    assign same_into_multiply[j] =
      side[0].tile.input_format == side[1].tile.input_format
      && side[0].tile.column[j].grid_cell.row_element == side[1].tile.column[j].grid_cell.row_element
      && side[0].tile.column[j].grid_cell.column_element == side[1].tile.column[j].grid_cell.column_element;

    assign same_into_pair[j] = side[0].tile.multiply_format == side[1].tile.multiply_format && same_multiply[j];

    // The align stage takes the forward and the accumulator operand through
    // one multiplexer at its inputs
    assign same_into_align[j] = side[0].tile.pair_forward == side[1].tile.pair_forward && same_pair[j]
                                && (side[0].tile.pair_forward ? same_forward[j] : same_operand[j]);

    assign same_into_round[j] = side[0].tile.align_integer == side[1].tile.align_integer && same_align[j];

    assign same_result[j] = side[0].tile.column[j].grid_cell.result == side[1].tile.column[j].grid_cell.result;

    logic multiply_integer = 1'b1;
    logic multiply_float = 1'b1;
    logic pair_integer = 1'b1;
    logic pair_float = 1'b1;
    logic align_integer = 1'b1;
    logic align_float = 1'b1;

    always_ff @(posedge side[0].tile.column[j].grid_cell.multiply_integer_clock)
      multiply_integer <= same_into_multiply[j];

    always_ff @(posedge side[0].tile.column[j].grid_cell.multiply_float_clock)
      multiply_float <= same_into_multiply[j];

    always_ff @(posedge side[0].tile.column[j].grid_cell.pair_integer_clock)
      pair_integer <= same_into_pair[j];

    always_ff @(posedge side[0].tile.column[j].grid_cell.pair_float_clock)
      pair_float <= same_into_pair[j];

    always_ff @(posedge side[0].tile.column[j].grid_cell.align_integer_clock)
      align_integer <= same_into_align[j];

    always_ff @(posedge side[0].tile.column[j].grid_cell.align_float_clock)
      align_float <= same_into_align[j];

    assign multiply_integer_fed[j] = multiply_integer;
    assign multiply_float_fed[j] = multiply_float;
    assign pair_integer_fed[j] = pair_integer;
    assign pair_float_fed[j] = pair_float;
    assign align_integer_fed[j] = align_integer;
    assign align_float_fed[j] = align_float;
  end

  always_ff @(posedge clk) begin
    round_fed <= same_into_round;
  end

  always_comb begin
    for (int j = 0; j < COLS; j++) begin
      if (multiply_integer_fed[j])
        assume (same_multiply_integer[j]);
      if (multiply_float_fed[j])
        assume (same_multiply_float[j]);
      if (pair_integer_fed[j])
        assume (same_pair_integer[j]);
      if (pair_float_fed[j])
        assume (same_pair_float[j]);
      if (align_integer_fed[j])
        assume (same_align_integer[j]);
      if (align_float_fed[j])
        assume (same_align_float[j]);
      if (round_fed[j])
        assume (same_forward[j]);
      if (same_into_round[j])
        assume (same_result[j]);
    end
  end

  logic [3:0]      same_gates;
  logic [COLS-1:0] same_stage_gates;
  logic            same_slice_gate;

  for (genvar k = 0; k < 4; k++) begin : gate
    assign same_gates[k] = side[0].tile.write_gate[k].gate.icg.enable_latched
                           == side[1].tile.write_gate[k].gate.icg.enable_latched;
  end

  for (genvar j = 0; j < COLS; j++) begin : stage_gate
    assign same_stage_gates[j] =
      {side[0].tile.column[j].grid_cell.multiply_integer_gate.icg.enable_latched,
       side[0].tile.column[j].grid_cell.multiply_float_gate.icg.enable_latched,
       side[0].tile.column[j].grid_cell.pair_integer_gate.icg.enable_latched,
       side[0].tile.column[j].grid_cell.pair_float_gate.icg.enable_latched,
       side[0].tile.column[j].grid_cell.align_integer_gate.icg.enable_latched,
       side[0].tile.column[j].grid_cell.align_float_gate.icg.enable_latched}
      == {side[1].tile.column[j].grid_cell.multiply_integer_gate.icg.enable_latched,
          side[1].tile.column[j].grid_cell.multiply_float_gate.icg.enable_latched,
          side[1].tile.column[j].grid_cell.pair_integer_gate.icg.enable_latched,
          side[1].tile.column[j].grid_cell.pair_float_gate.icg.enable_latched,
          side[1].tile.column[j].grid_cell.align_integer_gate.icg.enable_latched,
          side[1].tile.column[j].grid_cell.align_float_gate.icg.enable_latched};
  end

  assign same_slice_gate = side[0].tile.slice_gate.icg.enable_latched == side[1].tile.slice_gate.icg.enable_latched;

  always_comb begin
    classes: assert (same_classes);
    control: assert (same_control && same_gates == '1 && same_stage_gates == '1 && same_slice_gate);
    accumulators: assert (same_accumulators == '1);
    operand: assert (same_operand == '1);
    if (side[0].tile_update)
      spine_data: assert (side[0].tile_row == side[1].tile_row && side[0].tile_column == side[1].tile_column);
    if (side[0].tile.input_update)
      input_data: assert (side[0].tile.input_row == side[1].tile.input_row
                          && side[0].tile.input_column == side[1].tile.input_column);
    multiply_fed_alike: assert (multiply_integer_fed == '1 && multiply_float_fed == '1);
    pair_fed_alike: assert (pair_integer_fed == '1 && pair_float_fed == '1);
    align_fed_alike: assert (align_integer_fed == '1 && align_float_fed == '1);
    if (forward_written)
      round_fed_alike: assert (round_fed == '1);
    multiply_data: assert (same_multiply == '1);
    pair_data: assert (same_pair == '1);
    align_data: assert (same_align == '1);
    if (side[0].tile.pair_forward)
      forward_ready: assert (forward_written);
    if (forward_written)
      forward_data: assert (same_forward == '1);
    same_slice: assert (slice[0] == slice[1]);
  end

endmodule
